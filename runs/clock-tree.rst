First clock tree
================

The first tree was built by ``flow/scripts/cts.tcl`` on the placed database of commit 107c3a7 (build/flow,
stage ``cts``), with LVT buffers (root BUFx24, tree BUFx8, BUFx12f and BUFx16f), clock wires estimated on M5
and the SRAM clock pins taken off before the tree and hung on their lane's nearest leaf net after it. The tree
builder found ten clock nets: the root, the eight clock-gate outputs, and the 905 ungated registers (ring path,
configuration, result queue, reset copies).

.. code-block:: text

   [INFO CTS-0010]  Clock net "context_clk" has 3923 sinks.
   [INFO CTS-0010]  Clock net "seeder_clk" has 3420 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 8 delay buffers
   setup at SS: WNS -16.2 ps, TNS -64.7 ps
   hold at FF: WNS 5.0 ps, TNS 0.0 ps
   cts: 2232.56 s, 3809584 kB peak

Setup after the tree was -70 ps before repair, on the seeder's distance registers, and repair brought it to
-16.2 ps (10 endpoints). Hold repair inserted about 4,600 buffers, most of them on scan hops between units whose
leaves differ by up to 90 ps.

Insertion and skew
------------------

``make clock-tree`` (``scripts/clock_tree_report.tcl``) on 4_cts.odb, placement parasitics, over the 16,853
flip-flop and 8 SRAM clock pins, late arrival with the 5% derate (ps):

====== ======= ====== ====== ====== ==========
Corner Max     Mean   Min    Skew   Verdict
====== ======= ====== ====== ====== ==========
SS     494.7   427.8  402.7  92.0   fails both
TT     377.9   319.0  297.8  80.1   fails skew
FF     313.9   259.4  240.0  73.8   passes
====== ======= ====== ====== ====== ==========

The specification allows 350 ps of insertion and 80 ps of skew at SS, so the first tree misses both. The latest
sinks are the scheduler's ``wr_data`` registers behind the context gate, the earliest the ring path's output
registers.

Cause
-----

A clock path to the ingest unit at SS shows where the time goes:

.. code-block:: text

   100.07  100.07 ^ clk (in)
    60.49  160.57 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
    38.32  198.89 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_L)
    38.57  237.46 ^ u_gate_ingest/delaybuf_0_clk/Y (BUFx24_ASAP7_75t_L)
    27.74  265.20 ^ u_gate_ingest/delaybuf_1_clk/Y (BUFx24_ASAP7_75t_L)
    27.46  292.67 ^ u_gate_ingest/delaybuf_2_clk/Y (BUFx24_ASAP7_75t_L)
    28.11  320.78 ^ u_gate_ingest/u_cell/GCLK (ICGx1_ASAP7_75t_L)
    36.16  356.94 ^ clkbuf_0_ingest_clk/Y (BUFx24_ASAP7_75t_L)
    36.01  392.95 ^ clkbuf_2_0_0_ingest_clk/Y (BUFx16f_ASAP7_75t_L)
    36.12  429.07 ^ clkbuf_4_1_0_ingest_clk/Y (BUFx16f_ASAP7_75t_L)

Three things add up. The port's BUFx2 drives the wire from the south pin to the root buffer at the centre of the
sinks, about 130 um, and the root's large input, which takes 100 ps. The tree builder balances every branch to
the slowest one, the context gate's 3,923 sinks spread over the east half, and pads the others with delay
buffers ahead of their gates. Each clock gate is an ICGx1 driving a BUFx24 subtree root.

Trials of the tree builder alone, without repair, with the same script's tree and SRAM steps and only the
arguments changed (a scratch copy outside the repository, SS, placement parasitics):

================================================ ======= ====== ======
Change                                           Mean    Max    Skew
================================================ ======= ====== ======
as built (LVT)                                   427.6   508.3  105.8
SLVT buffers                                     391.6   447.0  93.0
SLVT, root BUFx8                                 401.9   453.4  80.5
SLVT, root BUFx4f                                432.4   490.5  100.3
SLVT, clusters of 30 within 60 um                384.2   442.5  136.6
LVT, clusters of 30 within 60 um                 430.7   499.2  154.0
SLVT, BUFx16f trunk buffer at the clk pin        439.4   494.2  86.2
================================================ ======= ====== ======

(The first row differs from the table above by the repair's buffers and the sizing after the tree.)

A buffer at the pin cuts the port's 100 ps to 34, but the tree builder then pads the gated branches by the same
amount, so the latest sink doesn't move. No argument alone reaches 350 ps. The next tree needs a shorter
slowest branch: the context gate split by unit (context, reduction and scheduler each behind its own gate), the
gates sized up from ICGx1, and a trunk from the pin that the tree builder treats as fixed, with SLVT clock
buffers. The routed design in this pass keeps the first tree, and both limits stay open.

Context gate split by unit (trial)
----------------------------------

The change named in the specification (section *RTL freeze*) was tried to the clock tree in a scratch worktree,
without landing: ``u_gate_context`` split into three gates on the shared enable of ``u_hold_context``, one each
for the reduction, the contexts and the scheduler (1,854, 834 and 1,235 sinks), and in a second run the three
gates sized to ICGx2. Both started from synthesis with the flow of 7abec8c at 4 threads. A control run of the
unchanged RTL at 4 threads gave the same global placement database and the same placement figures as the
8-thread baseline (-11.1 ps, TNS -43.3 ps, 26,879 um2), so the thread count does not explain the differences.

``make clock-tree``'s script on each 4_cts.odb, SS, placement parasitics, 5% derate (ps):

================================ ====== ====== ====== ====== ============== ==============
Run                              Max    Mean   Min    Skew   TT max / skew  FF max / skew
================================ ====== ====== ====== ====== ============== ==============
one context gate (second pass)   438.5  392.4  354.1  84.4   345.5 / 76.8   299.5 / 74.2
three gates, ICGx1               408.5  370.8  319.5  89.1   313.1 / 70.4   267.1 / 63.3
three gates, ICGx2               400.5  364.8  329.5  71.0   311.3 / 59.8   265.8 / 56.3
================================ ====== ====== ====== ====== ============== ==============

================================ ============== ========== ========== ============
Run                              Setup at SS    Hold at FF Area       Hold buffers
================================ ============== ========== ========== ============
one context gate (second pass)   -0.6 ps        +11.9 ps   27,987 um2 7,708
three gates, ICGx1               -5.5 ps        +11.9 ps   27,956 um2 7,246
three gates, ICGx2               -1.0 ps        +11.6 ps   27,930 um2 6,828
================================ ============== ========== ========== ============

The split takes 30 ps off the latest sink and 22 off the mean. The contexts' branch no longer sets the tree:
the latest sinks are now the lanes' SRAM clock pins (408.5 ps on lanes 1 and 0), which are hung on their lane's
leaf net after the tree, and the lanes' bank registers. Skew at SS rose with the ICGx1 split because the earliest
sink (``reset_pin``, ungated) came earlier by more than the latest. The ICGx2 gates gain about 7 ps on their
BUFx24 load and bring skew under 80 ps at every corner. Setup at the clock tree moves within the 10 ps that
placement itself varies by.

Neither run reaches 350 ps, so the split alone does not close the insertion limit, and the RTL stays as frozen
for the routed second pass. The next tree needs the SRAM branches and the trunk shortened as well (a buffer
ahead of each lane's SRAM pair, and a trunk from the pin that the tree builder keeps), with the split and the
larger gates. The bench (12 of 12 runs at four and three lanes), the model check, the four-state run and
sign-off's lock, design, bench and coverage checks passed on the split RTL; mutants, gate-level simulation,
equivalence and scan shift were not run on it, and nothing after the clock tree was run.

The ICGx2 run was then taken on through global route, detailed route, the ECO stage and the final stage in the
same worktree (4 threads, 12 for the detailed route), to see the insertion on a routed and extracted database.
The same script on its 6_final.odb with its SPEF, 5% derate (ps):

================================ ====== ====== ====== ====== ============== ==============
Run, final database              Max    Mean   Min    Skew   TT max / skew  FF max / skew
================================ ====== ====== ====== ====== ============== ==============
one context gate (second pass)   383.4  341.1  310.5  72.9   304.4 / 63.7   265.2 / 61.6
three gates, ICGx2               350.4  315.9  284.9  65.5   275.7 / 54.5   238.0 / 51.2
================================ ====== ====== ====== ====== ============== ==============

.. code-block:: text

   latest sinks (ps):
        350.4  g_lane[2].u_lane/g_bank[0].u_bank/u_sram/u_macro/clk
        349.7  g_lane[2].u_lane/g_bank[1].u_bank/enable$_SDFF_PP0_/CLK
        349.3  g_lane[1].u_lane/g_bank[1].u_bank/u_sram/u_macro/clk

It routed in five passes (4,078 s) and gave +2.6 ps of setup at global route after repair, -9.6 ps routed and
+2.4 ps (hold +5.6 ps at FF) after the ECO stage's 315 swaps to SLVT, by the flow's own timer. The latest sink is
0.4 ps over the limit, and it is an SRAM clock pin, so a buffer ahead of each lane's SRAM pair is still needed for
margin. Sign-off, the bench on the split RTL at gate level, equivalence and the SLVT share were not run on this
database.

Split landed, with SRAM buffers (third pass)
--------------------------------------------

Commit 969779c lands the split with ICGx2 gates, with this record as its reason, and changes how the SRAM clock
pins join the tree: each SRAM gets a buffer of its own, of the master that drives the leaf net nearest its clock
pin, on that leaf's input net and placed beside the SRAM, in place of a seat on the leaf net itself. On the second
pass's placed database (build/cts-test), the eight buffers were placed and the tree gave the same figures as
before at the latest sink (438.5 ps, the context gate's branch), with the SRAM pins at 424.5 ps at most.

On the third pass (build/flow, RTL and flow of 969779c, 8 threads), ``make clock-tree`` on 4_cts.odb, placement
parasitics, 5% derate (ps):

================================ ====== ====== ====== ====== ============== ==============
Run, clock-tree stage            Max    Mean   Min    Skew   TT max / skew  FF max / skew
================================ ====== ====== ====== ====== ============== ==============
three gates, ICGx2 (trial)       400.5  364.8  329.5  71.0   311.3 / 59.8   265.8 / 56.3
third pass, SRAM buffers         401.5  365.0  329.5  72.0   312.8 / 61.4   268.1 / 58.6
================================ ====== ====== ====== ====== ============== ==============

.. code-block:: text

   SRAM clock pins (ps): max 401.5, min 362.7
   latest sinks (ps):
        401.5  g_lane[1].u_lane/g_bank[0].u_bank/u_sram/u_macro/clk
        401.4  g_lane[1].u_lane/g_bank[1].u_bank/u_sram/u_macro/clk
        398.8  g_lane[1].u_lane/product_sum[116]$_DFF_P_/CLK

The SRAM pins are still the latest sinks, but now within 2.7 ps of lane 1's own flip-flops: the whole of lane 1's
branch is the slowest, not the SRAMs' seat on it. The buffers therefore gain little at this stage, and the trunk
from the pin, the other change named above, was not made.
