# Minke-TRE

Minke-TRE is an N-subjettiness tau-ratio engine, hardened as the ASAP7 macro `minke` for the Level-1
boosted-object trigger chip, which arrays sixteen copies in four rows on a 147-bit jet ring. Each engine takes
the jets addressed to it, seeds one, two and three axes by exclusive kT clustering, refits them one to three
times in four SRAM-fed lanes, and returns tau2/tau1 and tau3/tau2 on a 31-bit result chain. The clock is
941 ps (1.0625 GHz) at SS.

The design is **not signed off**, and the RTL is frozen (doc/spec.rst, section *RTL freeze*) with a die of at
most 213.408 by 266.760 um; the one change since the freeze splits the context clock gate by unit, for the
insertion delay. The third routed pass (runs/third-pass.rst, RTL of 969779c, flow of ceefea8) is the current layout: a die
of 199.584 by 249.480 um, routed to zero markers, with setup and hold met in both modes at every corner after the
ECO stage's Vt-twin swaps (+2.1 ps of setup at SS, +4.7 ps of hold at FF by sign-off's timer), no pin over the slew
limit or the clock slew limit, and the clock tree within our own insertion and skew limits at every corner (346.3
ps at the latest sink at SS). Two items stay open in `signoff/pending` with their figures: the cell count is over
sign-off's size limit (164,028 against 150,000), and sign-off's mutant check catches 25 of 30 against 26, a row
whose reason starts with 'tool:' (two survivors change only a clock gate, which no port shows; `make gate-monitor`
catches both). The row of three was timed again on this layout; its figures are in doc/integration.rst.

The whole sign-off run on this layout (`signoff run signoff/minke.toml --record -j 12` at commit ceefea8, 2,117 s,
figures in runs/signoff.csv) ended **SIGNOFF OPEN**: 26 checks passed, and the two that failed, size and mutants,
are both on the pending list. Frozen, antenna, rebuilt, levels and faults had nothing to judge, and record
wrote the figures without comparing them. The insertion and skew limits are judged by our own script, not by
sign-off, and they pass.

![placement by unit](doc/images/placed.png) ![routed metal](doc/images/routed.png)

## Targets and results

Each row names the commit of its figure. "Routed" figures come from the third pass's final database (RTL of
969779c, flow of ceefea8, run record *Third routed pass*) with extracted parasitics; every figure that rests on the SRAM uses its
typical view derated by 10%, so it is an estimate.

| Target | Limit | Measured | From |
|---|---|---|---|
| Jet interval at R = 3, four lanes | 40 cycles | 40 cycles | bench `workload`, ceefea8 |
| Latency, header in to result out | 200 cycles | 182 cycles (194 at three lanes) | bench `latency`, ceefea8 (three lanes: 107c3a7) |
| Ring and chain pass-through | 3 cycles on every bit | 3 cycles | bench `passthrough`, ceefea8 |
| Setup at SS | 0 ps | routed: +2.1 ps in func (TT +245.9, FF +326.3); -11.1 ps before the ECO stage's 207 swaps | sign-off's timing checks, ceefea8 |
| Hold | 0 ps | routed: +4.7 ps at FF, +12.4 at TT, +23.5 at SS, func and shift | same |
| Clock insertion at SS | 350 ps | routed: 346.3 ps latest sink, 314.6 ps mean (5% derate, from the port's driver); views' mean 240.5 ps | `make clock-tree`, `make views`, ceefea8 |
| Clock skew | 80 ps | routed: 57.4 ps at SS, 50.4 at TT, 49.1 at FF | `make clock-tree`, ceefea8 |
| Clock slew at TT | 60 ps | 27.8 ps at the worst register clock pin; 65.2 ps on `reset_pin` before it was buffered | sign-off's clocks check, ceefea8 |
| Cells | about 50,000 placed; at most 150,000 synthesized | 164,028 by sign-off's count (buffers and ties aside); 177,406 synthesized | sign-off's size check, ceefea8 |
| SLVT share | 32% of cells | routed: 31.16% | `make slvt-share`, ceefea8 |
| Outline | height 1.25 x width; at most 56,929 um2 | 199.6 x 249.5 um (49,793 um2), 51.5% at the start, 58% after the clock tree | runs/third-pass.rst, 969779c |
| No unknown control output after reset | none | none in 711 cycles | `make four-state`, 309cba1 (CI) |
| Views against flat timing | 5 ps | routed: 5,508 arcs and connections within 5 ps (worst 1.91 ps); row hold at FF +0.16 ps at its ports, setup at SS +222.6 ps | `make row`, doc/integration.rst, ceefea8 |
| Mutants caught | 85% of 30, 70% of 20 | 83.3% and 95% (25 of 30, 19 of 20), open; 27 of 30 with the clock-gate monitor, which sign-off's bench may not hold | sign-off run, ceefea8; build/so-mut |
| Coverage | 90% of lines and branches | 99.25% and 98.86% | sign-off run, ceefea8 |
| Scan shift through every chain | 8 chains within one flop | routed netlist: 2,086 to 2,087 flip-flops, every bit out checked | `make scan-shift`, ceefea8 |
| Idle power | 15% of full load | routed netlist, extracted, TT: 7.41% | `make idle-power`, ceefea8 |
| Routing | no marker, signals on M2 to M7 | 0 router markers; 1,022,439 um, 1,952,935 vias | runs/third-pass.rst, ceefea8 |
| DRC, LVS | clean | DRC 0 on the 100 of 500 windows that the deck ran on (48,137 markers in the 16 rules that stock blocks break, not judged); LVS passes as a trace of metal and vias to the cells' pins (the kit has no LVS deck) | sign-off run, ceefea8 |
| IR drop, static | 2% of the supply | 1.27% (8.9 mV) at the worst supply; 110.9 mW over the workload | sign-off's ir check, ceefea8 |
| Slew at SS | 320 ps | 0 pins over, worst 288.6 ps | sign-off's electrical check, ceefea8 |
| Port skew | 47 ps | 21.3 ps | sign-off's clocks check, ceefea8 |

The cell count is over three times the estimate and over the sign-off size limit, which stays open
(runs/first-synthesis.rst). Open items are listed in `signoff/pending`, and every run in `runs/runs.rst`.

The first picture shows the final placement by unit (fill left out): the SRAM pairs (dark blue) in the corners,
lanes 0 to 3 (blues and greens) beside them, the seeder (red), the divider (orange), the reduction (yellow), the
contexts (purple), the scheduler (pink), and the ring path (black) from the west pins to the east pins. The second
is the routed metal from the GDS: M2 light blue, M3 blue, M4 green, M5 orange, M6 red, M7 violet, and the grid's
M8 and M9 straps in grey; the SRAM corners are empty because the kit has no layout for the SRAM. Both are drawn by
`make picture` from the third pass's final database and GDS.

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
| `make ci` | the test command: model self-check, sign-off's lock, design, bench, coverage and mutant checks, the row reset runs, the four-state run (and its deliberate failure), the clock-gate monitor (and its deliberate failure), the full-adder mapping proved on two carry-save trees (and its deliberate failure), the flow through global placement and scan stitching, the floorplan rule check (and its deliberate failure), and sign-off's early checks on the placed database |
| `make bench`, `make bench-lanes3` | all bench runs at four and at three lanes |
| `make gate-monitor`, `make gate-monitor-fault` | all bench runs with a monitor on every clock-gate cell, which fails a run on a gated edge while no unit has work (kept out of sign-off's bench, which may not reach inside the engine), and the idle run with the gates' test enable held at 1, which must fail |
| `make place` | synthesis, floorplan, SRAMs, pins, taps, grid, scan cells, global placement, chains, placement with repair |
| `make function` | sign-off's function checks |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | clock tree with repair, global route with repair, detailed route (needs about 48 GB: give the machine swap), setup and hold repair by Vt-twin swaps and Vt recovery by slack on the extracted routed database, fill with netlist, DEF and SPEF, GDS; each stage saves its database |
| `make views`, `make row` | hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order) and the row of three against them |
| `make adder-polarity`, `make adder-polarity-fault` | synthesis's full-adder mapping, with each adder's polarity, on two carry-save trees (tests/cases/adder_tree_top.sv), proved equal to their RTL; and the same with the inverted adders' input inverters dropped, which must fail the proof |
| `make clock-tree`, `make slvt-share`, `make four-state`, `make scan-shift`, `make idle-power` | our own checks of insertion and skew, SLVT share, unknown outputs after reset, the scan chains and idle power; each has a `-fault` target that must fail |
| `make signoff` | everything to GDS, the whole sign-off with `--record`, then our own checks |
