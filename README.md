# Minke-TRE

Minke-TRE is an N-subjettiness tau-ratio engine, hardened as the ASAP7 macro `minke` for the Level-1
boosted-object trigger chip, which arrays sixteen copies in four rows on a 147-bit jet ring. Each engine takes
the jets addressed to it, seeds one, two and three axes by exclusive kT clustering, refits them one to three
times in four SRAM-fed lanes, and returns tau2/tau1 and tau3/tau2 on a 31-bit result chain. The clock is
941 ps (1.0625 GHz) at SS.

The design is **signed off**: the whole sign-off run on the current layout ended **SIGNOFF PASS**, with nothing
pending. The RTL is frozen (doc/spec.rst, section *RTL freeze*), with a die of at most 213.408 by 266.760 um; the
one change since the freeze splits the context clock gate by unit, for the insertion delay. Synthesis maps the
carry-save trees of the lanes to the kit's full adder, which brought the cell count under sign-off's size limit.
The fourth routed pass (runs/fourth-pass.rst, RTL of 969779c, flow of ad358e9) is the current layout: a die of
192.672 by 240.840 um, routed to zero markers, with setup and hold met in both modes at every corner after the ECO
stage's Vt-twin swaps (+5.3 ps of setup at SS, +4.2 ps of hold at FF by sign-off's timer), no pin over the slew
limit or the clock slew limit, and the clock tree within our own insertion and skew limits at every corner
(336.5 ps at the latest sink at SS). The row of three was timed again on this layout; its figures are in
doc/integration.rst.

The whole sign-off run (`signoff run signoff/minke.toml --record -j 10`, 1,934 s, figures in runs/signoff.csv) used
the fourth pass's final database with the bench of commit bfbd225. There the latency run checks each isolated jet's
latency against a record of the frozen RTL, which catches the seeder mutant that survived before (26 of 30 mutants
caught, against 25). It ended **SIGNOFF PASS**: 28 checks passed. Frozen, antenna, rebuilt, levels and faults had
nothing to judge, and record wrote the figures without comparing them. The same command with `--release` at commit 0b0e264
(build/so-release) ended SIGNOFF PASS with 29 checks passed, record among them, comparing all 21 items with
runs/signoff.csv. The insertion and skew limits are judged by
our own script, not by sign-off, and they pass. The margins are thin: +5.3 ps of setup at SS, +4.2 ps of hold at FF
inside the engine, and 2.5% on the cell count.

![placement by unit](doc/images/placed.png) ![routed metal](doc/images/routed.png)

## Targets and results

Each row names the commit of its figure. "Routed" figures come from the fourth pass's final database (RTL of
969779c, flow of ad358e9, run record *Full adders and the fourth routed pass*) with extracted parasitics; every figure that rests on the SRAM uses its
typical view derated by 10%, so it is an estimate.

| Target | Limit | Measured | From |
|---|---|---|---|
| Jet interval at R = 3, four lanes | 40 cycles | 40 cycles | bench `workload`, ad358e9 |
| Latency, header in to result out | 200 cycles | 182 cycles (194 at three lanes); each jet equal to the record of the frozen RTL | bench `latency`, bfbd225 |
| Ring and chain pass-through | 3 cycles on every bit | 3 cycles | bench `passthrough`, ad358e9 |
| Setup at SS | 0 ps | routed: +5.3 ps in func (TT +248.8, FF +330.6); -18.2 ps before the ECO stage's 252 swaps | sign-off's timing checks, ad358e9 |
| Hold | 0 ps | routed: +4.2 ps at FF, +13.5 at TT, +23.7 at SS, func and shift | same |
| Clock insertion at SS | 350 ps | routed: 336.5 ps latest sink, 309.3 ps mean (5% derate, from the port's driver); views' mean 236.5 ps | `make clock-tree`, `make views`, ad358e9 |
| Clock skew | 80 ps | routed: 61.4 ps at SS, 51.3 at TT, 48.2 at FF | `make clock-tree`, ad358e9 |
| Clock slew at TT | 60 ps | 25.7 ps at the worst register clock pin | sign-off's clocks check, ad358e9 |
| Cells | about 50,000 placed; at most 150,000 synthesized | 146,322 by sign-off's count (buffers and ties aside); 158,460 synthesized, 5,576 of them full adders | sign-off's size check, ad358e9 |
| SLVT share | 32% of cells | routed: 26.58% | `make slvt-share`, ad358e9 |
| Outline | height 1.25 x width; at most 46,404 um2 | 192.7 x 240.8 um (46,403 um2), 54% at the start, 59% after the clock tree | runs/fourth-pass.rst, ad358e9 |
| No unknown control output after reset | none | none in 711 cycles | `make four-state`, ad358e9 |
| Views against flat timing | 5 ps | routed: 5,508 arcs and connections within 5 ps (worst 1.37 ps); row hold at FF +7.05 ps at its ports, setup at SS +230.2 ps | `make row`, doc/integration.rst, ad358e9 |
| Mutants caught | 85% of 30, 70% of 20 | 86.7% and 95% (26 of 30, 19 of 20); the two clock-gate survivors are caught by `make gate-monitor`, which sign-off's bench may not hold | sign-off run, bfbd225 |
| Coverage | 90% of lines and branches | 99.25% and 98.86% | sign-off run, ad358e9 |
| Scan shift through every chain | 8 chains within one flop | routed netlist: 2,086 to 2,087 flip-flops, every bit out checked | `make scan-shift`, ad358e9 |
| Idle power | 15% of full load | routed netlist, extracted, TT: 7.61% | `make idle-power`, ad358e9 |
| Routing | no marker, signals on M2 to M7 | 0 router markers; 956,477 um, 1,774,106 vias | runs/fourth-pass.rst, ad358e9 |
| DRC, LVS | clean | DRC 0 on the 100 of 500 windows that the deck ran on (46,358 markers in the 16 rules that stock blocks break, not judged); LVS passes as a trace of metal and vias to the cells' pins (the kit has no LVS deck) | sign-off run, ad358e9 |
| IR drop, static | 2% of the supply | 1.21% (8.5 mV) at the worst supply; 105.3 mW over the workload | sign-off's ir check, ad358e9 |
| Slew at SS | 320 ps | 0 pins over, worst 289.8 ps | sign-off's electrical check, ad358e9 |
| Port skew | 47 ps | 26.9 ps | sign-off's clocks check, ad358e9 |

The cell count is about three times the estimate, and 2.5% under the sign-off size limit since synthesis
maps full adders (runs/first-synthesis.rst, runs/fourth-pass.rst). Nothing is pending (`signoff/pending` was removed with its last row), and every run is in `runs/runs.rst`.

The first picture shows the final placement by unit (fill left out): the SRAM pairs (dark blue) in the corners,
lanes 0 to 3 (blues and greens) beside them, the seeder (red), the divider (orange), the reduction (yellow), the
contexts (purple), the scheduler (pink), and the ring path (black) from the west pins to the east pins. The second
is the routed metal from the GDS: M2 light blue, M3 blue, M4 green, M5 orange, M6 red, M7 violet, and the grid's
M8 and M9 straps in grey; the SRAM corners are empty because the kit has no layout for the SRAM. Both are drawn by
`make picture`'s commands from the fourth pass's final database and GDS.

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
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`), Python 3 and GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, sign-off's lock, design, bench, coverage and mutant checks, the row reset runs, the four-state run (and its deliberate failure), the clock-gate monitor (and its deliberate failure), the latency record's deliberate failure, the full-adder mapping proved on two carry-save trees (and its deliberate failure), the flow through global placement and scan stitching, the floorplan rule check (and its deliberate failure), and sign-off's early checks on the placed database |
| `make bench`, `make bench-lanes3` | all bench runs at four and at three lanes |
| `make gate-monitor`, `make gate-monitor-fault` | all bench runs with a monitor on every clock-gate cell, which fails a run on a gated edge while no unit has work (kept out of sign-off's bench, which may not reach inside the engine), and the idle run with the gates' test enable held at 1, which must fail |
| `make latency-record`, `make latency-fault` | rewrite the latency run's record (tests/cases/latency_lanes4.mem and latency_lanes3.mem) from the RTL, only for an RTL change whose report explains the new cycle counts; and the latency run on a record with one jet one cycle off, which must fail |
| `make place` | synthesis, floorplan, SRAMs, pins, taps, grid, scan cells, global placement, chains, placement with repair |
| `make function` | sign-off's function checks |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | clock tree with repair, global route with repair, detailed route (peaks at about 49 GB, over the 47 GiB of the machine: add a 64 GB swap file first, as runs/route-memory.rst shows), setup and hold repair by Vt-twin swaps and Vt recovery by slack on the extracted routed database, fill with netlist, DEF and SPEF, GDS; each stage saves its database |
| `make views`, `make row` | hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order) and the row of three against them |
| `make adder-polarity`, `make adder-polarity-fault` | synthesis's full-adder mapping, with each adder's polarity, on two carry-save trees (tests/cases/adder_tree_top.sv), proved equal to their RTL; and the same with the inverted adders' input inverters dropped, which must fail the proof |
| `make clock-tree`, `make slvt-share`, `make four-state`, `make scan-shift`, `make idle-power` | our own checks of insertion and skew, SLVT share, unknown outputs after reset, the scan chains and idle power; each has a `-fault` target that must fail |
| `make signoff` | everything to GDS, the whole sign-off with `--record`, then our own checks |
