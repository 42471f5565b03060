ECO 1: broadcast configuration
==============================

ECO 1 adds the broadcast address to the configuration decode (interface, section *Broadcast configuration*) as a
functional change on release 1.0's final database. This record gives the ECO's runs on the release build
(``/var/cache/rel-build-1.1``, the clean build of fbd1539 in run record *Release 1.0*): the synthesis of the
patched copy and its module comparison, the five steps of the ECO stage, the timing before and after, and the
sign-off of the ECO level. The targets are ``make eco1-synth``, ``eco1-final``, ``eco1-timing``, ``eco1-gds`` and
``eco1-signoff`` in ``eco/eco.mk``.

Synthesis and the reference netlist
-----------------------------------

The patched copy was synthesized with release 1.0's settings (hierarchical, one module per unit instance) in 401 s
at 0.80 GB, and ``eco/compare_modules.py`` compared it with release 1.0's netlist module by module, with the
source-line attributes left out, since they name the copy's files.

.. code-block:: text

   modules: 115 in release 1.0, 115 after the patch, 18 differ
   \engine_config$minke.u_config                     differs: 429 cells, 396 after the patch
   minke                                             differs: 23 cells, 23 after the patch
   \lane$minke.g_lane[0].u_lane                      differs: 9066 cells, 9066 after the patch
   \lane$minke.g_lane[1].u_lane                      differs: 9282 cells, 9265 after the patch
   \pt_multiplier$minke.g_lane[0].u_lane.g_product[0].u_multiplier   differs: 1321 cells, 1352 after the patch
   (the other two lanes and ten multipliers alike; the seeder, divider, reduction and the rest equal)

The four lanes and twelve multipliers changed although the patch does not touch them. To see whether the copy's
file paths caused that, we synthesized an unpatched copy in the same kind of folder: every one of its 115 modules
equals release 1.0's. So synthesis is not local here, as we expected, and the reference netlist for the
equivalence check (``build/eco1/reference.v``) is release 1.0's netlist with only ``engine_config`` and ``minke``
from the patched synthesis.

The edit
--------

In release 1.0 the decode compares each address bit with the engine number in one XOR (``u_config/_398_`` to
``_401_``, bits 142, 141, 143 and 140), and every product of the configuration decode reads those four nets. The
edit (``eco/scripts/edit.tcl``) puts an OR with the broadcast term after each XOR, so every product that acted on an
own-address beat also acts on a broadcast beat, and ``cfg_take`` becomes the act term. The take OR ``_15_`` keeps
its cells and gets a new input, ``cfg_empty``, which is ``cfg_take`` without the broadcast term.

========================== ================== ================================================================
Cell                       Type               Connections
========================== ================== ================================================================
u_config/eco_broadcast     AND4x1_ASAP7_75t_L ring_mid[143:140] to ``u_config/broadcast``
u_config/eco_not_broadcast INVx1_ASAP7_75t_L  ``u_config/broadcast`` to ``u_config/not_broadcast``
u_config/eco_address_14x   OR2x2_ASAP7_75t_L  the XOR's output and ``u_config/broadcast`` to the XOR's old net
u_config/eco_empty         AND2x2_ASAP7_75t_L ``cfg_take`` and ``u_config/not_broadcast`` to ``cfg_empty``
========================== ================== ================================================================

.. image:: ../doc/images/eco1.png
   :width: 600
   :alt: the seven ECO cells in red among the released cells, with the sixteen rerouted nets

The picture (``make eco1-picture``, from this build's ECO database) shows the window from 39.0 to 50.5 um by 73.0
to 80.0 um: the seven cells in red, released cells in grey, fill in light grey, and the routed nets on M2 (light
blue), M3 (blue) and M4 (green).

Sixteen nets changed pins and lost their wires: the four ``ring_mid`` bits, the four XOR outputs, the four nets
that the ORs now drive, ``u_config/broadcast``, ``u_config/not_broadcast``, ``cfg_take`` and ``cfg_empty``.

Placement
---------

Final fill takes every free site (review finding E6). The placement step removed the 85 fill and decap cells in a
window of 4.6 by 3.2 um around the new cells' starting places, placed the seven cells with every other cell locked
(the largest move 1.42 um from its start), and put back the 75 fill cells that the new cells do not overlap, with
their names and places. The other ten sites were filled after routing by 12 new fill and decap cells.

Route
-----

A plain incremental round on the final database does not stay local (review finding E1): in the trial of run
record *Slew resize in the ECO stage* the detailed router assigned tracks to every wire of the block. We took the
other way. The route step (``eco/scripts/route.py``) holds every other net as special wiring, a copy of its own
wires and vias that the router takes as fixed metal, routes the sixteen nets by global and detailed routing, and
then removes the copies and compares every held net's wire with the one it had before.

It took four runs to get there, each stopped by a check of the step or by the router:

* The router read the release's global-route guides of every net from the database and stopped on the held ones
  (``DRT-0218 Guide is not connected to design``). The held nets' guides are now set aside and put back.
* The router's writer then crashed (signal 11 in ``dbITerm::setAccessPoint``) on the access points that the
  release's detailed route had left in the database. The step now clears them before routing, so the ECO's
  database holds access points for the pins of the sixteen nets only. They are router data, not layout.
* The next run routed, but the held nets came back without wires: the writer clears the wires of special nets.
  The comparison stopped on the first held net with no wire (a Python error rather than its own message), and
  the step failed. Each held net's wire is now detached while the router runs, and a held net with no wire now
  counts as changed.
* The fourth run passed.

.. code-block:: text

   eco route: 177368 nets held as special wiring, 1381506 boxes and 1768385 vias
   [INFO GRT-0014] Routed nets: 16
   [INFO DRT-0184] Done with 57 vertical wires in 7 frboxes and 35 horizontal wires in 9 frboxes.
   [INFO DRT-0186] Done with 10 vertical wires in 7 frboxes and 20 horizontal wires in 9 frboxes.
   [INFO DRT-0199]   Number of violations = 10.      (iterations 0, 1, 2: 10, 5, 0)
   eco route: 0 held nets changed, 0 changed nets unrouted
   route: 155.59 s, 6022184 kB peak

The track assignment handled 92 wires in its first pass, against about 1.29 million when the router is started
on the whole block. Pin access, for the pins of the sixteen nets, took seconds. The round took 2 min 36 s at
6.0 GB, where the block's own detailed route took 66 min at 49.0 GB.

Fill, antennas and extraction
-----------------------------

``check_antennas`` found no violation (the kit's LEF carries no antenna values, so none is judged, as in the
flow), so no diode was placed. The fill step placed 12 fill and decap cells, and extraction took 78 s.

Timing
------

Every corner and mode was timed in a session of its own with sign-off's mode constraints and port budgets
(``constraints/func.sdc`` and ``shift.sdc``, ``eco/scripts/timing.tcl``), so each figure comes from a full timing
update (review finding E2). The same script timed release 1.0's database. No path fails, so nothing was repaired.

=========== ============== ================ =================
Mode        Check          Release 1.0 (ps) After ECO 1 (ps)
=========== ============== ================ =================
func        setup SS       +4.53            +4.53
func        setup TT       +247.09          +247.23
func        setup FF       +329.46          +329.46
func        hold SS        +18.93           +20.77
func        hold TT        +9.14            +9.14
func        hold FF        +0.97            +0.97
shift       setup SS       +9141.45         +9135.36
shift       hold SS        +34.62           +34.62
shift       hold TT        +20.40           +20.40
shift       hold FF        +9.56            +9.56
=========== ============== ================ =================

The ECO's own paths are far from binding. Through the decode to the take OR, setup at SS went from +163.0 ps
(through ``_406_``) to +108.3 ps, and the worst path through ``_15_`` from +82.5 to +76.4 ps, since the four
``ring_mid`` nets carry one more load each. The least hold slack through a new cell at FF is +61.8 ps (through
``eco_address_142`` to ``u_config/request``).

Bench and model
---------------

On the patched copy every bench run of release 1.0 passes, with five new runs folded into the twelve entries of
``design.json`` (``broadcast``, ``broadcast_jet``, ``broadcast_reset``, ``broadcast_full`` and
``broadcast_numbers``), and the row bench has a ``broadcast`` run at four seeds (``make eco1-row``). The
pass-through run keeps its random configuration beats to address 15, three of them at seed 1. ``make
eco1-model-check`` ends MODEL PASS. ``make eco1-bench-faults`` plants two faults in the patched
``engine_config`` (a broadcast beat emptied, a broadcast beat ignored): every new run passes without them and
fails under each of them with its own message, the row run at every seed. It took 14 min 54 s beside a detailed
route, which is why it stays out of CI.

Sign-off's function checks on the patched copy (``/var/cache/rel-build-1.1/signoff/eco1-bench``, with the bench
of commit f355a1b) passed design, bench and coverage (99.26% of lines, 98.89% of branches) and missed the mutant
bar by one:

.. code-block:: text

   mutants all      83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   mutants control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   23,all,survived,,"rtl/minke.sv:277: u_scheduler.wr_en[0] inverted in 'rd_en || axes_load || wr_en[lane]',
                     in the logic of g_lane[2].u_hold_lane.activity"

The patch changed the text of the take term in ``minke.sv``, and the draw, which follows each expression's text,
moved one mutant from there to lane 2's clock-gate activity. That mutant only keeps the lane's gate open longer.
Planted by hand, it passes every bench run and fails only the project's gate monitor (``make gate-monitor``),
which reaches inside the engine and so cannot be sign-off's bench. The other four survivors are release 1.0's
(cluster 0 is never merged away, the reduction's second buffer entry is never loaded at four lanes, and a hold
count and a test enable that only cost power). No port-level test was found for any of them, so the item stays
in ``signoff/pending`` with this figure, and the design is left as it is.

The mutant check's proof logs of the release run (``mutants/proofs/proof0.log`` to ``proof23.log`` of the ECO
level's ``--release`` run) are empty for all five survivors: each proof stopped at its 20-second CPU limit.
Three of them (18, 22, 23) reach no output once the clock gates are set aside, which is the case that the check
means to replace by proof, so the pending row's reason now starts with 'tool:'. ``make eco1-gate-survivors``,
run once in the development build at commit 0a6b665, planted survivors 22 and 23 as source edits, and the
clock-gate monitor failed the idle run under each and passed it unplanted; under survivor 18 the run passed
(9 min 37 s with two jobs, four Verilator builds):

.. code-block:: text

   ERROR cycle 1169: the clock gate minke_tb.dut.g_lane[2].u_gate_lane.u_cell.u_edge_monitor passed 1151 edges
   while the ring carried only another engine's jets
   ERROR cycle 1169: the clock gate minke_tb.dut.g_lane[3].u_gate_lane.u_cell.u_edge_monitor passed 1151 edges
   while the ring carried only another engine's jets
   eco1-gate-survivors: under divider_hold the idle run ends BENCH PASS (not judged)

Own scripts on the ECO database
-------------------------------

``make eco1-own-checks`` on this build passed every script in 29 min 49 s: clock tree (mean insertion at SS
313.1 ps), SLVT share, four-state (711 cycles), scan shift, idle power (7.64%), the views (insertion 237.1,
192.7 and 170.0 ps) and the row of three against them (5,508 arcs and connections within 5 ps of flat timing,
hold at the row's ports +6.27 ps at FF). Each figure equals release 1.0's.

Sign-off of the ECO level
-------------------------

Sign-off's frozen check against release 1.0's final database, in the first trial on this build:

.. code-block:: text

   cells_added=7 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16
   ports, pins, pin_order, outline, clock_tree, placement: 0 changes

The fill cells that made way are not counted by the check (a first trial listed the ten under ``except`` and
failed on names that match no change, so the list went).

The trial of every check but the function group (``/var/cache/rel-build-1.1/signoff/eco1-layout``) passed 22
checks, equiv and rtl among them, with antenna N/A (the kit has no antenna rules). Goals were not judged, since
they need the bench's figures. Its figures against release 1.0's: cell area 22,856.69 um2 (+0.58), wire
951,617 um (+20.5) and 1,768,527 vias (+66), power 105.35 mW, setup +4.529 ps at SS and hold +0.972 ps at FF,
as before. The whole sign-off of the ECO level is in run record *Release 1.1*.
