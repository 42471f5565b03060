Slew resize in the ECO stage
============================

The first clean build of release 1.0 (commit 431c1f0, run record *Release 1.0*) failed sign-off's electrical
check on one pin: ``u_reduce/_22342_/A`` at 320.2 ps against the 320 ps limit at SS, in both modes. The ECO
stage swaps only between Vt twins, and the pin's driver, ``u_reduce/_19129_``, is a BUFx2 in SLVT already. This
record gives what was read and tried on that build's databases, and the change to the ECO stage that came of it
(commit 30e8ff9). Every figure below is from the flow's timer on the release build's ``5_3_eco.odb`` with its
extracted ``5_route.spef``, unless the line names sign-off.

The net
-------

.. code-block:: text

   Net u_reduce/_04503_
    Pin capacitance: 4.12-6.15
    Wire capacitance: 35.31
    Total capacitance: 39.42-41.45
   Driver pins
    u_reduce/_19129_/Y output (BUFx2_ASAP7_75t_SL) (140, 182)
   u_reduce/_19129_/Y ^ 225.08:236.28 v 171.52:179.95

The BUFx2 drives ten loads: four beside it (y from 173 to 183 um) and six about 110 um to the south (y from 65
to 78 um), so the wire carries most of the load and the far pins see the wire's own delay on top of the driver's
236 ps. Paths through the net have at least 176 ps of setup slack.

What was tried
--------------

* Loads' Vt. The slew at the far pin with every load in one Vt: RVT 320.0 ps (319.999), LVT 321.7, SLVT 323.4.
  The net's own mix gave 320.2. RVT everywhere meets the limit by a thousandth of a picosecond, which the next
  extraction can take back: rejected.
* The driver's input slew. Moving the loads of the net before it to LVT raised the BUFx2's input slew by 0.7 ps
  and the far pin's slew by 0.005 ps: no lever there.
* A larger buffer. With the routed parasitics kept, the worst pin of the net reads 267.7 ps with a BUFx3, 245.1
  with a BUFx4, 244.3 with a BUFx4f, 231.5 with a BUFx5 and 222.8 with a BUFx6f, all in SLVT.
* A new route of the resized cell's nets. ``global_route -start_incremental`` before the swap and
  ``-end_incremental`` after it rerouted no net (``GRT-0009 rerouting 0 nets``), since the session had no global
  route of its own, and ``detailed_route`` then assigned tracks to every wire of the block (758,453 vertical and
  531,152 horizontal) and started its first pass over the whole die: 25.3 GB at 10% of that pass after 1 min
  35 s. That is a whole detailed route, with a layout that the ECO stage's timing never saw, so the trial was
  stopped there.

A BUFx3 keeps its place and its routes
---------------------------------------

A BUFx3 is one site wider than a BUFx2, and the site to the right of ``u_reduce/_19129_`` was free:
legalisation with every other cell locked left it in place. Its input pin A has the same shapes as the BUFx2's,
so the input net's via still lands on it. Its output pin Y has the same two horizontal bars, lengthened, and its
vertical bar one site further right. The output net reached Y by a VIA12 at (139.833, 182.367) on the BUFx2's
vertical bar; in the BUFx3 that place lies on the cell's internal M1 (an obstruction bar from x 0.102 to 0.26 um
at y 0.126 to 0.144 um in the cell), so the via would short Y to it. The net's M2 segment runs from x 139.833 to
140.013 um at that height, over the BUFx3's vertical bar at x 139.878 to 139.896 um, so the via moves 54 nm to
(139.887, 182.367) and lands on Y under the same M2.

The ECO stage now does this for any pin still over the limit after its Vt swaps (flow/scripts/eco_resize.tcl):

* the size is the smallest of the driver's function and Vt whose net reads at most 90% of the limit (288 ps);
* the cell is legalised with every other cell locked, and the stage stops if it would move;
* each VIA12 that landed on the old pin and is not on the new one moves along the net's own M2 segment to the
  nearest place on the new pin, clear of the cell's other M1 shapes by M1's spacing; the stage stops if there is
  none;
* the wire is encoded again, and the stage stops unless the raw wire differs from the old one in exactly one
  entry for each moved via. Decoding and encoding the two nets of the driver without a change gave their raw
  wires back entry for entry.

.. code-block:: text

   eco_resize_slew: u_reduce/_19129_ as BUFx3_ASAP7_75t_SL: worst driven pin 267.7 ps (target 288.0)
   eco_resize_slew: u_reduce/_19129_ BUFx2_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL for u_reduce/_22342_/A (320.23 ps)
   eco_keep_pin_vias: u_reduce/_04503_: VIA12 at 139833 182367 moved to 139887 182367, onto u_reduce/_19129_/Y
   eco_resize trial: 1 resized, 21 s
   after: setup at SS: WNS 4.5 ps; hold at FF: WNS -2.5 ps; slew violations 0

Both stops were seen on bad inputs (tests/faults/eco_resize.tcl, first on the first clean build's ECO database,
then as ``make eco-fault`` on the release build's routed database, with the same lines): a BUFx24 offered as the only size, which legalisation moves by one row, and the M2 segment over
the driver taken out of the wire::

   eco_resize fault moved: stopped: eco_resize_slew: u_reduce/_19129_ as BUFx24_ASAP7_75t_SL does not fit at
     139590 182250 (legalised to 139590 181980), and its nets would need a new route
   eco_resize fault no_m2: stopped: eco_keep_pin_vias: the via at 139833 182367 on u_reduce/_19129_/Y finds no
     place on the new pin under its M2

Trial on the release build
--------------------------

The resize was run on a copy of the release build's ``5_3_eco.odb``, then the final stage and the GDS, then
sign-off's placement, structure, lvs, routing, drc, electrical and slack checks on the result, with the old
``signoff/pending`` still in place (``signoff run signoff/minke.toml --only
electrical,slack,routing,drc,lvs,equiv,placement,structure -j 5``). The final stage's timer read setup +4.5 ps at
SS and hold -2.5 ps at FF, the same as on the release build.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 51 s
   ERROR equiv        0 of 1 items passed, 71 s
           error run: files.synth: there is no file build/flow/1_synth.v
   PASS  structure    6 of 6 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 347 s
   FAIL  electrical   13 of 15 items passed, 602 s
           fail pending/slew/func/SS: nothing fails under the pending row minke:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row minke:electrical:slew/shift/SS: remove the row
   PASS  slack        36 of 36 items passed, 603 s
   PASS  routing      5 of 5 items passed, 1753 s
   PASS  drc          3 of 3 items passed, 1882 s
   figures: ... setup_slack_ns=0.004529 hold_slack_ns=0.000972

* Electrical: every slew and capacitance item passed in both modes at every corner, and the two failures are the
  pending rows with nothing left under them. The worst slew at SS is now ``u_reduce/_20381_/A`` at 292.8 ps.
* Slack: setup +4.5 ps at SS and hold +1.0 ps at FF, as on the release build.
* Routing (the technology LEF's rules, opens and shorts) and LVS (a trace of metal and vias to the cells' pins)
  passed on the resized cell and its moved via.
* DRC: the deck ran on 100 of the die's 500 windows, and none of them held the moved via (their GDS has only the
  boundary layer at that place), so the kit's deck did not see it. It is covered by the routing check's LEF rules
  only.
* Equiv did not run: the trial folder had no synthesized netlist. The release build runs it.

So the slew rows came out of ``signoff/pending`` for the second clean build of release 1.0.

The ECO stage's transient slack
-------------------------------

The release build's ECO log printed a setup WNS of -844.5 ps right after its hold swaps (run record *Release
1.0*). The stage's setup and hold swaps were run again on the release build's ``5_route.odb`` with the same
calls, and the timer read after each step:

.. code-block:: text

   after setup swaps: setup WNS 4.5
   after hold swaps: setup WNS -844.5 hold WNS 2.1
   (report_checks -path_delay max then prints its worst path, u_seeder/search_select[3] to
    u_seeder/cluster_partner[16], at +4.53 ps)
   after delays_invalid: setup WNS 4.5 hold WNS -2.5

So ``sta::worst_slack`` after the hold swaps returns a value that no path has, while the path search at the same
moment finds +4.53 ps, and a full new timing (``sta::delays_invalid``) gives setup +4.5 ps and hold **-2.5 ps**.
The setup figure was a stale value, but so was the hold figure on which the stage's hold repair stopped: it
believed +2.1 ps where a full timing of the same cells reads -2.5 ps with the flow's constraints. That is the
-2.5 ps on ``scan_in[7]`` that the final stage reports, and sign-off, with the hand-off port budgets, reads +1.0
ps. The ECO stage's hold repair should time the design anew before each round; that change moves the routed
layout's cells and was not made for release 1.0. It is listed under the open items of the README.
