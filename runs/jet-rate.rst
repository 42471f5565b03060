Jet rate at R = 3
=================

The requirement asks for one jet every 5 x ceil(32/LANES) cycles with no condition on the jets or on the traffic
before them. Until commit 08bba58 the bench measured the rate on the case sets alone, where the four-lane engine
gave 40 cycles and ``minke_l3`` 55, both on the limit. Two streams missed it: the seeder search's slowest jets back
to back at four lanes (about 59 cycles a jet), and at three lanes a stream of random jets that starts after six
empty slots (57 on ``minke_l3``).

Causes
------

We traced the scheduler in both streams.

* At four lanes the seeder sets the pace. The released seeder takes 37 to 62 cycles on legal jets (start and done
  counted), and the next jet's seeding starts in the previous one's done cycle, so a stream of the slowest jets is
  seeded every 56 to 61 cycles.
* At three lanes the lanes had no room. In the 57-cycle phase a jet took 44 pass reads, about 11 cycles in which
  its pass waited for a bank write of an incoming jet (the write wins), and about 2 more with no pass running:
  the read-back of the next jet's leading eight held the next pass after one pass of waiting, and a pass chosen
  while the lanes were idle read its first word a cycle later. Whether the incoming writes fall on the streamed
  bank depends on the phase that the earlier traffic leaves. At four lanes the same count is 32 + 8 + 2 = 42,
  hidden behind the seeder.

Changes
-------

Commit 6e82514 changes the scheduler and the lanes (specification, sections *Seeding source*, *Ordering* and
*Throughput*):

* The two banks of a lane now have separate reads. The read-back goes to the bank that the pass does not stream,
  in a cycle when that bank is not written, and never holds a pass. Each lane has its own read-back word register.
* A pass chosen while the lanes are idle reads its first word in its choice cycle. The axes are taken from the
  context one cycle after the first read, which is still ahead of the swap, so a jet whose last refit comes back
  in its choice cycle has that axis in place. This also takes one cycle off each pass of an isolated jet.
* Passes prefer the oldest ready jet whose bank is neither taking a jet's words nor being read back, and take the
  oldest ready jet when there is none.

The change costs 1,301 cells: the head's four-lane engine synthesizes to 146,960 cells by sign-off's count
(``make synth``, then sign-off's size check), against 145,659 for release 1.1, and its scheduler to 8,179 cells in
the hierarchical count.

Sign-off's function checks (lock, design, bench, coverage, mutants) pass on the head's sources for ``minke``
(mutants 26 of 30 and 19 of 20) and ``minke_l3`` (27 of 30 and 18 of 20). One control mutant, a step of the
preferred search stuck at 0, survived until the workload run's interval record held each stream's window exactly:
it moves the case stream from 4,250 to 4,244 cycles, which the rounded mean did not show.

The lane's unit bench (``tb/unit/lane_tb.sv``) drives read-backs beside pass reads and loads axes one cycle after
the first read as well. The lane asserts that a read-back never meets a write or a pass read on its bank, and that
no second axis load comes before the swap.

Figures
-------

Mean cycles between results once the banks are full, from the bench's workload run (sign-off's bench, and
``make bench-lanes3`` for the released engine at three lanes). Before is commit 08bba58, after is 6e82514.

========================================= ======= ========= ======= ========= ======= ========= =======
Engine                                    case sets         slowest jets      dispatch stream   limit
----------------------------------------- ----------------- ----------------- ----------------- -------
\                                         before  after     before  after     before  after
========================================= ======= ========= ======= ========= ======= ========= =======
``minke`` (four lanes)                    40      39        59      59        41      40        40
released engine at three lanes            53      53        59      59        57      52        55
``minke_l3``                              55      52        51      50        57      50        55
========================================= ======= ========= ======= ========= ======= ========= =======

On ``minke_l3`` the dispatch stream was also run by hand, outside the repository's bench, with 0 to 13 empty slots
after the first jet and each of the six case tables: every one of the 84 streams gave 50 cycles a jet.

Isolated jets are 4 cycles faster, one for each pass (latency records rewritten by ``make latency-record`` and
``make l3-latency-record``): 171 to 178 cycles at four lanes, 183 to 190 at three, and 187 for every jet on
``minke_l3``. ``make worst-latency`` on the new sources gives the seeder's slowest jets 190 to 195 cycles at four
lanes and 202 to 207 at three with the released seeder.

Placement
---------

``make place`` on the head's four-lane RTL (8 threads, 12 minutes for the placement stage, 3.5 GB) ended its repair
at -14.2 ps at SS with the flow's constraints and placement parasitics (TNS -34.8 ps, 6 endpoints), hold +5.0 ps
after its hold repair, 25,020 um2 at 56%. The fourth routed pass placed at -2.5 ps on the RTL before it. The worst
path runs from lane 0's read-back flag (``seed_read[3]``) through the scheduler's load enables and the seeder's
load select into a seeder distance unit, a path that the change did not add. The worst endpoint in the
scheduler has +4.3 ps (``result_fields``), and the new read-back address registers +5.6 ps. ``minke_l3`` was
placed too (run record *First placements of minke_l3*): -65.2 ps, with the seeder's paths worst as before.

A load buffer for two jets
--------------------------

A review of the change (design review, finding J1) showed in a cycle model that the read-back can end after the
seeder's done cycle when the pass choice falls back to the read-back's bank several times in a row. We tried a
buffer between the read-back and the seeder's load registers, so that a jet's read-back starts two seedings ahead,
on a copy of the head's RTL outside the repository:

========================================= ================== ================== ==================
Engine                                    case sets          slowest jets       dispatch stream
========================================= ================== ================== ==================
``minke``, without and with the buffer    4,250 / 4,233      3,220 / 3,220      1,989 / 2,185
``minke_l3``, without and with the buffer 5,764 / 5,774      2,986 / 3,048      2,941 / 2,982
========================================= ================== ================== ==================

(cycles of each stream's window; the windows of the dispatch stream and of ``minke_l3``'s slowest jets also
changed their lengths). The rounded means were 39, 59 and 40 at four lanes either way, and 52, 50 and 50 against
53, 51 and 50 on ``minke_l3``. The bench's streams do not show the late read-back, and the buffer costs about 272
flip-flops, so it was not kept.

What stays open
---------------

The four-lane engine still misses the rate on the slowest jets, because the released seeder takes up to 62 cycles
and the bound at four lanes is 41. The derivative's fixed-schedule seeder takes 42 cycles. We synthesized the
four-lane engine with it (release 1.0's settings, a copy of commit 6e82514 with ``derivative/rtl/kt_seeder.sv``
in place of the released seeder) to see its size:

.. code-block:: text

   u_seeder                        64445     4502     7460.2
   total                          188409    18015    26034.0
   fail cells: 1.7314e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

173,140 cells by sign-off's count, against 145,659 for release 1.1's engine and the ceiling of 150,000. A seeder
for four lanes needs both a bound of 41 cycles and about 24,000 fewer cells than the fixed-schedule one, and none
is designed yet. The same miss holds for the released engine built at three lanes, which is not a product.

The layouts of ``minke``, ``minke_eco1`` and ``minke_l3`` predate this change, and none has been redone yet.
