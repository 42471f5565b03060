Minke-TRE specification
=======================

Minke-TRE computes N-subjettiness for one jet at a time and returns the ratios tau2/tau1 and tau3/tau2. It is
hardened once as the macro ``minke`` in ASAP7, at 941 ps (1.0625 GHz) at the SS corner, and the Level-1
boosted-object trigger chip arrays sixteen copies in four rows of four. Each row sits on a 147-bit jet ring from the
dispatcher, and a 31-bit result chain runs beside it. An engine takes the jets addressed to it and forwards
everything else. The ports, words, registers and the outcome of every collision are specified in the interface
document. This document is the plan behind them: the arithmetic, the units, the schedule and its budgets, the
floorplan and the clocking.

Function
--------

A jet arrives as a header and eight data beats of four constituents each, sorted by descending pT and padded with
zeros to 32. The engine

1. seeds one, two and three axes from the leading eight constituents by exclusive kT clustering with
   winner-take-all recombination,
2. refits all six axes R times (R = 1 to 3, 3 after reset), each round assigning every constituent to its nearest
   axis in each set and moving each axis to the pT-weighted mean of its constituents,
3. computes tau1, tau2 and tau3 in a final pass, and
4. divides them into the two ratios, which leave on the result chain with the jet's sequence number.

Arithmetic
----------

All arithmetic is exact integer arithmetic. The reference model (``model/minke_model.py``) implements this
section bit for bit.

================================== ==================== ===============================================
Quantity                           Width                Range
================================== ==================== ===============================================
constituent pT                     unsigned 14          0.25 GeV units
constituent eta, phi               signed 10            pi/720 units, relative to the jet axis
difference of eta or phi           signed 11            -1023 to 1023
squared distance d2                unsigned 21          at most 2 x 1023^2 = 2,093,058
cluster P in the seeder            unsigned 17          at most 8 x 16,383
kT distance min(Pa, Pb)^2 x d2     unsigned 55
seeder key P^2 x d2                unsigned 53          P below 2^16 (section *Seeder*)
sum of pT of one axis              unsigned 19          at most 32 x 16,383
sums of pT x eta, pT x phi         signed 29            magnitude at most 32 x 16,383 x 512
tau                                unsigned 40          at most 32 x 16,383 x 2,093,058 < 2^40
ratio                              unsigned 10          value / 1024
================================== ==================== ===============================================

**Seeding.** The leading eight constituents start as eight clusters, cluster k with P = pT_k and the axis
(eta_k, phi_k). Each step merges the live pair a < b with the smallest kT distance min(Pa, Pb)^2 x d2(a, b).
Ties go to the lower a, then to the lower b. The merged cluster keeps index a, its P is Pa + Pb, and its axis is
that of the cluster with the larger P (equal P keeps a's axis). There is no beam distance, so pairs at kT
distance 0 (a cluster with P = 0, or two clusters on one axis) merge first, in pair order. After five merges the three live clusters are the three-axis set, after the sixth the
two-axis set, and after the seventh the one-axis set, each in ascending cluster index. Because every axis is the
axis of an original constituent, the 28 pairwise d2 values are fixed for the whole seeding.

**Rounds.** The six axes are numbered 0 (the one-axis set), 1 and 2 (the two-axis set) and 3 to 5 (the
three-axis set). In each round every constituent goes to its nearest axis in each set, ties to the lower axis,
and each axis is refitted as round(sum pT x eta / sum pT) and round(sum pT x phi / sum pT), to nearest with ties
away from zero. An axis whose pT sum is 0 keeps its value. A refitted axis is the mean of values in [-512, 511],
so it stays within 10 bits.

Coordinates are relative to the jet axis, so phi differences are plain signed differences with no wrap-around.
Zero-pT constituents are not a special case. They take part in the seeding and in every assignment, and add
nothing to the sums, so "keeps its value" depends on the pT sum alone.

**Final pass and ratios.** tau_N is the exact sum of pT x d2 to the nearest axis of the N-axis set. Each ratio is
floor(1024 x tau_num / tau_den), 1023 when tau_num >= tau_den > 0, and 0 when tau_den is 0.

After at least one round, tau2 cannot exceed tau1: the one-axis set sits at the rounded centroid of the whole jet,
and each axis of the two-axis set at the rounded centroid of its own part, which is at least as close. tau2 = tau1
does occur and saturates tau2/tau1 to 1023, and tau3 > tau2 is reachable.

The divider computes the rounded quotient as q = floor(2|N| / D), then (q + 1) div 2 with the sign of N, which is
round half away from zero. Twelve quotient bits cover both uses: the refit needs 11 (a magnitude up to 512 and
one rounding bit), and the ratio needs 10 after the saturation compare.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Job
   * - ring path
     - ``ring_path``
     - three register stages each for the ring and the result chain; take, renumber and insert at the middle stage
   * - configuration
     - ``engine_config``
     - engine number, enable, round count, status counters and status words
   * - ingest
     - ``jet_ingest``
     - checks each jet's beat sequence, counts sequence numbers, writes the banks, feeds beats 0 and 1 to the seeder
   * - seeder
     - ``kt_seeder``
     - exclusive kT with winner-take-all on eight constituents, 40 cycles a jet
   * - lane (x LANES)
     - ``lane``, ``distance_unit`` (x6), ``sram_bank`` (x2)
     - streams one bank, d2 to the six axes, nearest axis in each set, local sums, tau sums in the final pass
   * - reduction
     - ``pass_reduce``
     - adds the lanes' sums into one of two sum buffers ahead of the divider
   * - contexts
     - ``jet_context``
     - the axes of up to six jets in flight
   * - divider
     - ``shared_divider``
     - refit quotients (eta and phi of one axis an issue) and the two ratios, one issue a cycle
   * - scheduler
     - ``pass_scheduler``
     - queue of stored jets, seeder source, pass order, divider issues, retirement in acceptance order
   * - result queue
     - ``result_queue``
     - results and status words waiting for empty slots on the chain
   * - wrappers
     - ``sram_256x34``, ``clock_gate``
     - fakeram7_256x34, and ICGx2_ASAP7_75t_L with its test enable on ``scan_en``

Banks
~~~~~

Constituent i of a jet goes to lane i mod LANES at position i div LANES. Each lane has two banks of 256 words of
34 bits (one constituent a word). Stored jets are counted in the order they complete, and stored jet n goes to bank
n mod 2 at slot (n div 2) mod S, word slot x W + position.

====== ==================== ========= ========= ===========================
LANES  positions a lane     W         S         stored jets (both banks)
====== ==================== ========= ========= ===========================
4      8                    8         32        64
3      11 (10 in lane 2)    16        16        32
====== ==================== ========= ========= ===========================

At four lanes each beat writes one word into every lane. At three lanes a beat can bring two constituents for
one lane, so each lane has a three-entry write queue, and a header is refused while any queue still holds words of
the previous jet. A bank write always wins over a pass read of the same bank, and the pass waits a cycle. A
read-back for the seeder waits for a cycle in which its bank is neither written nor streamed. A jet leaves its
slot when its result enters the result queue.

Passes
~~~~~~

A jet takes the lanes for R + 1 passes of ceil(32/LANES) reads, R refit passes and the final pass. All lanes read
the same position in the same cycle. The six axes reach each lane through a registered copy, loaded in the cycle
after the pass's first read. A pass-start flag travels down the lane pipeline with each word, and the copy is swapped when the
first word of the new pass reaches the distance units, so back-to-back passes of different jets never mix axes.
The lanes keep their own sums, and the reduction adds them once a pass into one of two sum buffers, which avoids
scattering every lane into one accumulator set. Sums live only until their divider issues, so the contexts hold
axes alone (6 x 20 bits a jet).

Seeding source
~~~~~~~~~~~~~~

When the seeder is free, no stored jet waits to be seeded and a context is free, ingest feeds beats 0 and 1
straight to the seeder as they are taken. If that jet is dropped later, its seeds are discarded. Otherwise the
seeder reads the jet's leading eight constituents back from its bank (positions 0 and 1 of each lane, or 0 to 2 at
three lanes), oldest unseeded jet first. The two banks of a lane have their own reads, so the read-back goes
beside the pass, in cycles when its bank is neither written nor streamed, and it never holds a pass. It starts
when the previous jet's seeding starts and has that seeding's time to find those cycles, which it nearly always
does (section *Throughput*).

Ordering
~~~~~~~~

A jet keeps the round count captured with its header. Passes go to the oldest ready jet whose bank is neither
taking a jet's words nor being read back for the seeder, and to the oldest ready jet when there is none. A jet's
final pass starts only after the final passes of all older jets and once the result queue has reserved a place for
its result, so results, slot releases and context releases all happen in acceptance order.

Schedule and budgets
--------------------

Throughput
~~~~~~~~~~

At R = 3 a jet needs the lanes for four passes of P = ceil(32/LANES) reads. The lanes' read port serves the passes
alone, and each cycle that it spends on a jet is one of these:

* a pass read, 4P a jet,
* a pass read that waits a cycle for a write of the same bank, which always wins. A jet's words reach the banks
  in P consecutive cycles, every lane at the same position (at three lanes the write queues keep the lanes in
  step), so the writes of one jet cost the passes P cycles at most. The pass choice passes over a jet whose bank
  is taking words while another jet is ready (section *Ordering*), so most writes go beside the pass.

The read-back for the seeder takes no cycle of it, since it reads the other bank (section *Seeding source*). No
cycle is lost between passes either: a pass chosen at the end of the previous one reads its first word in the next
cycle, and one chosen while the lanes are idle reads it in the same cycle. This gives

====== ======================= ===================== ===================
LANES  pass reads              write waits, worst    lane cycles a jet
====== ======================= ===================== ===================
4      4 x 8 = 32              8                     40
3      4 x 11 = 44             11                    55
====== ======================= ===================== ===================

which is the specification's 5 x ceil(32/LANES), with no margin left when every write falls on the streamed bank.
The lanes idle only when no jet in flight is ready. About five jets keep them busy through the 32-cycle round loop
(section *Latency*) and the contexts hold six, so that happens only when the seeder falls behind.

The seeder takes S = 40 cycles on every jet, start and done cycles counted (section *Seeder*), and starts the
next jet in the done cycle of the previous one with that jet's leading eight already loaded. It therefore seeds a
jet every 39 cycles, one cycle inside the 40 of four lanes and 16 inside the 55 of three, as long as the read-back
is done by then. The read-back usually finds its bank free within a few cycles, but not always within the seeding.
When no jet on the other bank is ready, the pass choice falls back to a jet on the read-back's bank, and a run of
such passes and a final pass held in acceptance order can keep that bank streamed past the seeder's done cycle (by
up to 16 cycles in a cycle model of these rules). At three lanes the seeder's slack and the six contexts absorb
such a delay. At four lanes the seeder has one cycle a jet to spare, and the contexts hold seeded jets in reserve
while it is ahead, so an occasional delay is absorbed. A stream in which such delays add up to more than one cycle
a jet would be paced by the seeder. The bench's three streams give 38 to 40 cycles a jet at four lanes (run record
*A fixed-schedule seeder for four lanes*).

The divider, with 20 issues a jet (18 refits and 2 ratios), is used half the time at four lanes.

Latency
~~~~~~~

One round goes from the axis load through a pass, the lane pipeline, the reduction, six divider issues and the
divider's latency back to the contexts, and every stage in that loop costs R + 1 cycles of latency. An isolated
jet at four lanes and R = 3 reaches each step at these cycles, counted from the header entering ``ring_in``:

====================================================================== ======================
Step                                                                   Cycle
====================================================================== ======================
header taken at the middle stage, jet chosen for direct seeding        3
beats 0 and 1 loaded into the seeder, seeder start                     4 to 6
jet stored (beat 7 taken)                                              11
seeder done, context allocated                                         6 + T
first pass chosen, its first read                                      + 1
three rounds of 32 cycles (8 reads, lane pipeline, reduction, six      + 96
refit issues, divider, axis write)
final pass, two ratio issues and the divider, result queued            + 28
result on ``res_out``                                                  + 3
====================================================================== ======================

Here T is the seeder's time from the cycle after its start to its done cycle, one less than S, and it is 39
cycles on every jet (section *Seeder*). The latency is therefore 134 + 39 = 173 cycles at four lanes for every
isolated jet, whatever its data, and 185 at three lanes, where a pass takes 11 reads. The reduction's pair stage
and the divider's rounding stage, added for placed timing, cost eight of these cycles.

To keep the lanes busy through a 32-cycle round loop with 8-cycle passes, about five jets must be in flight, so
the contexts hold six.

Seeder
~~~~~~

Winner-take-all never moves an axis. Every live cluster has the axis of one of the eight constituents, and no two
live clusters share one, so the seeder keeps its state by axis: whether the axis is live, the label of the cluster
that holds it (its cluster index), that cluster's P and P^2. The 28 squared distances between the axes are computed
once after the start and do not change. Pairs of axes are numbered row by row, (0, 1), (0, 2) ... (0, 7), (1, 2)
... (6, 7), and the distance units take them in that order, four at a time.

After every merge each live axis k proposes one pair: its own cluster and the cluster that holds the nearest other
live axis, by squared distance and then by the lower label. Its key is P_k^2 x d2 to that axis. An axis whose P is
0 proposes the live cluster with the lowest label other than its own, with key 0. The smallest proposal, by key,
then the lower label,
then the upper label, is the model's next merge. No proposal is below the kT distance of its own pair, since P_k is
at least min(P_k, P_n). And the lighter cluster of the pair that the model merges proposes exactly that pair at its
true distance. Its nearest axis is at that pair's distance, and among equal distances the lower label gives the
lower pair label. When the lighter cluster has P = 0, every pair of it is at kT distance 0, and its proposal is
its lowest such pair. For example, with clusters 2 (P = 5) and 6 (P = 9) at d2 = 40 as the model's next pair, axis 2
proposes (2, 6) with key 25 x 40 = 1,000, the pair's kT distance. Axis 6 proposes its nearest neighbour with
81 times that squared distance, which cannot be below 1,000, since it is at least the kT distance of its own pair.

A cluster with P of 2^16 or more holds over half of the largest possible jet P (8 x 16,383 = 131,064), so it is
heavier than all other clusters together and never the lighter of a pair. Its axis makes no proposal. Every other
P^2 is below 2^32, so a key fits 53 bits.

A merge takes five cycles. In the decision cycle the seeder takes the smallest proposal and applies the merge at
its end: the kept axis takes P = Pa + Pb and label a, and the other axis leaves. In the next cycle it squares the
new P and finds the nearest other live axis of axes 0 to 3, and a cycle later that of axes 4 to 7. Four two-stage
multipliers form the keys of axes 0 to 3 and then of axes 4 to 7, one cycle apart. The first tree cycle reduces
the proposals of axes 0 to 3 to one, all six pairs at once, and the decision compares that one with the four others,
all ten pairs at once. For timing, the selects that drive wide multiplexers (a search unit's row, a multiplier's
P^2, a proposal's own axis) are register copies, one for each unit, and the
operands of distance batches 1 to 6 are picked a cycle ahead into registers, so that a distance unit sees a 2:1
select only. The schedule, in cycles after the start cycle:

=============== =================================================================================================
Cycle           Step
=============== =================================================================================================
0               leading eight copied, first four squared distances started
0 to 6          the 28 squared distances, four a cycle, written at the end of cycles 2 to 8
0 to 8          P^2 of axes 0 to 7, one a cycle
8 and 9         first search, axes 0 to 3 (which need pairs 0 to 21 only), then axes 4 to 7
9 to 11         keys, axes 0 to 3 in cycles 9 and 10, axes 4 to 7 in cycles 10 and 11
11 and 12       tree, first decision in cycle 12
13 to 17        second merge: squares and searches, keys, decision in cycle 17
22 to 37        third to sixth decision, every five cycles
33              three-axis set, after the fifth merge
38              two-axis set, and the one-axis set that the forced seventh merge leaves
39              done
=============== =================================================================================================

The three-axis and two-axis sets are read out in ascending label order, which is not axis order once a merge has
kept the axis of the higher label (a small sort by label does it). Every jet takes the same 40 cycles, start and
done cycles counted. The seeder's axes hold from its done cycle until its next start, and it takes a start in its
done cycle.

Divider
~~~~~~~

The divider is pipelined for one issue a cycle with two quotient bits a stage, six stages for twelve bits. Two
chained 41-bit restoring steps do not fit 941 ps at SS, so each radix-4 stage compares the shifted remainder with
D, 2D and 3D in parallel (3D is formed once at the input) and has a single carry chain. One bit a stage would add
24 cycles and break the latency limit.

Clocking, reset and test
------------------------

``clk`` is the only clock. The tree starts at the ``clk`` pin on the south edge, runs a trunk to the centre and
branches to one ``clock_gate`` for each lane, the seeder, the divider, the contexts, the reduction, the scheduler
and ingest, and to the ring path, configuration and result queue, which are ungated. The contexts, the reduction
and the scheduler share one enable, each behind a gate of its own (section *RTL freeze*). A gate opens while its
unit has work or its reset copy is asserted, and the reset copies sit on the ungated branch, so a synchronous reset always reaches a
stopped unit. An engine whose ring carries only other engines' traffic runs just the ring path, the configuration
and the trunk.

The ring path's input and output stages are port registers and must sit within 5% of the period (47 ps) of the
mean clock arrival at every corner, so their branch gets delay matched to a gate level. Insertion is budgeted to
the farthest sink, the clock pins of the north banks: trunk 160 ps, gate 50 ps and local tree 110 ps, which leaves
30 ps under the 350 ps limit at SS. Clock buffers are LVT or SLVT, and clock nets route on M5 and above.

``rst_n`` is registered at the pin and each unit takes a further registered copy, so reset reaches every unit two
cycles after the pin, in step with a ring word reaching the middle stage. The ring and chain stages have no reset.
No flip-flop uses an asynchronous reset.

Flip-flops are swapped for SDFH scan cells after floorplanning and stitched by location into eight chains whose
lengths differ by at most one. SDFH has only QN, so the chains invert. Shift runs at 100 MHz in mode ``shift``,
where ``scan_en`` is 1 by case analysis, and ``scan_en`` is 0 by case analysis in mode ``func``.

Floorplan
---------

The outline is a rectangle with height 1.25 times width, sized from the first synthesis so that standard cells,
with flip-flops counted at the area of their scan cells, plus the eight SRAMs fill 54% of the core, and never
larger than the outline limit below (46,404 um2). Where 54% would need a larger die, the die stays at the limit,
with side margins as wide as the top and bottom ones (2.16 um), and the cells fill a little more of the core: the
head's netlist fills 54.27% of a 188.352 x 236.520 um core in the 192.672 x 240.840 um die. Each SRAM's LEF
footprint is 8.93 by 42 um, 3,000 um2 for the eight.

::

          north
    +--[B0|ch|B1]----------------------[B0|ch|B1]--+
    |   lane 0     seeder, contexts      lane 1     |
    |                                               |
   W| ring in ...... middle, ingest ........ out    |E
    |   result in    scheduler, divider     out     |
    |                                               |
    |   lane 2                           lane 3     |
    +--[B0|ch|B1]-------clk rst scan---[B0|ch|B1]--+
          south

Each lane's bank pair stands in a corner, flush with the north or south core edge. The two banks face each other
across a 12 um pin channel, bank 0 mirrored so that its pins face east. The north banks are also flipped top to
bottom so that their clock pins face the middle band. At three lanes the south-east pair is left out and the
seeder takes that corner. The ring and the result chain cross the middle band between the SRAM rows, with the input
stage near the west pins, the middle stage at the centre and the output stage near the east pins. SRAM halos are
2 um. Signals route on M2 to M7. The grid has M1 and M2 rails tied down from M8 and M9 straps, with supply pins on
M9.

Size
----

The first synthesis (run record *First synthesis and the lane count*) counted every unit at both lane counts. The
engine came to 193,822 cells at four lanes and 165,202 at three, about four times the 50,000 that the plan
estimated. The lanes (about 27,000 cells each) and the seeder (43,700) account for most of it. Each lane forms
twelve 11-bit squares and three pT products every cycle, and the seeder keeps a key and a nearest neighbour for
every cluster so that a merge takes about five cycles. ``LANES`` is set to 4. Three lanes would save 15% of the
cells but give a jet interval of 50 cycles against the limit of 40, and neither size comes near the estimate.

With the timing fixes of the reduction, the divider and the seeder, the synthesized engine has 194,863 cells and
16,853 flip-flops (run record *Placement after the timing fixes*). Counted at the area of their SDFH scan cells,
the standard cells take 26,536 um2 and the SRAMs 3,001 um2. At 54% utilization and a height of 1.25 times the
width, this gives a core of 208.4 by 262.4 um in a die of 213.4 by 266.8 um, with 972 rows. The middle band
between the SRAM rows holds the 178 ring and chain pins of each side in 89 pairs, one on M4 and one on M6.

With the carry-save trees inlined, sign-off's count (buffers and ties aside) was 164,028 cells, over its limit of
150,000. Synthesis now maps the 3:2 compressors of the lanes, their distance units and their multipliers to the
kit's full adder, each adder taking true or inverted inputs so that the inverters between adders cancel. The RTL
is unchanged. Sign-off's count is 146,322 cells and the standard cells take 22,750 um2 (run record *Full adders and
the fourth routed pass*). The seeder of section *Seeder* maps its distance units and key multipliers to the full
adder too, and the engine with it counts 147,218 cells (run record *A fixed-schedule seeder for four lanes*). The
rest of the seeder, the reduction and the divider keep ABC's gates, which their timing needs.

RTL freeze
----------

The RTL is frozen from the commit that adds this section, with ``LANES`` = 4 and a die of 213.408 by 266.760 um
(56,929 um2). The outline is now one of sign-off's goals (``die_area_um2``), beside the specification's limits.
From here on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit and
run record name that reason.

The first routed pass already gives one such reason. The context gate clocks 3,923 flip-flops of the contexts,
the reduction and the scheduler, and its subtree sets the insertion delay of the whole tree (run record *First
clock tree*). Splitting that gate by unit is the next RTL change, with that record as its reason.

The die of the freeze is a maximum. With the carry-save trees inlined at synthesis the standard cells take 24,739
um2, and the same sizing rule gives the second routed pass a die of 199.584 by 249.480 um (49,793 um2), within the
goal (run record *Second routed pass*). A trial of the split with ICGx2 gates, routed, brought the latest sink at SS
from 383.4 to 350.4 ps, still 0.4 ps over and on an SRAM clock pin (run record *First clock tree*, section *Context
gate split by unit (trial)*).

The one RTL change after the freeze is that split, with that record as its reason (commit 969779c): the
contexts, the reduction and the scheduler each have their own ``clock_gate`` on the shared enable of
``u_hold_context``, and ``clock_gate`` instantiates ICGx2 in place of ICGx1. The flow of the same commit gives each
SRAM a clock buffer of its own. On the third routed pass the latest sink at SS is 346.3 ps, within the limit (run
record *Third routed pass*). The die and the outline goal are unchanged.

The fourth routed pass keeps that RTL and maps full adders at synthesis (section *Size*). Its standard cells take
less area, and the same sizing rule gives a die of 192.672 by 240.840 um (46,403 um2), within the goal (run record
*Full adders and the fourth routed pass*).

The second RTL change after the freeze is in the result queue, with the bench's ``reservations`` run as its reason
(run record *Status words against reservations*). The scheduler registers its reservation, so a status word
accepted in the cycle of the choice could take the last place, and the result was then written over the oldest
word. The queue now drops that status word again when the reservation reaches a full queue, so the reservation
wins the last place, as the interface says. The RTL's assertions are also held off until each unit's reset copy
has acted, in code that synthesis never reads.

That die is now the outline's limit: at most 46,404 um2 at a height of 1.25 times the width, the die that 54%
starting utilization gives the frozen netlist. It stands among the specification's limits (``die_area_um2``) and
replaces the freeze's goal of 56,929 um2.

ECO 1: broadcast configuration
------------------------------

Release 1.1 adds one function to release 1.0, made as an ECO on the released layout. A configuration beat to
engine address 15 acts on every numbered engine of a row and travels on unchanged, so the dispatcher can set a
register in a whole row with one beat (interface specification, section *Broadcast configuration*). Release 1.0's
RTL, flow scripts and constraints stay as they are, so ``make`` still rebuilds release 1.0, and the ECO is built
beside it from release 1.0's final database.

Change
~~~~~~

In release 1.0 one signal of ``engine_config``, ``cfg_take``, made a configuration beat act and also emptied its
slot. The ECO splits it in two. ``cfg_take`` now makes the beat act when its address equals the engine number or
15. A new output, ``cfg_empty``, is asserted when the address equals the number and is not 15, and ``minke``
feeds it to the ``take`` input of ``ring_path`` in place of ``cfg_take``. Both still need a valid configuration
beat at a numbered engine out of reset. No register is added or removed, so the scan chains, the clock tree and
every register name stay as released.

The RTL change is the patch ``eco/rtl.patch``, and the model, the bench and ``design.json`` get theirs in
``eco/bench.patch``. ``make eco1-src`` applies both to a copy of the sources in ``build/eco1/src``. Every bench
run of release 1.0 runs on the copy beside the new broadcast runs (``make eco1-bench`` and ``make eco1-row``).

Method
~~~~~~

We synthesize the patched copy with release 1.0's settings and compare it with release 1.0's synthesized netlist
module by module (``eco/compare_modules.py``, which writes ``build/eco1/modules.txt``). Synthesis is not local:
the four lanes and their twelve multipliers come out different although the patch does not touch them, while an
unpatched copy gives every module as released. An equivalence check across two structures of the lanes'
multipliers and adders can leave points undecided. The reference netlist for the
equivalence check is therefore release 1.0's netlist with only ``engine_config`` and ``minke`` taken from the new
synthesis, and the comparison lists any other module that differs.

The layout is then changed by the ECO stage, in these steps:

1. ``eco/scripts/edit.tcl`` opens release 1.0's final database, finds the decode's cells and nets by name and
   adds the seven cells below, one connection per line. No tool computes the edit. Sign-off's equivalence check
   against the reference netlist proves it.
2. ``eco/scripts/place.tcl`` starts each new cell at the mean position of the cells it connects to. Final fill
   takes all free sites, so the fill and decap cells near the new cells are removed. The new cells are placed in
   the freed sites with every released cell locked, and the removed fill that they do not overlap is put back in
   its place.
3. ``eco/scripts/route.py`` routes the sixteen changed nets. A detailed router started on a routed database
   assigns tracks to all nets of the block, which amounts to a whole detailed route (run record *Second routed
   pass*, section *ECO trials on the first pass's routed database*). Every other net is therefore held as special
   wiring while the router runs. Its wire is detached and a copy of its shapes is stored as special wires, which
   the router treats as fixed metal. Afterwards the held wires and their guides are put back, and the step fails
   if any held wire differs from its state before the route. The route log keeps the router's track-assignment
   counts.
4. ``eco/scripts/fill.tcl`` runs the antenna check and fills the freed sites again, and the flow's extraction
   script writes the parasitics.
5. ``eco/scripts/timing.tcl`` times each corner in each mode in a session of its own, so that each figure comes
   from a full timing update. It reads the mode constraints that sign-off uses (``constraints/func.sdc`` and
   ``constraints/shift.sdc``, with the port budgets). The flow's placement constraints leave ``scan_en`` free and
   read -2.5 ps of hold at FF from ``scan_in[7]`` on the untouched release layout, where sign-off reads +1.0 ps,
   so a repair driven by them would add cells that the ECO does not need. Only a path that fails in this timing
   is repaired, and only by changes that keep the released cells in place.

====================================== ===================== =====================================================
Cells                                  Master                Function
====================================== ===================== =====================================================
``u_config/eco_broadcast``             AND4x1_ASAP7_75t_SL   broadcast term, the AND of address bits 143:140
``u_config/eco_address_140`` to 143    OR2x2_ASAP7_75t_SL    one after each address-compare XOR, so that each
                                                             product of the decode also acts on a broadcast beat
``u_config/eco_not_broadcast``         INVx1_ASAP7_75t_SL    inverse of the broadcast term
``u_config/eco_empty``                 AND2x2_ASAP7_75t_SL   ``cfg_empty``, which empties the slot only for a beat
                                                             to this engine alone
====================================== ===================== =====================================================

The cells are SLVT on the head's layout, where the same cells in LVT left the ring's output path at -1.2 ps at SS.
Release 1.1 was made with LVT cells (AND4x1, OR2x2, INVx1 and AND2x2 in ``_L``) at its own commit.

The ring-path mux that empties a slot keeps its cells and gets ``cfg_empty`` as its new select. The GDS is written
by release 1.0's rule, and the project's own scripts run on the ECO's final files (``make eco1-own-checks``).

The ECO level is signed off as ``minke_eco1``, with the same limits as ``minke``. Its frozen table starts from
release 1.0's final database and keeps the ports, pins, pin order, outline, clock tree and placement. Its
goals allow 11 added cells, no moved cell and 24 rerouted nets. That is the seven cells and sixteen nets of the
patch, with room for a hold repair of up to four delay cells on the ECO's own paths. ``make signoff`` builds and
signs off release 1.0 and then the ECO level from a clean checkout.

On the release build the ECO added exactly the seven cells, moved none and rerouted the sixteen nets, by
sign-off's frozen check. The route took 2 min 36 s at 6.0 GB, against 66 min at 49 GB for the block's own
detailed route, and its track assignment handled 92 wires. Setup at SS stays at +4.5 ps and hold at FF at +1.0
ps, and the paths through the new cells have at least +108 ps of setup at SS and +62 ps of hold at FF, so
nothing was repaired. The runs are in the run records *ECO 1* and *Release 1.1*.

Derivative minke_l3: three lanes
--------------------------------

The requirements accept the engine with three lanes beside four. ``minke_l3`` is the engine with ECO 1 (the
broadcast configuration of the interface specification) built with ``LANES`` = 3 and six SRAMs, under its own macro
name in every view, with its own outline, floorplan and sign-off level. It takes one jet every 5 x ceil(32/3) = 55
cycles or fewer (section *Throughput*) and returns every isolated jet after 185 cycles (section *Latency*). Clock,
modes, ports, port budgets, pin rules, clock-tree caps, idle power, SLVT share, static IR and the views' agreement
with flat timing stand exactly as for ``minke``. The derivative's files (``derivative/``) are applied to a copy of
the sources in ``build/l3/src`` after ECO 1's patch, so that ``minke`` and the ECO level are built from the same
files unchanged.

The derivative changes no unit of the RTL. Its seeder is the one of section *Seeder*, 40 cycles on every jet at
either lane count. The seeder of release 1.1, whose time depends on the data, would take the three-lane engine to
211 cycles on the longest jet that the seeder search found (run record *Worst-case latency and the derivative's
seeder*).

What the derivative changes:

* the top's name and ``LANES`` = 3, in the RTL, the bench, the file list and the flow's settings;
* the floorplan: lane 2's bank pair in the south-west corner, no south-east pair, and the seeder's cells held in a
  region over that corner for global placement only (section *Floorplan*); the die follows the sizing rule of
  section *Size* from the synthesized netlist, and the floorplan check holds these rules;
* the repairs may size the SDFH scan cells (drives 1 to 4, one footprint height, the same pins);
* the repair at global route works on the worst fifth of the violating endpoints and skips its last phase;
* the ECO stage repairs hold in sign-off's modes ``func`` and ``shift`` by Vt swaps, one round a session, each
  session starting from a full timing update with the mode's constraints and port budgets;
* the bench's latency and interval records, which are the derivative's own
  (``tests/cases/latency_minke_l3.mem`` and ``interval_minke_l3.mem``).
