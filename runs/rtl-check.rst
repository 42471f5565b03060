RTL check and the scan chains
=============================

Sign-off's ``rtl`` check failed on the first routed pass with 5,845 of 16,812 registers not proved, while every
output and every SRAM input was proved equal to the RTL. We ran the check alone (``--only rtl``, each run with
its own folder) on the second pass's databases, stage by stage, to find where it starts to fail:

================================== ================= ===============================================
Database (build/flow)              Live registers    rtl check
================================== ================= ===============================================
1_synth.odb                        16,559            pass, 16,717 of 16,729 next states proved
2_floorplan.odb (scan cells in)    16,559            pass
3_2_scan_chains.odb (stitched)     16,607            fail, 5,851 not proved
3_place.odb                        16,607            fail, 5,853 (1,547 differ, 4,306 unmatched)
3_place.odb, SI held at 0          16,559            pass, 16,717 of 16,729; 0 differences in 64 runs
5_1_grt.odb, SI held at 0          16,559            pass, 16,717 of 16,729; 0 differences in 64 runs
================================== ================= ===============================================

The names agree on both sides (``g_lane[0].u_lane/pass_first[1]$_DFF_P_`` in the netlist, ``pass_first`` with
offset 1 in the RTL), and the scan swap keeps every name. The failure comes with stitching. The scan flip-flop's
next state in the kit's Liberty is ``(!D * !SE) + (!D * !SI) + (SE * !SI)``, which is ``!D`` with ``scan_en`` at
0, but the check keeps the ``!SI`` term, so that each stitched flip-flop reads its chain neighbour. Registers
that the RTL drops as unread (lanes 1 to 3's ``sums_valid``, ``pass_last`` and ``pass_final[7:6]``, 48 in all)
then look live. Synthesis has also merged a few registers that always hold the same value (the scheduler's
``rd_first`` into ``axes_load``, ``slot_release`` into ``result_push``, each lane's ``tau_keep`` into
``sum_select[0]``, the divider's ``divisor[s][0]`` into ``divisor3[s][0]``). The check pairs those by behaviour
on an unstitched netlist, but with the 48 extra registers it does not, so ``rd_first`` goes unpaired, then
``pass_first``, and then everything downstream of the lanes' first-word pipeline:

.. code-block:: text

   note: 70 registers of the final netlist have no partner: g_lane[0].u_lane.pass_first[1],
         g_lane[0].u_lane.pass_first[2], g_lane[0].u_lane.pass_first[3], ...
   fail registers: 5853 of 16812 registers' next states differ from the RTL: g_lane[0].u_lane.sums[100], ...

The sign-off configuration now holds the scan data pins at 0 beside ``scan_en`` under its ``[[inserted]]``
entry (``"SDFH*/SI" = 0``). In functional mode the data pin has no effect, so this describes the mode that the
check compares, and a miswired scan enable would still show, since every flip-flop would then load 0. The chains
themselves are checked by ``make scan-shift``. A ``[[retimed]]`` entry was not used, because nothing was moved:
the registers were merged. Keeping every flip-flop at synthesis (``keep``) stopped the merges (16,695 to 16,717
flip-flops) but still failed on 19 registers once stitched, and kept dead flip-flops, so it was dropped.

The 12 registers not proved in the passing runs are bits of the seeder's ``closer`` state and rest on the 64
random runs, as sign-off's note says. The check has not yet run on the routed database with this setting; the
whole sign-off run on the second pass is its first.
