Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it and
who worked concrete cases through it. A second reading of the plan against the requirements gave findings 11 to 14.
The findings on the plan of ECO 1 (broadcast configuration, release 1.1) are E1 to E8, and those on the plan of
the three-lane derivative ``minke_l3`` (release 1.2) are D1 to D7. The change of the scheduler and the lanes for
the jet rate (specification, sections *Seeding source*, *Ordering* and *Throughput*) was reviewed in the same way,
from the requirements and the plan alone, with a cycle model of the plan's rules, and gave J1 to J5. The seeder
with a fixed schedule (specification, sections *Seeder*, *Throughput* and *Latency*) was reviewed in the same way,
with the reference model and about 19.9 million generated leading eights (16.8 million of them exhaustive over
small grids), against which its proposal rule matched every merge and seed, and gave K1 to K5.
Each finding below has its failing case, its severity, the fix that the plan took, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument (see the verification plan).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two jets arrive back to back. The seeder is busy with the first until about cycle 40, and the second jet's
       beats 0 and 1 pass ingest at cycles 12 and 13 with nothing to hold them, so the second jet is never seeded.
       Holding seeds for 64 queued jets would take 17,408 flip-flops.
     - serious
     - The seeder reads a queued jet's leading eight constituents back from the banks (positions 0 and 1 of each
       lane) over a 136-bit return path, oldest unseeded jet first.
     - ``workload`` (jets back to back), ``full`` (a burst that fills the banks)
   * - 2
     - At three lanes, sending constituent 4b+k to lane k addresses a lane that does not exist, a lane needs 11
       words a jet against a stride of 8, and one beat brings two writes for one single-port bank.
     - serious
     - Constituent i goes to lane i mod LANES at position i div LANES, with a stride of 16 and 16 slots a bank at
       three lanes, a three-entry write queue a lane, and a header refused while the queues cannot take a whole jet.
       The south-east bank pair is left out at three lanes.
     - Every bench run at three lanes (``make bench-lanes3``), outside sign-off
   * - 3
     - The kit's model of fakeram7_256x34 ORs each write into the old word and starts unknown. Jet 0 reads back X
       for every 0 bit, and jet 64 reads back the OR of jets 0 and 64.
     - serious
     - Simulation uses the project's own model with a plain overwrite. Each lane registers ``rd_out`` in the cycle
       after every read, stalled or not.
     - ``workload`` (more than 64 jets, so that every slot is rewritten with words of fewer 1 bits)
   * - 4
     - Jet A's pass reads cycles 1 to 8 and jet B's pass starts at cycle 9. A's last constituents reach the distance
       units after the axis copy has been swapped to B's axes.
     - serious
     - A pass-start flag travels down the lane pipeline, and the axis copy is swapped when the first word of the
       new pass reaches the distance units.
     - ``backtoback`` (jets of 32 nonzero constituents)
   * - 5
     - At power-up every engine is unnumbered, and an unnumbered engine that forwards every beat unchanged lets the
       enumeration beat pass every engine, so none is numbered.
     - minor
     - An unnumbered engine acts on enumeration beats, and takes no jet or configuration beat.
     - ``config`` (enumeration from reset, unnumbered engine); ``settings`` (headers carrying the new number
       and the old, 1 to 4 slots behind an enumeration beat)
   * - 6
     - Engine 1 of a row is reset alone. Clearing its ring stages loses engine 0's passing result and four beats of
       engine 3's jet. A 5-bit sequence number also cannot tell apart two of 64 outstanding jets.
     - serious
     - The ring and chain stages have no reset and keep forwarding, and during reset the engine acts on nothing.
       Results leave in acceptance order, so the sequence number only checks the order.
     - ``reset_traffic`` (other engines' words checked through the reset), ``full`` (64 jets checked in order)
   * - 7
     - After 17 jets the engine is idle with ingest's clock stopped. A short reset never reaches ingest, so the
       next jet gets sequence 17. Gated flip-flops keep random values at power-up.
     - serious
     - A clock gate opens while its unit has work or its reset copy is asserted, and the reset copies sit on the
       ungated branch.
     - ``reset_idle`` (first jet after the reset gets sequence 0); gate-level runs of sign-off from random starts;
       ``make gate-monitor`` (no gated edge while the ring carries only other engines' words)
   * - 8
     - Contexts holding axes and sums of six jets need 3,492 bits, and all named storage comes to about 7,100
       flip-flops. With hold buffers, 5,500 um2 of cells and a 112 by 140 um outline cannot hold the design.
     - serious
     - Contexts hold axes only, and sums sit in two 462-bit buffers ahead of the divider. Every unit is recounted
       at the first synthesis, and the outline is sized from the SRAMs' LEF area.
     - First synthesis with cells counted per unit; floorplan utilization check; sign-off's size check and the
       outline's limit on every routed pass (145,684 cells against 150,000 and a die of 46,403 um2 in the release
       1.0 build, commit fbd1539)
   * - 9
     - The ring path's port registers sit on an ungated branch while most sinks are behind a gate, so they are
       clocked about 56 ps ahead of the mean against 47 ps. The north banks' clock pins are about 184 um from the
       south clock pin, which gives about 390 ps of insertion against 350 ps.
     - serious
     - The ring branch is delay-matched to a gate level, the north banks are flipped so that their clock pins face
       the middle band, insertion is budgeted to the farthest sink, and clock nets use LVT or SLVT buffers on M5
       and above.
     - ``make clock-tree`` on the routed database (release 1.0 build, commit fbd1539): insertion at SS 346.1 ps
       at the latest sink and 313.1 ps on average, against 350; skew 61.4, 54.1 and 51.7 ps at SS, TT and FF,
       against 80. Sign-off's clocks check: port skew 18.1 ps at SS, against 47. Run records *First clock tree*
       and *Release 1.0*
   * - 10
     - A 41-bit restoring step takes about 457 ps at SS, so two chained steps need about 1,090 ps against 941.
       One quotient bit a stage adds 24 cycles and gives 201 cycles of latency.
     - serious
     - Each radix-4 stage compares the remainder with D, 2D and 3D in parallel (3D formed once) with a single carry
       chain, and one stage was timed at SS before the divider was written.
     - Run record *Divider stage at SS* (one stage, +428 ps at SS with no wires), then sign-off's setup check at
       SS on every routed pass (+5.3 ps on the fourth, whose five worst paths all lie in the seeder; +4.5 ps in the
       release 1.0 build)
   * - 11
     - A row of four engines has 12 unreset ring stages and 12 unreset chain stages. A row-wide reset of three
       cycles flushes only the first engine, so a stale result word can leave as a result of a jet that never
       existed, and a stale enumeration or configuration word can number or enable an engine.
     - serious
     - The interface requires a row-wide reset to hold ``rst_n`` low for at least 3N + 2 cycles with empty slots at
       the first engine of a row of N.
     - Row bench ``reset14`` (four engines from random registers, no stale word leaves after a 14-cycle reset)
       and ``reset3`` (stale words do leave after 3 cycles), by ``make row-reset``
   * - 12
     - The round count changes while jets are in flight. Reading the live register gives a jet fewer rounds than
       were set when it was taken, or an equality test that never matches, and a jet with fewer rounds finishes
       ahead of an older one, so results leave out of order.
     - serious
     - The round count is captured with each taken header, and a jet's final pass starts only after those of all
       older jets.
     - ``config`` (round-count change with jets in flight); ``settings`` (a header 1 to 4 slots behind a
       round-count change, its ratios against the model)
   * - 13
     - At three lanes, seed reads collide with the jet's own writes (lanes 0 and 1 receive 11 words over cycles 4
       to 14), and eight constituents need three reads, so the seeder starts at cycle 18 and the latency reaches
       about 203 cycles.
     - serious
     - When the seeder is free, ingest feeds it beats 0 and 1 directly, and the seeds are discarded if the jet
       breaks. Only queued jets are read back, with three reads at three lanes.
     - ``latency`` at both sizes, each isolated jet against the record of the frozen RTL (182 cycles at most at
       four lanes and 194 at three)
   * - 14
     - The plan does not say whether a dropped jet uses a sequence number, so dispatcher and engine can disagree
       by one for every later jet. Nor does it say whether the remaining beats of a broken jet are taken.
     - serious
     - A taken header always uses its sequence number, the jet-dropped status word reports it, and the remaining
       beats are not expected, so they pass unchanged.
     - ``broken``
   * - E1
     - A routing round opened on release 1.0's final database reroutes nothing at global route, since no net has
       guides of its own, and the detailed router then assigns tracks to all wires of the block. All nets are
       rerouted, and timing moves where the margins are +4.5 and +1.0 ps.
     - serious
     - The changed nets are routed in a session where every other net is held as special wiring (its wire
       detached, its shapes kept as fixed metal), and each held wire is checked unchanged afterwards.
     - ECO route step (``eco/scripts/route.py``): track-assignment count and held-wire comparison in the route
       log; ``nets_rerouted`` from sign-off's frozen check; run record *ECO 1*
   * - E2
     - A full timing update with the flow's placement constraints reads -2.5 ps of hold at FF from
       ``scan_in[7]`` on the untouched release layout, where sign-off reads +1.0 ps. A repair on those figures
       adds hold cells that the ECO does not need, and ``cells_added`` fails.
     - serious
     - Each corner and mode is timed in a session of its own with sign-off's mode constraints and port budgets,
       and only a path that fails there is repaired. The goals leave room for a bounded hold repair.
     - ECO timing at every corner and mode (``eco/scripts/timing.tcl``, ``make eco1-timing``)
   * - E3
     - A broadcast status request reaches an engine whose result queue is full. Its reply is discarded, as any
       status word would be, so a row of four returns three replies and a dispatcher that waits for four hangs.
     - serious
     - Up to N replies come back from a row of N, and the interface tells the dispatcher not to wait for N.
     - ``broadcast_full`` (status request with the result queue full, the reply discarded and the beat
       forwarded)
   * - E4
     - The bench's view of the ring lets a configuration beat act only when its address equals the engine
       number. The random words of ``passthrough`` include configuration beats to address 15, which now act and
       queue status words, and ``config`` addresses an engine numbered 15, so both fail on the patched RTL.
     - serious
     - The broadcast rule goes into the bench's view of the ring and the configuration as well as into the
       model, and ``passthrough`` keeps its random beats to address 15.
     - Every bench run of release 1.0 on the patched copy (``make eco1-bench``), ``passthrough`` with its
       random configuration beats to address 15
   * - E5
     - Synthesis of the whole patched copy is not local (the four lanes and their twelve multipliers come out
       different although the patch does not touch them), so equivalence would have to prove the lanes'
       multiplier and adder cones across two structures, where an undecided point fails.
     - serious
     - The equivalence reference is release 1.0's netlist with only ``engine_config`` and ``minke`` from the new
       synthesis, after a module-by-module comparison.
     - Module comparison (``build/eco1/modules.txt``, written by ``eco/compare_modules.py``); sign-off's
       equivalence check on the ECO level
   * - E6
     - Final fill occupies all free sites, so the new cells find no site.
     - minor
     - The ECO placement removes the fill near the new cells and puts back what they do not overlap.
     - ECO placement step (``eco/scripts/place.tcl``): fill removed, put back and left out, in the placement
       log
   * - E7
     - A row of four numbered from 12 has an engine numbered 15, which release 1.0 allows. A beat meant for
       that engine alone acts on the whole row.
     - minor
     - The number 15 is reserved, and a row of N engines is numbered from at most 15 - N.
     - Interface specification, section *Enumeration*; ``broadcast_numbers`` (the engine renumbered from 0 to
       15, with a status request to every address at each number)
   * - E8
     - The plan's row bench had three engines where the row bench has four, and the plan did not have ``minke``
       connect the new take signal.
     - minor
     - The plan now has four engines in the row bench, and ``minke`` feeds ``cfg_empty`` to the ring path's
       ``take``.
     - Row bench ``broadcast`` (one broadcast beat enables all four engines and another brings back four
       replies), by ``make eco1-row``
   * - D1
     - An isolated jet whose leading eight take the seeder 57 cycles, at three lanes. The fixed part of the
       latency is about 141 cycles at four lanes and 12 more at three, so such a jet takes about 210 cycles at
       three lanes and 198 at four, and the plan's "2 cycles inside" was wrong.
     - serious
     - Measure first, with a generator that runs the seeder's RTL. A three-lane figure over 200 gets the
       derivative a seeder with a bounded time, derived in the specification before any layout; a four-lane
       figure over 200 is listed as a miss of releases 1.0 and 1.1.
     - ``make worst-latency``: 199 cycles at four lanes and 211 at three on a 62-cycle jet (run record
       *Worst-case latency*). ``minke_l3`` carries the seeder of the specification's section *Seeder*, 40 cycles
       on every jet, and sign-off's latency run of ``minke_l3`` holds all fourteen isolated jets, the six worst
       included, to its record: 185 cycles on every jet
   * - D2
     - Naming the views ``minke_l3`` or adding jets to the latency run edits files that the released levels
       hash (flow configuration, Makefile, flow scripts, bench, latency record), so both releases would be
       rebuilt and their sign-off reopened.
     - serious
     - The derivative's settings, top, bench changes and RTL change live in ``derivative/`` and are applied to a
       copy. Release 1.2's record is one ``make signoff`` over all three levels that also compares releases 1.0's
       and 1.1's final DEFs with the released ones.
     - ``make l3-src`` (the copy in ``build/l3/src``); the release 1.2 clean run has not been made yet
   * - D3
     - The derivative's first synthesis: about 126,000 cells by sign-off's count against a ceiling of 127,500
       scaled from a three-lane estimate.
     - serious
     - The ceiling is twice the requirements' one estimate, as for ``minke``.
     - ``make l3-size``: 126,210 cells with the released seeder (run record *Worst-case latency and the
       derivative's seeder*), 128,972 with the seeder of the specification's section *Seeder*, against 150,000
       (run record *minke_l3 on the head's seeder*)
   * - D4
     - A fallback floorplan with lane 2's bank pair at the middle of the south edge leaves an 8 um gap for the
       19 clock, reset and scan pins, which need about 35 um, and moving ``clk`` off the middle lengthens the
       trunk to the north banks that set the insertion delay.
     - serious
     - The fallback moves lane 2's pair east toward the middle but clear of the south pin group, and the
       floorplan check's corner rule is written for the derivative first.
     - ``make l3-check-floorplan`` and ``l3-check-floorplan-fault`` (lane 2's pair in the south-east fails);
       lane 2's pair stays in the south-west, since placement shows no lane 2 path near the worst; ``make
       clock-tree`` on the derivative's final database: 320.2 ps latest sink and 60.2 ps of skew at SS, against
       350 and 80 (run record *minke_l3 on the head's seeder*)
   * - D5
     - Three lanes do not exercise the reduction's second buffer entry: pass sums still arrive at least 11
       cycles apart and the head leaves after six issues.
     - minor
     - Claim removed; the derivative's mutant draw may stay open like release 1.1's, as its own listed item.
     - Mutant check of ``minke_l3`` (sign-off ``--only mutants``, on the copy with the seeder by axis): 27 of 30
       and 19 of 20 caught, both bars met. Survivor 18 (the divider's hold of 13 cycles for 12), survivor 21
       (lane 0's gate activity with the read-back enable inverted) and survivor 30 (the scheduler's ``axes_load``
       stuck at 1, which reloads the lanes' axis copy with its own value) act on clock-gate enables, as survivors
       of the ECO level's draw do (signoff/pending); control survivor 105 holds the context gate's hold count at
       0, which drops the gate's tail, and every bench run passes without it. These readings are from the code,
       not proved
   * - D6
     - The bench's model is arithmetic only, with no cycle schedule, so a generator cannot find long seeder times
       from it.
     - minor
     - The generator runs the seeder's RTL and keeps only pT-sorted, zero-padded jets.
     - ``make seeder-search`` (seed 1, 600,000 runs, each compared with the model); ``make seeder-search-fault``
   * - D7
     - The machine has 47 GiB with a swap file, not 48 GB, and a detailed route of about 41 GB fits alone but not
       beside a sign-off run.
     - minor
     - Routes run one at a time.
     - Routes run one at a time (``make signoff`` builds the derivative's flow before any sign-off run). The
       derivative's detailed route on the head's seeder peaked at 44.9 GB, alone on the machine (run record
       *minke_l3 on the head's seeder*)
   * - J1
     - Three lanes, banks full, the read-back of the next jet on bank 0 from the start of a seeding. The other
       bank's jets are not ready or wait in acceptance order, so the choice falls back to bank 0's jets three
       times in a row, and bank 0 is first free 11 cycles after the seeder's done cycle. The seeder starts the
       next jet 14 cycles late, and up to 16 in the model. The plan had said the read-back has the whole seeding.
     - moderate
     - The specification now says that the seeder's rate holds only when the read-back is done in time, and that
       at three lanes its 16 cycles of slack and the six contexts absorb such a delay. A load buffer for two jets
       (272 flip-flops) would remove it at both lane counts. Tried with the derivative's earlier table seeder, it
       gave ``minke_l3`` 53, 51 and 50 cycles on the bench's three streams (52, 50 and 50 without it) and the
       four-lane engine the same 39, 59 and 40, so it was not kept.
     - ``workload`` on ``minke_l3``: 50, 52 and 51 cycles on its three streams against 55, held to the record
       (``make l3-stream-interval``); with the earlier table seeder, 84 streams with 0 to 13 empty slots after
       the first jet gave 50 on every one (run record *Jet rate at R = 3*)
   * - J2
     - Four lanes: the fixed-schedule seeder takes 42 cycles, so a backlogged stream gets 41 cycles a jet against
       40, and the released seeder gives S - 1 = 61 on its 62-cycle jet.
     - serious
     - A new seeder keeps its state by axis and takes 40 cycles on every jet within the cell ceiling
       (specification, section *Seeder*; 147,218 cells for the engine).
     - ``workload`` (39, 38 and 40 on its three streams, recorded), ``make stream-interval`` and its fault,
       ``make seeder-unit``, ``make seeder-search``
   * - J3
     - The latency table added up to 137 cycles plus the seeder's time, where the plan's own figures give 134.
     - minor
     - The table was taken again from a trace of an isolated jet: the first read comes one cycle after the
       seeder's done cycle, and the final pass takes 28 cycles to its queued result. It now gives 134 + T, with T
       defined.
     - ``latency`` (each jet against its record, 173 cycles on every jet at four lanes)
   * - J4
     - The plan quoted about 59 cycles a jet on the slowest jets, where its own rule S - 1 gives 61 for the
       62-cycle jet.
     - minor
     - The specification gives S - 1, up to 61, and 59 on average over the six slowest jets in turn.
     - ``workload`` (``jet_interval_slowest_cycles``)
   * - J5
     - Three lanes: a header for this engine in a beat slot of a jet whose beats 0 to 3 were taken finds two
       words still queued in lane 0, so *Full banks* refuses it, while the table said only that it may be taken.
     - minor
     - The interface specification states that such a header is refused and counted while the dropped jet's
       words are still queued.
     - ``broken`` at three lanes (``make bench-lanes3`` and ``minke_l3``'s bench): a header in the seventh slot
   * - K1
     - The plan described three seeders at once: a 40-cycle seeder in *Seeder*, *Throughput* and *Latency* (185
       cycles at three lanes) and the derivative's 42-cycle table seeder (187 cycles), with a stream figure
       credited to a record named like the derivative's section.
     - moderate
     - The specification now describes one seeder, the one by axis, which both ``minke`` and ``minke_l3`` carry;
       the derivative's table seeder was taken out, and the stream figures name the new run record.
     - ``latency`` records at four and three lanes (173 and 185 cycles on every jet), ``minke_l3``'s record (185
       on every jet)
   * - K2
     - Kept by axis, the seeds come out in axis order unless sorted: for the leading eight (4, -10, -30), (4, 20,
       -10), (4, 30, 0), (3, -30, 10), (3, 30, 0), (2, -10, 0), (2, 10, 30), (1, -30, 0) label 0 holds axis 3 and
       label 1 axis 2 after the sixth merge, and the two-axis set is reversed.
     - minor
     - The specification states that the sets are read out in ascending label order.
     - ``make seeder-unit`` (axes against the model on 3,534 vectors and the slowest jets)
   * - K3
     - The zero-P rule ("the live cluster with the lowest label") lets an axis that holds the lowest label propose
       its own cluster, for example in an empty jet.
     - minor
     - Reworded to the lowest live label other than its own, and the argument covers a lighter cluster with P = 0.
     - ``make seeder-unit`` (hard set with several zero-pT constituents), ``edge`` (empty jets)
   * - K4
     - "Zero-pT constituents merge first" is false with coincident axes: for (10, 0, 0), (8, 0, 0), (6, 40, 0),
       (5, -40, 0), (4, 0, 40), (3, 0, -40), (2, 80, 80), (0, 200, 200) the model merges (0, 1) before (0, 7).
     - minor
     - Reworded: pairs at kT distance 0 merge first, in pair order.
     - ``make seeder-unit`` (hard set with coincident positions)
   * - K5
     - The pair numbering was not defined, and "axes 0 to 3 need pairs 0 to 21 only" holds only for row order.
     - minor
     - The specification defines row order and the order in which the distance units take the pairs.
     - ``make seeder-unit``, ``make seeder-schedule-fault`` (the fill a cycle late fails every run)
