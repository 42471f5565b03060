# Minke-TRE

Minke-TRE is an N-subjettiness tau-ratio engine, hardened as the ASAP7 macro `minke` for the Level-1
boosted-object trigger chip, which arrays sixteen copies in four rows on a 147-bit jet ring. Each engine takes
the jets addressed to it, seeds one, two and three axes by exclusive kT clustering, refits them one to three
times in four SRAM-fed lanes, and returns tau2/tau1 and tau3/tau2 on a 31-bit result chain. The clock is
941 ps (1.0625 GHz) at SS.

The design is **not signed off**, and the RTL is frozen (doc/spec.rst, section *RTL freeze*) with a die of
213.408 by 266.760 um. The flow reaches a clock tree and a global route with no overflow. Detailed routing has not
finished: the router ran out of memory on 47 GB, which runs/first-route.rst traces to constant-0 tie nets of up
to 930 pins. So there is no GDS, extracted database or whole sign-off run yet, and the hand-off views and the row
of three have run only on the clock-tree database.

![placed layout](doc/images/placed.png)

## Targets and results

Each row names the commit of its figure. Figures before routing use estimated parasitics and the SRAM's typical
view derated by 10%, so they are estimates.

| Target | Limit | Measured | From |
|---|---|---|---|
| Jet interval at R = 3, four lanes | 40 cycles | 40 cycles | bench `workload`, 107c3a7 |
| Latency, header in to result out | 200 cycles | 182 cycles (194 at three lanes) | bench `latency`, 107c3a7 |
| Ring and chain pass-through | 3 cycles on every bit | 3 cycles | bench `passthrough`, 107c3a7 |
| Setup at SS | 0 ps | +0.6 ps placed; -16.2 ps after the clock tree; -48.6 ps at global route, unrepaired | runs/second-placement.rst, runs/clock-tree.rst, runs/first-route.rst, 107c3a7 |
| Hold at FF | 0 ps | +4.7 ps placed; +5.0 ps after the clock tree; -3.5 ps at global route | same |
| Clock insertion at SS | 350 ps | 494.7 ps (worst sink), 427.8 ps mean | `make clock-tree` on the clock-tree database, 2ba9ec1 |
| Clock skew | 80 ps | 92.0 ps at SS, 80.1 at TT, 73.8 at FF | same |
| Cells | about 50,000 placed; at most 150,000 synthesized | 198,766 placed; 194,863 synthesized | runs/second-placement.rst, 107c3a7 |
| SLVT share | 32% of cells | 35.9% | `make slvt-share` on the clock-tree database, 2ba9ec1 |
| Outline | height 1.25 x width, 54% at the start | 213.4 x 266.8 um, 54.0% (58% after the clock tree) | runs/second-placement.rst |
| No unknown control output after reset | none | none in 711 cycles | `make four-state`, 2ba9ec1 |
| Views against flat timing | 5 ps | 5,508 arcs and connections within 5 ps (clock-tree database) | `make row`, f86cc7d |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | `make function`, 107c3a7 |
| Coverage | 90% of lines and branches | 99.25% and 98.86% | `make function`, 107c3a7 |
| Scan shift through every chain | 8 chains within one flop | 2,106 to 2,107 flip-flops, every bit out checked (clock-tree netlist) | `make scan-shift`, bb82989 |
| Idle power | 15% of full load | 7.97% (clock-tree netlist, placement parasitics, TT) | `make idle-power`, bb82989 |
| Routing, DRC, LVS, IR drop | | not reached | |

The cell count is about four times the estimate and over the sign-off size limit, which stays open
(runs/first-synthesis.rst). Open items are listed in `signoff/pending`, and every run in `runs/runs.rst`.

The picture shows the placement by unit: the SRAM pairs (dark blue) in the corners, lanes 0 to 3 (blues and
greens) beside them, the seeder (red), the divider (orange), the reduction (yellow), the contexts (purple), the
scheduler (pink), and the ring path (black) from the west pins to the east pins.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, top `minke` |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the top-level bench `minke_tb`, the row bench `row_tb`, unit benches, the SRAM simulation model |
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | ORFS synthesis settings, our own OpenROAD stages from floorplan to the final database, the views |
| `row/` | the row of three abutted engines and its timing against the views |
| `scripts/` | the floorplan and scan rule check, and our own checks for what sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`), Python 3 and GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, sign-off's lock, design, bench, coverage and mutant checks, the row reset runs, the four-state run (and its deliberate failure), the flow through global placement and scan stitching, the floorplan rule check (and its deliberate failure), and sign-off's early checks on the placed database |
| `make bench`, `make bench-lanes3` | all bench runs at four and at three lanes |
| `make place` | synthesis, floorplan, SRAMs, pins, taps, grid, scan cells, global placement, chains, placement with repair |
| `make function` | sign-off's function checks |
| `make cts`, `make global-route`, `make route`, `make final`, `make gds` | clock tree with repair, global route, detailed route, fill with netlist, DEF and SPEF, GDS; each stage saves its database |
| `make views`, `make row` | hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order) and the row of three against them |
| `make clock-tree`, `make slvt-share`, `make four-state`, `make scan-shift`, `make idle-power` | our own checks of insertion and skew, SLVT share, unknown outputs after reset, the scan chains and idle power; each has a `-fault` target that must fail |
| `make signoff` | everything to GDS, the whole sign-off with `--record`, then our own checks |
