First route
===========

The first routed pass took the database of the first clock tree (record *First clock tree*, commit 107c3a7 RTL)
through ``flow/scripts/global_route.tcl`` and ``flow/scripts/detail_route.tcl`` in build/flow.

Global route
------------

Signals and clocks route on M2 to M7, with a quarter of every layer's tracks held back and 40% of M2's. The first
global route had no overflow, with 23% of the resources used and 1,350,219 um of wire:

.. code-block:: text

   Total          7694929       1769906           23.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1350219 um
   setup at SS: WNS -48.6 ps, TNS -11735.7 ps; hold at FF: WNS -3.5 ps

Repair on the global-route parasitics then took setup to -14.8 ps (TNS -110.6 ps, 19 endpoints) and hold to
+5.0 ps with 354 setup and 215 hold buffers, but the incremental route that follows a repair ended in congestion,
and the stage stopped without a database after 42 minutes:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   global_route: 2515.50 s, 5099160 kB peak

The buffers were added to a route that had been built with no room left for them in some places. For this pass
the repair was taken out of the stage, and the global route was written as it came (7 minutes), so the routed
design carries the -48.6 ps of the global-route estimate into detailed routing. The repair goes back in once the
clock tree is reworked, with ``-allow_congestion`` on the incremental route and the overflow read from its map
before the detailed router is started.

Detailed route
--------------

At 14 threads the detailed router spent 13 minutes on pin access and reached 31 GB in its first iteration, and
was killed by the system:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:02:54, memory = 18414.09 (MB).
   Command terminated by signal 9
   detail_route: 1158.68 s, 30821712 kB peak

At 8 threads the memory grew with the share of the design routed, not with the thread count, and the system
killed it again at 20% of the first pass:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:04:15, memory = 17380.75 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:08:24, memory = 33470.46 (MB).
   Out of memory: Killed process 16538 (openroad.bin) total-vm:40319100kB, anon-rss:39513204kB
   detail_route: 1402.60 s, 39514192 kB peak

At that rate the whole pass would need well over 100 GB, against 47 GB on the machine.

The router warned of 43 large nets before it started:

.. code-block:: text

   [WARNING DRT-0120] Large net g_lane\[0\].u_lane/g_distance\[0\].u_distance/_209_ has 645 pins which may impact routing performance. Consider optimization.

Every one of them is a TIELOx1 output, one in each distance unit (645 pins), pT multiplier (320) and seeder
distance unit (600), and 930 pins in the seeder's multiplier. Synthesis leaves 23,631 cell inputs tied to
constant 0 in all, most of them on the A, B and C inputs of adder cells whose upper bits are known zeros. Such a
net spans its whole unit, and each of the router's regions that it crosses holds a copy of it. The cells behind
the constants are also cells that a constant-propagating map would have removed, so they add to the size that
sign-off already finds over its limit.

Next steps
----------

The constants come from the kept hierarchy. Each distance unit passes its squares to a ``carry_save_tree``
as ``rows[461:0]``, 22 rows of 21 bits in which the shifted partial products leave many bits at zero, and the
tree is synthesized as a module of its own (1,305 cells), so ABC never sees that those inputs are constant. The
pT multipliers and the seeder's multiplier do the same. Flattening these arithmetic modules into their parents
(``SYNTH_KEEP_MODULES`` for the units, with a ``SYNTH_MINIMUM_KEEP_SIZE`` above a tree's size) lets the
constants propagate and removes the cells as well as the nets. Until then the tie nets can be split before
routing (``repair_tie_fanout``, one tie cell a load).

A trial run split them on this global route (23,631 TIELOx1 and 255 TIEHIx1 cells inserted, 212,749 instances
to 236,524), placed them, routed globally again with no overflow (1,357,151 um) and started the detailed router
at 8 threads under a 36 GB limit. The large-net warnings were gone, but the memory grew as before, and the run
stopped in its first pass:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:03:35, memory = 20450.70 (MB).
   Error: out of memory.Signal 6 received
   1686.92 s 35366052 kB

So the tie nets are not what fills the memory. In all three runs the router held about 2 GB for each percent of
the first pass, whatever the thread count, which points to the size of the design itself. The trial's script
was a scratch copy of the stage with the split added and is not kept; the split is not in the flow.

The next runs need one of these: fewer cells (the constant propagation above, then the size work that sign-off
asks for anyway), more memory than the machine's 47 GB for the router (swap, or a larger machine), or the lanes
and the seeder hardened as partitions so that no single routing run holds the whole engine. Whether the split alone keeps the router's
memory in bounds is tried on this global route, with the same router settings at 8 threads.

A last run of the stage gave the router an 80 GB swap file beside the 47 GB of memory. Half an hour in, a
gate-level make target that named the final netlist as a prerequisite started a second copy of the same stage in
the same folder, and the two routers ran side by side and wrote into one log until both were stopped, at 60% of
the first pass (41 minutes) for the first one, with 89 GB in use between them:

.. code-block:: text

       Completing 30% with 8228 violations.
       elapsed time = 00:12:23, memory = 39259.18 (MB).
       Completing 60% with 16494 violations.
       elapsed time = 00:41:02, memory = 22164.12 (MB).

The memory figures of this run mix two routers, so it does not settle whether swap is enough for one. It does
show that the router goes on once it swaps. The gate-level targets now refuse to start when the final netlist is
missing, instead of building it.
