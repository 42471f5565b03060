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
============== ========== ========== ========== ===============================================================
