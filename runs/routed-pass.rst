First routed pass
=================

The database of the first clock tree and global route (records *First clock tree* and *First route*, RTL
107c3a7) taken through detailed routing, the ECO stage, fill and extraction, the GDS and the whole sign-off, in
build/flow. The flow scripts are those of the commit that adds this record.

Detailed route
--------------

The router keeps every region of one checkerboard colour in memory until that colour is done, so the first
pass peaks at the same size whatever the thread count. The machine was given a 64 GB swap file (and a second
one of 32 GB, held in reserve), and the stage ran alone at 12 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45802.      (first pass, 39 min)
   [INFO DRT-0199]   Number of violations = 6303.       (53 min)
   [INFO DRT-0199]   Number of violations = 4524.       (25 min)
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1030755 um.      M2 239,414  M3 442,871  M4 228,259  M5 94,240  M6 23,673  M7 2,296
   Total number of vias = 1998129.
   detail_route: 8712.10 s, 48869128 kB peak

The peak resident size was 47.7 GB by the router's count, and at most 31 GB of swap was in use, in the second
pass. Pin access took 12 minutes. No antenna rule is judged (the kit has none).

ECO stage
---------

``flow/scripts/eco.tcl`` extracts the routed database in a session of its own (extraction drops the router's
patches from a database that is then written), reads the SPEF for each corner, and swaps SLVT cells with the
most setup slack to their LVT twins (``flow/scripts/vt_recover.tcl``) until 31% of the logic cells are SLVT:

.. code-block:: text

   before: setup at SS: WNS -84.6 ps, TNS -13851.2 ps; hold at FF: WNS -4.4 ps, TNS -28.7 ps
   vt_recover: 206081 logic cells, 73968 SLVT (35.89%); 10083 to swap for 31.0%
   vt_recover: 68996 SLVT cells with at least 40 ps of setup slack
   vt_recover: 10083 swapped to LVT, 0 returned; SLVT now 63885 of 206081 (31.00%)
   after: setup at SS: WNS -84.6 ps, TNS -13851.2 ps; hold at FF: WNS -4.4 ps, TNS -28.7 ps

(The stage times with the flow's SDC, in which scan_en is free, so that shift paths count as well.)

Final
-----

Fill and decap of every Vt (233,222 cells), then the netlist, DEF, extraction and SPEF, timed with sign-off's
``func`` constraints:

.. code-block:: text

   func, setup at SS: WNS -84.6 ps, TNS -13851.2 ps
   func, hold at FF: WNS -4.0 ps, TNS -24.4 ps
   Design area 31468 um^2 58% utilization.

The GDS (291 MB) was streamed by KLayout from the final DEF with the cells' GDS of every Vt; the SRAM cells stay
empty, as the kit has no layout for them.

Setup at routing
----------------

Setup at SS is 36 ps worse than the global route's estimate (-48.6 ps), without the repair that the global-route
stage lost to congestion. The worst path runs into the seeder's multiplier, through cells whose output slews
reach 389 to 1,988 ps on loads of 1 to 2.5 fF:

.. code-block:: text

    Fanout  Cap   Slew    Delay   Time    Description
   1  1.65   389.84   37.45   648.58 ^ u_seeder/u_multiplier/u_low/_3774_/Y (XNOR2x2_ASAP7_75t_SL)
   2  2.34  1988.40   13.31   661.89 v u_seeder/u_multiplier/u_low/_3775_/Y (XNOR2x1_ASAP7_75t_SL)
   2  2.54   113.02  334.73   996.63 v u_seeder/u_multiplier/u_low/_3777_/Y (MAJx2_ASAP7_75t_SL)
   1  0.49   404.41   19.18  1116.06 v u_seeder/u_multiplier/u_low/_3823_/Y (AO211x2_ASAP7_75t_SL)
   1  1.10    40.55  139.79  1255.85 v u_seeder/u_multiplier/u_low/_3824_/Y (OA211x2_ASAP7_75t_SL)
                                       -84.60   slack (VIOLATED)

Sign-off's electrical check finds the same: 22,562 pins over the 320 ps slew limit, the worst 9.4 ns on
u_seeder/u_multiplier/u_low/_2377_/A.

All 23,886 tie-fed inputs were then held by case analysis in a scratch timing session, and the worst slack did
not move (the timer still takes the tie net's slew into the cells' output slews), so the two can't be separated
by timing alone. The input of the first cell on the path is one of them:

.. code-block:: text

   == _3774_ XNOR2x2_ASAP7_75t_SL
     A net u_seeder/u_multiplier/_0762_ fanout 930 driver u_seeder/u_multiplier/_2294_ (TIELOx1_ASAP7_75t_L) slew 10478.99
     B net u_seeder/u_multiplier/rows[168] fanout 3 driver u_seeder/u_multiplier/_2194_ (AND2x2_ASAP7_75t_R) slew 54.57

An XNOR with one input tied to 0 is an inverter that constant propagation removes. The next pass splits tie nets
(one tie cell a load, before placement) and inlines the carry-save trees (record *Carry-save trees inlined*),
which removes most of those cells; a post-route repair is then judged on what is left.

Sign-off
--------

``signoff run signoff/minke.toml --record`` on the final database and GDS, whole, in 6,105 s, beside the
project's own checks:

.. code-block:: text

   SIGNOFF FAIL minke (not signed off): 5 passed; failed: gatesim, equiv, structure, crossings, placement, macros,
   grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals, record;
   open: size, rtl, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check under "failed" failed on one item only, ``pending/*``: its pending row, written before routing, had
nothing left to cover. The rows were removed after the run. No whole run was made again with the new list
within this pass, so the verdict that it gives is not on record. What failed for itself:

============ ===========================================================================================
Check        Result
============ ===========================================================================================
size         about 182,700 logic cells against 150,000
rtl          5,845 of 16,812 registers not proved against the RTL (4,297 unmatched, 1,548 differ,
             107 undecided), while equiv against the synthesized netlist and the gate-level bench pass
ir           static drop 2.15% on VSS (15.0 mV) against 2%; VDD within the limit
slack        setup at SS -84.6 ps, 613 endpoints; hold -4.9 ps at SS, -2.4 ps at TT, -4.0 ps at FF (16
             endpoints), func and shift alike
clocks       clock slew 67.4 ps at TT against 60 on 3 pins; skew 70.0 ps, port skew 35.5 ps pass
electrical   22,562 pins over the 320 ps slew (the tie nets); scan_out[0] to [7] without a port buffer
============ ===========================================================================================

Figures of the run (report.json): DRC 0 on the 119 of the die's 594 windows that the deck ran on (the stock
checker of the router marks 45,664 there, which sign-off leaves out), 0 router markers from sign-off's own
checker, LVS passed as a trace of metal and vias to the cells' pins (the kit has no LVS deck; the SRAM is taken as
its LEF pins), power 107.8 mW over the 4,891 ns workload (leakage 2.0 mW, clock 21.8 mW, SRAMs 31.6 mW),
coverage 99.25% of lines and 98.86% of branches, mutants 86.7% and 95.0%, SS clock arrival 337 ps.

The register mismatch of ``rtl`` is not understood yet. The unmatched registers are whole buses: u_reduce.pair,
second and out_sums, the lanes' taus and active_axes, the context's axes. Several are two-dimensional packed
arrays in the RTL (``logic [1:0][461:0] pair``, ``logic [2:0][39:0] tau_total`` behind the output ``taus``),
whose flip-flops the netlist names by a flat bit index (``u_reduce/pair[462]$_DFFE_PP_`` for ``pair[1][0]``) or
after the port that they drive, which may keep the check from pairing them; but ``active_axes`` is a plain
``[119:0]`` register with the same names on both sides and is unmatched too. The registers that differ (the
lanes' sums, for example) are fed by unmatched ones. The gate-level bench on the same netlist matches the model,
so a matching problem is as likely as a logic one; it stays open until points.txt is read register by register,
and synthesis keeps the registers' names (``signoff help logic``: splitnets and rename before dfflibmap).

Own checks
----------

``make -k own-checks`` on the final database, netlist and SPEF:

============== ====== ===================================================================================
Check          Result Figures
============== ====== ===================================================================================
clock-tree     FAIL   SS: 418.1 ps worst, 364.9 mean, skew 76.1 (insertion over 350); TT 318.8 / 273.6 /
                      63.0 and FF 265.0 / 223.9 / 56.8 pass; SRAM clock pins 362.5 to 393.1 ps at SS
slvt-share     PASS   31.00% of 206,081 logic cells
four-state     PASS   no unknown control output in 711 cycles
scan-shift     PASS   8 chains of 2,106 to 2,107 flip-flops, 4,278 shift cycles, every bit out checked
idle-power     PASS   7.83% of the workload's standard-cell power (TT, extracted parasitics)
views          PASS   LEF pins matched across edges; mean insertion 282.7 / 221.3 / 186.7 ps (SS / TT / FF)
row            PASS   5,508 arcs and connections within 5 ps of flat timing (doc/integration.rst)
============== ====== ===================================================================================

Extracted parasitics read the clock much faster than the clock-tree stage's estimate (494.7 ps worst at SS there),
so skew now passes at every corner and insertion misses by 68 ps.

Next pass
---------

Two fixes were tried after the sign-off run, and neither is in the flow yet.

Tie nets split at the floorplan (``repair_tie_fanout`` for TIELOx1 and TIEHIx1, the new cells left unplaced for
global placement; ``flow/scripts/floorplan.tcl`` of commit f14335e), tried in build/flow-c on the netlist with inlined trees (record *Carry-save trees inlined*):
237 TIELO and 51 TIEHI cells were inserted, so few constant inputs are left once the trees are inlined. Placed
with the committed stages, setup at SS was -11.1 ps (TNS -43.3 ps) and hold at FF +4.1 ps, on 26,878 um2,
against -1.1 ps and +4.5 ps without the split (build/flow-b); the difference has not been read path by path.

With the split placed after the core is sized, the floorplan rule check failed on the first synthesis in CI
(utilization 55.90% against 54% +- 1, from 23,886 new tie cells). Sized with the tie cells counted, the same
netlist gave a die of 216.864 x 271.080 um, over the frozen outline's 56,929 um2. The split was therefore taken
out of the flow again; it goes in together with the inlined trees, whose netlist gives a die inside the outline.
