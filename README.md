# Minke-TRE

Minke-TRE is an N-subjettiness tau-ratio engine, hardened as the ASAP7 macro `minke` for the Level-1
boosted-object trigger chip, which arrays sixteen copies in four rows on a 147-bit jet ring. Each engine takes
the jets addressed to it, seeds one, two and three axes by exclusive kT clustering, refits them one to three
times in four SRAM-fed lanes, and returns tau2/tau1 and tau3/tau2 on a 31-bit result chain. The clock is
941 ps (1.0625 GHz) at SS.

The design is **not signed off**, and the RTL is frozen (doc/spec.rst, section *RTL freeze*) with a die of at
most 213.408 by 266.760 um. The first routed pass (runs/routed-pass.rst) took the first clock tree through detailed
routing to zero router markers, an ECO stage, fill, extraction, the GDS, the hand-off views, the row of three and
the whole sign-off. Setup at SS misses by 84.6 ps and hold by up to 4.9 ps, constant-0 tie nets of up to 930
pins break the slew limit, the clock's insertion at SS is over its limit, and the cell count is over sign-off's
size limit; each is listed in `signoff/pending` with its figure. Every figure in the table below is from that
pass unless its row says otherwise.

The flow has since changed for each of those misses, and a second pass (runs/second-pass.rst) ran with it:
carry-save trees inlined at synthesis (177,412 cells), one tie cell a load, SLVT clock buffers, a 12 ps hold
margin after the tree, M8 and M9 straps at half the pitch, a buffer on each scan_out, repair at global route, and
setup and hold repair by Vt-twin swaps on the routed database. It reached global route on a die of 199.584 by
249.480 um at -8.8 ps of setup (estimate) and +8.1 ps of hold; its detailed route stopped near 490 M1 markers,
because the repair at global route had left 556 cells overlapping. The stage now legalises them (7abec8c: -11.0 ps
and +8.1 ps at global route, no overflow), and the second pass has no routed database yet. Its clock tree is still over the insertion limit (438.5 ps at SS
before routing, against 494.7 in the first pass at the same point).

The whole sign-off run on the first pass's layout (`signoff run signoff/minke.toml --record`, figures in
runs/signoff.csv) ended **SIGNOFF FAIL**. Its failures were all pending rows written before routing for checks
that now pass (gatesim, equiv, structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs,
corners, parasitics, sdc, constrained, exceptions, goals, record): sign-off fails a row under which nothing
fails. Those rows are removed since; what failed for itself is open under its row: size, rtl, ir, slack, clocks
and electrical. No whole run has been made with the updated list yet, so the OPEN verdict that it should give is
not shown.

![placement by unit](doc/images/placed.png) ![routed metal](doc/images/routed.png)

## Targets and results

Each row names the commit of its figure. "Routed" figures come from the final database of commit 3a4580e with
extracted parasitics (run record *First routed pass*); every figure that rests on the SRAM uses its typical view
derated by 10%, so it is an estimate.

| Target | Limit | Measured | From |
|---|---|---|---|
| Jet interval at R = 3, four lanes | 40 cycles | 40 cycles | bench `workload`, 107c3a7 |
| Latency, header in to result out | 200 cycles | 182 cycles (194 at three lanes) | bench `latency`, 107c3a7 |
| Ring and chain pass-through | 3 cycles on every bit | 3 cycles | bench `passthrough`, 107c3a7 |
| Setup at SS | 0 ps | routed: -84.6 ps, 613 endpoints, TNS -13.85 ns (no post-route repair); -48.6 ps at global route | sign-off run and runs/routed-pass.rst, 3a4580e |
| Hold | 0 ps | routed: -4.0 ps at FF (16 endpoints), -4.9 ps at SS, -2.4 ps at TT, on scan hops | same |
| Clock insertion at SS | 350 ps | routed: 418.1 ps worst sink, 364.9 ps mean (5% derate, from the port's driver); views' mean 282.7 ps | `make clock-tree`, `make views`, 3a4580e |
| Clock skew | 80 ps | routed: 76.1 ps at SS, 63.0 at TT, 56.8 at FF | `make clock-tree`, 3a4580e |
| Cells | about 50,000 placed; at most 150,000 synthesized | about 182,700 by sign-off's count (buffers and ties aside); 194,863 synthesized; 177,412 synthesized with the trees inlined (second pass) | sign-off run, 3a4580e; runs/second-pass.rst, 4633348 |
| SLVT share | 32% of cells | routed: 31.00% after the ECO stage's Vt recovery (35.9% before) | `make slvt-share`, 3a4580e |
| Outline | height 1.25 x width, 54% at the start; at most 56,929 um2 | 213.4 x 266.8 um, 54.0% (58% after the clock tree); second pass 199.6 x 249.5 um (49,793 um2), 51.5% (58% after the clock tree) | runs/second-placement.rst; runs/second-pass.rst, 4633348 |
| No unknown control output after reset | none | none in 711 cycles | `make four-state`, 3a4580e |
| Views against flat timing | 5 ps | routed: 5,508 arcs and connections within 5 ps; row hold at FF -0.30 ps at its ports | `make row`, doc/integration.rst, 3a4580e |
| Mutants caught | 85% of 30, 70% of 20 | 86.7% and 95% (26 of 30, 19 of 20) | sign-off run, 3a4580e |
| Coverage | 90% of lines and branches | 99.25% and 98.86% | sign-off run, 3a4580e |
| Scan shift through every chain | 8 chains within one flop | routed netlist: 2,106 to 2,107 flip-flops, every bit out checked | `make scan-shift`, 3a4580e |
| Idle power | 15% of full load | routed netlist, extracted, TT: 7.83% | `make idle-power`, 3a4580e |
| Routing | no marker, signals on M2 to M7 | 0 router markers, 0 from sign-off's own checker; 1,030,756 um, 1,998,129 vias | sign-off run, 3a4580e |
| DRC, LVS | clean | DRC 0 on the 119 of 594 windows that the deck ran on; LVS passes as a trace of metal and vias to the cells' pins (the kit has no LVS deck) | sign-off run, 3a4580e |
| IR drop, static | 2% of the supply | VSS 2.15%, VDD within 2%; 107.8 mW over the workload | sign-off run, 3a4580e |
| Port skew | 47 ps | 35.5 ps | sign-off run, 3a4580e |

The cell count is about four times the estimate and over the sign-off size limit, which stays open
(runs/first-synthesis.rst). Open items are listed in `signoff/pending`, and every run in `runs/runs.rst`.

The first picture shows the final placement by unit (fill left out): the SRAM pairs (dark blue) in the corners,
lanes 0 to 3 (blues and greens) beside them, the seeder (red), the divider (orange), the reduction (yellow), the
contexts (purple), the scheduler (pink), and the ring path (black) from the west pins to the east pins. The second
is the routed metal from the GDS: M2 light blue, M3 blue, M4 green, M5 orange, M6 red, M7 violet, and the grid's
M8 and M9 straps in grey; the SRAM corners are empty because the kit has no layout for the SRAM. Both are drawn by
`make picture` from the final database and GDS of 3a4580e.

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
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | clock tree with repair, global route with repair, detailed route (needs about 48 GB: give the machine swap), setup and hold repair by Vt-twin swaps and Vt recovery by slack on the extracted routed database, fill with netlist, DEF and SPEF, GDS; each stage saves its database |
| `make views`, `make row` | hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order) and the row of three against them |
| `make clock-tree`, `make slvt-share`, `make four-state`, `make scan-shift`, `make idle-power` | our own checks of insertion and skew, SLVT share, unknown outputs after reset, the scan chains and idle power; each has a `-fault` target that must fail |
| `make signoff` | everything to GDS, the whole sign-off with `--record`, then our own checks |
