Full adders and the fourth routed pass
======================================

Sign-off's size check failed on the third pass: 164,028 synthesized cells (buffers and ties aside) against
150,000 (record *Third routed pass*). The RTL is frozen (specification, section *RTL freeze*), so this pass changes
synthesis only. The RTL is that of commit 969779c, as in the third pass.

Most of the engine is carry-save arithmetic: the third pass's netlist holds 10,134 MAJx2 and 23,405 XOR and XNOR
cells, and ABC builds each 3:2 compressor from a majority gate and two XOR gates. The kit has a full adder (FAx1)
that does it in one cell, with both outputs inverted. The first synthesis tried the platform's own adder map and
dropped it for its timing (record *First synthesis and the lane count*). This record tries a map of our own.

Synthesis trials
----------------

All trials ran the flow's synthesis at commit 969779c's RTL, with ``make synth`` in their own build folders. Cells
are sign-off's count (buffers and ties aside), counted from each netlist with the same rule. The trials without
polarity were run to count them; their build folders were removed after counting (their make logs stay beside
them in build/).

=============================================== ========== ========== ========== =========== =====================
Synthesis                                       Cells      All cells  Area (um2) FAx1        Build folder
=============================================== ========== ========== ========== =========== =====================
third pass: ABC's gates, no adder map           164,028    177,414    24,740     0           build/flow
platform's adder map (``ADDER_MAP_FILE``)       152,510    162,246    21,580     6,772, and  build/syn-fa (removed)
                                                                                 11,764
                                                                                 HAxp5
full adders only, every module                  151,075    162,597    22,665     6,772       build/syn-fa1
                                                                                             (removed)
full adders only, seeder left out               151,809    163,411    22,870     5,675       build/syn-fa2
                                                                                             (removed)
with polarity, every module                     146,497    158,714    22,766     6,772       build/syn-p1
with polarity, seeder left out                  148,864    161,168    23,033     5,675       build/syn-p2
with polarity, lanes, distance units and        146,322    158,460    22,750     5,576       build/flow-fa
multipliers only (this pass)
=============================================== ========== ========== ========== =========== =====================

Each full adder mapped as it stands costs two inverters, because its outputs are inverted: the full adders only
trial holds 25,413 INVx1 against the third pass's 17,632, and 6,718 of them sit between one adder's output and
other adders' inputs alone. The adder is self-dual: with all three inputs inverted it gives both outputs true. So
an adder can either take its inputs as they are and be followed by inverters (polarity 0), or be preceded by
inverters and give true outputs (polarity 1), and an inverter pair between two adders cancels.

``flow/scripts/synth.tcl`` wraps the flow's own synthesis script and, ahead of flip-flop mapping, runs Yosys's
``extract_fa -fa`` on the modules that ``FULL_ADDER_MODULES`` selects. ``flow/scripts/adder_polarity.py`` then
reads the design and picks each adder's polarity: first in topological order, then single flips while any lowers
the count of inverters between adders (an inverter at the edge of a tree, which ABC can often take into the logic
around it, counts a quarter). ``flow/yosys/full_adders.v`` maps each adder to FAx1 at its polarity and leaves an
adder with a constant input to ABC. In this pass's synthesis 5,576 adders were extracted, with 5,392 inputs fed by
other adders; at polarity 0 all of those would need an inverter, and the chosen polarities leave 564, with 1,904
adders at polarity 1 (build/flow-fa/reports/full_adder_polarity.txt). A distance unit's tree goes from 108 inverters
to 15, a multiplier's from 158 to 17, and the 178 in each lane to none.

``make adder-polarity`` maps two carry-save trees of the engine's own module (tests/cases/adder_tree_top.sv, one
with constant rows) in the same way and proves the result equal to the RTL with Yosys's SAT solver: 103 adders, 44
of them at polarity 1, leave 27 inverters, and the proof holds. ``make adder-polarity-fault`` drops the input
inverters of the polarity-1 adders from the map, and the proof fails, as it must. Both run in CI. On the engine,
sign-off's ``rtl`` and ``equiv`` checks prove the netlists.

The same wrapper with an empty selection gives the third pass's netlist byte for byte (build/syn-p0). Modules
outside the selection still came out of synthesis a little differently once the adder step ran (``jet_context``
4,083 to 4,417 cells, ``pass_reduce`` 14,971 to 14,607), for a reason that was not found.

Timing of the trials
--------------------

Timed at SS on each synthesized netlist in its floorplan database, with the ``func`` constraints, ideal clocks and
no wires (setup slack in ps, worst per unit; TNS over all endpoints):

============================== ============ =================== ===================
Unit                           third pass   polarity, every     polarity, seeder
                                            module (syn-p1)     left out (syn-p2)
============================== ============ =================== ===================
seeder's pair distances        -196.7       -183.4              -130.7
seeder, other registers        +122.3       -82.5               +133.0
lanes' own registers           +298.1       -51.8               -51.8
distance units                 +325.7       +92.4               +92.4
scheduler                      +235.0       +117.2              +237.0
reduction                      +304.7       +221.5              +221.5
divider                        +323.0       +215.3              +215.3
TNS                            -10,790      -19,969             -8,657
============================== ============ =================== ===================

The full adder is slow under load: FAx1 has one drive strength, and its sum output took 145.6 ps into a fanout of
five on the worst lane path of syn-p2, where ABC's gates are sized and buffered. The seeder, whose pair-distance
paths set the clock, and the key multiplier that feeds its registers lose most.

Placed with repair (the flow's placement stage), setup at SS and hold at FF:

=============================================== ============ ============ ============ ============
Synthesis                                       Setup        Hold         Area (um2)   SLVT share
=============================================== ============ ============ ============ ============
third pass                                      +0.4 ps      +4.6 ps      26,899       31.41%
with polarity, every module (build/syn-p1)      -24.4 ps     +4.3 ps      24,957       not counted
                                                (TNS -925.7)
with polarity, seeder left out (build/syn-p2)   -0.8 ps      +4.4 ps      25,240       26.46%
                                                (TNS -0.9)
this pass (build/flow-fa)                       -2.5 ps      +4.4 ps      24,929       26.48%
                                                (TNS -10.4)
=============================================== ============ ============ ============ ============

The seeder stays out, since with it placement ended 24 ps short. The reduction and the divider stay out as well:
with their adders mapped (syn-p2) the reduction grew from 14,971 to 17,109 cells, and the divider's 12 stages had
3 adders each to gain. The lanes, their distance units and their multipliers give 146,322 cells, 2.5% under the
limit, and placement ends within 2.5 ps of met, with five points of SLVT share in hand for the ECO stage.

The fourth routed pass
----------------------

This pass's synthesis taken to the GDS in a clean build folder (build/flow-fa, moved to build/flow once the GDS was
written; the third pass's folder is kept as build/flow-pass3), with ``make gds`` at this commit's flow, 8 threads
(12 for the detailed route). The whole make took 94 minutes. Sign-off's size check, run on the synthesized netlist
alone with a copy of the configuration that pointed at build/flow-fa (not committed; build/so-size-fa), counted
146,322 cells and passed.

================================ ================= ============ ========== ========== ==========================
Stage                            Setup at SS       Hold at FF   Area       Time       Notes
================================ ================= ============ ========== ========== ==========================
synthesis                        \-                \-           22,750 um2 about 8    158,460 cells, 16,695
                                                                           minutes    flops, 5,576 FAx1
floorplan                        \-                \-           \-         12 s       die 192.672 x 240.840 um,
                                                                                      876 rows; 222 TIELO and
                                                                                      75 TIEHI cells
placement with repair            -2.5 ps (TNS      +4.4 ps      24,929 um2 546 s      398 buffers for setup,
                                 -10.4 ps)                                            1,112 hold buffers
clock tree with repair           -1.4 ps (TNS      +8.5 ps      26,009 um2 544 s      8 SRAM buffers, 7,487 hold
                                 -2.6 ps)                                             buffers
global route, before repair      -49.1 ps (TNS     -6.6 ps      \-         \-         1,239,923 um, no overflow
                                 -16.62 ns)
global route, after repair       -0.2 ps (TNS      +8.0 ps      26,120 um2 918 s      1 far clock pin buffered
                                 -0.2 ps)                                             (u_ingest, 51.7 um); 430
                                                                                      slew misses at 256 ps: 445
                                                                                      buffers in 226 nets; 519
                                                                                      buffers for setup, 57 for
                                                                                      hold
================================ ================= ============ ========== ========== ==========================

(Placement parasitics up to the tree, global-route parasitics after it; the timer's own figures from each
stage's log.) The slew repair at global route had four times as many pins to mend as in the third pass (430
against 95): FAx1 has a single drive strength, and its outputs are slow into long wires.

The detailed route converged in its ninth pass, in 46 minutes at 12 threads, and peaked at 49.0 GB (with the swap
file in use):

.. code-block:: text

   markers after each pass: 47609, 8395, 6047, 185, 9, 4, 1, 1, 0
   Total wire length = 956477 um.
   Total number of vias = 1774106.
   [INFO ANT-0002] Found 0 net violations.

The ECO stage, on the routed database extracted per corner:

.. code-block:: text

   before: setup at SS: WNS -18.2 ps, TNS -469.9 ps; hold at FF: WNS 1.5 ps, TNS 0.0 ps
   vt_repair_setup: round 1, 102 paths below the target, 252 cells to SLVT; WNS 5.3 ps, TNS 0.0 ps
   vt_repair_hold: round 1, 1 paths below the target, 1 cells slowed; hold WNS 4.2 ps, TNS 0.0 ps
   vt_recover: 173473 logic cells, 44943 SLVT (25.91%); 0 to swap for 31.0%
   vt_repair_slew: 0 drivers swapped, 0 pins still over the limit at slow
   after: setup at SS: WNS 5.3 ps, TNS 0.0 ps; hold at FF: WNS 4.2 ps, TNS 0.0 ps

The final stage placed 190,553 fill cells, and its timer read the same slack. Stage times: global route 918 s,
detailed route 2,743 s, ECO 193 s, final 188 s.

``make clock-tree`` on the final database with its SPEF, 5% derate (ps):

====== ====== ====== ====== ====== ==========
Corner Max    Mean   Min    Skew   Verdict
====== ====== ====== ====== ====== ==========
SS     336.5  309.3  275.1  61.4   passes
TT     261.7  238.9  210.4  51.3   passes
FF     225.6  203.1  177.4  48.2   passes
====== ====== ====== ====== ====== ==========

.. code-block:: text

   latest sinks at SS (ps):
        336.5  u_ingest/wr_data[109]$_DFF_P_/CLK
        334.2  g_lane[2].u_lane/seed_data[12]$_DFFE_PP_/CLK
   earliest sink (ps):
        275.1  g_lane[3].u_lane/pass_last[1]$_DFF_P_/CLK

The smaller die brought the latest sink at SS from 346.3 to 336.5 ps (13.5 ps under the limit, where the third pass
had 3.7). The latest sink is now the register that the global-route stage buffered for its distance from the tree.

Sign-off on this database
-------------------------

The whole sign-off run (``signoff run signoff/minke.toml --record -j 10``, 1,627 s) on build/flow, with the pending
list of the commit that adds this record (the size row taken out), which wrote runs/signoff.csv:

.. code-block:: text

   PASS  size         146,322 cells (at most 150,000), buffers and ties aside
   OPEN  mutants      1 of 2 items passed        25 of 30 (83.3%), 19 of 20
   PASS  slack, electrical, clocks, rtl, equiv, gatesim, ir, drc, lvs, power, routing and the rest (27 passed)
   SIGNOFF OPEN minke (not signed off): 27 passed; open: mutants

================ ============ ============ ============ ============ ============ ============
Mode             Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
================ ============ ============ ============ ============ ============ ============
func             +5.3 ps      +248.8 ps    +330.6 ps    +23.7 ps     +13.5 ps     +4.2 ps
shift            +9,064.3 ps  +9,307.8 ps  +9,389.6 ps  +23.7 ps     +13.5 ps     +4.2 ps
================ ============ ============ ============ ============ ============ ============

TNS is 0 at every corner in both modes. Other figures of the run: slew at SS 289.8 ps at worst (0 pins over 320),
clock slew at TT 25.7 ps, port skew 26.9 ps at SS (limit 47), IR drop 1.14% (8.0 mV) on VDD and 1.21% (8.5 mV) on
VSS, 105.3 mW over the workload, DRC 0 on the 100 of 500 windows that the deck ran on (46,358 markers in the 16
rules that stock blocks break, not judged), LVS as a trace of metal and vias with 0 shorts and 0 of 178,594 nets
open, wire length 9.5648e+05 um by its own count. The rtl check proved all but 12 of 50,385 compare points, which rest on 20,000 random
cycles, as on the third pass. The mutant check drew the same 30 as before, with the same five survivors, since the
RTL is unchanged.

Views, row and own checks
-------------------------

``make -k own-checks`` on the same database, beside the sign-off run (42 minutes), all passing:

* views: mean insertion 236.5, 191.5 and 168.5 ps at SS, TT and FF (doc/integration.rst);
* row of three: all 5,508 arcs and connections within 5 ps of flat timing (worst 1.37 ps); setup at SS +571.1 ps
  between engines and +230.2 ps at the row's ports, hold at FF +51.1 ps between engines and +7.05 ps at the ports
  (0.16 ps on the third pass);
* clock tree: the table above;
* scan shift: 8 chains of 2,086 to 2,087 flip-flops, every bit out checked;
* four-state run: no unknown control output in 711 cycles;
* idle power: 7.61% of the workload's standard-cell power (7.41% on the third pass);
* SLVT share: 26.58% of 173,473 standard cells (31.16% on the third pass).

What this pass leaves
---------------------

* Size passes with 3,678 cells (2.5%) to spare. The count moves by some hundreds of cells between syntheses of
  unchanged modules (section *Synthesis trials*), so that margin is not large.
* Setup at SS is +5.3 ps after 252 SLVT swaps; before the ECO stage the routed database read -18.2 ps. The seeder
  still sets the clock.
* Hold at FF is +4.2 ps inside the engine. The row of three did not show the 4 to 6 ps by which hold inside a block
  has read worse in a flat top elsewhere, but that margin is thin.
* Only the mutant check stays open, on its 'tool:' row. (Closed later on this database: see *The latency record
  and sign-off*.)

The latency record and sign-off
-------------------------------

The mutant check's survivor at ``kt_seeder.sv:508`` (the seeder's retry flag never set) changes only the cycle in
which the seeder finishes. The bench's ``latency`` run now compares each of its eight isolated jets' latencies
with a record of the frozen RTL in ``tests/cases`` (doc/verification.rst, sections *Limits of the bench* and
*Surviving mutants*). ``make latency-record`` wrote it from RTL 969779c: 175, 175, 178, 182, 175, 175, 178 and 178
cycles at four lanes, 187 to 194 at three. The RTL, the flow and the database are unchanged.

* ``signoff run signoff/minke.toml --only mutants -j 12 --out build/so-mut4`` (231 s) drew the same 30 and 20
  mutants and caught 26 of 30 and 19 of 20. The record catches the seeder mutant, where full jet 0 leaves after 181
  cycles against 182. The check passes, so the mutant row was taken out of ``signoff/pending``. That left no row,
  and the file was removed.
* ``make latency-fault`` adds one cycle to full jet 0 in a copy of the record, and the run fails as it must.
* The whole run, ``signoff run signoff/minke.toml --record -j 10`` (1,934 s), used the fourth pass's final
  database (build/flow) with the bench and the empty pending list of the commit that adds this section. It
  ended **SIGNOFF PASS**: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
  to judge. Every figure in runs/signoff.csv is the same as in the run above, so the file did not change.
* ``signoff run signoff/minke.toml --release -j 8 --out build/so-release`` (1,941 s), on the same database at commit
  0b0e264, ended **SIGNOFF PASS** with 29 checks passed. Record compared all 21 of its items with
  runs/signoff.csv and passed; frozen, antenna, rebuilt, levels and faults had nothing to judge.
* The open survivors are as follows. Two change only a clock gate (``enable_hold.sv:19`` and ``clock_gate.sv:11``),
  and ``make gate-monitor`` catches both. Two are not reachable (``kt_seeder.sv:60``, ``pass_reduce.sv:106``). The
  last, ``kt_seeder.sv:416`` in the control draw, is not visible.


Worst paths
-----------

The tables give the five worst setup paths at SS and the five worst hold paths at FF in the ``func`` mode of the
whole sign-off run above (``--record -j 10``, commit bfbd225, the fourth pass's database), as sign-off's timer
printed them in timing/func/SS/setup.rpt and timing/func/FF/hold.rpt. The delays are the three largest stages of
each data path. ``scripts/worst_paths.py REPORT`` writes each table from its report.

Setup at SS:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Slack (ps)
     - Largest delays (ps)
   * - ``u_seeder/search_select[0]$_DFF_P_``
     - ``u_seeder/cluster_partner[14]$_DFFE_PP_``
     - u_seeder
     - +5.3
     - 76.2 ``search_select[0]`` QN (SDFHx1, LVT), 64.1 OA211x2, 63.7 BUFx4f
   * - ``u_seeder/bank_select[3]$_SDFF_PP0_``
     - ``u_seeder/closer[100]$_DFFE_PP_``
     - u_seeder
     - +5.9
     - 74.1 BUFx2, 68.5 ``bank_select[3]`` QN (SDFHx1, LVT), 66.8 MAJx2
   * - ``u_seeder/cluster_partner[2]$_DFFE_PP_``
     - ``u_seeder/half_tree_value[51]$_DFF_P_``
     - u_seeder
     - +6.4
     - 69.4 ``cluster_partner[2]`` QN (SDFHx1, LVT), 64.1 OR4x2, 51.0 OA211x2
   * - ``u_seeder/cluster_partner[12]$_DFFE_PP_``
     - ``u_seeder/half_tree_value[100]$_DFF_P_``
     - u_seeder
     - +6.4
     - 99.7 ``cluster_partner[12]`` QN (SDFHx1, LVT), 67.9 AO32x1, 60.8 INVx1
   * - ``u_seeder/bank_select[1]$_SDFF_PP0_``
     - ``u_seeder/tied[51]$_DFFE_PP_``
     - u_seeder
     - +6.6
     - 94.9 AND5x1, 59.9 OA222x2, 58.5 BUFx2

Hold at FF:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Slack (ps)
     - Largest delays (ps)
   * - ``u_scheduler/wr_data[62]$_DFF_P_``
     - ``u_seeder/fresh_key[11]$_DFFE_PP_``
     - u_scheduler to u_seeder
     - +4.2
     - 38.3 ``wr_data[62]`` QN (SDFHx1), 0.9 wire to SI
   * - ``u_seeder/tied[14]$_DFFE_PP_``
     - ``u_seeder/tied[161]$_DFFE_PP_``
     - u_seeder
     - +5.8
     - 32.6 ``tied[14]`` QN (SDFHx1, SLVT), 0.6 wire to SI
   * - ``g_lane[3].u_lane/g_bank[0].u_bank/address[0]$_DFF_P_``
     - ``g_lane[3].u_lane/g_bank[1].u_bank/write_data[33]$_DFF_P_``
     - ``g_lane[3].u_lane``
     - +6.0
     - 30.0 ``address[0]`` QN (SDFHx1), 0.1 wire to SI
   * - ``g_lane[3].u_lane/g_bank[1].u_bank/write_data[23]$_DFF_P_``
     - ``g_lane[3].u_lane/g_bank[0].u_bank/write_data[22]$_DFF_P_``
     - ``g_lane[3].u_lane``
     - +6.4
     - 31.0 ``write_data[23]`` QN (SDFHx1), 0.2 wire to SI
   * - ``g_lane[3].u_lane/g_bank[0].u_bank/write_data[32]$_DFF_P_``
     - ``g_lane[3].u_lane/g_bank[1].u_bank/write_data[31]$_DFF_P_``
     - ``g_lane[3].u_lane``
     - +7.0
     - 30.7 ``write_data[32]`` QN (SDFHx1), 0.2 wire to SI

All five hold paths are scan hops, a flip-flop's QN straight into its neighbour's SI with no cell between, which
the ``func`` mode times because only ``scan_en`` is held by case analysis. The margin is the flip-flop's
clock-to-output against the skew between the two leaves, so a delay cell on the hops under 10 ps would add
margin without touching a functional path.

All five setup paths lie in the seeder. The worst one spends 854 ps between the clock pin and D: 76 ps in the
launching flip-flop, 224 ps in four buffers that carry ``search_select[0]`` to 19, then 10 and 10 loads, 276 ps in
the nearest-cluster search (``u_nearest``), and 278 ps in the select logic into ``cluster_partner``. For setup
margin in the seeder we would try, in this order:

* A copy of ``search_select`` and ``bank_select`` for each group of their loads, which takes two of the four
  buffer levels out of the worst path (about 110 ps). It is an RTL change, with this table as its reason.
* SLVT flip-flops where these paths start. The ECO stage swaps only logic cells, and the seeder's launching
  SDFHx1 cells are LVT, with 69 to 100 ps from clock to QN at SS.
* A placement region that keeps ``u_nearest`` next to the ``cluster_partner`` and ``closer`` registers.
