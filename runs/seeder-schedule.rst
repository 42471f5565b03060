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


Select copies and the second layout
-----------------------------------

Read on that routed database with its extracted parasitics (611 endpoints under 0 ps at SS), the worst paths fell
into these groups: 84 endpoints of the searches' ``key_d2`` and 24 of ``near_axis`` behind ``multiply_first``
(-67.0 and -55.0 ps), where the select reached the first logic through five buffers and an inverter, 192 ps
after the register's output; 27 of
the seeder's distance units behind the scheduler's ``seed_state`` (-38.5 ps), whose operands passed a 7:1 batch
select; 123 lane ``sums`` behind ``sum_select`` (-35.1 ps), each select bit driving 77 multiplexer inputs
through three buffers; 76 of the first proposal tree's ``early_best`` (-32.0 ps), two comparison levels of 59 bits;
then ``set_axis`` (-27.8 ps), the scheduler's ``result_fields`` behind the ingest unit's ``stored_bank`` (-26.1 ps)
and the decision's writes of the axis state (-25 to -19 ps). The launching registers of these worst paths sat 33 to 74
ps later on the clock tree than the capturing ones, before up to 27.6 ps of reconvergence credit.

Commit e3cef97 changed the RTL for the first five groups without changing the schedule or any output: copies of
the selects for each unit (the row select in eight registers a search unit, the multipliers' P^2 select and the
proposals' own-axis select in one a unit, ``sum_select`` in one for each of pT, eta and phi in each lane), kept
apart in synthesis by ``(* keep *)``; the first proposal tree as all six pairs at once, taking the first of the
smallest as before; the operands of distance batches 1 to 6 picked a tick ahead into registers (160 bits), so that
a distance unit sees a 2:1 select; and a merged cluster's zero flag from its two axes' flags. Sign-off's count went
from 147,556 to 147,218 cells. The seeder's unit bench, its two faults, the seeder search, sign-off's function
checks (26 of 30 and 18 of 20, the same survivors) and the interval runs at four and three lanes passed.

The ECO stage was traced on the same database. Its full timing of -812.7 ps came after the hold repair had slowed
one register, ``u_ring/res_first[23]``, from SDFHx1 in LVT to RVT: the timer's worst slack then equalled minus the
arrival time at that register's D pin, while report_checks gave the same path +350 ps. Registers now keep their Vt
in the hold repair, and the stage read -45.0 ps after its swaps on that database. Its slew resize then passed over
all eleven larger buffers for ``u_scheduler/_14294_`` (seven whose output bar offers no place under the via's M2,
four that do not fit) and left the driver, so that nine pins stayed at up to 383 ps. That net, ``seed_addr[2]``,
read 564 ps at SS on the global-routed database, after the global route's timing repair: the slew repair ran before
the timing repair and was not run again. The global route's stage now repairs slew after timing too, and its
setup margin is 20 ps, since that layout lost 20.9 ps from global route to the routed database.

The flow was run again from synthesis on commit e3cef97 with those two changes to the global route's stage, in
``build/flow`` at 8 threads.

============== ========== ========== ========== ===============================================================
Stage          WNS at SS  TNS        Hold at FF Notes
============== ========== ========== ========== ===============================================================
placement      +0.9 ps    0          +4.3 ps    10 min 31 s (23 min 32 s before); 25,103 um2 (56%)
clock tree     -0.9 ps    -1.6 ps    +11.5 ps   19 min 44 s (46 min 16 s before); 7,525 hold buffers
global route   -16.4 ps   -47.0 ps   +8.0 ps    no overflow; 26,300 um2 (59%); 50 min 48 s, the repair to a 20 ps
                                                margin taking most of it; worst ``u_seeder/set_axis``
detailed route -11.1 ps   -71.5 ps   +0.8 ps    0 violations after five passes, 941,831 um, 1,744,194 vias; 84 min
                                                44 s at a peak of 48.9 GB (read by the ECO stage before its swaps)
ECO stage      +4.2 ps    0          +0.8 ps    19 cells to SLVT; SLVT 24.58% of logic cells; nine pins of one net
                                                over the slew limit, left
final          +4.2 ps    0          +0.8 ps    the final stage's own timing of the filled, extracted database
============== ========== ========== ========== ===============================================================

The routed database came out 5.3 ps better than the global route's figure, where the first layout had lost 20.9
ps. The ECO stage took 6 min 7 s and the final stage with its fill and extraction 5 min 17 s.

One net stayed over the slew limit: ``seed_addr[2]``, from the scheduler's ``u_scheduler/_14274_`` (BUFx2) to two
AO21 inputs in each of the four lanes, at the die's four corners (74 fF of wire). The ECO stage read 448.6 ps at
the worst pin against 320, and its resize found no larger buffer that fits and keeps its vias. The global route's
slew repair did not mend it either, though it ran after the timing repair this time: on the global-routed
database, ``repair_design -slew_margin 20`` alone, in a session of our own, reported nine slew violations and 18
buffers inserted in nine nets, and the net then had the same driver, the same eight loads and the same 572 ps at
the worst pin. The nine reported violations are the nine pins of this net, so the resizer's buffers did not land
on it. Why is not known; the net joins the scheduler's output port ``seed_addr`` to the lanes' ports in the
hierarchical netlist. Mending it in this layout needs an ECO that buffers the net and routes the new nets with
every other net held, as ECO 1 did; it was not done.

Before its repair the global route read -47.6 ps (TNS -13.4 ns), worst in the lanes' distance units; the repair
ended at -14.7 ps with six endpoints under 0, and the slew repair after it buffered two nets. The worst path at
global route runs from ``axis_label`` through the three-axis set's ranking into ``set_axis``, in the search cycle
after the fifth merge.

The slew ECO stage (commit 4664e0c, ``make slew-buffer``) then put a BUFx16f 1.4 um from ``u_scheduler/_14274_``
and routed its two nets with the other 181,973 nets held (none changed, 4 min 39 s at 11.5 GB). The final stage on
it again read +4.2 ps of setup at SS and +0.8 ps of hold at FF.

Sign-off's run on the final database before that stage (``signoff run signoff/minke.toml --record``, stopped by
us after 19 checks) passed 18 of them, slack with 36 of 36 items, and failed electrical on the nine pins of
``seed_addr[2]`` at SS (0.4486 ns at most against 0.32) and two of them at TT (0.3431 ns). On the final
database with the slew ECO, two runs stopped, on a full disk and, beside the ECO level's run and CI, on the
machine's memory; the third, alone with ten jobs (50 min), gives SIGNOFF FAIL with 25 checks passed (setup +4.2
ps, hold +0.8 ps) and three failed. Electrical: four pins of ``seed_addr[2]`` in lane 3 at 398 ps at SS and 392 ps
at TT and FF, which the wire sets, so the net needs a buffer near each lane, not one at its driver. Rtl: 16
registers of ``u_results.entry`` differ from the RTL, all through ``result_word[30]`` and ``u_config.own_code[0]``,
which have no partner in the layout's netlist (not traced). Goals: a die of 47,239 um2 against 46,404. Our own
scripts on that database:

.. code-block:: text

   SLVT share 25.25% of 174192 standard cells, limit 32.0%
   insertion, late arrival (ps): max 356.0, mean 323.6, min 296.4
   failures: insertion 356.0 ps over 350 ps
   CLOCK-TREE SS FAIL
   8 chains, 2085 to 2086 flip-flops, 4236 shift cycles
   idle / workload standard-cell power: 7.63% (limit 15%, SRAM macros excluded)
   ARCS PASS: 5508 arcs and connections within 5 ps of flat timing
   ROW PASS: all 10 row WNS figures of setup at SS and hold at FF are at least 0 ps

The clock tree's latest sink misses the specification's insertion budget by 6.0 ps at SS (release 1.1: 346.1
ps); four-state, SLVT share, scan shift, idle power, the views and the row pass.

Outline, constants and the clk pin: the third layout
----------------------------------------------------

The three failures and the clock-tree miss of the second layout were traced on its final database.

- Goals: the floorplan grew rows in steps of 8 until a core 0.8 times as wide as it was tall held the cells at
  54%. The netlist of e3cef97 needs 44,770 um2 of core; at 876 rows (the releases' die) that core could be at most
  189.216 x 236.520 um (44,753 um2), 0.04% short, so the rule went on to 884 rows and a die of 47,239 um2. Commit
  92c7c6a stops the rows where the next step would leave the outline limit, gives the core the die's width less
  2.16 um a side, and lets the cells fill more of it: 876 rows, a 192.672 x 240.840 um die (46,403 um2), a
  188.352 x 236.520 um core, cells and SRAMs at 54.27% (54.30% by the floorplan check, which passes).
- Electrical: ``seed_addr[2]`` is a constant 0 at four lanes. Synthesis left it as a tie cell in the scheduler
  behind a BUFx2 at the module's port, so the floorplan's tie repair, which gives each load of a tie cell's net a
  tie of its own, never reached the eight lane pins; this is also why the global route's slew repair could not
  mend it. The first 1_synth.odb had 258 such buffers (12 and then 4 more behind them in chains), most with one
  load. The floorplan now removes them before the tie repair.
- Rtl: ``result_word[30]`` and ``u_config.own_code[0]`` load only the value 1 and have no reset. Synthesis ties
  each to 1, so the layout has no register for either and the rtl check found no partner; the 16 failing
  ``u_results.entry`` bits are bits 20 and 30 of each entry, which those two feed. Both are now listed under
  ``[[retimed]]`` in the three levels' configurations. ``signoff run signoff/minke.toml --only rtl`` on the second
  layout's final database then passed, with 35 of 51,135 points resting on the random runs.
- Clock tree: the clk pin's net carried the wire from the south edge to the tree's root at the die's middle. Read
  at SS with the extracted parasitics, the pin's BUFx2 (the SDC's driving cell) saw 19.3 fF and gave a 129 ps slew
  and 68.4 ps of delay, and the root buffer took 41.9 ps behind it: 110.2 ps before the first branch. The latest
  sinks, the scheduler's, then came through an ICG and five more levels to 356.0 ps. The clock tree stage now puts
  a BUFx24 beside the pin after the tree is built, which takes the pin net's two loads.

The flow was run again from the floorplan on commit 92c7c6a (synthesis unchanged) in ``build/flow`` at 8 threads.
Our clock-tree script on the tree stage's database with estimated wires read 360.7 ps at the latest sink and 318.0
ps mean at SS, against 396.7 and 360.5 on the second layout's tree stage read the same way.

============== ========== ========== ========== ===============================================================
Stage          WNS at SS  TNS        Hold at FF Notes
============== ========== ========== ========== ===============================================================
placement      -1.5 ps    -4.5 ps    +4.1 ps    13 min
clock tree     -0.8 ps    -2.6 ps    +11.9 ps   19 min
global route   -3.5 ps    -5.6 ps    +8.0 ps    no overflow, 48 min; -40.9 ps (TNS -11.8 ns) before its repair
detailed route -4.5 ps    -18.3 ps   +3.9 ps    0 violations, 78 min at 49.0 GB, 941,436 um, 1,745,400 vias
ECO stage      +3.4 ps    0          +3.9 ps    17 cells to SLVT for setup, SLVT 24.53%; no pin over the slew limit
slew ECO       \-         \-         \-         no net over the limit, database passed on unchanged
final          +3.4 ps    0          +3.9 ps    the final stage's own timing of the filled, extracted database
============== ========== ========== ========== ===============================================================

The detailed route's row gives the ECO stage's reading of the routed database before its swaps. The global
route's slew repair found two violations after the timing repair and buffered both nets.

Sign-off's whole run on the final database (``signoff run signoff/minke.toml -j 10 --record``, 55 min, alone
beside ECO 1's stage) gives **SIGNOFF PASS** with 28 checks passed:

.. code-block:: text

   slack | setup/func/SS | 0.00337 ns (at least 0), u_seeder/axis_label[3]$_SDFFE_PP1P_/QN to u_seeder/set_axis[2]$_DFFE_PP_/D
   slack | hold/func/FF | 0.003299 ns (at least 0), scan_in[4] to reset_pin$_DFF_P_/SI
   electrical | slew/func/SS | 0 pins over; worst u_reduce/_19902_/A 0.2928 ns (at most 0.32)
   goals | die_area_um2 | 46403 (at most 46404)
   mutants | all | 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   ir | drop/VSS | 1.2396 % (at most 2), 8.68 mV at clkbuf_3_7__f_g_lane[1].lane_clk (157.626, 216)
   routing | opens | 0 of 182298 signal nets open
   SIGNOFF PASS minke: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check passed with 31 of 51,135 points resting on the random runs. Our clock-tree script at SS on the
final database reads 342.7 ps at the latest sink (``u_scheduler/axes_in[79]``), 293.3 ps mean and 74.7 ps of
skew, against the limits of 350 and 80; the second layout read 356.0, 323.6 and 59.6. The tree's mean fell by
30 ps with the pin's buffer, and its spread grew by 15 ps: two scheduler sinks lie 14 ps behind the next.

ECO 1 on this database. The ECO stage's route (eco/scripts/route.py) left four shorts on M2 and M3 at the
broadcast decode (33.7, 165.3 um), between ``ring_mid[140..143]`` and against two seeder nets held as fixed
metal, and passed, since it judged only held and unrouted nets. Commit b30a456 makes a violation fail the step and
runs it in rounds (eco/scripts/route_rounds.sh): the second round, with ``u_seeder/_01017_`` and
``u_seeder/_04776_`` released, routed the 18 nets clean (two rounds of about 7 min each). A second
``detailed_route`` in the same session had stopped with DRT-0218 on the released nets, so each round is a session
of its own.

The ECO level's sign-off on that stage's final database (``signoff run signoff/minke_eco1.toml -j 10 --record``,
47 min, after ``minke``'s) gives SIGNOFF FAIL with 27 checks passed: frozen passes (7 cells added, none moved, 18
nets rerouted, within the goals of 11, 0 and 24), and so do equiv, rtl, drc, lvs and electrical. Slack fails at SS
by 1.2 ps on two endpoints (TNS -1.7 ps):

.. code-block:: text

   fail setup/func/SS: -0.001184 ns (at least 0), u_ring/ring_mid[140]$_DFF_P_/QN to u_ring/ring_out[96]$_SDFF_PP0_/D;
   2 of 33548 endpoints miss, by 0.001688 ns in all

The path runs from the ring's address bit through ``u_config/_401_`` (XOR2x2, LVT), ``u_config/eco_address_140``
(OR2x2, LVT, 63.7 ps) and ``u_config/eco_empty`` (AND2x2, LVT, 42.1 ps) to the ring output's select. The address
register's QN now also drives ``eco_broadcast`` at (33.5, 165.2 um) and reads a 115 ps slew. Mutants stay open at
25 of 30 with survivors 9, 17, 21, 22 and 30 (the ``tool:`` row in signoff/pending; the same survivors as at
47a0ec9, where the last was numbered 29). The ECO's seven cells are now SLVT (eco/scripts/edit.tcl), which the
flow's own Vt repair would choose for such a path; the released cells stay as they are.

ECO 1's stage was run again with SLVT cells (commit 032f1a6): the route again ended clean in round 2 with the same
two seeder nets released. Our ECO timing script read +18.65 ps at SS through ``eco_address_140`` and
``eco_empty`` (-1.2 before). The ECO level's sign-off on it (56 min, beside our own scripts on the ECO's database)
gives **SIGNOFF OPEN** with 28 checks passed and mutants open (25 of 30, the same survivors):

.. code-block:: text

   slack | setup/func/SS | 0.00337 ns (at least 0), u_seeder/axis_label[3]$_SDFFE_PP1P_/QN to u_seeder/set_axis[2]$_DFFE_PP_/D
   slack | hold/func/FF | 0.003004 ns (at least 0), scan_in[4] to reset_pin$_DFF_P_/SI
   goals | cells_added | 7 (at most 11)
   goals | cells_moved | 0 (at most 0)
   goals | nets_rerouted | 18 (at most 24)
   SIGNOFF OPEN minke_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Our own scripts on the ECO's database (``make eco1-own-checks``) pass: clock tree (342.7 ps latest sink at SS),
SLVT share 25.20%, four-state, scan shift, idle power 7.67%, the views (5,508 arcs within 5 ps) and the row.
