A fixed-schedule seeder for four lanes
======================================

The four-lane engine missed its jet interval on the slowest jets of the released seeder, 59 cycles a jet against
40 (run record *Jet rate at R = 3*). That seeder takes 37 to 62 cycles on legal jets, because a merge whose cluster
was still waiting for a new key is retried, and the engine seeds a jet every S - 1 cycles. Four lanes need S of 41
at most. The derivative's seeder takes 42 cycles on every jet but took the four-lane engine to 173,140 cells against
sign-off's ceiling of 150,000. The new seeder (specification, section *Seeder*) keeps its state by axis and
computes every key afresh after each merge, so it never waits, and takes 40 cycles on every jet.

Trials
------

Each variant was synthesized alone with the flow's synthesis script and settings (a copy of ``flow/config.mk`` with
the seeder as top, a one-clock SDC at 941 ps), counted by sign-off's rule (cells less buffers and ties) and timed
unplaced at SS in OpenSTA with the SDC's 28 ps of uncertainty. These runs were made by hand in a scratch folder
and their scripts are not in the repository. The released seeder, run the same way, counts 32,608 cells and has
+166.3 ps, and within the engine its count is about 1,000 cells lower than alone.

======================================================================== =========== ==============
Variant                                                                  Cells alone Worst slack
======================================================================== =========== ==============
released seeder (data-dependent)                                         32,608      +166.3 ps
eight multipliers, eight search units                                    46,042      -39.5 ps
four multipliers shared by axes 0 to 3 and 4 to 7, a tree level in the
cycle of each key's final addition                                       38,403      not timed
as above, four search units shared the same way                          35,739      not timed
as above, the merge's P and kept axis formed after the decision           33,098      not timed
four multipliers, keys registered, merge applied in the decision cycle   34,790      -43.8 ps
as above, two-level search, proposals carry their merge                  36,962      +23.0 ps
as above, four distance units, squarer with ABC's gates                  36,801      +119.4 ps
as above, proposal and distance registers without enables (the RTL)      34,533      +163.8 ps
======================================================================== =========== ==============

The first four-multiplier variants put a comparison behind each key's final addition in the same cycle. In the
engine the third one counted 146,315 cells, but its placement repair started at -687 ps on those paths
(``u_seeder/early_pair[100]``, 1,653 ps of arrival against 884 ps required), so it was stopped. Registering the
keys costs no cycle if the merge is applied at the end of the decision cycle: the searches then read registers
only, and the last tree level compares five entries in all ten pairs at once. The search was the worst path after
that (-43.8 ps through the axis label select and three comparison levels), and a search whose second level compares
four entries at once took about 200 ps off it. The squarer with full adders was then the worst (+23.0 ps), so it
keeps ABC's gates. Four distance units suffice because the search of axes 0 to 3 needs pairs 0 to 21 only, which
are written by cycle 7, and the last batch (pairs 24 to 27) is written at the end of cycle 8 for axes 4 to 7.

Checks
------

The unit bench (``make seeder-unit``) runs the seeder on the model's 534 unit vectors, the six slowest jets of the
released seeder and 3,000 generated hard vectors (ties, zero pT, hubs, clusters of 2^16 and more), and every run is
done 39 cycles after its start with the model's axes. ``make seeder-search`` ran 600,000 jets, each compared with
the model, all at 40 cycles. The workload run at four lanes gives 39, 38 and 40 cycles a jet on its three streams
(4,235 cycles for 111 intervals, 2,072 for 55 and 1,929 for 49), and ``make stream-interval`` now passes. At three
lanes it gives 50, 52 and 51. Every isolated jet takes 173 cycles at four lanes and 185 at three (records rewritten
by ``make latency-record`` and ``make interval-record``).

Layout
------

The flow was run on commit b9ca327 in ``build/flow`` with the released floorplan, at 8 threads.

============== ========== ========== ========== ===============================================================
Stage          WNS at SS  TNS        Hold at FF Worst endpoints
============== ========== ========== ========== ===============================================================
placement      -29.9 ps   -3.6 ns    +4.2 ps    seeder searches (``u_seeder/key_d2``), lane sums
clock tree     -38.4 ps   -5.9 ns    +11.8 ps   lane sums (``g_lane[2].u_lane/sums``), the seeder's searches
global route   -46.1 ps   -21.9 ns   +8.0 ps    the seeder's searches (``u_seeder/key_d2``); no overflow
detailed route -67.0 ps   -11.2 ns   +0.3 ps    0 violations after five passes, 1,772,203 vias
============== ========== ========== ========== ===============================================================

Placement took 23 min 32 s, the clock tree with its repair 46 min 16 s, three times release 1.1's, since its
setup repair ran 2,800 passes without passing -41 ps, and the global route with its repair 22 min 22 s at 4.7 GB.
The cells take 26,323 um2 (59%) after the global route's repair. Release 1.0 entered its detailed route from
-48.6 ps at global route and met timing after the ECO stage, so this database was routed too.

At the clock tree, by unit, 310 lane endpoints miss (worst -49.2 ps, ``sum_select`` into ``sums``), 293 in the
seeder (worst -47.3 ps, from the unit select of the shared searches, which synthesis had buffered through fifteen
levels before the 784 multiplexer inputs that it drives), 9 on the ring's output stage (-44.1 ps) and 6 in the
reduction (-12.3 ps), in our own reading of the database with the placement parasitics. Release 1.1 met the same
lane paths after its clock tree, and the lanes' paths in this run were not traced further, so why they miss is not
known yet.

The detailed route took 74 min 26 s at a peak of 48.9 GB with the 60 GB swap file (release 1.1's took 61 to 64
min), and ended with no violation (984,005 um of wire). Its slack, read by the ECO stage before its swaps, was
-67.0 ps (TNS -11.2 ns) at SS and +0.3 ps of hold at FF. The ECO stage swapped 2,110 cells to SLVT for setup and
one to a slower twin for hold. Its five rounds of swaps brought the timer's incremental figures to -45.0 ps (TNS
-2.1 ns), and its full timing after them read -812.7 ps of WNS with TNS -3.3 ns, which was not traced. Its slew
check then found nine lane and scheduler pins at up to 383 ps. Its slew repair then stopped with an error of our
own script (``eco_keep_pin_vias``: the via at 86373 143685 on ``u_scheduler/_14294_/Y`` finds no place on the
resized buffer's pin under its M2), so the final database, GDS and sign-off of this layout were not made. The next
pass must take the seeder's unit select off its buffer chain, trace the lanes' sums, and let the ECO stage's via
keeping handle a pin that moves under a resize.

