Worst-case latency and the derivative's seeder
==============================================

The released seeder's time depends on the data, and the specification quoted 37 to 53 cycles from its unit
vectors, which is not a bound. Before building the three-lane derivative we measured how long the seeder can take
and what that does to the latency at both lane counts. The measurement showed that three lanes miss the 200-cycle
limit, so the derivative got a seeder with a fixed schedule (specification, section *Derivative minke_l3: three
lanes*). This record gives the search, the latency runs, the trials of the new seeder and its checks.

In this record a seeder time counts the start cycle and the done cycle, as the search harness does. The unit
bench counts from the cycle after the start, one less.

The search
----------

``make seeder-search`` runs ``model/seeder_search.py`` with seed 1 over 600,000 runs of the released seeder's RTL
alone (4,000 random pT-sorted, zero-padded leading eights, then hill-climbing chains of single-field changes). It
took 72 s on four cores and compared the RTL's axes with the model on every run. It writes the six longest jets,
57 to 62 cycles, as ``tests/cases/jets_worst.mem`` with their results and seeder times. Two more searches from
seeds 2 and 3 of 1.2 million runs each also stopped at 62 cycles, so 62 is the longest time found, not a proven
maximum.

.. code-block:: text

   seeder_search: seed 1, 600000 evaluations, all 600000 equal to the model, 23 distinct times, longest 62
   worst jet 0   62  (14736 445 -222) (9290 277 -512) (4646 62 -198) (494 169 -327) (408 267 -189) (64 295 -309) ...
   worst jet 5   57  (15796 503 418) (1517 -192 393) (1013 -324 -362) (524 166 -70) (129 114 272) (102 290 43) ...

Latency on release 1.1's sources
--------------------------------

``make worst-latency`` builds release 1.1's bench with ``derivative/latency.patch`` at four and three lanes and
runs the latency run with the six jets after the eight it always drives.

=================== ============= ========== ===========
Jet                 Seeder cycles Four lanes Three lanes
=================== ============= ========== ===========
workload jet 0      38            175        187
workload jet 2      41            178        190
full jet 0          45            182        194
worst jet 5         57            194        206
worst jet 4         58            195        207
worst jet 3         59            196        208
worst jet 2         60            197        209
worst jet 1         61            198        210
worst jet 0         62            199        211
=================== ============= ========== ===========

The other five of the eight jets take 38 or 41 cycles and give the same latencies as the rows above. Latency minus
seeder time is exactly 137 cycles at four lanes and 149 at three on all fourteen jets, and the eight jets' latencies
equal their release records. The target ends ``worst-latency: 6 latencies over 200 cycles``: every worst jet
misses at three lanes. At four lanes the released engine stays within the limit with 1 cycle left on the longest
jet found. A jet of 64 or more cycles would take it over, and no search has found one, so releases 1.0 and 1.1 get
no pending row, and this margin stands as a known weakness.

Trials of the new seeder
------------------------

The fixed schedule needs the new distances of every pair of the merged cluster in one or two cycles, so the
design was sized by trial synthesis in copies of the derivative's tree outside the repository, before its die was
set. The engine's ceiling is 150,000 cells by sign-off's count (buffers and ties aside). Rows marked FA map the
seeder's key multipliers to the kit's full adder; the others have release 1.0's settings.

================================================================ ======= ============ ==============
Seeder trial                                                     Cycles  Seeder cells Engine, count
================================================================ ======= ============ ==============
released seeder                                                  38-62   35,752       126,210
four multipliers, one tree of 28 pairs                           40      76,441       162,074
the same, FA                                                     40      70,553       \-
tree read in two halves a cycle apart, 53-bit distances, FA      40      67,956       153,686
three multipliers, four distance units, FA                       43      59,130       146,329
tree stages of two levels each (16 pairs, then 12), FA           43      60,700       147,216
distance units fed from registers only, FA                       43      59,884       146,454
the same, release 1.0's settings                                 43      64,300       150,957
final: done at the sixth decision, FA                            42      59,830       146,752
================================================================ ======= ============ ==============

The tree of 28 pairs and the table's write ports cost most of the first trial. Reading the table in two parts,
one a cycle, halves the tree's comparators and still gives the minimum in time, because the first part's minimum
waits in the output register while the second part takes the last level. The third multiplier costs three cycles,
since the first three merges then need two batches, and saves about 8,000 cells. Timing at synthesis (SS, no
wires, ideal clock) decided the rest. With three levels in the tree's first stage, that stage failed by 189 ps, so
the parts became 16 and 12 pairs, two levels a stage, with the first part's minimum taking the place of the second
part's empty fourth entry. Then the worst path came from the scheduler's seed state through the load multiplexer
into a distance unit (-146 ps, against -117 ps for the released seeder). Fed from the registered axes from cycle 1
on, the units still finish before the products need them, and no path of the seeder fails at synthesis. The only
failing paths left are the lanes' sums (-22.6 ps), as in release 1.0 (-30.5 ps).

With release 1.0's settings the 43-cycle seeder put the engine 957 cells over the ceiling, so the derivative maps
its three key multipliers to full adders, as the lanes' multipliers are mapped. That is the only synthesis
setting of the derivative that differs from release 1.0's. The final form of the seeder was not synthesized
with release 1.0's settings again.

The last change came from the workload run. With the 43-cycle seeder the derivative's bench measured a jet
interval of 56 cycles against the specification's 55 (6,111 cycles over 111 jets, 55.06 a jet, which the bench
rounds up): in a sustained stream the seeder and the read-back of the next jet's leading constituents set the
pace at three lanes. The sixth decision can only take one of three pairs, so the two-axis and one-axis sets of
all three are now formed while it is decided, and done follows it directly. The seeder takes 42 cycles and the
workload 54.92 cycles a jet (55 as the bench prints it). ``make l3-size`` on the final RTL:

.. code-block:: text

   PASS  size         2 of 2 items passed, 31 s
   (report.json: logic_cells 146752, synth_cells 160501, registers 16171)

Checks of the new seeder
------------------------

The seeder's own bench (``make l3-seeder-unit``, ``tb/unit/kt_seeder_tb.sv`` with ``derivative/seeder_tb.patch``)
holds every run to done exactly 41 cycles after the start and to the model's axes. It passes on the 532 vectors of
``seeder_in.mem`` and the six worst jets' leading eights (``seeder_worst_in.mem``, written by
``model/seeder_vectors.py``), with the released checks of held axes, busy, a one-cycle done and a reset in mid-run.
``make l3-seeder-unit-fault`` plants equal distances going to the later pair in the tree, and 83 runs fail on
their axes. ``make l3-seeder-search`` runs the search on the new seeder with ``--expect-fixed 42``: 300,000 runs
in 49 s, every one 42 cycles and equal to the model, and the 219 jets of the bench's case files the same.
``make l3-seeder-search-fault`` moves the last decision a cycle later and the check stops on the first jet (43
cycles against 42).

In the derivative's latency run (``make l3-latency-record``, sign-off's bench) every isolated jet, the six worst
included, takes 191 cycles, as the specification derives: 149 + 42. Sign-off's lock, design, bench, coverage
and mutant checks pass on the derivative's sources (``--only``, on the RTL as committed): coverage 3 of 3 items,
mutants 2 of 2, with three survivors of 30 over all modules and two of 20 in control logic. Three survivors are
release 1.1's (the divider's hold count, lane 2's gate activity with its write enable inverted, the context
gate's hold count with its reset stuck). Two are in the new seeder. One inverts the one-axis set's choice for
one of the three last pairs, which no port shows, because after a round the one-axis set is the centroid of the
whole jet whatever its seed; the seeder's unit bench, which reads the axes, catches it. The other holds the
fill's first pair batch select at 1 in the forming of one label, where every later batch assigns the label
after it, so it changes nothing.

.. code-block:: text

   worst jet 0: latency 191 cycles, release 1.1 seeder 62 cycles
   worst jet 5: latency 191 cycles, release 1.1 seeder 57 cycles
   FIGURE jet_interval_cycles 55

Not checked here: a start in the done cycle, which a sustained stream uses, is not driven by the unit bench; the
top-level workload and back-to-back runs drive it.
