Third routed pass
=================

The RTL with the context gate split by unit (commit 969779c, the RTL change that the specification's section *RTL
freeze* allows with the clock-tree record as its reason) taken from synthesis to the GDS in a clean build/flow,
with the flow of the same commit, at 8 threads (12 for the detailed route). What changed against the second pass
(record *Second routed pass*), each for a figure of that pass:

================================================ ===================================================================
Change                                           For
================================================ ===================================================================
context gate split in three, on one enable       insertion at SS 383.4 ps against 350; the context gate's 3,923
                                                 sinks set the slowest branch (record *First clock tree*)
ICGx2 clock gates (were ICGx1)                   about 7 ps on each gate's BUFx24 load in the trials
each SRAM on a buffer of its own beside the      the SRAM pins and their leaf's registers were the latest sinks
leaf nearest its clock pin                       of the split's routed trial (350.4 ps)
slew margin of 20% in the global-route repair    17 pins up to 353.8 ps against the 320 ps slew limit, routed
SLVT twins for the drivers of pins over the      what the margin leaves after routing, without new cells
slew limit, last in the ECO stage
================================================ ===================================================================

Synthesis to global route
-------------------------

================================ ================= ============ ========== ========== ==========================
Stage                            Setup at SS       Hold at FF   Area       Time       Notes
================================ ================= ============ ========== ========== ==========================
synthesis                        \-                \-           24,740 um2 394 s      177,414 cells, 16,695 flops
floorplan                        \-                \-           \-         18 s       die 199.584 x 249.480 um,
                                                                                      as the second pass; 237
                                                                                      TIELO and 51 TIEHI cells
placement with repair            +0.4 ps           +4.6 ps      26,899 um2 572 s      227 buffers, 1,092 hold
                                                                                      buffers
clock tree with repair           -2.5 ps (TNS      +10.5 ps     27,940 um2 941 s      8 SRAM buffers, 6,862 hold
                                 -9.2 ps)                                             buffers
global route, before repair      -36.3 ps (TNS     +4.0 ps      \-         \-         1,328,827 um, no overflow
                                 -11.11 ns)
global route, after repair       -9.7 ps (TNS      +8.1 ps      28,000 um2 1,026 s    95 slew misses at 256 ps:
                                 -30.2 ps)                                            139 buffers in 70 nets, 30
                                                                                      resized; 406 buffers for
                                                                                      setup, 29 for hold
================================ ================= ============ ========== ========== ==========================

(Placement parasitics up to the tree, global-route parasitics after it; the timer's own figures from each
stage's log. Placement time is the placement stage alone; global placement took 68 s more.)

The clock tree's figures at this stage are in the record *First clock tree*, section *Split landed, with SRAM
buffers (third pass)*: 401.5 ps at the latest sink at SS, within a ps of the split's trial, with lane 1's whole
branch the slowest.

Routed, ECO and final
---------------------

The detailed route converged in its fourth pass, in 59 minutes at 12 threads, and peaked at 49.0 GB (with the swap
file in use):

.. code-block:: text

   markers after each pass: 49197, 7629, 5855, 194, 0
   Total wire length = 1022614 um.
   Total number of vias = 1953748.
   [INFO ANT-0002] Found 0 net violations.

The ECO stage, on the routed database extracted per corner:

.. code-block:: text

   before: setup at SS: WNS -11.0 ps, TNS -140.6 ps; hold at FF: WNS 4.1 ps, TNS 0.0 ps
   vt_repair_setup: round 1, 63 paths below the target, 192 cells to SLVT; WNS 3.3 ps, TNS 0.0 ps
   vt_recover: 191045 logic cells, 58334 SLVT (30.53%); 0 to swap for 31.0%
   vt_repair_slew: 0 drivers swapped, 0 pins still over the limit at slow
   after: setup at SS: WNS 3.3 ps, TNS 0.0 ps; hold at FF: WNS 4.1 ps, TNS 0.0 ps

The slew margin at global route left no pin over the limit, so the ECO stage's slew swaps had nothing to do. They
were tried on the second pass's final database (build/eco-test): the 17 pins over 320 ps came down to 5, all behind
the one SLVT BUFx2 in the reduction that has no faster twin. A first try of that stage read no pin at all, because
the timer's own capture of a report swallowed the report's error; the parser now raises it, and an unknown corner
was seen to stop it.

The final stage placed 209,599 fill cells, and its timer read the same slack (+3.3 ps at SS, +4.1 ps at FF). Stage
times: global route 1,026 s, detailed route 3,512 s, ECO 221 s, final 214 s, GDS about 3 minutes.

``make clock-tree`` on the final database with its SPEF, 5% derate (ps), now within both limits at every corner:

====== ====== ====== ====== ====== ==========
Corner Max    Mean   Min    Skew   Verdict
====== ====== ====== ====== ====== ==========
SS     346.1  314.5  284.8  61.2   passes
TT     271.2  243.2  220.8  50.3   passes
FF     234.7  206.7  185.3  49.5   passes
====== ====== ====== ====== ====== ==========

.. code-block:: text

   latest sinks (ps):
        346.1  u_context/axes[2][84]$_DFFE_PP_/CLK
        346.0  u_context/axes[1][84]$_DFFE_PP_/CLK
        346.0  g_lane[1].u_lane/g_bank[1].u_bank/u_sram/u_macro/clk
   earliest sink (ps):
        284.8  reset_pin$_DFF_P_/CLK

Sign-off on this database
-------------------------

The whole sign-off run (``signoff run signoff/minke.toml --record -j 6``, 3,022 s) on build/flow (since kept as
build/flow-3a), at commit 309cba1 with the pending rows of the commit that adds this record (electrical and
insertion taken out, clocks added), which wrote runs/signoff.csv then:

.. code-block:: text

   OPEN  size         1 of 2 items passed        164,028 cells against 150,000
   OPEN  mutants      1 of 2 items passed        25 of 30 (83.3%), 19 of 20
   OPEN  clocks       8 of 10 items passed       clock slew at TT 65.2 ps against 60, one pin
   PASS  electrical, slack, rtl, ir, drc, lvs, power, gatesim, equiv and the rest

================ ============ ============ ============ ============ ============ ============
Mode             Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
================ ============ ============ ============ ============ ============ ============
func             +3.3 ps      +247.6 ps    +326.2 ps    +23.9 ps     +12.7 ps     +4.1 ps
shift            +9,062.3 ps  +9,306.6 ps  +9,385.2 ps  +23.9 ps     +12.7 ps     +4.1 ps
================ ============ ============ ============ ============ ============ ============

TNS is 0 at every corner in both modes. Static IR drop is 1.27% (8.9 mV) on VDD and 1.08% on VSS, power over the
workload 111.0 mW, port skew 25.0 ps at SS against 47, DRC 0 on the 100 of 500 windows that the deck ran on (48,122
markers in the 16 rules that stock blocks break, not judged), and LVS passes as a trace of metal and vias (0
shorts, 0 of 190,587 nets open). Setup and hold are met in both modes at every corner, as the flow's timer read. The
electrical check now passes: no pin is over the slew limit at SS (worst 291.8 ps at ``u_seeder/_25058_/A2``). The
one new miss is the clock slew at TT on ``reset_pin``, the register of the reset input at the south edge: the tree
builder hung it straight on a net of the tree's third level, 84 um from its driver, and no other register lies more
than 45 um from its driver. The clock-tree limits of our own check are met at every corner.

Own checks on this database: ``make clock-tree`` passes (above), the SLVT share is 31.16% (``make slvt-share``),
idle power 7.41% of full load (``make idle-power``), the scan shift passes through all eight chains (2,086 to
2,087 flip-flops), and the row of three on its views agrees with flat timing on all 5,508 arcs and connections
within 5 ps (worst 1.92 ps) and closes hold at FF at its ports with +0.06 ps (``make views row``).

The far clock pin buffered
--------------------------

The global-route stage now gives a buffer of the tree's own (BUFx8, SLVT) to any register clock pin more than 50
um from its tree driver, placed beside the register and legalised ahead of the first global route. It found one,
``reset_pin`` (84.4 um from ``clkbuf_3_4_0_clk_regs``). A first try inserted it inside the incremental route, where
the repair then stopped on the parasitics' state (EST-0104), so it now comes ahead of the first global route.

The stages from global route on were run again in a copy of the build folder (build/flow3, then moved to
build/flow; the first database of this pass is kept as build/flow-3a), with the flow of the commit that adds this
section. Global route read the same slack as before, to the digit, before and after its repair (-36.3 ps and -9.7
ps at SS, +8.1 ps at FF). While this ran, ``make picture`` in build/flow saw the changed global-route script and
began the same stages there; it was stopped in its detailed route, and only that folder's 5_1_grt.odb was
rewritten. The pictures were then drawn by the target's own commands on the first database. Both detailed routes
shared the machine for some minutes, and the swap file took 21 GB.

.. code-block:: text

   markers after each pass: 49138, 7259, 5261, 136, 4, 0      (4,456 s, 48.8 GB peak)
   Total wire length = 1022439 um.
   Total number of vias = 1952935.
   before: setup at SS: WNS -11.1 ps, TNS -134.7 ps; hold at FF: WNS 4.7 ps, TNS 0.0 ps
   vt_repair_setup: round 1, 73 paths below the target, 207 cells to SLVT; WNS 2.1 ps, TNS 0.0 ps
   vt_repair_slew: 0 drivers swapped, 0 pins still over the limit at slow
   after: setup at SS: WNS 2.1 ps, TNS 0.0 ps; hold at FF: WNS 4.7 ps, TNS 0.0 ps

``make clock-tree`` on this final database, 5% derate (ps):

====== ====== ====== ====== ====== ==========
Corner Max    Mean   Min    Skew   Verdict
====== ====== ====== ====== ====== ==========
SS     346.3  314.6  288.9  57.4   passes
TT     270.8  243.2  220.5  50.4   passes
FF     233.9  206.7  184.8  49.1   passes
====== ====== ====== ====== ====== ==========

The earliest sink is now ``u_ring/ring_out[33]`` (288.9 ps at SS); ``reset_pin`` moved off the earliest place, and
skew at SS fell from 61.2 to 57.4 ps. The SLVT share is 31.16%.

The whole sign-off run on this database (``signoff run signoff/minke.toml --record -j 12``, 2,117 s, with the
clocks row taken out of the pending list; it rewrote runs/signoff.csv):

.. code-block:: text

   OPEN  size         1 of 2 items passed        164,028 cells against 150,000
   OPEN  mutants      1 of 2 items passed        25 of 30 (83.3%), 19 of 20
   PASS  clocks       10 of 10 items passed      clock slew at TT 27.8 ps at worst; port skew 21.3 ps at SS
   SIGNOFF OPEN minke (not signed off): 26 passed; open: mutants, size; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

================ ============ ============ ============ ============ ============ ============
Mode             Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
================ ============ ============ ============ ============ ============ ============
func             +2.1 ps      +245.9 ps    +326.3 ps    +23.5 ps     +12.4 ps     +4.7 ps
shift            +9,061.1 ps  +9,304.9 ps  +9,385.3 ps  +23.5 ps     +12.4 ps     +4.7 ps
================ ============ ============ ============ ============ ============ ============

TNS is 0 at every corner in both modes. Static IR drop is 1.27% (8.9 mV) on VDD and 1.08% on VSS, power over the
workload 110.9 mW, the worst slew at SS 288.6 ps against 320, DRC 0 on the 100 of 500 windows that the deck ran on
(48,137 markers in the 16 rules that stock blocks break, not judged), and LVS passes as a trace of metal and vias
(0 shorts, 0 of 190,588 nets open).

Own checks on this database: ``make clock-tree`` passes (above), the SLVT share is 31.16%, idle power 7.41% of full
load, the scan shift passes through all eight chains (2,086 to 2,087 flip-flops, 4,238 shift cycles), and the row
of three on the new views agrees with flat timing on all 5,508 arcs and connections within 5 ps (worst 1.91 ps) and
closes hold at FF at its ports with +0.16 ps (``make views row``). The views' mean insertion is 240.5 ps at SS,
194.9 at TT and 171.6 at FF. The pictures in doc/images are drawn from this database.
