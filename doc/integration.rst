Hand-off views
==============

The engine goes to chip integration as the hard macro ``minke``, 192.672 by 240.840 um, with the files in the table
below. Release 1.1 (commit f355a1b) is release 1.0 with ECO 1, the broadcast configuration, made on release 1.0's
routed layout: seven cells beside the configuration decode and sixteen rerouted nets, with every released cell,
pin and clock-tree cell where it was (run record *ECO 1*). Its views come from the ECO's final database in the
clean build of run record *Release 1.1*, and their figures below are that build's, which equal release 1.0's.
``make views`` writes all of them from one database, by default the final one (``VIEWS_DB`` names another, and
the GDS is then left out), into ``build/views``; ``make eco1-own-checks`` runs it in the patched copy on the ECO's
database. ``make row`` then places three abstracts side by side, as in a row of the chip, and times that row once
from the Liberty views and once flat from the netlist and the parasitics.

=========================== ===========================================================================
File                        Contents
=========================== ===========================================================================
``minke.gds``               the layout, a copy of the flow's ``6_final.gds``
``minke.lef``               abstract: size, pins and obstructions, written by ``write_abstract_lef``
``minke_ss.lib``            timing view at SS (0.63 V, 100 C), the one to close setup with
``minke_tt.lib``            timing view at TT
``minke_ff.lib``            timing view at FF, the one to close hold with
``minke.v``                 netlist, without taps and fillers
``minke.spef``              parasitics, extracted by OpenRCX with the platform's ``rcx_patterns.rules``
``minke.sdc``               the constraints of mode ``func``, with the port budgets
``minke.pins``              pin order: one line per pin with its side, layer and offset along the edge
``input_slew_<corner>.sdc`` the input slews that the views' setup and hold constraints assume
=========================== ===========================================================================

Pins
----

The ring and the result chain cross the macro in the middle band between the SRAM rows. Each west input
``ring_in[k]`` or ``res_in[k]`` faces its east output ``ring_out[k]`` or ``res_out[k]`` on the same layer (M4 or
M6, alternating in pairs) at the same offset, so the pins of two engines placed edge to edge meet without a wire.
The 19 pins of the clock, reset and scan sit on the south edge on M5, with ``clk`` in the middle.
``scripts/check_lef_pins.py`` checks the abstract for exactly this (layer, offset and order of every pair, and the
south pins), and ``make views-fault`` shows that it fails when one east pin is moved by one pair pitch.

The pin-order file lists the west pins from south to north, then the east pins, then the south pins from west to
east. A line reads, for example::

    ring_in[0]     west  M6     78.672

Liberty views
-------------

The views are written by OpenSTA's ``write_timing_model``, one corner per session: with several corners loaded,
the fast view was given the slow corner's clock-to-output delays. The SRAM has a typical view only, so every view
times it at typical, derated by 10% for setup and hold as in the sign-off constraints. Figures that rest on it are
estimates.

The views are written from ``constraints/views.sdc``: the clock, its uncertainty and the derates of mode ``func``
with ``scan_en`` held at 0, the clock propagated, and no driving cell, because ``write_timing_model`` adds the clock
port's driving cell to every arc. Port budgets would make no difference, since the tool sets port delays aside.
Each arc counts from the clock edge at the ``clk`` pin, so the tree's insertion delay is inside the arcs.

``flow/scripts/views_model.tcl`` corrects three things that ``write_timing_model`` leaves out.

OCV derates
  The tool sets the derates aside, so its constraints are nominal while flat timing applies 5% OCV (10% on the
  SRAM). Every setup and hold constraint is measured again with the derates and written over the tool's value. The
  clock-to-output delays stay nominal: the integrator's own derate applies to them as to any cell, and gives the
  flat figure again.

Input slew
  A constraint is one number, valid for one slew at the input. In a row every chain and scan input is driven by the
  same output of a twin engine, so each input is characterised at the slew of that output under the load of the
  two pins. On the placed database this brought the slack on the connections between engines from up to 27 ps
  off the flat figure to within 2 ps. An input driven by something else, such as the dispatcher at the west end of a row,
  sees another slew, and its constraints shift with it.

One clock-to-output delay
  An arc holds one delay, and the latest and earliest arrival at an output differ by up to 65 ps at SS (most of it
  the derates along the clock tree). The SS and TT views keep the latest arrival, for setup. The FF view keeps the
  earliest, because it serves the hold checks, so setup timed with the FF view is optimistic by that spread.

The clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path``. OpenSTA uses them only when the clock at
the pin is ideal: it then takes the ideal edge for the registers' edge and subtracts the tree (reported as "macro
clock tree delay"). With the clock propagated to the pin, as after the chip's clock tree is built, the arcs are
used as they are.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay below is the mean clock latency at the registers, without derates, as the views hold it, from
the ``clk`` pin with no driving cell. It is also the reference of the port budgets, which count from the mean
clock arrival.

====== =================== ====================== ======================
Corner Mean latency (ps)   min_clock_tree_path    max_clock_tree_path
====== =================== ====================== ======================
SS     237.1               204.5                  298.8
TT     192.7               166.4                  246.2
FF     170.0               146.7                  219.6
====== =================== ====================== ======================

These figures come from the release 1.1 build's ECO database and its extracted parasitics (``make views`` in
``make signoff``), and equal those of release 1.0 (commit fbd1539); the two path columns give the lesser and the greater of the rise and fall values. The project's
own clock report (``make clock-tree``) counts from the clock port driven by sign-off's BUFx2 and applies the 5%
derate, and so reads more: 313.1 ps mean and 346.1 ps at the latest sink at SS. The fourth routed pass's views gave
236.5, 191.5 and 168.5 ps.

Row of three
------------

``row/minke_row.v`` joins three engines ``u0``, ``u1`` and ``u2`` from west to east: the ring and the result chain
from each engine's east pins to the next one's west pins, the eight scan chains through all three, and ``clk``,
``rst_n`` and ``scan_en`` shared. OpenROAD places the three abstracts edge to edge and checks that each of the 356
chain connections meets by abutment, on one layer and over the same span. The 16 scan connections leave on the
south edge and need a wire at the row level.

The row is timed at each corner in mode ``func`` with ``row/row.sdc``, which gives the row's own ports the engine's
budgets (330 ps for the chain ports, 470 ps for reset and scan, counted from the view's mean latency), and with the
input slews above:

* from the views: the three engines are instances of the Liberty cell,
* flat: three copies of ``minke.v``, each with ``minke.spef`` read under its instance path, and the cell Liberty
  of the corner. OpenSTA keeps one parasitic network for each top-level net, so a net between two engines would keep
  only one engine's half, and a net from a row port none. ``row/stitch_spef.py`` therefore joins the halves of
  each top-level net at the port node, and that file is read last.

``scripts/compare_arcs.py`` compares the two. The arcs are read at the ends of the row, the setup and hold
constraint of each of u0's inputs and the clock-to-output delay of each of u2's outputs, with zero budgets and no
uncertainty. The slack of every ring and result-chain connection between engines is compared too, setup with the
SS and TT views and hold with the FF view. Each must agree with flat timing within 5 ps, and every miss is listed.
``make row-fault`` shows the comparison failing on an SS view with one setup constraint shifted by 10 ps.

The same run also requires the row to close: setup at SS and hold at FF must be at least 0 ps in every figure of
the row WNS table below, from the views and flat, between engines, at the row's ports and over all paths. Each
negative or missing figure is listed as a ``ROW MISS``, and ``make row`` (and the derivative's ``make l3-row``,
which runs the same script in its copy) fails on either judgement. ``make row-slack-fault`` runs the comparison on
small reports in ``tests/cases/row_slack``, with every arc in agreement. It must pass on a set that closes and fail
on a hold WNS of -0.30 ps at FF at the row's ports and on a setup WNS of -1.85 ps (views) and -2.27 ps (flat) at SS
between engines.

=========== ======= ============================ ==============================================
Corner      Arcs    Worst arc difference (ps)    Worst connection difference (ps)
=========== ======= ============================ ==============================================
SS          1,124   0.03 (``ring_in[82]``)       1.35 (setup, ``u2/ring_in[131]``)
TT          1,124   0.03 (``ring_in[82]``)       1.08 (setup, ``u2/ring_in[80]``)
FF          1,124   0.03 (``ring_in[82]``)       1.32 (hold, ``u2/ring_in[131]``)
=========== ======= ============================ ==============================================

================================== ============ ============ ============
Row WNS (ps)                       Views        Flat         Flat, all paths
================================== ============ ============ ============
setup at SS, between engines       558.46       558.03
setup at SS, at the row's ports    232.46       232.45       4.53
hold at FF, between engines        55.19        54.36
hold at FF, at the row's ports     6.27         6.27         2.12
================================== ============ ============ ============

The tables come from the release 1.1 build's ECO database (``make row`` in ``make signoff``), and equal release
1.0's to the hundredth of a picosecond. All 5,508 arcs and connections agree
with flat timing within 5 ps, and the row closes setup at SS and hold at FF everywhere, at its ports with 6.27 ps
to spare (7.05 ps on the fourth routed pass). The flat figures over all paths are the engine's own slack by the
row's timer. The output with the widest spread between its latest and earliest arrival is ``scan_out[2]``
(59.9 ps at SS).

What the row check leaves out:

* The scan connections between engines: their row-level wire is in neither timing, so their slacks are shown but
  not judged.
* Hold with the SS and TT views and setup with the FF view, which carry the other arrival (see above).
* The west end of a row, whose inputs come from the dispatcher at a slew that this check does not know.

Broadcast and numbering (release 1.1)
-------------------------------------

A configuration beat to engine address 15 acts on every numbered engine of a row and leaves each engine
unchanged, so one beat sets a register in the whole row and returns to the dispatcher, which discards it. The
number 15 is therefore reserved: the dispatcher numbers a row of N engines from at most 15 - N (a row of four
from 11 at most). A broadcast status request brings back up to N replies, each with its engine number, since an
engine whose result queue is full discards its reply. The dispatcher must not wait for N. The rules are in the
interface specification, section *Broadcast configuration*, and the row bench's ``broadcast`` run
(``make eco1-row``) sets four engines with one beat and collects four replies.

Reset of a row
--------------

The ring and chain registers have no reset and hold random words at power-up, and while ``rst_n`` is low they pass
those words on. A row of N engines is clean only once the first engine's ``ring_in`` and ``res_in`` have carried
empty slots for 3N cycles, so a row-wide reset must hold ``rst_n`` low for at least 3N + 2 cycles with empty slots
at the first engine: 14 cycles for a row of four (interface specification, section *Reset*). The row bench shows
both sides of the rule on four engines from random registers: after 14 cycles no stale word leaves, and after 3
cycles stale words do (``make row-reset``). A reset of one engine alone needs one cycle.

Three-lane derivative minke_l3 (release 1.2)
--------------------------------------------

``minke_l3`` is the same engine with three lanes and six SRAMs, for a chip that can accept one jet every 55
cycles in place of 40. It carries the head's function, broadcast configuration included, with the same clock,
modes, ports and pin rules, and the same seeder, which runs a fixed schedule of 40 cycles (specification, sections
*Seeder* and *Derivative minke_l3: three lanes*). Every isolated jet takes 185 cycles from header to result, and
the jet interval stays within 55 cycles on every stream that the bench offers. ``minke`` at the head takes 173
cycles an isolated jet and returns one jet every 40 cycles or fewer on every stream of the bench, the slowest jets
of the earlier seeder included. Releases 1.0 and 1.1 carry the earlier seeder, which gives 59 cycles a jet on
those jets (run record *Jet rate at R = 3*). The layouts are described in the README.

============================ ==================================== ====================================
Item                         ``minke``                            ``minke_l3``
============================ ==================================== ====================================
Outline                      192.672 x 240.840 um                 180.576 x 225.720 um
Lanes, SRAMs                 4, eight 256x34                      3, six 256x34
Jet interval at R = 3        38 to 40 cycles (every stream of     50 to 52 cycles (every stream of the
                             the bench), limit 40                 bench), limit 55
Latency, isolated jet        173 cycles (every jet)               185 cycles (every jet)
Synthesized cells            147,218 by sign-off's count          128,972 by sign-off's count
============================ ==================================== ====================================

The pins have the same names, layers, order and rules: the ring and the result chain enter on the west and leave
on the east in the same order, and the clock, reset and scan pins sit on the south edge with ``clk`` in the
middle. The pins are spread over the middle band between the SRAM rows, which differs with the outline: the
floorplan check gives the pin band at 46.2 to 179.6 um on ``minke_l3`` against 46.2 to 194.7 um on ``minke``. A row
is built from one macro or the other, never both, because the chain pins of the two do not meet by abutment.

A chip picks ``minke_l3`` when its jet rate allows 55 cycles per engine and it needs the area or the power of
the fourth lane back, and ``minke`` otherwise. The dispatcher, the numbering and the reset rule of a row are the
same for both. The views of ``minke_l3`` come from ``make l3-views`` in the derivative's copy, with the names
of the table above and ``minke`` replaced by ``minke_l3``, and its row of three from ``make l3-row``.
``minke_l3`` signs off on the head (SIGNOFF PASS), but release 1.2's clean build has not been made, so these
views and their row figures are the head's and not yet a release's (README, *Status*).

Left to the integrator
----------------------

* The input slew at the west end of a row. The views' constraints assume the slew of a twin engine's output, and
  the dispatcher drives the first engine's ``ring_in`` and ``res_in`` with its own. Time those inputs with the
  dispatcher's output slew, or check them flat.
* The scan wires between engines. The 16 scan connections of each pair leave on the south edge and need a wire
  at the row level, whose delay is in neither timing of the row. Their hold must be checked with that wire.
* The chip's clock tree. The views count from the ``clk`` pin, and the tree must deliver the clock to each
  engine's pin with the skew that the chip budgets between engines.
* Every figure that rests on the SRAM uses its typical view derated by 10%, so it is an estimate.
