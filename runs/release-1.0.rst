Release 1.0
===========

Release 1.0 is commit fbd1539. Two clean builds were made of it and its predecessor; each cloned the project into
a new folder with a new, empty build folder and ran ``make signoff`` once, which builds every stage from
synthesis to GDS and then runs the whole sign-off with ``--record`` beside the project's own scripts.

* The first, of commit 431c1f0, ended SIGNOFF FAIL on one pin's slew, 0.2 ps over the limit (section *First clean
  build* below).
* The second, of commit fbd1539, is the release build. It differs from 431c1f0 in the ECO stage, which now gives a
  driver that has no faster Vt twin a larger drive in the same place (run record *Slew resize in the ECO stage*),
  in ``signoff/pending``, whose two slew rows were removed, and in a fault test of the new step. No other file
  that a stage reads changed.

Second clean build (fbd1539)
----------------------------

.. code-block:: text

   git clone /work/main /var/cache/rel-1.1            # at fbd1539
   mkdir /var/cache/rel-build-1.1
   cd /var/cache/rel-1.1 && ln -s /var/cache/rel-build-1.1 build
   /usr/bin/time -v make signoff
   signoff run signoff/minke.toml --release -j 8 --out build/so-release

The machine was the same, with the 64 GB swap file switched on, and nothing else ran beside the build except a
trial of sign-off's checks on the resized first-build database during synthesis and placement (run record *Slew
resize in the ECO stage*) and one probe of the ECO stage's timing during the clock tree.

Each OpenROAD stage logs its own run time and peak memory. Synthesis took 6 min 16 s at 0.76 GB.

============== ========== ============= ================================================================
Stage          Time (s)   Peak (GB)     Note
============== ========== ============= ================================================================
floorplan      19         0.9
pdn            91         1.7
global_place   71         1.2
scan_stitch    33         1.5
place          747        3.5           setup at SS -5.1 ps, hold at FF +4.5 ps
cts            948        3.2           setup at SS -21.7 ps
global_route   1,472      4.7           setup at SS -44.3 ps before repair, -13.5 ps after
detail_route   3,983      49.0          7 passes to 0 markers; swap in use
eco            291        4.7           203 cells to SLVT for setup, 4 slower for hold, 1 driver resized
final          288        4.8           setup at SS +4.5 ps, hold at FF -2.5 ps by the flow's timer
============== ========== ============= ================================================================

From the start of ``make signoff`` to the end of the GDS took 2 h 20 min.

The build repeats the first one up to the ECO stage. Its synthesized netlist equals the first build's apart from
the checkout's path in the ``src`` attributes, and the logs of placement, clock tree and global route equal the
first build's apart from run times and paths. The ECO stage then did what the trial on the first build's database
did::

   eco_resize_slew: u_reduce/_19129_ as BUFx3_ASAP7_75t_SL: worst driven pin 267.7 ps (target 288.0)
   eco_resize_slew: u_reduce/_19129_ BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL for u_reduce/_22342_/A (320.23 ps)
   eco_keep_pin_vias: u_reduce/_04503_: VIA12 at 139833 182367 moved to 139887 182367, onto u_reduce/_19129_/Y

and the final DEF differs from the first build's in three lines: that cell's master, that via, and the filler in
the site that the BUFx3 took (a FILLERxp5 one site further right, in place of a FILLER)::

   <     - FILLER_667_2540 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 139860 182250 ) FS ;
   >     - FILLER_667_2541 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 139914 182250 ) FS ;
   <     - u_reduce/_19129_ BUFx2_ASAP7_75t_SL + PLACED ( 139590 182250 ) FS ;
   >     - u_reduce/_19129_ BUFx3_ASAP7_75t_SL + PLACED ( 139590 182250 ) FS ;
   <       NEW M1 ( 139833 182367 ) VIA12
   >       NEW M1 ( 139887 182367 ) VIA12

Verdicts
~~~~~~~~

``make signoff`` exited 0 after 2 h 56 min 21 s (peak 49.0 GB, in the detailed route). Sign-off ended **SIGNOFF
PASS**: 27 checks passed, with lock, frozen, antenna, rebuilt, levels, faults and record not applicable (lock
because the clone has no locked copy beside it; the checkout in the project's own folder passes lock, and record
because ``--record`` writes the figures rather than comparing them).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 648 s
   PASS  slack        36 of 36 items passed, 661 s
   PASS  drc          3 of 3 items passed, 1068 s
   PASS  routing      5 of 5 items passed, 2156 s
   SIGNOFF PASS minke: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst slew at SS is now ``u_reduce/_20381_/A`` at 292.8 ps, against 320. The 19 figures that ``--record``
wrote equal those that the first build wrote, so ``runs/signoff.csv`` did not change. Every own script passed:
CLOCK-TREE, FOUR-STATE (711 cycles), SLVT-SHARE (26.87%), SCAN-SHIFT, ARCS (5,508 arcs and connections within
5 ps) and IDLE-POWER (7.64%). ``make views`` inside ``make signoff`` wrote the whole hand-off package, with the
GDS copy (``build/views/minke.gds``, equal to ``build/flow/6_final.gds``).

``signoff run signoff/minke.toml --release -j 8 --out build/so-release`` on the same build, at the same commit,
ended **SIGNOFF PASS** too, in 40 min 18 s: 28 checks passed, record among them (21 of 21 items, against the
runs/signoff.csv that the run above wrote), with lock, frozen, antenna, rebuilt, levels and faults not
applicable.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS minke: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make eco-fault`` was run on this build afterwards: both of the resize's stops were seen (run record *Slew
resize in the ECO stage*).

Against the first build
~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README is the same in both builds but the slew: setup +4.5 ps at SS and hold +1.0 ps at FF
(the same endpoints), 145,684 cells by sign-off's count, the die, 951,597 um of wire and 1,768,461 vias, 105.3 mW,
1.32% of drop, the clock figures, the views' insertion, the row's figures, coverage and mutants. The one cell's
larger drive moves no figure that sign-off rounds to one decimal.

============================== ============================ ============================
Figure                         First build (431c1f0)        Release build (fbd1539)
============================== ============================ ============================
Slew at SS, worst pin          320.2 ps, 1 pin over         292.8 ps
Verdict of make signoff        SIGNOFF FAIL (electrical)    SIGNOFF PASS
Time to GDS                    2 h 11 min                   2 h 20 min
Detailed route                 3,784 s, 49.0 GB             3,983 s, 49.0 GB
============================== ============================ ============================

The ECO stage took 77 s longer. The resize itself took 21 s in the trial; where the rest went was not traced.



First clean build (431c1f0)
---------------------------

Commands
~~~~~~~~

.. code-block:: text

   git clone /work/main /var/cache/rel-1.0            # at 431c1f0
   mkdir /var/cache/rel-build
   cd /var/cache/rel-1.0 && ln -s /var/cache/rel-build build
   /usr/bin/time -v make signoff
   signoff run signoff/minke.toml --release -j 8 --out build/so-release

The machine has 15 cores and 47 GiB, with the 64 GB swap file of run record *Detailed route memory* switched on.
``make signoff`` ran every stage from synthesis to GDS, then sign-off with ``--record`` (10 cores) beside the
project's own scripts (views, row, clock tree, scan shift, four-state, idle power and SLVT share). CI on a clean
clone of the same commit ran beside synthesis and placement, and a second synthesis of the same RTL (build/syn-rel)
beside the clock tree, so those stages' times are longer than on an idle machine.

Stages
~~~~~~

Each OpenROAD stage logs its own run time and peak memory. Synthesis (Yosys with ABC) took 5 min 42 s at 0.76 GB.

============== ========== ============= ================================================================
Stage          Time (s)   Peak (GB)     Note
============== ========== ============= ================================================================
floorplan      14         0.9           die 192.672 x 240.840 um, core 187.272 x 236.520 um, 876 rows
pdn            84         1.7
global_place   58         1.2
scan_stitch    27         1.5
place          678        3.5           setup at SS -5.1 ps, hold at FF +4.5 ps
cts            967        3.2           setup at SS -21.7 ps
global_route   1,437      4.7           setup at SS -44.3 ps before repair, -13.5 ps after
detail_route   3,784      49.0          7 passes to 0 markers; swap in use
eco            214        4.4           203 cells to SLVT for setup, 4 slower for hold
final          207        4.8           setup at SS +4.5 ps, hold at FF -2.5 ps by the flow's timer
============== ========== ============= ================================================================

The smaller stages (macros, pins, taps, scan_swap) took under 7 s each. From the start of ``make signoff`` to the
end of the GDS took 2 h 11 min. The detailed route peaked at 49.0 GB as in run record *Detailed route memory*, and
its first pass took 18 minutes against 12 on the fourth pass because memory ran short.

The disk filled up in the minute after the GDS was written, while sign-off copied the final database, and
``make signoff`` stopped there. After older build folders were removed, the half-written outputs of sign-off and
the own checks were deleted and ``make signoff`` was run again in the same checkout. Every stage's stamp was
current, so it built nothing and ran sign-off with ``--record`` beside the own checks, in 40 min 54 s. The
layout is the one that the first invocation built.

Verdicts
~~~~~~~~

Sign-off ended **SIGNOFF FAIL**: 26 checks passed and electrical failed, with lock, frozen, antenna, rebuilt,
levels, faults and record not applicable (lock because the clone has no locked copy beside it; the checkout in
the project's own folder passes lock).

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 970 s
           fail slew/func/SS: 1 pins over; worst u_reduce/_22342_/A 0.3202 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_reduce/_22342_/A 0.3202 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 973 s
   SIGNOFF FAIL minke (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO stage saw the same pin and could not mend it: its driver, ``u_reduce/_19129_``, is a BUFx2 in SLVT
already, and the stage swaps only between Vt twins::

   vt_repair_slew: u_reduce/_19129_ (BUFx2_ASAP7_75t_SL) is left: no faster twin
   vt_repair_slew: still over: u_reduce/_22342_/A 320.23 ps

Every own script passed: CLOCK-TREE, FOUR-STATE, SLVT-SHARE, SCAN-SHIFT, ARCS (5,508 arcs and connections within
5 ps) and IDLE-POWER. The design is therefore not signed off at this commit, and the two slew items stand in
``signoff/pending``. The fix, a larger driver in the same place, is in run record *Slew resize in the ECO
stage*, and the release build above carries it.

``signoff run signoff/minke.toml --release -j 8 --out build/so-release`` on the same build, at the same commit,
ended the same way: **SIGNOFF FAIL**, 27 checks passed (record among them, comparing the figures with the
runs/signoff.csv that the run above wrote), and electrical failed on the same two items. It took 34 minutes.

The hand-off views were written by ``make views`` inside ``make signoff`` at this commit, whose ``make views`` does
not yet copy the GDS. The copy (``build/views/minke.gds``) comes with the commit after it, and ``make views`` of
that commit was not run on this build: the layout for hand-off is the build's ``build/flow/6_final.gds``.

The ECO stage's log also shows a setup WNS of -844.5 ps right after its hold swaps, on a single endpoint, while
the stage's own setup repair had ended at +4.5 ps and the final stage and sign-off both read +4.5 ps on the
same cells. Run record *Slew resize in the ECO stage* shows that it is a stale value of the timer's incremental
update, which no path has, and that the stage's hold figure was stale too.

Against the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~

The netlist differs from the fourth pass's. The RTL differs in the result queue and in simulation-only code.
Synthesis of the release RTL in another checkout (build/syn-rel) gave the same netlist apart from the checkout
path in its ``src`` attributes, and RTL that differs only in simulation-only code gave the fourth pass's netlist
byte for byte, so the difference follows from the RTL, not from one run to the next. It is not confined to the
result queue: each lane has about 130 fewer cells (18,657 to 18,871 against 18,785 to 19,001) and the queue 28
fewer (1,355 against 1,383), with the flip-flops unchanged (16,695). We did not trace which step of synthesis
moves the lanes. The synthesized count fell from 158,460 to 157,871, and the cell area at floorplan from 20,966.8
to 20,910.2 um2, so the core is 0.432 um narrower and the die is the same.

The clock tree builder put a delay buffer ahead of lane 0's gate, which made lane 0's registers late against the
seeder's, and the worst path after the tree runs from lane 0's ``seed_read`` through the scheduler into a
distance unit of the seeder (-21.7 ps, against -1.4 ps on the fourth pass). After the global route repair it read
-13.5 ps, and the ECO stage's swaps brought setup at SS to +4.5 ps, against +5.3 ps on the fourth pass. Hold at
FF is +1.0 ps by sign-off, against +4.2 ps: the flow's final timer read -2.5 ps on an input path from
``scan_in[7]``, which sign-off times with other port budgets.

==================================== ======================== ========================
Figure (sign-off unless named)       Fourth pass              First clean build
==================================== ======================== ========================
Setup at SS, func                    +5.3 ps                  +4.5 ps
Hold at FF, func and shift           +4.2 ps                  +1.0 ps
Hold at TT / SS                      +13.5 / +23.7 ps         +9.1 / +18.9 ps
Setup at TT / FF                     +248.8 / +330.6 ps       +247.1 / +329.5 ps
Cells by sign-off's count            146,322                  145,684
Synthesized cells                    158,460                  157,863
Cell area (placed)                   22,955.1 um2             22,856.1 um2
Die                                  46,403 um2               46,403 um2
Wire length, vias                    956,477 um, 1.77 M       951,597 um, 1.77 M
Power over the workload              105.3 mW                 105.3 mW
IR drop                              1.21%                    1.32% (9.2 mV)
Port skew at SS                      26.9 ps                  18.1 ps
Clock slew at TT                     25.7 ps                  31.2 ps
Slew at SS                           289.8 ps worst           320.2 ps, 1 pin over
DRC stock markers (not judged)       46,358                   45,777
Coverage, lines / branches           99.25 / 98.86%           99.26 / 98.89%
Mutants                              26 of 30, 19 of 20       26 of 30, 19 of 20
Clock insertion at SS, latest / mean 336.5 / 309.3 ps         346.1 / 313.1 ps
Clock skew SS / TT / FF              61.4 / 51.3 / 48.2       61.4 / 54.1 / 51.7 ps
Views' mean insertion SS / TT / FF   236.5 / 191.5 / 168.5 ps 237.1 / 192.7 / 170.0 ps
Row: hold at FF at the row's ports   +7.05 ps                 +6.27 ps
Row: setup at SS between engines     +571.1 ps                +558.0 ps (flat)
Idle power                           7.61%                    7.64%
SLVT share                           26.58%                   26.87%
==================================== ======================== ========================

Bench figures are the same as before the result queue change: jet interval 40 cycles, latency 182 cycles.

Figures
~~~~~~~

The README's targets table took its figures from this run until the release build, whose figures are the same
but the slew. runs/signoff.csv holds the 19 figures that the run recorded, and the release build recorded the
same.
