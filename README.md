# Minke-TRE

Minke-TRE is an N-subjettiness tau-ratio engine, hardened as the ASAP7 macro `minke` for the Level-1
boosted-object trigger chip, which arrays sixteen copies in four rows on a 147-bit jet ring. Each engine takes
the jets addressed to it, seeds one, two and three axes by exclusive kT clustering, refits them one to three
times in four SRAM-fed lanes, and returns tau2/tau1 and tau3/tau2 on a 31-bit result chain. The clock is
941 ps (1.0625 GHz) at SS.

<img src="doc/images/placed.png" alt="placement of the head's four-lane layout by unit" width="320">

The picture is the placement of the head's four-lane layout (the RTL of commit e3cef97 with the flow of 92c7c6a, `make picture`) by unit: the four
lanes in blue and green, the seeder in red, the divider in orange, the reduction in yellow, the contexts in violet,
the scheduler in pink and the ring in black, with the eight SRAMs in dark blue at the corners. doc/images/routed.png
shows the same layout's routed metal, and doc/images/eco1.png the seven cells and sixteen nets of ECO 1 on release
1.0's database.

## Status

**The head meets the jet interval at four and at three lanes, and its layouts of `minke` and `minke_l3` both sign off: SIGNOFF PASS.**
The bench's workload run measures the jet interval on three streams: the case sets, the slowest jets of the
released seeder back to back, and random jets after six empty slots. On release 1.1's RTL the four-lane engine gave
59 cycles a jet against the specification's 40, and `minke_l3` 57 against 55. Commit 6e82514 mended the lanes'
part (the read-back for the seeder reads the other bank beside the pass, no cycle is lost between passes, and
passes prefer a bank that takes no writes; runs/jet-rate.rst), which brought `minke_l3` to 52 at worst. Commit
b9ca327 replaces the released seeder, whose time depended on the data (37 to 62 cycles), with one on a fixed
schedule of 40 cycles (doc/spec.rst, section *Seeder*; runs/seeder-schedule.rst). The four-lane engine now gives
39, 38 and 40 cycles a jet on the three streams, and every isolated jet takes 173 cycles. Commit e3cef97 gave the
seeder's and lanes' wide selects register copies and shortened two seeder paths, with the same schedule and
outputs; the engine synthesizes to 147,218 cells by sign-off's count against the ceiling of 150,000. Commit
cdc6599 gave `minke_l3` the same seeder, with which it gives 50, 52 and 51 cycles a jet and 185 cycles an isolated
jet.

The head's layout (runs/seeder-schedule.rst, section *Outline, constants and the clk pin: the third layout*) is
the RTL of e3cef97 with the flow of commit 92c7c6a: the die held to the outline limit (192.672 x 240.840 um,
46,403 um2, cells and SRAMs at 54.27% of the core), a tie cell for every constant load (a buffered constant,
`seed_addr[2]`, had broken the slew limit in the layout before), and a BUFx24 beside the clk pin. Placement -1.5
ps of setup at SS, clock tree -0.8 ps, global route -3.5 ps with no overflow, detailed route with no violation,
and +3.4 ps of setup and +3.9 ps of hold after the ECO stage's 17 Vt swaps (the flow's figures).

Sign-off's run on its final database (`signoff run signoff/minke.toml -j 10 --record`, 55 min, runs/signoff.csv)
gives **SIGNOFF PASS** for `minke`: 28 checks passed, with +3.4 ps of setup at SS and +3.3 ps of hold at FF (67,468
endpoints), the worst slew 292.8 ps against 320, the die at 46,403 um2 against 46,404, and 26 of 30 and 18 of 20
mutants caught. The rtl check names two registers under `[[retimed]]` (signoff/minke.toml): `result_word[30]` and
`u_config.own_code[0]` only ever load 1 and have no reset, and synthesis ties each to 1.
Our own scripts on that database all pass: the clock tree at 342.7 ps latest sink at SS (293.3 mean, skew 74.7,
61.6 at TT and 54.8 at FF, against 350 and 80), SLVT share 25.20%, four-state, scan shift (8 chains of 2,085 to
2,086 flip-flops), idle power 7.67%, the views within 5 ps of flat timing (5,508 arcs) and the row of three.
ECO 1's stage on this database (`make eco1-final eco1-gds`) routes its 18 nets clean in two rounds, and its seven
cells are SLVT (commit 032f1a6; in LVT, as in release 1.1, the ECO level missed setup by 1.2 ps at SS on two ring
outputs behind the broadcast decode). The ECO level's sign-off (`signoff run signoff/minke_eco1.toml -j 10
--record`, 56 min) gives **SIGNOFF OPEN** for `minke_eco1`: 28 passed, with +3.4 ps of setup and +3.0 ps of hold,
frozen with 7 cells added, none moved and 18 nets rerouted, and mutants open at 25 of 30 (the 'tool:' row in
signoff/pending, the same survivors as before). Our own scripts on the ECO's database all pass.
The three-lane derivative `minke_l3` is laid out on the head's RTL and signs off too: **SIGNOFF PASS** (see
*Release 1.2* below). Releases 1.0 and 1.1 stand as released at their commits, and the figures of the table below
are theirs unless a row says otherwise.

**Release 1.1 is commit 92c4607: release 1.0 with ECO 1, the broadcast configuration** (a configuration beat to
engine address 15 acts on every numbered engine of a row and passes on unchanged; doc/interface.rst, section
*Broadcast configuration*). It was made as an ECO on release 1.0's routed database: seven cells beside the
configuration decode and sixteen nets routed with every other net held, so that no released cell, pin or clock
tree cell moved (runs/eco1.rst).

Its clean build (runs/release-1.1.rst) signed off both levels. A second clean build, `make signoff` in one piece
from a fresh clone of 31144ec (the same release, with later records only), took 3 h 58 min at a peak of 49.0 GB
and gave both final DEFs byte for byte and every verdict and figure below again:

- `minke`, release 1.0 rebuilt from an empty build folder: **SIGNOFF PASS** (27 passed), with every own script
  passing; `--release` on the same build: **SIGNOFF PASS** (28 passed, record 21 of 21).
- `minke_eco1`, the ECO level: **SIGNOFF OPEN** (27 passed, mutants open), with every own script passing on
  the ECO's database, so release 1.1 is not signed off; `--release` on the same build: SIGNOFF FAIL on the same item alone (28 passed, record 21 of 21), since
  a release admits no open item.

What stays open:

- The ECO level's mutant draw over all modules catches 25 of 30, one short of the bar (signoff/pending, a
  'tool:' row). The patch moved one draw to lane 2's clock-gate activity, a change that only costs power and that
  no port shows; the other four survivors are release 1.0's. Three of the five change only a clock gate's enable,
  which the mutant check means to replace by proof, but its proofs end undecided on this design. Our own check
  stands in for it: `make eco1-gate-survivors` plants survivors 22 and 23 and the clock-gate monitor fails on
  each; survivor 18 (the divider's hold of 13 cycles for 12) is not caught by it. The head's draw catches 25 of 30
  too, with four clock-gate survivors (signoff/pending).
- The ECO stage's hold repair of release 1.0 stops on the timer's incremental figures, which after its swaps read
  +2.1 ps where a full new timing reads -2.5 ps with the flow's constraints (runs/eco-resize.rst). Sign-off, with
  the port budgets, reads +1.0 ps. ECO 1 timed every corner in a session of its own and needed no repair.
- Sign-off's DRC deck runs on 100 of the die's 500 windows.
- Margins stay thin: +4.5 ps of setup at SS and +1.0 ps of hold at FF inside the engine.
- Release 1.1's seeder's time depends on the data. A search of its RTL found jets that it seeds in 62 cycles,
  which take 199 cycles from header to result at four lanes against the limit of 200 (runs/worst-latency.rst).
  That is within the limit, but a search is not a proof. The same jets set release 1.1's jet interval at 59
  cycles (see above). The head's seeder takes 40 cycles on every jet by construction.

Release 1.0 is commit fbd1539 (runs/release-1.0.rst). `make` rebuilds it unchanged at any commit up to 31144ec,
before the head's changes to the RTL.

**The three-lane derivative `minke_l3` (release 1.2, not yet cut) is laid out and signs off: SIGNOFF PASS.** It is
the head's engine with ECO 1, built with three lanes and six SRAMs (one jet every 55 cycles or fewer), in a copy of
the sources (`build/l3/src`) made from the files in `derivative/`, so that `minke` and the ECO level are not
touched (doc/spec.rst, section *Derivative minke_l3: three lanes*). Commit cdc6599 gave it the engine's seeder,
40 cycles on every jet, in place of the derivative's own table seeder (42 cycles), whose paths had placed at
-65.2 ps; the derivative now changes no unit of the RTL, only its top's name, lane count, floorplan and flow.
The figures below are from runs/l3-head.rst:

- Function: every isolated jet takes 185 cycles, and the workload run gives 50, 52 and 51 cycles a jet on its
  three streams against 55 (`make l3-stream-interval`, in CI, as is its deliberate failure). Synthesis counts
  128,972 cells by sign-off's rule against 150,000.
- Layout (`make l3-gds`, 8 threads): die 180.576 x 225.720 um (40,760 um2) by the sizing rule, lanes 0 and 1 in
  the north corners, lane 2 in the south-west and the seeder in the south-east; the floorplan check and sign-off's
  early checks pass on the placement. Placement -0.3 ps of setup at SS, clock tree -0.2 ps, global route -11.3
  ps with no overflow (its repair bounded to the worst fifth of the endpoints), detailed route with no violation
  (52 min at 44.9 GB) and +0.9 ps, and +2.1 ps of setup and +0.7 ps of hold after the ECO stage's 14 Vt swaps.
- Sign-off's run on the final database (`signoff run signoff/minke_l3.toml -j 10 --record`, 25 min, runs/signoff.csv)
  gives **SIGNOFF PASS** for `minke_l3`: 28 checks passed, with +2.1 ps of setup at SS and +0.7 ps of hold at FF
  (60,398 endpoints), the worst slew 297.7 ps against 320, IR drop 1.32%, 27 of 30 and 19 of 20 mutants caught,
  the jet interval at 52 cycles and the latency at 185 against the goals of 55 and 200. Its limits hold no outline
  goal, unlike `minke`'s.
- Our own scripts on that database: the clock tree at 320.2 ps latest sink at SS (280.6 mean, skew 60.2, 48.9 at
  TT and 45.7 at FF, against 350 and 80), SLVT share 24.54%, four-state, scan shift (8 chains of 1,867 to
  1,868 flip-flops), idle power 9.65%, the views within 5 ps of flat timing (5,508 arcs) and the row of three (hold
  at FF +6.88 ps at its ports, +0.70 ps over all paths), all passing (`make l3-hand-off`'s targets in the copy).

Margins are thin: the hold figure is a scan hop with no cell on it (`u_ring/ring_mid[92]` to an ingest queue
register's SI pin), which the ECO stage's Vt swaps cannot slow. Release 1.2's clean build (`make signoff` over all
three levels from an empty build folder) has not been made, so release 1.2 is not cut yet.

<img src="doc/images/l3_placed.png" alt="placement of minke_l3 by unit" width="240">

The final layout of `minke_l3` by unit (`make l3-picture`), in the colours of the picture above: the seeder in red
in the south-east corner, the six SRAMs in dark blue. doc/images/l3_routed.png, from the same target, shows its
routed metal.

The history of the passes is in runs/runs.rst.

## Targets and results

Every figure comes from the ECO level `minke_eco1` of the release 1.1 build (commit 92c4607,
runs/release-1.1.rst), by sign-off's run with `--record` unless the row names one of our scripts, which ran on the
ECO's database. Figures that rest on the SRAM use its typical view derated by 10%, so they are estimates. Where
release 1.0's figure differs, the row gives it too.

| Target | Limit | Release 1.1 | From |
|---|---|---|---|
| Jet interval at R = 3, four lanes | 40 cycles | **missed**: 59 cycles on the seeder's slowest jets back to back, 40 on the case sets, 41 on random jets after six empty slots; **met at the head**: 38, 39 and 40, and 40 at worst in sign-off's run on the head's layout (SIGNOFF PASS) | bench `workload` at commits 08bba58 and b9ca327, runs/jet-rate.rst, runs/seeder-schedule.rst |
| Latency, header in to result out | 200 cycles | 182 cycles (194 at three lanes, `make bench-lanes3`); at the head 173 on every jet (185); each jet equal to the record | bench `latency` |
| Ring and chain pass-through | 3 cycles on every bit | 3 cycles | bench `passthrough` |
| Setup at SS | 0 ps | +4.5 ps in func (TT +247.2, FF +329.5); the head's layout: +3.4 ps by sign-off (TT +237.3, FF +332.0), SIGNOFF PASS | sign-off's slack check; runs/seeder-schedule.rst |
| Hold | 0 ps | +1.0 ps at FF, +9.1 at TT, +20.8 at SS (release 1.0: +18.9), func and shift; the head's layout: +3.3 ps at FF, +14.9 at TT, +24.2 at SS | same |
| Clock insertion at SS | 350 ps | 346.1 ps latest sink, 313.1 ps mean; views' mean 237.1 ps; the head's layout: 342.7 ps latest sink, 293.3 mean | `make clock-tree`, `make views` |
| Clock skew | 80 ps | 61.4 ps at SS, 54.1 at TT, 51.7 at FF; the head's layout: 74.7, 61.6 and 54.8 | `make clock-tree` |
| Clock slew at TT | 60 ps | 31.2 ps | sign-off's clocks check |
| Port skew | 47 ps | 18.1 ps | sign-off's clocks check |
| Cells | about 50,000 placed; at most 150,000 synthesized | 145,659 in the reference netlist by sign-off's count (buffers and ties aside), 157,830 in all (release 1.0: 145,684 and 157,863); the ECO added 7 cells, moved none and rerouted 16 nets; the head's RTL synthesizes to 147,218 | sign-off's size and frozen checks |
| SLVT share | 32% of cells | 26.87%; the head's layout 25.20% | `make slvt-share` |
| Outline | height 1.25 x width; at most 46,404 um2 | 192.672 x 240.840 um (46,403 um2), the head's layout too | sign-off's goals |
| No unknown control output after reset | none | none in 711 cycles | `make four-state` |
| Views against flat timing | 5 ps | 5,508 arcs and connections within 5 ps; row hold at FF +6.27 ps at its ports | `make row`, doc/integration.rst |
| Mutants caught | 85% of 30, 70% of 20 | 83.3% and 90% (25 of 30, 18 of 20), open (release 1.0: 26 of 30, 19 of 20) | sign-off's mutants check |
| Coverage | 90% of lines and branches | 99.26% and 98.89% | sign-off's coverage check |
| Scan shift through every chain | 8 chains within one flop | 2,086 to 2,087 flip-flops a chain, every bit out checked on the routed netlist | `make scan-shift` |
| Idle power | 15% of full load | 7.64% | `make idle-power` |
| Routing | no marker, signals on M2 to M7 | 0 markers; 951,617 um, 1,768,527 vias (release 1.0: 951,597 um, 1,768,461 vias) | sign-off's routing check |
| DRC, LVS | clean | DRC 0 on the 100 of 500 windows that the deck ran on (45,777 markers in the 17 rules that stock blocks break, not judged); LVS passes as a trace of metal and vias (the kit has no LVS deck) | sign-off's drc and lvs checks |
| IR drop, static | 2% of the supply | 1.32% (9.2 mV); 105.3 mW over the workload | sign-off's ir check |
| Slew at SS | 320 ps | 292.8 ps worst (`u_reduce/_20381_/A`); the head's layout 292.8 ps (`u_reduce/_19902_/A`) | sign-off's electrical check |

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
| `eco/` | ECO 1 (broadcast configuration): the patches to the sources, the ECO stage's scripts, its make targets and bench faults |
| `derivative/` | the three-lane derivative `minke_l3`: the patches and sed script that make its copy of the sources, its flow and floorplan-check changes, make targets and faults |
| `signoff/` | sign-off configuration of the three levels (`minke`, `minke_eco1`, `minke_l3`) and locked limits |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator,
Icarus Verilog, KLayout (with its Python module in `$PYTHON_EXE`), Python 3 and GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, sign-off's lock, design, bench, coverage and mutant checks, the ECO level's and the derivative's lock, design and bench checks on their copies, the seeder's unit bench (and its two deliberate failures), the workload run held to the jet interval at four and three lanes (and its deliberate failure), the `seeding` run's deliberate failure, `minke_l3`'s workload run held to 55 cycles a jet (and its deliberate failure), the row reset runs, the four-state run (and its deliberate failure), the clock-gate monitor (and its deliberate failure), the latency and interval records' deliberate failures, the row-of-three judgement's deliberate failures, the deliberate failures of the settings, reservations, first-slot and kind-order checks, every bench run from random starts at four seeds (`make bench-random`), the full-adder mapping proved on two carry-save trees (and its deliberate failure), the flow through global placement and scan stitching, the floorplan rule check (and its deliberate failure), and sign-off's early checks on the placed database |
| `make bench`, `make bench-lanes3` | all bench runs at four and at three lanes |
| `make gate-monitor`, `make gate-monitor-fault` | all bench runs with a monitor on every clock-gate cell, which fails a run on a gated edge while no unit has work (kept out of sign-off's bench, which may not reach inside the engine), and the idle run with the gates' test enable held at 1, which must fail |
| `make stream-interval`, `make stream-interval-lanes3`, `make l3-stream-interval` | the workload run held to 5 x ceil(32/LANES) cycles on each of its three streams, at four lanes, for the engine at three lanes and for `minke_l3` (40, 52 and 52 at worst, all in CI); `stream-interval-fault` holds the four-lane run to 39 and `l3-stream-interval-fault` `minke_l3`'s to 51, and both must fail (in CI) |
| `make seeder-unit`, `make seeder-unit-fault`, `make seeder-schedule-fault` | the seeder alone on its unit vectors, the released seeder's slowest jets and 3,000 hard vectors, every run done exactly 39 cycles after its start with the model's axes; and two planted faults (equal keys to the later proposal, the fill a cycle late), which must fail (all in CI) |
| `make interval-record`, `make l3-interval-record`, `make interval-fault` | rewrite the workload run's record of each stream's window (its cycles and intervals) (tests/cases/interval_lanes4.mem, interval_lanes3.mem, interval_minke_l3.mem) from the RTL, only for an RTL change whose report explains the new figures; and the workload run on a record with the slowest stream one cycle lower, which must fail (in CI) |
| `make latency-record`, `make latency-fault` | rewrite the latency run's record (tests/cases/latency_lanes4.mem and latency_lanes3.mem) from the RTL, only for an RTL change whose report explains the new cycle counts; and the latency run on a record with one jet one cycle off, which must fail |
| `make place` | synthesis, floorplan, SRAMs, pins, taps, grid, scan cells, global placement, chains, placement with repair |
| `make function` | sign-off's function checks |
| `make cts`, `make global-route`, `make route`, `make eco`, `make slew-buffer`, `make final`, `make gds` | clock tree with repair, global route with repair, detailed route (peaks at about 49 GB, over the 47 GiB of the machine: add a 64 GB swap file first, as runs/route-memory.rst shows), setup and hold repair by Vt-twin swaps, Vt recovery by slack and slew repair (Vt swaps, then a larger drive in the same place, `make eco-fault` for two sizes that it must pass over) on the extracted routed database, a strong buffer for each net still over the slew limit with its two nets routed and every other net held, fill with netlist, DEF and SPEF, GDS; each stage saves its database |
| `make views`, `make row`, `make row-slack-fault` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order) and the row of three against them, which fails on an arc more than 5 ps from flat timing or on a negative setup WNS at SS or hold WNS at FF; and the row judgement on small reports with each kind of miss, which must fail (in CI) |
| `make adder-polarity`, `make adder-polarity-fault` | synthesis's full-adder mapping, with each adder's polarity, on two carry-save trees (tests/cases/adder_tree_top.sv), proved equal to their RTL; and the same with the inverted adders' input inverters dropped, which must fail the proof |
| `make clock-tree`, `make slvt-share`, `make four-state`, `make scan-shift`, `make idle-power` | our own checks of insertion and skew, SLVT share, unknown outputs after reset, the scan chains and idle power; each has a `-fault` target that must fail |
| `make eco1-src`, `make eco1-synth` | release 1.0's sources with the ECO 1 patches (`eco/rtl.patch`, `eco/bench.patch`) in `build/eco1/src`, its synthesis with release 1.0's settings, the module-by-module comparison (`build/eco1/modules.txt`) and the reference netlist |
| `make eco1-final`, `make eco1-timing`, `make eco1-gds` | the ECO stage on release 1.0's final database (edit, place, route with every other net held, fill, extraction), timing at every corner and mode, and the GDS |
| `make eco1-bench`, `make eco1-row`, `make eco1-model-check`, `make eco1-bench-faults` | the patched bench, row bench and model check, and the broadcast runs under two planted faults, which must fail |
| `make eco1-gate-survivors` | the clock-gate monitor's idle run on the patched copy, unplanted (must pass) and with mutant survivors 22 and 23 planted as source edits, release 1.1's 23 and the head's (lane 0's read-back enable inverted in its gate's activity), each of which must fail; survivor 18's verdict is printed, not judged; about 10 minutes, not in CI |
| `make eco1-function`, `make eco1-signoff`, `make eco1-own-checks`, `make eco1-edit-fault`, `make eco1-picture` | the ECO level's lock, design and bench checks, its whole sign-off beside our own scripts on the ECO database, the edit refusing a database that is not release 1.0's, and the pictures |
| `make seeder-search`, `make worst-latency` | 600,000 generated jets through the seeder's RTL, each against the model and the 40-cycle schedule (about 100 s, writes no case file), and the latency run with the released seeder's slowest jets on the ECO level's copy at four and three lanes, which fails on any latency over 200 cycles; `seeder-search-fault` and `worst-latency-fault` must fail |
| `make l3-src`, `make l3-synth`, `make l3-size`, `make l3-place` | the derivative's copy in `build/l3/src` (the sources with ECO 1 and `derivative/`), its synthesis, sign-off's count of it and its floorplan and placement in `build/l3/build` |
| `make l3-function`, `make l3-latency-record` | the derivative's lock, design and bench checks, and the rewrite of its latency record (tests/cases/latency_minke_l3.mem), only for an RTL change whose report explains the new cycle counts |
| `make l3-placed-report`, `make l3-check-floorplan`, `make l3-early` | the derivative's placed timing, congestion estimate and placement picture, its floorplan check (`-fault` must fail) and sign-off's early checks |
| `make l3-gds`, `make l3-views`, `make l3-row`, `make l3-own-checks`, `make l3-signoff`, `make l3-picture` | the derivative's flow from its placement to GDS (clock tree, global and detailed route, ECO stage, final; about 2 h 15 min on 8 threads from the floorplan), its hand-off views, its row of three, our own checks on its final database (each with a `-fault` target), its whole sign-off beside them (25 min), and its layout pictures (doc/images/l3_placed.png and l3_routed.png) |
| `make l3-row-reset`, `make released-defs` | the row bench on four `minke_l3`; the final DEFs of releases 1.0 and 1.1 against the released MD5 sums, which holds for a build of commit 92c4607 and not at the head, whose RTL differs (`released-defs-fault` must fail) |
| `make signoff` | everything to GDS for `minke` and for `minke_l3` (the two detailed routes one after the other), then `minke`'s whole sign-off with `--record` (10 cores) beside our own checks, the derivative's sign-off with its own checks, then the ECO and the ECO level's sign-off in the same way; for release 1.1 alone it took about 2 h 15 min to GDS, 40 min for release 1.0's sign-off and an hour for the ECO and its sign-off on 15 cores, with the 64 GB swap file for the detailed route |
