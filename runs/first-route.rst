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

The tie nets are split before routing (``repair_tie_fanout``, one tie cell a load) and, better, the constants are
propagated in synthesis, which removes the cells as well as the nets. Whether the split alone keeps the router's
memory in bounds is tried on this global route, with the same router settings at 8 threads.
