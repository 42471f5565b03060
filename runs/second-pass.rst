Second routed pass
==================

The frozen RTL (107c3a7) taken from synthesis to the GDS a second time, in build/flow, with the flow of commit
4633348 and the global-route repair and ECO stage of the commit that adds this record. What changed against
the first pass (record *First routed pass*), each for a figure of that pass:

================================================ ===================================================================
Change                                           For
================================================ ===================================================================
carry-save trees inlined at synthesis            cell count; the constant rows of kept trees (record *Tree inlining*)
one tie cell a load, split at the floorplan      22,562 slew misses and the worst setup path, on tie nets of 930 pins
SLVT clock buffers, left alone by Vt recovery    insertion at SS 418.1 ps against 350 (trials in *First clock tree*)
hold margin 12 ps after the tree (was 5)         hold -4.9 ps routed; flat hold in the row 3 to 4 ps worse
M8 and M9 straps at 10.8 um (were 21.6)          static drop on VSS 2.15% against 2%
a BUFx2 between each chain's end and scan_out    sign-off's port-buffer item on scan_out[0] to [7]
repair after global route, overflow allowed      setup -48.6 ps at global route and -84.6 ps routed, unrepaired
Vt-twin swaps for setup and hold (ECO stage)     misses left after routing, without new cells or routes
================================================ ===================================================================

Synthesis to global route
-------------------------

================================ ================= ============ ========== ========== ==========================
Stage                            Setup at SS       Hold at FF   Area       Time       Notes
================================ ================= ============ ========== ========== ==========================
synthesis                        \-                \-           24,739 um2 \-         177,412 cells, 16,695 flops
floorplan                        \-                \-           \-         \-         die 199.584 x 249.480 um,
                                                                                      51.5%; 237 TIELO and 51
                                                                                      TIEHI cells added
placement with repair            -11.1 ps (TNS     +4.1 ps      26,879 um2 1,147 s    8 chains of 2,086 to
                                 -43.3 ps)                                            2,087 flops
clock tree with repair           -0.6 ps           +11.9 ps     27,987 um2 1,247 s    10 delay buffers, 7,708
                                                                                      hold buffers
global route, before repair      -33.1 ps (TNS     +1.9 ps      \-         328 s      1,332,867 um
                                 -12.91 ns)
global route, after repair       -8.8 ps (TNS      +8.1 ps      28,032 um2 2,496 s    438 buffers, 183 pin
                                 -38.3 ps)                                            swaps, 5 clones
================================ ================= ============ ========== ========== ==========================

(Placement parasitics up to the tree, global-route parasitics after it; the timer's own figures from each
stage's log. The die is smaller than the first pass's 213.408 x 266.760 um, since the inlined netlist is 12.6%
smaller in area; the outline goal of the specification is a maximum, 56,929 um2, and this die is 49,793 um2.)

The worst path after placement runs from the scheduler's seed state through the seeder's control into a
distance unit's magnitude register (32 cells, all SLVT but the flops): logic depth, not wire.

Clock tree
----------

``make clock-tree`` on 4_cts.odb, placement parasitics, SS, 5% derate (ps):

.. code-block:: text

   insertion, late arrival (ps): max 438.5, mean 392.4, min 354.1
   skew, late arrival (ps): 84.4
   without OCV (ps): max 409.4, mean 364.9, min 332.4, skew 77.0
   latest sinks: g_lane[1].u_reset_lane/reset, g_lane[1].u_hold_lane/count[*], u_scheduler/wr_data[*]

The first pass read 494.7 / 427.8 / 92.0 at the same point, so SLVT buffers took 56 ps off the latest sink and
35 off the mean; the context gate's 3,923 sinks still set the slowest branch.

ECO trials on the first pass's routed database
----------------------------------------------

Two ways of repairing the routed database were tried on build/flow-pass1 (the first pass) before this pass
reached routing:

- A repair with new cells (repair_timing -setup -hold, the changed nets' wires destroyed, global route again,
  detailed route): with the global router opened for an incremental update, the repair stopped on routes that
  the detailed router had moved (GRT-0703, then RSZ-0074). A detailed route started in a new session on the
  routed database with one net's wires destroyed began by assigning tracks to all 875,188 vertical and 595,145
  horizontal wires, that is, a whole detailed route (about 2.5 hours and 48 GB here); it was stopped there.
- The resizer's own Vt move alone (repair_timing -sequence vt_swap) crashed in the global router's callback on
  the first swap (signal 11 in grt::GlobalRouter::addDirtyNet).

The ECO stage therefore repairs by swaps between Vt twins in its own script (flow/scripts/vt_repair.tcl), which
need neither placement nor routing, and the repair that adds cells runs at global route, before the detailed
route.

The script, tried on the first pass's routed database and its SPEF (three rounds each way, build/eco-test2):

.. code-block:: text

   vt_repair_setup: round 1, 613 paths below 0, 1588 cells to SLVT; WNS -31.6 ps, TNS -323.9 ps
   vt_repair_setup: round 2, 57 paths below 0, 74 cells to SLVT; WNS -7.5 ps, TNS -41.2 ps
   vt_repair_setup: round 3, 15 paths below 0, 25 cells to SLVT; WNS -3.4 ps, TNS -11.8 ps
   vt_repair_hold: round 1, 19 paths below 0, 19 cells slowed; hold WNS -6.3 ps, TNS -17.2 ps
   vt_repair_hold: round 2, 9 paths below 0, 7 cells slowed; hold WNS -0.3 ps, TNS -0.4 ps
   vt_repair_hold: round 3, 4 paths below 0, 2 cells slowed; hold WNS 0.0 ps, TNS 0.0 ps

(The swaps to SLVT for setup took hold at FF from -4.4 to about -6.3 ps before the hold rounds.) The stage now
aims at 2 ps in both, with five rounds each, and the Vt recovery that follows brings the SLVT share back to 31%.
A first version of the hold rounds read path objects after a swap and crashed in the timer; the cells of every
path are now collected before any swap.

Detailed route (stopped)
------------------------

The detailed route of the repaired global route (12 threads, 64 GB swap file, peak 47.6 GB by the router's
count, 18 GB of swap in use) did not converge:

.. code-block:: text

   markers after each pass: 51194, 8686, 6898, 944, 654, 586, 552, 519, 509, 505, 499, 496, 494, 493
   Viol/Layer          M1     V1     M2          (after the 14th pass)
   EOL                  0      0      3
   Metal Spacing      138      0      4
   Short              298      5     24
   eolKeepOut           0      0     21

The first pass of the first routed pass had reached 0 by its sixth pass; this one stayed near 490 from the
seventh on, all on M1, V1 and M2, which is where cells meet. ``check_placement`` on the global route's database
(5_1_grt.odb) gave the cause:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (556).
    g_lane\[0\].u_lane/load_slew11891 (BUFx4f_ASAP7_75t_L) overlaps g_lane\[0\].u_lane/g_product\[0\].u_multiplier/_2212_ (AO221x1_ASAP7_75t_SL)
    g_lane\[0\].u_lane/seed_data\[4\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) overlaps g_lane\[0\].u_lane/rebuffer11933 (BUFx2_ASAP7_75t_L)
    hold12491 (BUFx2_ASAP7_75t_R) overlaps g_lane\[2\].u_lane/carried_word\[59\]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The repair at global route places its new and resized cells without legalising them. The route was stopped
after its 15th pass (2 h 31 min), since the markers sat on illegal placement that no further pass could clear,
and no database was written. The global route stage now runs ``detailed_placement`` and ``check_placement``
after the repair and before the incremental route ends (commit 7abec8c); the stage was run again with it
(below). The second pass therefore has no routed database yet: the figures of the first routed pass remain
the project's routed figures, and the ECO stage's Vt-twin repair has run only on the first pass's database.

Global route again, with the repair legalised
---------------------------------------------

The global route stage of commit 7abec8c, from the same clock-tree database (build/flow, 3,036 s):

.. code-block:: text

   before repair: setup at SS: WNS -33.1 ps, TNS -12911.4 ps; hold at FF: WNS 1.9 ps
   [INFO RSZ-0032] Inserted 22 hold buffers.
   after repair: setup at SS: WNS -11.0 ps, TNS -51.6 ps; hold at FF: WNS 8.1 ps
   Total          6680629       1752779           26.24%             0 /  0 /  0      (no overflow)
   [INFO GRT-0018] Total wirelength: 1334033 um
   Design area 28032 um^2 58% utilization.

``check_placement`` after the legalisation passed (the stage stops on its failure). The repair's path differed
from the first run's (WNS -12.4 ps at its 340th iteration there, -29.4 ps here at its 380th), and ended
2.2 ps worse; the input and thread count were the same, but a CI run shared the machine. This database
(5_1_grt.odb) is where the next detailed route starts; it was not routed in this session.

Rebuilt and routed
------------------

The build folder was lost with the machine, so the whole pass was rebuilt from a clean build/flow with the
flow of 7abec8c, at the same thread counts. Every stage up to global route gave the figures above again, to the
last digit (placement -11.1 ps, clock tree -0.6 ps and +11.9 ps with 7,708 hold buffers, global route -11.0 ps
and +8.1 ps). Stage times on this machine:

============ ======== ========= ========= ========= ======== ====== ====== ========
Synthesis    Place    Clock     Global    Detailed  ECO      Final  GDS    Total
             (all)    tree      route     route
============ ======== ========= ========= ========= ======== ====== ====== ========
about 8 min  1,147 s  879 s     1,681 s   4,948 s   287 s    256 s  1 min  about 2 h 40
============ ======== ========= ========= ========= ======== ====== ====== ========

With the repair legalised, the detailed route converged in its fourth pass, in 82 minutes at 12 threads, and
peaked at 48.2 GB (47.1 GB by the router's count, with up to 30 GB of the swap file in use):

.. code-block:: text

   markers after each pass: 49671, 7412, 5737, 159, 0
   Total wire length = 1025858 um.
   Total number of vias = 1957089.
   [INFO ANT-0002] Found 0 net violations.

The ECO stage ran its Vt-twin repair for the first time on a database of this pass, with the routed database
extracted per corner:

.. code-block:: text

   before: setup at SS: WNS -4.7 ps, TNS -33.4 ps; hold at FF: WNS 1.1 ps, TNS 0.0 ps
   vt_repair_setup: round 1, 26 paths below the target, 74 cells to SLVT; WNS 3.7 ps, TNS 0.0 ps
   vt_repair_hold: round 1, 1 paths below the target, 1 cells slowed; hold WNS 2.2 ps, TNS 0.0 ps
   vt_recover: 191713 logic cells, 58332 SLVT (30.43%); 0 to swap for 31.0%

Against the global route's estimate, routing gained 6.3 ps of setup and lost 7.0 ps of hold. The final stage placed
209,772 fill cells, extracted 1,628,576 wires and read the same slack (+3.7 ps at SS, +2.2 ps at FF).

Sign-off and own checks on the final database
---------------------------------------------

Sign-off's timing, power, size and rtl checks ran first on their own (``--only
size,rtl,power,ir,slack,clocks,electrical``, 1,823 s), so that the pending list could be brought up to date
before the whole run. Setup and hold are met in both modes at every corner:

==================== ============ ============ ============ ============ ============ ============
Mode                 Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
==================== ============ ============ ============ ============ ============ ============
func                 +3.7 ps      +234.1 ps    +322.5 ps    +13.6 ps     +6.9 ps      +2.2 ps
shift                +9,062.7 ps  +9,293.1 ps  +9,381.5 ps  +13.6 ps     +6.9 ps      +2.2 ps
==================== ============ ============ ============ ============ ============ ============

==================================== =================== ================ ===================================
Figure                               First routed pass   Second pass      Limit
==================================== =================== ================ ===================================
setup at SS (func)                   -84.6 ps            +3.7 ps          0
hold, worst corner                   -4.9 ps             +2.2 ps (FF)     0
cells, buffers and ties aside        about 182,700       164,026          150,000 (open)
slew at SS over the limit            22,562 pins         17 pins          0 (open)
static drop, worst supply            2.15% (VSS)         1.28%            2%
clock slew at TT                     67.4 ps on 3 pins   within           60 ps
port skew                            35.5 ps             37.2 ps          47 ps
rtl check                            5,845 not proved    passes           (runs/rtl-check.rst)
power over the workload              107.8 mW            112.3 mW         \-
insertion at SS, latest sink         418.1 ps            383.4 ps         350 (open, own check)
insertion at SS, mean                364.9 ps            341.1 ps         \-
skew at SS, TT, FF                   76.1, 63.0, 56.8    72.9, 63.7, 61.6 80
SLVT share                           31.00%              31.06%           32%
idle power, standard cells           7.83%               7.62%            15%
==================================== =================== ================ ===================================

The 17 slew misses are small (worst 353.8 ps against 320). Their drivers are four LVT scan flip-flops
(``u_scheduler/wr_bank[0]``, ``wr_data[109]``, ``wr_data[49]``, ``g_lane[0].u_lane/multiply_pick[2]``), an RVT
NAND2 in the divider's last phi stage and an SLVT BUFx2 with 11 loads in the reduction. The ECO stage repairs
only setup and hold, so nothing looked at them. Vt swaps of the first five would leave the buffer, which needs a
larger cell and so a new detailed route.

The insertion delay is 33 ps over at its latest sink, against 68 ps in the first pass. The views give 263.6 ps
at SS, 212.7 at TT and 186.8 at FF as their mean insertion (``make views``), and the scan shift passed through
all eight chains of the routed netlist (2,086 to 2,087 flip-flops, 4,238 shift cycles).

The whole sign-off run (``signoff run signoff/minke.toml --record``, commit ad7c3dc, 2,701 s) on this database:

.. code-block:: text

   OPEN  size         1 of 2 items passed
   OPEN  electrical   11 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed       (the deck on 100 of the die's 500 windows)
   PASS  lvs          7 of 7 items passed       (metal and vias traced to the cells' pins)
   SIGNOFF OPEN minke (not signed off): 26 passed; open: size, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The row of three on the new views (``make row``) agrees with flat timing on all 5,508 arcs and connections within
5 ps (worst 1.19 ps), and its ports now close hold at FF with +1.26 ps, against -0.30 ps on the first pass, so
that pending row is removed. ``make clock-tree`` fails at SS on the latest sink (383.4 ps against 350) and passes
at TT and FF. The SLVT share (31.06%), idle power (7.62%) and scan shift pass. The four-state run was not repeated
on this database, since it simulates the RTL; it passed in CI at c44eef4.
