minke_l3 on the head's seeder
=============================

The derivative's table seeder (42 cycles on every jet) had placed at -65.2 ps at SS on the RTL of commit 6e82514,
with its own paths the worst (run record *First placements of minke_l3*), and was not taken further. The engine's
seeder by axis (specification, section *Seeder*) takes 40 cycles on every jet at either lane count and met timing
in the four-lane layout (run record *A fixed-schedule seeder for four lanes*, section *Outline, constants and the
clk pin: the third layout*). Commit cdc6599 gives ``minke_l3`` that seeder: the copy in ``build/l3/src`` now keeps
every unit of the sources, and the derivative changes only the top's name, the lane count, the floorplan and the
flow (specification, section *Derivative minke_l3: three lanes*).

Function
--------

The copy's bench (``make l3-latency-record``, and the same bench binary with ``+record_interval``) gives 185
cycles for every isolated jet, the six worst seeder jets included (187 with the table seeder), and 50, 52 and 51
cycles a jet on the workload run's three streams (5468 cycles for 111 intervals, 2966 for 58 and 3047 for 60),
exactly the figures of the four-lane sources built at three lanes. Both records were written again from that run.
Sign-off on the copy (``signoff run signoff/minke_l3.toml --only lock,design,bench,coverage,mutants -j 6``): every
check passes; mutants 27 of 30 (survivors 18, 21 and 30) and 19 of 20 (survivor 105) caught.

Synthesis and floorplan
-----------------------

``make l3-synth`` took 8 minutes. Sign-off's count (``--only size``) is 128,972 cells, buffers and ties aside
(139,785 in all, 14,942 registers), against 150,000; the seeder has 37,488 cells (60,029 with the table seeder).
The floorplan's sizing rule gives 820 rows and a die of 180.576 x 225.720 um (40,760 um2) from 20,810 um2 of cells
and SRAMs at 54%, within the outline limit; the derivative's seeder region is 94.4 x 109.7 um in the south-east
corner. The floorplan check (``scripts/check_floorplan.tcl`` in the copy on the placed database) passes every item,
sign-off's early checks on the placed database pass (lock, placement, exceptions, constrained, sdc), and the
placement picture is ``doc/images/l3_placed.png`` (``make l3-picture``).

Layout
------

Each stage is ``make l3-gds`` in ``build/l3`` on the threads that each script pins (8), with the flow of commit
cdc6599; times are the stages' own.

============== ========== ========== ========== ===============================================================
Stage          WNS at SS  TNS        Hold at FF Notes
============== ========== ========== ========== ===============================================================
placement      -0.3 ps    -0.5 ps    +4.6 ps    14 min; 913 hold buffers; 21,604 um2 of cells, 56%
clock tree     -0.2 ps    -0.2 ps    +11.8 ps   13 min; setup repair of 328 endpoints met, then 5,649 hold buffers
                                                (3,981 endpoints, mostly scan and ring hops); 22,469 um2, 58%
global route   -11.3 ps   -136.4 ps  +8.1 ps    no overflow (25.08% of the tracks), 23 min; -50.6 ps (TNS
                                                -11.4 ns) before its repair of the worst fifth (181 of 907)
detailed route +0.9 ps    0          +0.7 ps    0 violations after 9 passes, 52 min at 44.9 GB, 799,003 um,
                                                1,534,345 vias
ECO stage      +2.1 ps    0          +0.7 ps    14 cells to SLVT for setup (2 paths), no hold swap possible
                                                within 20 ps of setup slack, SLVT 23.87%, no pin over the slew
                                                limit; 22 min
slew ECO       \-         \-         \-         no net over the limit, database passed on unchanged
final          +2.1 ps    0          +0.7 ps    the final stage's own timing of the filled, extracted database
============== ========== ========== ========== ===============================================================

The stages' timing uses sign-off's ``func`` constraints from the detailed route on (the derivative's ECO stage
times each mode with a full update in a session of its own); the shift mode reads +2.5 ps of hold at FF there. The
global route's repair, bounded to the worst fifth of the violating endpoints since the table seeder's run, left
140 endpoints below zero, and the detailed route's extracted timing came out 12 ps better than the global route's
estimate. The worst hold path at FF in ``func`` is a scan hop with no cell on it, ``u_ring/ring_mid[92]`` to the
SI pin of an ingest queue register, whose clock comes 39 ps after the launching register's (+0.73 ps, read by
``flow/scripts/eco_timing.tcl`` with a report of the worst paths on the ECO stage's database). The ECO stage found no
Vt swap on it that keeps 20 ps of setup slack, since a hop has no logic cell to swap.

Sign-off
--------

Sign-off's whole run on the final database (``signoff run signoff/minke_l3.toml -j 10 --record``, 25 min, beside
our own scripts) gives **SIGNOFF PASS** with 28 checks passed:

.. code-block:: text

   slack | setup/func/SS | 0.002113 ns (at least 0), u_seeder/row_second[16]$_DFF_P_/QN to u_seeder/key_d2[54]$_DFF_P_/D
   slack | hold/func/FF | 0.000731 ns (at least 0), u_ring/ring_mid[92]$_DFF_P_/QN to u_ingest/g_three.g_queue[0].queue_entry[0][105]$_DFF_P_/SI
   electrical | slew/func/SS | 0 pins over; worst u_ingest/g_three.beat_payload[113]$_DFF_P_/D 0.2977 ns (at most 0.32)
   goals | bench_jet_interval_cycles | 52 (at most 55)
   goals | bench_latency_cycles | 185 (at most 200)
   mutants | all | 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants | control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   ir | drop/VDD | 1.3213 % (at most 2), 9.25 mV at g_lane[1].u_lane/g_bank[1].u_bank/u_sram/u_macro (172.837, 202.392)
   routing | opens | 0 of 157869 signal nets open
   clocks | port_skew/func/SS/clk | 0.028627 ns (at most 0.04705), u_ring/res_out[0]$_DFF_P_/CLK at 0.2883, mean 0.2597; 0 of 373 port registers over
   SIGNOFF PASS minke_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check passed with 38 of 45,770 compare points resting on the random runs; the DRC deck ran on 88 of the
die's 437 windows. Power over the workload is 87.7 mW at TT. The level's limits hold no outline goal, so the die
is judged by the floorplan check's sizing rule only.

Our own scripts, run in the copy on the same final files (the targets of ``make l3-hand-off``), all pass:

========================= ===================================================================================
Script                    Result
========================= ===================================================================================
clock tree                SS 320.2 ps latest sink, 280.6 mean, 60.2 skew; TT 256.4, 225.2, 48.9; FF 225.3,
                          196.5, 45.7 (late arrival with OCV; limits 350 and 80)
SLVT share                24.54% of 151,334 standard cells (limit 32%)
four-state                pass
scan shift                8 chains of 1,867 to 1,868 flip-flops, 3,800 shift cycles, every bit out checked
idle power                9.65% of the workload's standard-cell power (limit 15%)
views                     5,508 arcs and connections within 5 ps of flat timing
row of three              all 10 row WNS figures at least 0: hold at FF +6.88 ps at the row ports, +0.70 ps
                          over all paths (flat); setup at SS +2.11 ps over all paths
========================= ===================================================================================

Margins are thin: +2.1 ps of setup at SS (a seeder path) and +0.7 ps of hold at FF, on the scan hop named above,
which has no cell that a Vt swap could slow. Release 1.2's clean build (``make signoff`` from an empty build folder)
has not been made.
