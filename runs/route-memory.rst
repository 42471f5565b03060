Detailed route memory
=====================

On the fourth routed pass the detailed route stage (``flow/scripts/detail_route.tcl``, 12 threads) peaked at 49.0 GB
resident by ``/usr/bin/time``, on a machine of 47 GiB, so it ran with the 64 GB swap file in use. We read its log
and tried two settings on the same global-routed database, each as the first pass only (``detailed_route
-droute_end_iter 1``, 12 threads, with other jobs on the machine).

What sets the peak
------------------

The router's own memory lines show where the memory comes from. Pin access and track assignment end at 4.4 GB,
and the first pass ends at 44.1 GB. The later passes do not add to it, and the peak of 47.8 GB by the router's
count comes in the second pass:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:01:45, elapsed time = 00:00:21, memory = 4335.18 (MB), peak = 4466.19 (MB)
   [INFO DRT-0267] cpu time = 02:08:55, elapsed time = 00:11:59, memory = 44147.63 (MB), peak = 46152.14 (MB)
   [INFO DRT-0267] cpu time = 02:29:38, elapsed time = 00:14:02, memory = 44084.11 (MB), peak = 47833.83 (MB)
   detail_route: 2742.76 s, 48981844 kB peak

Sampling the resident size every 10 s in the first trial below gave the growth inside the first pass. The router
works the die in a checkerboard of four colours and finishes a colour before it starts the next. The size rose
from 4.3 GB to 31 GB while the first colour was routed (the first 20% of the pass), stayed at 31 to 36 GB through
the second colour, and rose to 43 GB in the last two. So each region of a colour keeps its state until the colour
is done, and a quarter of the die's regions sets most of the peak. An earlier record (*First routed pass*) showed
that the thread count does not change it: at 8 and at 14 threads the memory grew with the share of the pass
routed.

Settings tried
--------------

=================================================== ============================= ===========================
Setting                                             First pass: end, peak (GB)    First pass CPU time
=================================================== ============================= ===========================
as in the flow (fourth pass)                        44.1, 46.2                    2:08:55
``MALLOC_MMAP_THRESHOLD_=1048576``                  43.4, 44.4                    2:39:37
``-top_routing_layer M7``                           refused (DRT-0509)            \-
=================================================== ============================= ===========================

* A fixed threshold for ``mmap`` in the C library returns every large block to the system when it is freed. It
  took 1.7 GB off the first pass's peak and cost a quarter more CPU time, so the memory is held, not lost to
  fragmentation.
* The router refuses layer options of its own as deprecated and takes its layers from ``set_routing_layers``, so
  its grid already stops at M7.

The router's command has no option that changes the size of a colour, and neither setting that it does take
moved the peak below the machine's memory. We therefore kept the stage as it is, and the detailed route
needs about 49 GB: the machine's 47 GiB and a swap file. The flow does not make the swap file. As root, before
``make route``:

.. code-block:: text

   fallocate -l 64G /var/cache/swapfile
   chmod 600 /var/cache/swapfile
   mkswap /var/cache/swapfile
   swapon /var/cache/swapfile

With it, the fourth pass's stage took 46 minutes. The README's *Use* section gives the same figure.
