Runs
====

Every run that decided something, newest last. Slack is setup at SS with sign-off's ``func`` constraints unless
the row says otherwise, and hold at FF. Area is standard cells and SRAMs. DRC is the router's markers, or sign-off's
deck where the row says so; the first routed pass is the first run with either.

.. list-table::
   :header-rows: 1
   :widths: 14 9 16 9 10 8 8 6 10 18

   * - Run (build folder)
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - divider stage (build/rtl-arith)
     - before the divider
     - one stage synthesized
     - +428, no wires
     - 0
     - \-
     - \-
     - \-
     - \-
     - Divider stage at SS
   * - synthesis, four lanes (build/flow-lead)
     - 139be50
     - synthesis
     - -251, no wires
     - -20,700
     - \-
     - \-
     - \-
     - 28,050
     - First synthesis and the lane count
   * - synthesis, three lanes (build/flow-l3)
     - 139be50
     - synthesis
     - not timed
     - \-
     - \-
     - \-
     - \-
     - 23,617
     - First synthesis and the lane count
   * - synthesis with the FA map (build/flow-fa)
     - 139be50
     - synthesis
     - -682, no wires
     - \-
     - \-
     - \-
     - \-
     - 23,368
     - First synthesis and the lane count
   * - synthesis with ABC_AREA (build/flow-area, flow-area_abc)
     - 139be50
     - synthesis
     - not timed
     - \-
     - \-
     - \-
     - \-
     - 37,506 and 31,736
     - First synthesis and the lane count
   * - timing-driven global placement (build/flow-lead)
     - 139be50
     - stopped in global placement after 20 min
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Global placement and the scan enable
   * - placement with scan_en at 941 ps (build/flow-lead)
     - 139be50
     - stopped in repair
     - -1,875 (SE pins)
     - -14,136,936
     - \-
     - \-
     - \-
     - \-
     - Global placement and the scan enable
   * - placement (build/flow-lead)
     - 139be50
     - placement with repair
     - -147.6
     - -53,730
     - -0.2
     - \-
     - \-
     - 30,217 (56%)
     - Placement of the first netlist
   * - placement (build/run-f3a92b7)
     - f3a92b7
     - placement with repair
     - -121.5
     - -26,432
     - +0.1
     - \-
     - \-
     - 30,754 (56%)
     - Placement after the timing fixes
   * - placement without hold margin (build/run-30fad6c)
     - 30fad6c
     - placement with repair
     - +0.6
     - 0
     - -0.4
     - \-
     - \-
     - 30,501 (56%)
     - Placement after the timing fixes
   * - placement (build/run-30fad6c, place stage again)
     - 107c3a7
     - placement with repair
     - +0.6
     - 0
     - +4.7
     - \-
     - \-
     - 30,530 (56%)
     - Placement after the timing fixes
   * - clock tree (build/flow)
     - 107c3a7
     - clock tree with repair
     - -16.2
     - -64.7
     - +5.0
     - \-
     - \-
     - 31,468 (58%)
     - First clock tree
   * - global route with repair (build/flow)
     - 107c3a7
     - stopped in the incremental route after repair (GRT-0116)
     - -14.8
     - -111
     - +5.0
     - 0 before repair
     - \-
     - \-
     - First route
   * - global route (build/flow)
     - 107c3a7
     - global route
     - -48.6
     - -11,736
     - -3.5
     - 0
     - \-
     - 31,468 (58%)
     - First route
   * - detailed route, 14 threads (build/flow)
     - 107c3a7
     - killed at 31 GB, 10% of the first pass
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - First route
   * - detailed route, 8 threads (build/flow)
     - 107c3a7
     - killed at 39.5 GB, 20% of the first pass
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - First route
   * - detailed route after splitting the tie nets (build/tie-probe)
     - 107c3a7
     - out of memory at 36 GB, 10% of the first pass
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - First route
   * - detailed route with 80 GB of swap (build/flow)
     - 107c3a7
     - stopped at 60% of the first pass, beside a second copy started by mistake
     - \-
     - \-
     - \-
     - 0
     - 16,494 at 60%
     - \-
     - First route
   * - synthesis with the carry-save trees inlined (build/flow-b)
     - 107c3a7
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24,739 (cells only)
     - Carry-save trees inlined
   * - placement of the inlined netlist (build/flow-b)
     - 107c3a7
     - placement, die 199.584 x 249.480 um
     - -1.1
     - -1.2
     - +4.5
     - \-
     - \-
     - 26,880
     - Carry-save trees inlined
   * - detailed route with a 64 GB swap file, 12 threads (build/flow)
     - 107c3a7
     - routed, 0 markers after 6 passes (2 h 25 min, 47.7 GB peak)
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - First routed pass
   * - ECO stage, Vt recovery (build/flow)
     - 107c3a7
     - 10,083 cells SLVT to LVT, 31.00% SLVT
     - -84.6
     - -13,851
     - -4.4
     - 0
     - \-
     - \-
     - First routed pass
   * - final, GDS and whole sign-off (build/flow, flow 3a4580e)
     - 107c3a7
     - SIGNOFF FAIL (stale pending rows); open size, rtl, ir, slack, clocks, electrical
     - -84.6
     - -13,851
     - -4.0 (FF), -4.9 (SS)
     - 0
     - 0 on 119 of 594 windows
     - 31,468
     - First routed pass
   * - second pass: synthesis to placement (build/flow, flow 4633348)
     - 107c3a7
     - placement, die 199.584 x 249.480 um, 288 tie cells added
     - -11.1
     - -43.3
     - +4.1
     - \-
     - \-
     - 26,879
     - Second routed pass
   * - second pass: clock tree, SLVT buffers, hold margin 12 ps (build/flow)
     - 107c3a7
     - clock tree; insertion at SS 438.5 ps worst, 392.4 mean, skew 84.4 (placement parasitics)
     - -0.6
     - -0.7
     - +11.9
     - \-
     - \-
     - 27,987
     - Second routed pass
   * - second pass: global route without repair (build/flow)
     - 107c3a7
     - global route; its log was overwritten by a second copy started by mistake, figures from the console
     - -33.1
     - -12,911
     - +1.9
     - \-
     - \-
     - \-
     - Second routed pass
   * - second pass: global route with repair (build/flow, flow 8070d29)
     - 107c3a7
     - global route, repaired, overflow allowed
     - -8.8
     - -38.3
     - +8.1
     - \-
     - \-
     - 28,032
     - Second routed pass
   * - routed repair with new cells, on the first pass's routed database (build/eco-test)
     - 107c3a7
     - stopped in the repair: GRT-0703, then RSZ-0074, on routes the detailed router had moved
     - -84.6 before
     - -13,851
     - -4.4
     - \-
     - \-
     - \-
     - Second routed pass
   * - detailed route of one net in a new session on the first pass's routed database (build/drt-test)
     - 107c3a7
     - stopped after track assignment of every net (a whole detailed route)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Second routed pass
   * - resizer Vt move on the first pass's routed database (build/eco-test2)
     - 107c3a7
     - crashed on the first swap (signal 11 in the global router's callback)
     - -84.6 before
     - -13,851
     - \-
     - \-
     - \-
     - \-
     - Second routed pass
   * - Vt-twin swaps on the first pass's routed database (build/eco-test2)
     - 107c3a7
     - 1,687 cells to SLVT in 3 rounds, 28 slowed for hold
     - -3.4
     - -11.8
     - 0.0
     - \-
     - \-
     - \-
     - Second routed pass
   * - second pass: detailed route, 12 threads (build/flow, flow 8070d29)
     - 107c3a7
     - stopped after 15 passes at 493 markers (M1 shorts and spacing at 556 overlapping cells); no database
     - \-
     - \-
     - \-
     - \-
     - 493
     - \-
     - Second routed pass
   * - second pass: global route with the repair legalised (build/flow, flow 7abec8c)
     - 107c3a7
     - global route, repaired and legalised, no overflow; not routed
     - -11.0
     - -51.6
     - +8.1
     - 0
     - \-
     - 28,032
     - Second routed pass
   * - context gate split in three, ICGx1, 4 threads (scratch worktree, flow 7abec8c)
     - 107c3a7 with the split, not landed
     - clock tree; insertion at SS 408.5 ps, skew 89.1
     - -5.5
     - -11.7
     - +11.9
     - \-
     - \-
     - 27,956
     - First clock tree
   * - context gate split in three, ICGx2, 4 threads (scratch worktree, flow 7abec8c)
     - 107c3a7 with the split, not landed
     - clock tree; insertion at SS 400.5 ps, skew 71.0
     - -1.0
     - -2.0
     - +11.6
     - \-
     - \-
     - 27,930
     - First clock tree
   * - rtl check alone, stage by stage (scratch folder, second pass's databases)
     - 107c3a7
     - passes to the floorplan, fails from scan stitching on (5,853 on 3_place.odb); passes on 3_place.odb and 5_1_grt.odb with the scan data pins held
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - RTL check and the scan chains
   * - second pass rebuilt: detailed route, 12 threads (build/flow, flow 7abec8c)
     - 107c3a7
     - routed, converged in 4 passes (82 min)
     - -4.7
     - -33.4
     - +1.1
     - 0
     - 0
     - 28,032
     - Second routed pass
   * - second pass: ECO, final and GDS (build/flow, flow 7abec8c)
     - 107c3a7
     - final database and GDS; 74 cells to SLVT, 1 slowed
     - +3.7
     - 0
     - +2.2
     - 0
     - 0
     - 28,032
     - Second routed pass
   * - second pass: sign-off's timing, power, size and rtl checks alone (build/so-pre)
     - 107c3a7
     - slack met in both modes at every corner; 17 slew misses; 164,026 cells; IR 1.28%; rtl passes
     - +3.7
     - 0
     - +2.2
     - \-
     - \-
     - 28,032
     - Second routed pass
   * - second pass: whole sign-off run with --record (build/signoff/minke)
     - 107c3a7
     - SIGNOFF OPEN, 26 passed; open size (164,026 cells) and electrical (17 slew pins)
     - +3.7
     - 0
     - +2.2
     - \-
     - 0 (100 of 500 windows)
     - 28,032
     - Second routed pass
   * - context gate split in three, ICGx2, routed (scratch worktree, flow 7abec8c)
     - 107c3a7 with the split, not landed
     - final database; insertion at SS 350.4 ps, skew 65.5 (sign-off not run)
     - +2.4
     - 0
     - +5.6
     - 0
     - 0
     - \-
     - First clock tree
   * - SRAM clock buffers, on the second pass's placed database (build/cts-test, flow 969779c)
     - 107c3a7
     - clock tree; 8 SRAM buffers placed; insertion at SS 438.5 ps, SRAM pins at most 424.5 (placement parasitics)
     - -0.6
     - -0.7
     - +11.9
     - \-
     - \-
     - 27,976
     - Third routed pass
   * - ECO stage with the slew swaps, on the second pass's routed database (build/eco-test)
     - 107c3a7
     - ECO; the slew report's capture swallowed an error, so 0 pins were read (a failed run, parser fixed)
     - +3.7
     - 0
     - +2.2
     - \-
     - \-
     - \-
     - Third routed pass
   * - slew swaps, fixed parser, on the second pass's final database (build/eco-test)
     - 107c3a7
     - 17 pins over 320 ps at SS; 5 drivers to SLVT; 5 pins left behind an SLVT BUFx2
     - +3.7
     - 0
     - +2.2
     - \-
     - \-
     - \-
     - Third routed pass
   * - third pass: synthesis to placement (build/flow, flow 969779c)
     - 969779c
     - placement with repair; 177,414 cells synthesized
     - +0.4
     - 0
     - +4.6
     - \-
     - \-
     - 26,899
     - Third routed pass
   * - third pass: clock tree, split gates, SRAM buffers (build/flow)
     - 969779c
     - clock tree; insertion at SS 401.5 ps, skew 72.0 (placement parasitics)
     - -2.5
     - -9.2
     - +10.5
     - \-
     - \-
     - 27,940
     - Third routed pass
   * - third pass: global route with a 20% slew margin (build/flow)
     - 969779c
     - global route with repair; 95 slew misses at 256 ps repaired
     - -9.7
     - -30.2
     - +8.1
     - 0
     - \-
     - 28,000
     - Third routed pass
   * - third pass: detailed route, 12 threads (build/flow)
     - 969779c
     - routed in 4 passes, 3,512 s, 49.0 GB peak
     - -11.0
     - -140.6
     - +4.1
     - \-
     - 0 markers
     - 28,000
     - Third routed pass
   * - third pass: ECO, final and GDS (build/flow)
     - 969779c
     - 192 cells to SLVT for setup; 0 pins over the slew limit; insertion at SS 346.1 ps, skew 61.2
     - +3.3
     - 0
     - +4.1
     - \-
     - 0 markers
     - 28,000
     - Third routed pass
   * - third pass: sign-off's size, electrical, slack and clocks checks alone (build/so-pre)
     - 969779c
     - electrical passes (its pending row stale); clocks fails on 1 pin at TT, 65.2 ps against 60 (reset_pin)
     - +3.3
     - 0
     - +4.1
     - \-
     - \-
     - \-
     - Third routed pass
   * - third pass: global route with the far clock pin buffered, first try (build/flow3)
     - 969779c
     - stopped: the buffer went in inside the incremental route, and the repair stopped on EST-0104
     - -36.3 before repair
     - -11,108.7
     - +4.0
     - 0
     - \-
     - \-
     - Third routed pass
   * - third pass: whole sign-off run with --record (build/signoff/minke, at 309cba1)
     - 969779c
     - SIGNOFF OPEN, 25 passed; open size (164,028 cells), clocks (1 pin at TT) and mutants (25 of 30)
     - +3.3
     - 0
     - +4.1
     - \-
     - 0 (100 of 500 windows)
     - 28,000
     - Third routed pass
   * - third pass: views, row of three, scan shift, idle power, SLVT share (build/views, build/row, build/gate)
     - 969779c
     - all pass; 5,508 arcs within 5 ps (worst 1.92), row port hold at FF +0.06 ps; idle 7.41%; SLVT 31.16%
     - +3.3
     - 0
     - +0.06 (row ports)
     - \-
     - \-
     - \-
     - Third routed pass
   * - stray rebuild of build/flow from global route, started by make picture after the global-route script changed
     - 969779c with the far clock pin buffered
     - stopped by hand in the detailed route; only 5_1_grt.odb was rewritten, the third pass's routed and final
       databases were kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Third routed pass
   * - third pass, far clock pin buffered: global route to GDS (build/flow3, moved to build/flow)
     - 969779c
     - 1 clock pin buffered; routed in 5 passes, 4,456 s; 207 cells to SLVT; insertion at SS 346.3 ps, skew 57.4
     - +2.1
     - 0
     - +4.7
     - 0
     - 0 markers
     - 28,000
     - Third routed pass
   * - third pass, far clock pin buffered: whole sign-off run with --record (build/signoff/minke)
     - 969779c
     - SIGNOFF OPEN, 26 passed; open size (164,028 cells) and mutants (25 of 30)
     - +2.1
     - 0
     - +4.7
     - \-
     - 0 (100 of 500 windows)
     - 28,000
     - Third routed pass
   * - third pass, far clock pin buffered: views, row of three, clock tree, scan shift, idle power, SLVT share
     - 969779c
     - all pass; insertion at SS 346.3 ps; 5,508 arcs within 5 ps (worst 1.91), row port hold at FF +0.16 ps
     - +2.1
     - 0
     - +0.16 (row ports)
     - \-
     - \-
     - \-
     - Third routed pass
   * - sign-off's mutant check alone, tried again with the same sign-off version (build/so-mut3)
     - 969779c
     - the same 30 drawn and the same five survivors: 25 of 30 (83.3%), 19 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Verification plan, section *Surviving mutants*
   * - synthesis with the platform's adder map (build/syn-fa, removed)
     - 969779c
     - synthesis; 152,510 cells by sign-off's count, 11,764 HAxp5 and 38,272 INVx1
     - not timed
     - \-
     - \-
     - \-
     - \-
     - 21,580
     - Full adders and the fourth routed pass
   * - synthesis with full adders only, every module, then the seeder left out (build/syn-fa1, build/syn-fa2, removed)
     - 969779c
     - synthesis; 151,075 and 151,809 cells by sign-off's count
     - not timed
     - \-
     - \-
     - \-
     - \-
     - 22,665 and 22,870
     - Full adders and the fourth routed pass
   * - full adders with polarity, every module (build/syn-p1)
     - 969779c
     - placement with repair; 146,497 cells by sign-off's count
     - -24.4 (-183.4 with no wires)
     - -925.7
     - +4.3
     - \-
     - \-
     - 24,957
     - Full adders and the fourth routed pass
   * - full adders with polarity, seeder left out (build/syn-p2)
     - 969779c
     - placement with repair; 148,864 cells by sign-off's count; SLVT 26.46%
     - -0.8 (-130.7 with no wires)
     - -0.9
     - +4.4
     - \-
     - \-
     - 25,240
     - Full adders and the fourth routed pass
   * - the synthesis wrapper with an empty selection (build/syn-p0)
     - 969779c
     - synthesis; the third pass's netlist byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24,740
     - Full adders and the fourth routed pass
   * - fourth pass: full adders in the lanes, distance units and multipliers, synthesis to placement (build/flow-fa)
     - 969779c
     - placement with repair; 146,322 cells by sign-off's count (158,460 in all); die 192.672 x 240.840 um
     - -2.5
     - -10.4
     - +4.4
     - \-
     - \-
     - 24,929
     - Full adders and the fourth routed pass
   * - fourth pass: clock tree to GDS (build/flow-fa, moved to build/flow)
     - 969779c
     - routed in 9 passes, 2,743 s; 252 cells to SLVT; insertion at SS 336.5 ps, skew 61.4
     - +5.3
     - 0
     - +4.2
     - 0
     - 0 markers
     - 26,120
     - Full adders and the fourth routed pass
   * - fourth pass: whole sign-off run with --record (build/signoff/minke)
     - 969779c
     - SIGNOFF OPEN, 27 passed; open mutants (25 of 30); size passes at 146,322 cells
     - +5.3
     - 0
     - +4.2
     - \-
     - 0 (100 of 500 windows)
     - 26,120
     - Full adders and the fourth routed pass
   * - fourth pass: views, row of three, clock tree, scan shift, four-state, idle power, SLVT share
     - 969779c
     - all pass; 5,508 arcs within 5 ps (worst 1.37), row port hold at FF +7.05 ps; idle 7.61%; SLVT 26.58%
     - +5.3
     - 0
     - +7.05 (row ports)
     - \-
     - \-
     - \-
     - Full adders and the fourth routed pass
   * - latency record, mutants alone (build/so-mut4)
     - 969779c
     - mutants pass: 26 of 30 and 19 of 20; the seeder's retry mutant fails the latency run's record
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Full adders and the fourth routed pass
   * - fourth pass: whole sign-off run with --record and the latency record (build/signoff/minke)
     - 969779c
     - SIGNOFF PASS, 28 passed; nothing pending
     - +5.3
     - 0
     - +4.2
     - \-
     - 0 (100 of 500 windows)
     - 26,120
     - Full adders and the fourth routed pass
   * - fourth pass: sign-off with --release at 0b0e264 (build/so-release)
     - 969779c
     - SIGNOFF PASS, 29 passed; record compares 21 items with runs/signoff.csv
     - +5.3
     - 0
     - +4.2
     - \-
     - 0 (100 of 500 windows)
     - 26,120
     - Full adders and the fourth routed pass
   * - bench with the settings and reservations runs, four and three lanes (build/bench-h1)
     - 969779c
     - the reservations run fails at both sizes: a status word and a reservation both take the last place, and
       a result is written over the oldest word
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Status words against reservations
   * - detailed route, first pass only, with a fixed mmap threshold and with a layer option (/var/cache/drt-exp)
     - 969779c
     - first pass ends at 43.4 GB, peak 44.4 GB (44.1 and 46.2 GB in the fourth pass); -top_routing_layer is
       refused (DRT-0509)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Detailed route memory
   * - result queue change: bench at four and three lanes, gate monitor, bench-random at four seeds (build/bench-fix)
     - f756553
     - every run passes, bench-random 56 of 56; latency 182 and 194 cycles, equal to the record
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Status words against reservations
   * - result queue change: sign-off's design, bench, coverage and mutants (build/so-fn2)
     - f756553
     - all pass; 15 of 15 bench items, mutants with the same five survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Status words against reservations
   * - release 1.0, first clean build: make signoff from a clean checkout (/var/cache/rel-build)
     - 431c1f0
     - GDS in 2 h 11 min, detailed route 3,784 s at 49.0 GB; SIGNOFF FAIL, 26 passed, electrical failed (1 pin at
       320.2 ps against 320); every own script passes
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021
     - Release 1.0
   * - release 1.0, first clean build: sign-off with --release (/var/cache/rel-build/so-release)
     - 431c1f0
     - SIGNOFF FAIL, 27 passed, electrical failed on the same pin; 34 min
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021
     - Release 1.0
   * - ECO stage's slew resize on a copy of the first clean build's ECO database, then final, GDS and sign-off's
       placement, structure, lvs, routing, drc, electrical and slack checks (/var/cache/eco-exp)
     - 30e8ff9
     - u_reduce/_19129_ BUFx2 to BUFx3 in place, one via moved 54 nm; those checks pass (electrical failed only on
       the stale pending rows; equiv not run, no netlist in the folder); the deck's 100 windows miss the moved via
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021
     - Slew resize in the ECO stage
   * - release 1.0, release build: make signoff from a clean checkout (/var/cache/rel-build-1.1)
     - fbd1539
     - GDS in 2 h 20 min, detailed route 3,983 s at 49.0 GB; SIGNOFF PASS, 27 passed; every own script passes;
       worst slew at SS 292.8 ps
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021
     - Release 1.0
   * - release 1.0, release build: sign-off with --release (/var/cache/rel-build-1.1/so-release)
     - fbd1539
     - SIGNOFF PASS, 28 passed, record 21 of 21; 40 min 18 s
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021
     - Release 1.0
   * - ECO 1: the patched copy synthesized with release 1.0's settings and compared module by module
       (/var/cache/rel-build-1.1/eco1)
     - 7faebeb
     - synthesis; 115 modules, 18 differ (engine_config, minke, the four lanes and twelve multipliers); an
       unpatched copy gives all 115 equal
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ECO 1
   * - ECO 1: the ECO stage on the release build's final database (/var/cache/rel-build-1.1/eco1/build/flow)
     - 7faebeb
     - seven cells placed in freed fill sites, sixteen nets routed with every other net held (2 min 36 s at
       6.0 GB, 92 wires in the first track assignment), no held wire changed; timing at every corner and mode
       equal to release 1.0's worst figures
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (router)
     - 26,021 + 0.58
     - ECO 1
   * - ECO 1: sign-off of the ECO level without the function checks (/var/cache/rel-build-1.1/signoff/eco1-layout)
     - 7faebeb
     - 22 passed (equiv, rtl, frozen with 7 cells added, 0 moved, 16 nets rerouted, routing, drc, lvs, slack
       among them); goals not judged, since the bench was not run; antenna N/A
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021 + 0.58
     - ECO 1
   * - ECO 1: sign-off's function checks on the patched copy (/var/cache/rel-build-1.1/signoff/eco1-bench)
     - 7faebeb's RTL, f355a1b's bench
     - design, bench, coverage pass (99.26% and 98.89%); mutants 25 of 30 (bar 26) and 18 of 20, left pending
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ECO 1
   * - release 1.1, clean build: release 1.0's flow, then make signoff (/var/cache/rel-build-1.1b)
     - d40220a, then f355a1b
     - GDS in 2 h 14 min, detailed route 3,647 s at 48.9 GB; minke SIGNOFF PASS, 27 passed, every own script
       passes; the ECO stage ran and make stopped at the ECO's GDS (the patched copy not yet written)
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021
     - Release 1.1
   * - release 1.1, clean build: make eco1-signoff in the same build folder (/var/cache/rel-build-1.1b)
     - 92c4607
     - minke_eco1 SIGNOFF OPEN, 27 passed, mutants open (25 of 30); frozen 7 added, 0 moved, 16 nets rerouted;
       every own script passes on the ECO's database; 1 h 3 min at 17.7 GB
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021 + 0.58
     - Release 1.1
   * - release 1.1, clean build: minke with --release (/var/cache/rel-build-1.1b/so-release)
     - 92c4607
     - SIGNOFF PASS, 28 passed, record 21 of 21; 51 min 31 s beside the ECO level's run
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021
     - Release 1.1
   * - release 1.1, clean build: minke_eco1 with --release (/var/cache/rel-build-1.1b/so-release-eco1)
     - 92c4607
     - SIGNOFF FAIL, 28 passed (record 21 of 21), failed: mutants (25 of 30, open items fail a release); a first
       attempt stopped on a full disk; 32 min 12 s
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021 + 0.58
     - Release 1.1
   * - ECO level's mutant check alone, development build (/var/cache/so-mut-eco)
     - 0a6b665
     - SIGNOFF PARTIAL, mutants open: the same 30 and 20 drawn, 25 of 30 and 18 of 20; pending reason now starts
       with 'tool:'; proof logs of all five survivors empty at their 20-second CPU limit; 425 s at -j 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Release 1.1
   * - release 1.1, clean build in one piece: make signoff (/var/cache/rel-build-1.1c)
     - 31144ec
     - minke SIGNOFF PASS, 27 passed; minke_eco1 SIGNOFF OPEN, 27 passed, mutants open (25 of 30); every own
       script passes on both databases; both final DEFs equal those of the first clean build; 3 h 58 min at
       49.0 GB
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021 + 0.58
     - Release 1.1
   * - release 1.1, clean build in one piece: minke with --release (/var/cache/rel-build-1.1c/so-release)
     - 31144ec
     - SIGNOFF PASS, 28 passed, record 21 of 21; 43 min 29 s at 15.2 GB
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021
     - Release 1.1
   * - release 1.1, clean build in one piece: minke_eco1 with --release (/var/cache/rel-build-1.1c/so-release-eco1)
     - 31144ec
     - SIGNOFF FAIL, 28 passed (record 21 of 21), failed: mutants (25 of 30, open items fail a release); 32 min
       27 s at 19.8 GB
     - +4.5
     - 0
     - +1.0
     - 0
     - 0 (100 of 500 windows)
     - 26,021 + 0.58
     - Release 1.1
   * - seeder search and latency of the released engine (build/worst)
     - 838d6d7
     - RTL of release 1.1: six jets of 57 to 62 seeder cycles; 199 cycles at four lanes, 211 at three
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Worst-case latency
   * - minke_l3, released seeder, synthesis and placement (build/l3)
     - 838d6d7 without derivative/rtl
     - placed; 126,210 cells by sign-off's count; seeder region over the south-east quarter
     - -0.5
     - -0.5
     - +4.5
     - 0 (estimate)
     - \-
     - 21,209 + 2,250
     - First placements of minke_l3
   * - minke_l3, fixed-schedule seeder, tall region (build/l3)
     - 43-cycle form
     - placed
     - -139.2
     - -151,146
     - +4.4
     - \-
     - \-
     - 23,898 + 2,250
     - First placements of minke_l3
   * - minke_l3, compact region, split first tree level (build/l3)
     - 43-cycle form
     - placed
     - -70.4
     - -48,890
     - +4.2
     - \-
     - \-
     - 23,937 + 2,250
     - First placements of minke_l3
   * - minke_l3, registered decode and best entry (build/l3), taken back
     - 42-cycle form
     - placed
     - -217.3
     - -239,941
     - +4.1
     - \-
     - \-
     - 23,895 + 2,250
     - First placements of minke_l3
   * - minke_l3 as committed (build/l3)
     - 838d6d7
     - placed; 146,752 cells by sign-off's count; die 189.216 x 236.520 um
     - -84.5
     - -71,400
     - +3.9
     - 0 (estimate)
     - \-
     - 23,987 + 2,250
     - First placements of minke_l3
   * - minke_l3, scan cells sized by the repairs (build/l3)
     - 5ff8754
     - placed
     - -65.5
     - -41,069
     - +3.9
     - 0 (estimate)
     - \-
     - 23,975 + 2,250
     - First placements of minke_l3
   * - minke_l3, selects after the comparisons, scan cells sized (build/l3)
     - 1f10e20
     - placed; 147,243 cells by sign-off's count; die 189.216 x 236.520 um
     - -45.7
     - -18,099
     - +4.2
     - 0 (estimate)
     - \-
     - 24,004 + 2,250
     - First placements of minke_l3
   * - minke_l3, clock tree with repair (build/l3)
     - 1f10e20
     - clock tree; 6,760 hold buffers
     - -42.2
     - -1,695
     - +11.8
     - \-
     - \-
     - 25,066 + 2,250
     - Clock tree and route of minke_l3
   * - minke_l3, global route with a bounded repair (build/l3)
     - 1f10e20
     - global route
     - -44.1
     - -5,100
     - +8.0
     - 0
     - \-
     - 25,192 + 2,250
     - Clock tree and route of minke_l3
   * - synthesis, four lanes, scheduler change (build/flow)
     - 6e82514
     - synthesis; 146,960 cells by sign-off's count
     - not timed
     - \-
     - \-
     - \-
     - \-
     - 22,829
     - Jet rate at R = 3
   * - synthesis, four lanes with the fixed-schedule seeder (a copy, not kept)
     - 6e82514 with the derivative's seeder
     - synthesis; 173,140 cells by sign-off's count, over 150,000
     - not timed
     - \-
     - \-
     - \-
     - \-
     - 26,034
     - Jet rate at R = 3
   * - minke_l3, scheduler change (build/l3)
     - 6e82514
     - placed
     - -65.2
     - -47,344
     - +5.1 (placement's repair)
     - 0 (estimate)
     - \-
     - 24,081 + 2,250
     - First placements of minke_l3
   * - four lanes, scheduler change (build/flow)
     - 6e82514
     - placement with repair
     - -14.2
     - -35
     - +5.0 (placement's repair)
     - \-
     - \-
     - 25,020
     - Jet rate at R = 3
   * - four lanes, seeder trial with a tree level behind each key's final addition (build/flow)
     - working copy before b9ca327
     - stopped in placement repair
     - -588 (during repair)
     - -482,833
     - \-
     - \-
     - \-
     - \-
     - A fixed-schedule seeder for four lanes
   * - synthesis, four lanes, fixed-schedule seeder (build/flow)
     - b9ca327
     - synthesis; 147,556 cells by sign-off's count
     - not timed
     - \-
     - \-
     - \-
     - \-
     - 22,950
     - A fixed-schedule seeder for four lanes
   * - four lanes, fixed-schedule seeder (build/flow)
     - b9ca327
     - placement with repair
     - -29.9
     - -3,601
     - +4.2 (placement's repair)
     - \-
     - \-
     - 25,169 (56%)
     - A fixed-schedule seeder for four lanes
   * - four lanes, fixed-schedule seeder (build/flow)
     - b9ca327
     - clock tree with repair
     - -38.4
     - -5,871
     - +11.8
     - \-
     - \-
     - \-
     - A fixed-schedule seeder for four lanes
   * - four lanes, fixed-schedule seeder (build/flow)
     - b9ca327
     - global route with repair
     - -46.1
     - -21,909
     - +8.0
     - 0
     - \-
     - 26,323 (59%)
     - A fixed-schedule seeder for four lanes
   * - four lanes, fixed-schedule seeder (build/flow)
     - b9ca327
     - detailed route; ECO stage stopped on its via keeping
     - -67.0
     - -11,204
     - +0.3
     - 0
     - 0 (router)
     - \-
     - A fixed-schedule seeder for four lanes
   * - synthesis, four lanes, select copies (build/flow)
     - e3cef97
     - synthesis; 147,218 cells by sign-off's count
     - not timed
     - \-
     - \-
     - \-
     - \-
     - 22,883
     - A fixed-schedule seeder for four lanes
   * - four lanes, select copies (build/flow)
     - e3cef97
     - placement with repair
     - +0.9
     - 0
     - +4.3
     - \-
     - \-
     - 25,103 (56%)
     - A fixed-schedule seeder for four lanes
   * - four lanes, select copies (build/flow)
     - e3cef97
     - clock tree with repair
     - -0.9
     - -1.6
     - +11.5
     - \-
     - \-
     - 26,179 (59%)
     - A fixed-schedule seeder for four lanes
   * - four lanes, select copies (build/flow)
     - e3cef97 with 549f125's global route
     - global route with repair (margin 20 ps, slew repair after it)
     - -16.4
     - -47.0
     - +8.0
     - 0
     - \-
     - 26,300 (59%)
     - A fixed-schedule seeder for four lanes
   * - four lanes, select copies (build/flow)
     - e3cef97 with 549f125's global route
     - detailed route
     - -11.1
     - -71.5
     - +0.8
     - 0
     - 0 (router)
     - \-
     - A fixed-schedule seeder for four lanes
   * - four lanes, select copies (build/flow)
     - e3cef97 with 549f125's global route
     - ECO stage and final database; nine pins of seed_addr[2] over the slew limit
     - +4.2
     - 0
     - +0.8
     - 0
     - 0 (router)
     - 26,300 (59%)
     - A fixed-schedule seeder for four lanes
   * - four lanes, select copies, slew ECO (build/flow)
     - 4664e0c
     - final database; SIGNOFF FAIL (25 passed; rtl, electrical on four pins of seed_addr[2], goals' die area); own clock-tree check fails (356.0 ps at SS)
     - +4.2
     - 0
     - +0.8
     - 0
     - 0 (router)
     - 26,300 (59%)
     - A fixed-schedule seeder for four lanes
   * - four lanes, outline limit, tie cells, clk pin buffer (build/flow)
     - 92c7c6a (RTL of e3cef97)
     - final database; SIGNOFF PASS (28 passed); die 46,403 um2
     - +3.4
     - 0
     - +3.3
     - 0
     - 0 (router)
     - 26,299 (59%)
     - A fixed-schedule seeder for four lanes
   * - ECO 1 on the third four-lane layout, LVT cells (build/eco1)
     - b30a456
     - final database; SIGNOFF FAIL (27 passed; slack -1.2 ps at SS on two ring outputs; mutants open)
     - -1.2
     - -1.7
     - +3.0
     - 0
     - 0 (router)
     - 26,300
     - A fixed-schedule seeder for four lanes
   * - ECO 1 on the third four-lane layout, SLVT cells (build/eco1)
     - 032f1a6
     - final database; SIGNOFF OPEN (28 passed; mutants open, 25 of 30)
     - +3.4
     - 0
     - +3.0
     - 0
     - 0 (router)
     - 26,300
     - A fixed-schedule seeder for four lanes
   * - minke_l3, the engine's seeder, synthesis (build/l3)
     - cdc6599
     - synthesis; 128,972 cells by sign-off's count
     - not timed
     - \-
     - \-
     - \-
     - \-
     - \-
     - minke_l3 on the head's seeder
   * - minke_l3, the engine's seeder (build/l3)
     - cdc6599
     - placement with repair; die 40,760 um2
     - -0.3
     - -0.5
     - +4.6
     - \-
     - \-
     - 21,604 (56%)
     - minke_l3 on the head's seeder
   * - minke_l3, the engine's seeder (build/l3)
     - cdc6599
     - clock tree with repair
     - -0.2
     - -0.2
     - +11.8
     - \-
     - \-
     - 22,469 (58%)
     - minke_l3 on the head's seeder
   * - minke_l3, the engine's seeder (build/l3)
     - cdc6599
     - global route with the bounded repair
     - -11.3
     - -136
     - +8.1
     - 0
     - \-
     - 22,536 (58%)
     - minke_l3 on the head's seeder
   * - minke_l3, the engine's seeder (build/l3)
     - cdc6599
     - detailed route (the ECO stage's full update before its swaps)
     - +0.9
     - 0
     - +0.7
     - 0
     - 0 (router)
     - \-
     - minke_l3 on the head's seeder
   * - minke_l3, the engine's seeder (build/l3)
     - cdc6599
     - ECO stage and final database
     - +2.1
     - 0
     - +0.7
     - 0
     - 0 (router)
     - 22,536 (58%)
     - minke_l3 on the head's seeder
   * - minke_l3, the engine's seeder (build/l3)
     - cdc6599
     - final database; SIGNOFF PASS (28 passed); die 40,760 um2
     - +2.1
     - 0
     - +0.7
     - 0
     - 0 (router)
     - 22,536 (58%)
     - minke_l3 on the head's seeder
