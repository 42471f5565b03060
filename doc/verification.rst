Verification plan
=================

The top-level testbench ``minke_tb`` drives one engine, instantiated as ``dut`` with no parameter override, at its
ring and result-chain ports, and checks every word that leaves. It was written from the interface specification
and the plan alone, without reading the RTL. Results come from the reference model through the case files in
``tests/cases/``, and every other expectation comes from the rules of the Minke-TRE interface. Each run is chosen
with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Set-up
------

The bench reads the lane count from the define ``MINKE_LANES`` (4 unless given), exactly as the RTL does, and
derives from it the jet interval of 5 x ceil(32/LANES) cycles and the bank capacity of 64 jets (32 at three
lanes). The clock period is ``+period_ns=X`` (0.941 ns by default). ``scan_en`` and ``scan_in`` are held at 0.

Inputs change at the falling edge. A word driven on ``ring_in`` or ``res_in`` in cycle t is judged on
``ring_out`` or ``res_out`` in cycle t + 3, so the bench compares each output against the input of three cycles
before. Every run starts with ``rst_n`` low for seven cycles with empty slots on both inputs, which flushes a
single engine from any power-up state. Unless the run says otherwise, the engine is then numbered 5 by an
enumeration beat and enabled by a configuration beat.

The case files are read with ``$readmemh`` from ``tests/cases/`` (``+cases=DIR`` points elsewhere). The bench
uses the sets ``workload``, ``full``, ``edge``, ``random``, ``ties`` and ``hard``, each file ending at its all-ones
line.
The workload run also reads the set ``worst``, the slowest jets that the seeder search found for the earlier seeder,
whose time depended on the data (57 to 62 cycles of seeding). The current seeder takes 40 cycles on every jet.
The number of jets in a set is taken from ``jets_<set>.mem``, and each ``results_<set>_r<R>.mem`` must end after
the same number of lines.

How the bench checks
--------------------

The bench keeps its own view of the engine as the ports show it: whether it is numbered, its number, the enable,
the round count, the next sequence number, the refused and dropped counts, the jet whose beats are arriving, the
taken jets whose results have not left, and the status words owed. Every input word updates that view in cycle
order, the ring word of a cycle ahead of its chain word, and the bench decides from it what may leave.

Ring
~~~~

A ring word must leave unchanged, except in these cases.

================================================ ==========================================================
Word entering with ``rst_n`` high                 Allowed on ``ring_out``
================================================ ==========================================================
Enumeration beat                                  The same word with bits [3:0] plus one, and the engine
                                                  takes the number
Configuration beat for this numbered engine       All zeros, and the setting acts
Header for this numbered, enabled engine          All zeros (taken) or unchanged (refused), judged against
                                                  the bank bounds below
Beat k of a taken jet, as expected                All zeros
Anything else in a taken jet's beat slot          The jet is dropped and a jet-dropped word is owed, then the
                                                  word is judged on its own
================================================ ==========================================================

Words entering while ``rst_n`` is low must leave unchanged, and they return the bench's view to the reset state,
so a jet cut by the reset is forgotten without a word.

The bench cannot see how many bank slots are in use, so it judges each refusal against two bounds. Every taken
jet whose result has not left holds a slot or a place in the result queue, so a header must be taken while fewer
than the capacity are outstanding. Results that left in the four slots before the header are counted as still
outstanding, because the engine may release a slot a little after the result has entered its queue. At most eight
outstanding jets (fewer by the status words owed) can sit in the result queue, so a header must be refused once
the capacity plus that many are outstanding. At three lanes a header within eight slots of a taken beat may also
be refused, since the write queues may still hold that jet's words. Every refusal is counted for the status reply.

Result chain
~~~~~~~~~~~~

A chain word that enters valid must leave unchanged. An empty slot may leave unchanged, or carry an inserted word,
which must be either the oldest owed result or the oldest owed status word. Results are owed in acceptance order
and carry the engine number and round count captured with the header, the sequence number and the model's two
ratios for that round count. A dropped jet owes no result. Status words made in the same cycle may leave in either
order. A status word is not owed when the queue is certainly full, that is when the capacity plus eight jets are
outstanding. Nothing may be inserted into a slot that entered during reset.

Every word waits in the result queue for the first empty slot at the middle result stage, but the ports do not
show when a word is ready. The bench therefore fails a run when an empty slot passes unfilled while a word is
certainly queued: a result of a jet beyond the bank capacity, a result that the run knows to be ready, or a status
word that the run knows to be queued (eight slots after its request, since no delay is specified). Results and
status words are checked against each other in the same way: a status word may not leave ahead of a result that
was certainly queued when the status word was made, and a result may not leave ahead of a status word that was
known to be queued before the result's last beat. Several runs put other engines' words into a random share of
the chain's slots (``+seed=N``, 1 unless given), so that these checks meet occupied slots.

At the end of each run the bench waits for every owed word, with a limit that grows with the number owed, and then
watches a few more idle cycles. Any mismatch prints one line with the cycle and the fields that differ and counts
an error. A cycle limit set by each run stops a hung run with ``BENCH FAIL``.

Clock gates
~~~~~~~~~~~

The specification has a unit's clock gate open only while the unit has work or its reset copy is asserted, and an
engine whose ring carries only other engines' traffic runs just its ring path, configuration and trunk (section
*Clocking, reset and test*). No port shows a gate, and sign-off's bench may not reach inside the engine, so this is
checked outside sign-off: ``make gate-monitor`` builds ``minke_tb`` with ``tb/gate_monitor.sv``, which binds a
monitor to the kit's clock-gate cell that ``clock_gate`` instantiates, so that it finds every gate (the lanes',
ingest, seeder, reduction, contexts, scheduler and divider). Each monitor counts rising edges at the gate's output
and fails the run on any edge in the windows that ``minke_tb`` marks: the whole of the ``idle`` run's traffic to
another engine, and, at the end of every run, 32 cycles that start 24 cycles after the last owed word has left
(the longest hold of a gate's enable is 12 cycles). In sign-off's bench the windows only add idle cycles. The
monitor names the kit's cell, which the plan does not give, and must follow ``clock_gate`` if that cell changes.
``make gate-monitor-fault`` runs ``idle`` with ``+scan_en_high``, which holds the gates' test enable at 1, and
must fail; CI runs both.

The monitor was written for two mutants that change only power: the divider's hold count stuck above zero, and one
lane's gate with its test enable stuck at 1 (section *Surviving mutants*). Both were seen to fail the monitor's
bench in copies of the RTL outside the repository, at four lanes: the test enable of lane 3's gate tied to 1 failed
all 12 runs (1,151 edges in the idle run's window), and bit 0 of every hold count's decrement stuck at 1 failed the
10 runs that give a unit work before their end.

Runs
----

Every run below is in the sign-off list and is repeated at three lanes by ``make bench-lanes3``. Sign-off takes at
most twelve runs, so ``settings``, ``reservations`` and ``seeding`` share a simulation with ``config``, ``full``
and ``transformed`` (``+test=config,settings``, ``+test=full,reservations``, ``+test=transformed,seeding``). Five
targets in CI show the newer checks failing on a bad input: ``make settings-fault`` expects the first header behind
the enable to pass, ``make reservations-fault`` expects the first request after the last place is reserved to be
answered, ``make first-slot-fault`` counts each result of the latency run ready one cycle early, ``make
kind-order-fault`` claims one result more ahead of every status word, and ``make seeding-fault`` changes one ratio
of hard jet 100 in a copy of the results at R = 1. Each must end ``BENCH FAIL`` with its own message, and the last
with no other error.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Stimulus
     - Checks
     - Review finding covered
   * - ``workload``
     - Three streams at R = 3. First 128 jets for this engine back to back (96 of ``workload`` and 32 of
       ``random``), a refused jet offered again at once, other engines' results in about 30% of the chain slots,
       and a status request at the end. Then, after a one-cycle reset, two empty slots, an enumeration beat and
       an enable beat, 136 jets of ``worst`` in turn (104 at three lanes), one header every nine slots (every
       twelve at three lanes, where a dispatcher leaves three empty slots behind each jet), a refused jet offered
       again in the next header slot. Last, after the same restart, as many jets of ``random`` at the same
       spacing, except that six empty slots follow the first jet. The chain is empty in the last two streams.
     - every result, the refused count modulo 256, each stream's window (its cycles and its number of intervals)
       against the record of the RTL (``interval_lanes4.mem``, ``interval_lanes3.mem``),
       ``jet_interval_cases_cycles``, ``jet_interval_slowest_cycles``, ``jet_interval_dispatch_cycles`` and
       ``jet_interval_cycles``
     - second jet never seeded; jet 64 reads the OR of two jets
   * - ``latency``
     - eight isolated jets from all four sets on an empty chain, each sent after the previous result
     - every result, each jet's latency against the record of the frozen RTL (``latency_lanes4.mem``,
       ``latency_lanes3.mem``), ``latency_cycles``
     - latency over 200 at three lanes; the seeder's retry flag never set
   * - ``latency``, second pass
     - the same eight jets again with other engines' words in a random share of the chain's slots
     - each result in the first empty slot from the cycle that the record gives
     -
   * - ``idle``
     - the workload's traffic addressed to engine 6, with other results on the chain
     - everything passes unchanged and nothing is inserted, and the run gives the idle activity
     -
   * - ``passthrough``
     - 400 random ring words that the engine must not act on (empty slots with random bits, other engines'
       headers and configuration beats, data beats for this engine that no jet expects) and random chain words
     - every bit of both chains after exactly three cycles, ``ring_latency_cycles``
     -
   * - ``config``
     - an unnumbered engine offered a jet and configuration beats, enumeration from reset, a disabled engine,
       round counts 1, 2 and 3, round-count changes between jets in flight, four invalid settings, status
       requests, enable cleared with a jet in flight, renumbering to 9 and then 15 during traffic
     - results against the model at each round count, status replies and invalid-setting words, results
       keeping their captured number and round count
     - enumeration beat numbers no engine; round count changed with jets in flight
   * - ``settings`` (simulated with ``config``)
     - a header for this engine 1, 2, 3 and 4 slots behind each of these beats, with other engines' data beats
       between: a configuration beat that sets the enable, one that clears it, one that changes the round count
       (on a jet whose ratios differ between the two counts), and an enumeration beat (headers carrying the new
       number and the old)
     - each header taken or passed as the new setting decides, and the ratios of the jet against the model at
       the new round count
     - enumeration beat numbers no engine; round count changed with jets in flight
   * - ``full``
     - jets back to back while every chain slot is full, until the engine refuses, then a status request while
       the queue is full, then the chain released
     - exactly capacity plus eight jets taken, every refusal legal, the status reply discarded, all results in
       order, the refused count
     - second jet never seeded; 5-bit sequence number with 64 jets outstanding
   * - ``reservations`` (simulated with ``full``)
     - the chain held full of other engines' words while isolated jets fill the result queue: with two places
       left and the last one reserved, and with one place left, taken by a status word so that the next result
       waits for room; status requests and invalid configuration beats sent there, and then in every slot while
       one empty chain slot opens
     - which status words leave and which are discarded, as the queue's rule decides (a reservation wins the last
       place), and every result in acceptance order
     -
   * - ``broken``
     - jets broken by an empty slot (first and fourth beat slots), a wrong beat index (two ways), a wrong
       address, a configuration beat, a new header in a beat slot and an enumeration beat in the last slot
     - jet-dropped words (sequence number and expected beat 0 to 7), remaining beats unchanged, sequence numbers
       of later jets, results, the dropped count
     - dropped jet's sequence number and remaining beats unspecified
   * - ``backtoback``
     - the 16 jets of ``full`` (32 nonzero constituents) back to back
     - every result
     - axis copy swapped under the previous jet's last constituents
   * - ``reset_traffic``
     - own jets between other engines' jets, an 11-cycle reset during an own jet carrying its beats, an
       enumeration beat, a configuration beat and headers, an enumeration beat in the first cycle after the
       reset, then a one-cycle reset while results are leaving and a jet is arriving
     - other engines' words unchanged through both resets, nothing acted on during reset, no result of a lost
       jet, the engine numbered by the first beat after reset, sequence numbers from 0 again
     - ring stages cleared by a reset of one engine
   * - ``reset_idle``
     - 17 jets at R = 1 and a dropped jet, 60 idle cycles, a reset, a status request, a header while disabled,
       then two jets
     - the first jet after the reset gets sequence number 0 and a result at R = 3, counts, enable and round
       count cleared
     - short reset never reaches a stopped unit
   * - ``edge``
     - the ``edge`` and ``ties`` sets back to back at R = 3, then six ``edge`` jets and the ``ties`` set at
       R = 1
     - every result
     -
   * - ``transformed``
     - back to back: ``workload`` with eta and phi swapped and ``edge`` softened at R = 1, ``random`` with both
       signs flipped and eta and phi swapped at R = 2, ``edge`` with eta negated and ``edge`` softened with phi
       negated and eta and phi swapped at R = 3
     - every result against the model's result for the jet as it was
     -
   * - ``seeding`` (simulated with ``transformed``)
     - the 275 jets of ``hard`` back to back at R = 1, with other engines' results in about 30% of the chain slots
     - every result
     -

The ``transformed`` run gets new inputs with known results from the existing cases. Swapping eta and phi, or
negating either, changes no squared distance, and rounding half away from zero treats a negated sum alike, so
every seed, refit and tau is the mirror image of the model's and the ratios are the same. A jet that holds -512 in
a negated coordinate has no mirror image in ten bits and is skipped. A softened jet has every pT divided by their
greatest common factor. That scales each kT distance by the same square and each sum and tau by the same factor,
so merges, refits and ratios stay as they were. Most ``edge`` jets become jets of pT 1 to 6 this way, whose kT
distances are small integers that often differ by one or two. The run moves the eta data onto the phi datapath
and back, and gives each round count a set that no other run uses at that count.

The ``ties`` set holds thirteen jets whose leading eight constituents tie in the seeder: equal pT at equal distances,
duplicated constituents, lattices of step 1 and 8 with one or two pT values, and zero pT at nonzero positions. In
some of the lattice jets a merge hands a partner over to the lower index that the heavier axis now carries. A
zero-pT cluster is at kT distance 0 from every other one, so it merges as soon as its pair with cluster 0 is the
lowest pair at distance 0. Which cluster takes it moves no seed, but if it merged later, its own axis would stay
among the three-axis seeds, and that axis only matters to constituents after it. Three jets therefore carry pT
after a zero-pT eighth constituent, which the engine takes as given although a dispatcher would have sorted it. A
late merge of that constituent changes their ratios at R = 1, and for one of them at every R.

The ``hard`` set brings the seeder's rarer corners to the ports with sorted, zero-padded jets. Its leading eights
come from the generator of the seeder bench's hard set (section *Seeder bench*) with the same seed, so the first 3000
are that set, and ``model/gen_cases.py`` draws 3000 more. A leading eight whose eighth pT is above 0 gets 24 more
constituents no harder than the eighth, each at the midpoint of two leading axes or within 5 of one, where other
seeds would move it to another axis. The generator keeps the 13 fixed leading eights, and any other jet whose
result at R = 1 changes under one of eight seeder faults applied to the model's seeding, until 48 kept jets show
that fault. The faults are equal keys going to the later proposal or to the lower axis, proposals from clusters of
P 2^16 or more, keys cut to 52 bits, squared distances cut to 20 bits, the nearest axis on equal distances taken by
the higher label, equal P keeping the upper cluster's axis, and the three-axis set in axis order. This keeps 275
jets, and the generator fails when a fault shows in none of them. The run uses R = 1, where the refits hide a wrong
seed least. Three faults that we planted by hand in a copy of the seeder fail this run and no other: proposals from
clusters of P 2^16 or more, the top bit of each key lost, and the top bit of the squared distance lost in the key.

Two corners of the seeder do not show at the ports while jets are sorted, so only the seeder bench, which checks
the axes themselves, can see them. A zero-pT cluster has a higher label than every cluster with pT, so whichever
cluster takes it keeps its own axis, label and P. A zero-pT axis lives on into a seed set only while every merge so
far was at kT distance 0, and then every constituent with pT sits on an axis of that set, whose tau is 0 whatever
the zero-pT axis is. The other corner is the one-axis seed, which the first round replaces by the centroid of the
whole jet.

The engine settles into a phase once its banks are full, and which one depends on the earlier traffic, so the
workload run's last stream starts with six empty slots after its first jet. The run does not hold the streams to the
limit, because sign-off's goal judges ``jet_interval_cycles`` and a run failing on the limit would stop the mutant
and gate-level checks. Instead, each stream's window must equal its entry in a record that the bench wrote from
the RTL with ``+record_interval`` (``make interval-record``): the cycles from its first to its last result and the
number of intervals between them, not the rounded-up mean, which a change of a few cycles leaves as it was. A
scheduler change that only picks another ready jet for the next pass thus fails the run once it changes a stream's
cycles by one. ``minke_l3`` names its own record in its run list
(``+interval_record=interval_minke_l3.mem``, written by ``make l3-interval-record``). With ``+hold_interval`` the
same run also fails when any stream's mean interval exceeds 5 x ceil(32/LANES) cycles (``+hold_interval=N`` holds it
to N cycles). ``make stream-interval`` runs it at four lanes and ``make stream-interval-lanes3`` at three, and
``make l3-stream-interval`` runs it on ``minke_l3`` in CI, where ``make l3-stream-interval-fault`` holds it to 51
cycles and must see it fail.

Findings that no bench run covers are the clock-tree, floorplan and divider timing ones. The row-wide reset of
several engines needs a row of engines, which the row bench below builds. Every run of this bench does start from
random registers (in sign-off's gate-level runs) and checks that only the bench's own empty slots leave.

Unit benches
------------

Each unit group has a short self-checking bench of its own in ``tb/unit/`` (Verilator): ``lane_tb`` (four lanes and
the reduction), ``ring_side_tb`` (ring path, configuration, ingest and result queue), ``kt_seeder_tb`` and
``shared_divider_tb`` (against the model's unit vectors in ``tests/cases/``). CI runs ``kt_seeder_tb``, and the
others are run by hand.

Seeder bench
~~~~~~~~~~~~

``kt_seeder_tb`` holds the seeder to its fixed schedule (specification, section *Seeder*). In every run ``done``
must rise exactly 39 cycles after the start cycle and stay high for that cycle alone, and ``busy`` must be high in
every cycle between. At ``done`` the axes must equal the model's, and they must hold until the next start. Outside
a run ``done`` and ``busy`` must stay low. The bench starts its vectors in five ways, taken in turn:

* all eight loads with the start, in the previous run's done cycle,
* the loads spread over the previous run, from its first cycle after start to its done cycle, with the start in
  that done cycle,
* two groups of four, the first in the previous run's done cycle and the second with the start,
* one lane at a time in a shuffled order after a gap, with noise on the other lanes,
* all eight with the start after a gap.

Noise loads also reach random lanes in random cycles of every run, and they must never disturb the run in
progress. After its vectors each set gets a reset in mid-run and a start in the first cycle after it. The bench
ends with another reset in mid-run and no start for 44 cycles, in which ``done`` and ``busy`` must stay low. It
prints UNIT PASS only when every check passed, every vector of each set was run and each set was started at least
once in a done cycle. ``+set=NAME`` chooses the set (``seeder`` unless given), and ``+second_set=NAME`` runs
another after it.

================ ======= ==================================== ===================================================
Set              Vectors Written by                           Content
================ ======= ==================================== ===================================================
``seeder``       534     ``model/gen_cases.py``               leading eights of the bench's case sets, tie
                                                              patterns on small lattices, zero pT, unsorted
                                                              and corner vectors
``seeder_worst`` 6       ``model/seeder_vectors.py``          leading eights of ``jets_worst.mem``
``seeder_hard``  3000    ``model/seeder_vectors.py --set      legal leading eights built around the seeder's
                         hard``                               ties and limits
================ ======= ==================================== ===================================================

The hard set is pT-sorted and zero-padded like real jets, and it comes from a fixed seed, so it regenerates
exactly. It holds ties at every level (equal pT, equal squared distances on small lattices and 3-4-5 triangles,
coincident axes, several zero-pT constituents), hubs that are the nearest axis of every other axis, groups of pT
16,383 whose clusters reach P of 2^16 or stop at 2^16 - 1 before a decision, coordinates of -512 and 511, and
heavy pairs on the edges whose proposal keys pass 2^52. The generator counts the vectors that show each of these
in the model's seeding and fails when one shows in fewer than one vector in a hundred. Two faults that we planted
by hand in a copy of the seeder fail on this set alone: proposals from clusters of P 2^16 or more (13 runs) and
keys that lose their top bit (27 runs).

========================= =============================================================================================
Target                    Check
========================= =============================================================================================
``seeder-unit``           regenerates ``seeder_worst`` and ``seeder_hard`` in the build folder and fails if
                          ``tests/cases/`` differs, then runs the bench on the three sets, each of which must end with
                          UNIT PASS and all its vectors checked
``seeder-unit-fault``     the hard set on a seeder whose proposal tree gives equal keys to the later proposal must
                          fail on its axes and on nothing else
``seeder-schedule-fault`` the worst set on a seeder whose distance fill ends a cycle late must fail every run on its
                          done cycle, with the right axes
``seeder-search``         ``model/seeder_search.py`` (seed 1, 600,000 jets) expects 40 cycles on every jet, start and
                          done counted, and the model's axes, then measures the jets of every bench set the same way,
                          and writes no case file
``seeder-search-fault``   the search must stop on its first jet, and write nothing, on a seeder with its axes
                          reversed and on one whose fill ends a cycle late
========================= =============================================================================================

CI runs the first three. ``tests/cases/jets_worst.mem`` keeps the slowest jets that the search found for the
earlier seeder, and it stays a bench case set. The derivative ``minke_l3`` has the same seeder, so these
targets serve it too.

Figures
-------

================================ ============= ======================================================== =========
Figure                           Run           Definition                                               Limit
================================ ============= ======================================================== =========
``jet_interval_cycles``          workload      the largest of the three stream figures below            40
``jet_interval_cases_cycles``    workload      mean cycles between consecutive results of the first     40
                                               stream, rounded up, leaving out the first and last
                                               eight results
``jet_interval_slowest_cycles``  workload      the same for the ``worst`` stream, over the results      40
                                               that leave while the banks are full: from the eighth
                                               result after the first header refused with the
                                               capacity outstanding to the last result before the
                                               stream's last header is taken, at least 40 intervals
``jet_interval_dispatch_cycles`` workload      the same for the ``random`` stream that starts with six  40
                                               empty slots after its first jet
``latency_cycles``               latency       worst cycle of the result on ``res_out`` less the cycle  200
                                               of its header on ``ring_in``
``ring_latency_cycles``          passthrough   the only delay at which every random word of both        3
                                               chains matched
``steady_start_ns``,             workload      the window of ``jet_interval_cases_cycles``, for power
``steady_end_ns``
``idle_start_ns``,               idle          the window of the other engines' traffic, for power
``idle_end_ns``
================================ ============= ======================================================== =========

The limits hold at four lanes. At three lanes the jet interval is 55 cycles, and the latency limit is not stated.

Running
-------

``make bench`` builds the bench with Verilator from the sources that ``design.json`` lists, adds the SRAM model
``tb/fakeram7_256x34.v`` and the clock-gate model ``tb/models/ICGx2_ASAP7_75t_L.v``, and runs every run in
``build/bench/lanes4/``, printing one line each with its verdict, simulation time and figures.
``make bench-lanes3`` does the same with ``MINKE_LANES=3`` in ``build/bench/lanes3/``. Sign-off builds the bench
itself with its own models of kit cells, so the clock-gate model is not in ``design.json``.

Limits of the bench
-------------------

* The check of the first empty slot holds a word only once the bench knows that it is queued. In practice it bites
  in ``full``, ``reservations`` and the latency run's second pass, where results are certainly queued; in the other
  runs a word is seldom certainly queued, and a status word's exact slot is never checked.
* A result and a status word made in one cycle must leave with the result first, but the ports do not show when
  either word is made, so that order is not checked. Nor is the cycle in which a reservation is made: the
  ``reservations`` run sends its requests outside the window in which a jet may reserve, or where either outcome
  is the same.
* The bench takes an accepted status request as queued eight slots after its beat, not at the delay that the
  interface specification gives (section *Status words*), so that delay is not checked.
* The seeder's fixed schedule and its axes are checked on its unit vectors and on the seeder search's 600,000
  jets (section *Seeder bench*), which is not a proof. The schedule does not depend on the data by design.
* ``scan_out`` is not checked, since it is tied low in the RTL but carries the chains in the netlist.
* Verilator simulates two states, so unknown values are left to the four-state simulation and the gate-level
  runs.
* The latency run compares each isolated jet's latency with a record that the bench wrote from the RTL at
  freeze (``make latency-record``), not with a figure derived from the specification, which bounds the latency at
  200 cycles and leaves the exact cycle free. The record pins the seeder's schedule: any RTL change that moves it,
  right or wrong, fails the run until the record is written again. ``make latency-fault`` runs it on a record with
  one jet's latency one cycle higher and must see it fail. The record was written from the RTL of commit b9ca327;
  every jet takes 173 cycles at four lanes and 185 at three. ``minke_l3``'s own record
  (``tests/cases/latency_minke_l3.mem``, ``make l3-latency-record``) gives 185 cycles on every jet.
* The workload run compares each stream's window, its cycles and its number of intervals, with a record that the
  bench wrote from the RTL (``make interval-record``), not with the specification's jet interval, which is a limit
  and leaves the schedule free. The record pins the schedule: any RTL change to a stream's cycles or intervals,
  right or wrong, fails the run until the record is written again. ``make interval-fault`` runs it on a
  record with the slowest stream's cycles one lower, which leaves its rounded-up mean as it was, and must see it
  fail. The record was written from the RTL of commit b9ca327. For the case sets, the slowest jets and the
  dispatcher's stream it gives 4235 cycles for 111 intervals, 2072 for 55 and 1929 for 49 at four lanes (means of
  39, 38 and 40 cycles) and 5468 for 111, 2966 for 58 and 3047 for 60 at three (50, 52 and 51). ``minke_l3``'s
  record (``make l3-interval-record``) gives the three-lane figures exactly.
* The RTL's assertions are held off until the unit's reset copy has been high at a clock edge after the unit's
  first (simulation-only code, which synthesis never reads; the netlist is the same byte for byte). Before that,
  with every register started at a random value, the scheduler's rule against a read and a write of one bank
  fired at time 0. ``make bench-random`` runs every bench run from random register and memory contents
  (``+verilator+rand+reset+2``) at four seeds with the assertions on. On the RTL before the change, 24 of its 48
  runs stopped at time 0. The row bench never met this because it turns assertions off until ``rst_n`` rises.

Surviving mutants
-----------------

Sign-off's mutant check repeats the bench runs with single-bit changes of the RTL, 30 drawn over all modules and 20
in control logic. The ``ties`` set was added to the ``edge`` run after we looked at which mutants the other runs
missed, but its results come from the reference model like those of every other set. With it, the run
``signoff run signoff/minke.toml --only coverage,mutants -j 4`` caught 26 of 30 and 19 of 20, and proved one more
in each draw to change no output. The split of the context gate (specification, section *RTL freeze*) moved the
draw: it took in lane 3's gate with its test enable stuck at 1, and the check then caught 25 of 30 and failed (83.3%
against 85, first in the CI run of commit 969779c). That survivor and the divider's stuck hold count change only a
clock gate, which sign-off's bench cannot see; with the clock-gate monitor inside sign-off's bench, the same command
caught 27 of 30 and 19 of 20 (build/so-mut), and the design check then refused the bench for reaching inside the
engine. The monitor now runs outside sign-off (section *Clock gates*), and the check stayed open in
``signoff/pending`` with a reason that started with 'tool:', since sign-off's rules set aside a mutant that shows only when a clock
gate's test pin rises, and its analysis did not set this one aside. Tried again alone with the same sign-off
version (``signoff run signoff/minke.toml --only mutants -j 12``, build/so-mut3, 230 s), the check drew the same 30
and left the same five survivors.

The seeder survivor at ``kt_seeder.sv:508`` (the retry flag never set) changes only the cycle in which the seeder
finishes, and so the cycle in which a result leaves. The latency run now checks each isolated jet's latency
against the record (section *Limits of the bench*), and fails on that mutant: full jet 0 leaves after 181
cycles, against 182. With that run, ``signoff run signoff/minke.toml --only mutants -j 12 --out build/so-mut4``
(231 s, the same 30 and 20 drawn) caught 26 of 30 and 19 of 20, and the check passes. The clock-gate
survivors stand as before, and ``make gate-monitor`` still catches them. The table gives the mutants that the
``ties`` set, the monitor and the latency record catch and every survivor, with the line numbers of those runs.

The fixed-schedule seeder (specification, section *Seeder*) moved the draw over all modules, which then caught 25
of 30. Its two new survivors are the last two rows of the table. Two ``ties`` jets now catch the first, and the
second changes no output. With them, ``signoff run signoff/minke.toml --only lock,design,bench,coverage,mutants -j
4`` (build/signoff/fn-final2, 529 s) caught 26 of 30 and 18 of 20 at commit 47a0ec9, and the check passes. The
select copies of commit e3cef97 left the same survivors (``make function``, 26 of 30 and 18 of 20). The
rows above with line numbers of ``kt_seeder.sv`` refer to the released seeder.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Place
     - Change
     - Outcome
   * - ``kt_seeder.sv:646``
     - ``cluster_zero`` of cluster 7 cleared in every cycle after the start
     - Caught by ``edge``. A zero-pT eighth constituent loses its pair with cluster 0 and merges late, which
       changes the ratios of three ``ties`` jets at R = 1 and of one at R = 3.
   * - ``kt_nearest.sv:25`` (``u_nearest``)
     - axis 7 always counted nearer than axis 6
     - Caught by ``edge``. When a merged or refreshed cluster has axis 6 nearest and axis 7 next, both are
       taken as nearest, and the ORed distance and partner give three of the step-1 lattice jets other seeds
       and other ratios at R = 1 and R = 3.
   * - ``kt_seeder.sv:60``
     - ``lowest`` gives 2 where the lowest live cluster is 6, in ``last_first``
     - Not reachable. A merge keeps the lower index, so cluster 0 lives to the end and ``last_first`` is
       always 0.
   * - ``kt_seeder.sv:508``
     - ``retry`` never set
     - Caught by ``latency`` against its record (build/so-mut4); a survivor before. Only the seeder's cycle count
       changes. Without the flag the merge search restarts before pending refreshes are in, but a stale key still
       enters as a lower bound with the lowest label, so it can force another try and never a wrong merge. The
       seeder finishes up to four cycles earlier or eight later, and the latency and the jet interval stay within
       their limits (181 and 40 cycles in the ``latency`` and ``workload`` runs with the mutant).
   * - ``kt_seeder.sv:416``
     - the key pipeline writes ``cluster_key`` in every cycle, not only for a request
     - Not visible. With no request in flight the pipeline carries the key of cluster 0, made from its present
       P and axis, and that key is exact whenever no refresh of cluster 0 is on its way, so the write stores the
       value already there. While the seeder is idle the writes land on keys that the next jet's fill rewrites
       before they are read.
   * - ``pass_reduce.sv:106`` and ``:108``
     - the head never loads from the second entry (line 106), or the second entry never loads (line 108,
       drawn only in earlier runs)
     - Not reachable. A pass reads eight words (eleven at three lanes) and the lanes and the pair adders have a
       fixed latency, so pass sums reach the buffer at least eight cycles apart. The head feeds the divider one
       issue a cycle with nothing to stall it and leaves after six issues (two for a final pass), so the second
       entry is never filled. Coverage reports the branches at lines 123 to 142 as never reached for the same
       reason.
   * - ``enable_hold.sv:19`` (``u_hold_divider``)
     - bit 0 of the next hold count stuck at 1
     - Survives sign-off's bench; caught by ``make gate-monitor``. The count never returns to 0 once the divider
       has worked, so its gate stays open. The divider pipeline carries its own valid flags, so only its power
       changes.
   * - ``clock_gate.sv:11`` (``g_lane[3].u_gate_lane``)
     - the gate's test enable stuck at 1
     - Survives sign-off's bench; caught by ``make gate-monitor``. Lane 3's clock runs in every cycle, which
       changes only power.
   * - ``kt_seeder.sv:217`` (``g_near[3].low_two``)
     - ``!other.valid`` inverted in ``lower``, in the lowest-label search of search unit 3 (axis 3, then axis 7)
     - Caught by ``edge`` with ``ties`` jets 11 and 12, added for it. A zero-pT axis 3 or 7 then proposes a cluster
       other than the one with label 0 once a merge has moved label 0 onto a heavier constituent's axis (axis 2 in
       jet 11, axis 6 in jet 12). Other pairs at kT distance 0 go first, the zero-pT axis merges late, and it stays
       among the three-axis seeds. In a sorted jet cluster 0 keeps axis 0 while any zero-pT cluster lives, because
       each merge of that time joins it to a partner no heavier than itself, and the mutated comparison never drops
       the entry of axis 0. Only an unsorted jet shows the mutant. Jet 11 fails with the mutant on ``low_two[0]`` and
       jet 12 with it on ``low_two[1]``, each at R = 3 and R = 1, where tau3/tau2 comes out as 380 instead of 708 and
       973 for jet 11 and 1023 for jet 12. The seeder bench's ``seeder`` set fails on the same two jets, its vectors
       532 and 533. Without them, that set, the hard set and the slowest jets all passed with the mutant.
   * - ``pass_scheduler.sv:505``
     - ``axes_load`` stuck at 1
     - Not visible at the ports. Each lane's axis copy ``next_axes`` then loads ``axes_in`` in every cycle.
       ``axes_in`` changes only at the end of a cycle with ``axes_pending``, and ``axes_load`` is high in the next
       cycle anyway, so the copy holds the same value as before in every cycle after the first load, and every pass
       takes it into ``active_axes`` at its first word. A reset between the two cycles only skips a load that no pass
       uses, because the next pass loads again before its first word. The signal also feeds the lanes' gate activity
       and the scheduler's ``active``, so the four lane gates and the gates of the contexts, the reduction and the
       scheduler stay open, which changes only power. Every run of ``make bench`` passes with the mutant at four and
       three lanes, and from random starts at seeds 1 and 2, with assertions off as in sign-off.
       ``make gate-monitor`` catches it in every run, with 1,151 edges at each of those seven gates in the idle
       run's window. With assertions on, ``axes_load_twice`` in ``lane`` stops the first run.

For the three seeder survivors we also simulated ``kt_seeder`` against a copy with the mutant on 100,000 generated
vectors of ties, zero pT and unsorted constituents, outside the repository. The mutants at lines 60 and 416 never
changed an axis or the cycle of ``done``, and the one at line 508 changed only that cycle. No directed case for
line 508 can exist, because the flag only delays the search that follows a refused decision, and a search made
while old keys still wait picks the same pair as the model (specification, section *Latency*). A seeded search of
400,000 further vectors, also outside the repository, agreed: in 128,162 of them the mutant took a merge while other clusters still waited for a
new key, and every axis matched the model.

Row reset runs
--------------

The ring and chain registers have no reset, so the row-wide reset rule of the interface (Reset section) can
only be seen on several engines. The bench ``row_tb`` abuts four ``minke`` engines: ``ring_out`` of engine k
drives ``ring_in`` of engine k + 1, ``res_out`` drives ``res_in`` the same way, and all four share ``clk`` and
``rst_n``, with the scan inputs held at 0. Verilator builds it with ``--x-initial unique`` and each run gets
``+verilator+rand+reset+2`` and a seed, so every register and SRAM word of the row starts from a random value.
A word that enters the first engine in cycle t must leave the row in cycle t + 12.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Stimulus
     - Checks
   * - ``reset14``
     - ``rst_n`` low for 14 cycles (3N + 2) with empty slots at the first engine, 20 more empty cycles, then
       one enumeration beat with number 0, an enable beat for each of engines 0 to 3, and jet k of
       ``workload`` to engine k at R = 3
     - from the first cycle with ``rst_n`` high, every word leaving the row is all zeros except the
       enumeration beat, which must leave 12 cycles after it entered carrying 4, and the four results, each with
       its engine number, sequence number 0 and the model's ratios, in the order the chain delivers them
   * - ``reset3``
     - the same power-up with ``rst_n`` low for 3 cycles, then 300 empty cycles
     - counts the valid words that leave the row on either output after the reset and prints
       ``FIGURE stale_words N``

The ``reset3`` run passes whatever its count is, since it is there to show that the output checks see stale
words when the reset is too short.
``make -f tb/row.mk row-reset`` builds the bench in ``build/row/`` and requires ``reset14`` to pass at seeds 1 to
4 and ``reset3`` to count stale words at one seed of 1 to 8 at least. With three cycles of reset, nine of the
twelve ring stages and nine of the twelve chain stages still hold their power-up words when ``rst_n`` rises,
so about nine valid words are expected.

That command gave these results.

====== ============================ ==========================
Seed   ``reset14``                  ``reset3`` stale words
====== ============================ ==========================
1      pass, 0 stale words          10
2      pass, 0 stale words          9
3      pass, 0 stale words          12
4      pass, 0 stale words          9
5      \-                           8
6      \-                           13
7      \-                           7
8      \-                           8
====== ============================ ==========================

Every ``reset14`` run delivered the same four results in engine order, 166 to 169 cycles after each header
entered its own engine. Each run takes under 0.02 s, and the build about 35 s on four threads.

The engines' own assertions are turned off until ``rst_n`` rises, because random pipeline contents trip
assertions in ``pass_scheduler`` and ``pass_reduce`` during the first cycles of reset. The runs therefore say
nothing about the engines' internal state during reset. Only seeds 1 to 8 and a row of four engines are run,
and the random start is the two-state one of Verilator.

ECO 1 runs (release 1.1)
------------------------

The broadcast configuration of release 1.1 is tested on the patched copy (``make eco1-src``), whose bench keeps
every run of release 1.0 and adds five, folded into the twelve plusargs entries. The bench's own view of the ring
and of the status words follows the broadcast rule, and the pass-through run keeps its random configuration beats
to address 15.

======================= =============================================================================
Run                     What it checks
======================= =============================================================================
``broadcast``           broadcast writes of the round count and the enable, a status request, an invalid
                        select and a round count of 0, each acting from the next slot and seen unchanged on
                        ``ring_out`` three cycles later
``broadcast_jet``       broadcast beats in beat slots 4, 8 and 1 of jets being taken: the jet breaks, its
                        jet-dropped word is queued, and the beat still acts and passes on
``broadcast_reset``     broadcast beats while unnumbered, in reset, and in the first cycle after a 4-cycle
                        and a 1-cycle reset, each passing and doing nothing
``broadcast_full``      a broadcast status request and invalid setting with the result queue full, both
                        discarded and forwarded, then answered once the queue has room
``broadcast_numbers``   the engine renumbered from 0 to 15 with a status request to every address at each
                        number: up to 14 only its own address and 15 answer, numbered 15 only the beat to 15
row ``broadcast``       a row of four numbered 11 to 14: a request to each engine alone, then one broadcast
                        enable beat and one broadcast status request, four replies, and one jet per engine
======================= =============================================================================

``make eco1-bench-faults`` plants two faults in the copy's ``engine_config`` (every beat to 15 emptied, and
broadcast beats ignored) and requires every new run, the row run at every seed, to fail under each with its own
message and to pass without them. The copy's mutant draw over all modules catches 25 of 30, one short of the
bar. The survivors are described in the run record *ECO 1*.

Three of the copy's five survivors change only a clock gate's enable: lane 2's activity with the lane's write
enable inverted (survivor 23, the one that the patch drew), lane 3's test enable stuck at 1 (22) and the
divider's hold count reloaded with bit 0 set (18). Sign-off's mutant check replaces a power-saving enable whose
extra loads nothing uses by proof, with the gates set aside, but its proofs of all five survivors ended with
empty logs at their 20-second CPU limit on this design. The item stays open with a reason that starts with
'tool:', and ``make eco1-gate-survivors`` stands in for the missing proofs as far as a test can: it plants 22 and
23 as source edits (``eco/survivors/*.sed``) in a copy of the patched copy and runs the idle run under the
clock-gate monitor, which must pass unplanted and fail under each. Both fail in the window in which the ring
carries only another engine's jets (1,151 gated edges) and in the window after the run's last result (31 of 32
cycles). Survivor 18 keeps the divider's gate open for one cycle more, which ends before the monitor's windows
open 24 cycles after a run's last result; the target prints its verdict (BENCH PASS) and does not judge it, and
no check of the project catches it.
