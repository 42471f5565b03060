Clock tree and route of minke_l3
================================

The derivative's copy ran release 1.0's clock-tree stage unchanged and its global route and ECO stages with the
changes of ``derivative/flow.patch``, from the placement of run record *First placements of minke_l3* (setup at
SS -45.7 ps, hold at FF +4.2 ps). Each stage is ``make l3-gds`` in ``build/l3``, on the threads that each
script pins, with times and peak memory from the stage's own ``/usr/bin/time`` line.

Clock tree
----------

The tree builder's balancing report read 177.8 to 382.7 ps of latency and 204.9 ps of skew, as on the earlier
placements and as on release 1.0's (225 ps there, which later passed sign-off's clock checks), since it counts
the clock gates' own pins beside the registers. The stage's setup repair then worked on all 1,478 violating
endpoints:

=========================== ========= ============ ==========
Point                       WNS (ps)  TNS (ns)     Endpoints
=========================== ========= ============ ==========
after the tree              -70.5     -39.8        1,478
after the first phase       -41.0     -1.8         143
after the repair            -41.0     -1.5         98
after hold repair and DPL   -42.2     -1.7
=========================== ========= ============ ==========

It took 7,979 s (2 h 13 min) at a peak of 4.0 GB, against 16 minutes for release 1.0's tree: about one pass a
second with the propagated clock, and 6,900 passes before its last phase. Hold repair at FF (4,482 endpoints,
the worst of them scan hops into the divider's registers, since scan enable is free in the flow's constraints)
added 6,760 hold buffers, and hold ended at +11.8 ps. Standard cells grew to 25,066 um2 (59%).

Our clock-tree check (``make clock-tree`` in the copy, ``CLOCK_DB=build/flow/4_cts.odb CLOCK_SPEF=``, so with
parasitics estimated from the placement) read the tree against the specification's 350 ps and 80 ps. Release
1.0's tree database, read the same way, is given beside it; routed and extracted, that tree passed at 346.1 ps
latest and 313.1 ps mean (runs/release-1.1.rst), so the estimate reads long at this stage:

============================== =================== ===================
SS, late arrival, with OCV     ``minke_l3``        ``minke`` (release)
============================== =================== ===================
latest sink (ps)               386.0               404.8
mean (ps)                      357.4               356.6
earliest sink (ps)             326.9               326.3
skew (ps)                      59.0                78.5
============================== =================== ===================

At TT and FF the derivative's tree passed (mean 273.6 and 230.7 ps, skew within 56 ps); at SS it failed on the
insertion limit, as release 1.0's did at this stage. The verdict belongs to the routed database, which has not
been read yet.

Two trials beside it were stopped: the same stage with the repair limited to a fifth of the endpoints followed
the same path for its first 1,900 passes, and a stage with hold repair only reached global route at -107.1 ps
(TNS -96.6 ns), too far for the ECO stage's Vt swaps.

Global route
------------

Global route started at -58.3 ps (TNS -20.7 ns) and +1.1 ps of hold. Since a repair of the whole list would
have taken hours again, the derivative's stage repairs the worst fifth of the violating endpoints (323 of 1,616)
and skips the last phase. The limit did not shorten the repair much: it still made about 4,500 passes at one a
second, and the stage took 5,853 s (1 h 38 min) at a peak of 5.6 GB.

=============================== ========= ============ ========= =====================================
Point                           WNS (ps)  TNS (ns)     Hold (ps) Tracks used, overflow
=============================== ========= ============ ========= =====================================
global route, before repair     -58.3     -20.7        +1.1      
after repair and new route      -44.1     -5.1         +8.0      27.92%, none on any layer
=============================== ========= ============ ========= =====================================

The repair left 723 endpoints below 10 ps of margin, the worst in the seeder's tree stage (``stage_key``), and
added 40 hold buffers. The wire length is 1,280,776 um; standard cells take 25,192 um2 (59%).

Detailed route
--------------

The detailed route started at 03:25 on 12 threads, as release 1.0's does. Its first pass ended with 42,653
markers after about 25 minutes and its second with 10,403, at a peak of 47.8 GB (``DRT-0267``), over the
machine's 47 GiB, so it used the swap file as release 1.0's route (49.0 GB) did. The session ended during the
third pass, so the route was stopped there, and no routed database, time or final memory figure exists yet. The
global route's database (``5_1_grt.odb``) is kept, and the next run starts from it.

ECO stage
---------

The derivative's ECO stage keeps release 1.0's setup swaps, Vt recovery and slew repair, and repairs hold in
sign-off's modes ``func`` and ``shift``, one round of Vt swaps a session, each session starting from a full
timing update with the mode's constraints and port budgets, until a session finds hold at FF of 2 ps or more or
swaps nothing. Full-update reports of both modes stand before the stage, after the setup swaps and after the hold
repair. Tried on release 1.0's routed database (``build/flow/5_route.odb``), it gave::

   full timing, after the setup swaps, func: setup at SS: WNS 4.5 ps, TNS 0.0 ps; hold at FF: WNS -2.7 ps, TNS -2.7 ps
   eco hold, func: full update reads hold at FF -2.7 ps
   vt_repair_hold: round 1, 4 paths below the target, 4 cells slowed; hold WNS 2.1 ps, TNS 0.0 ps
   eco hold, func: full update reads hold at FF -2.5 ps
   vt_repair_hold: round 1, 1 paths below the target, 0 cells slowed; hold WNS -2.5 ps, TNS -2.5 ps
   full timing, after, func: setup at SS: WNS 4.5 ps, TNS 0.0 ps; hold at FF: WNS -2.5 ps, TNS -2.5 ps

The incremental figure of the first session (+2.1 ps) is the one release 1.0's stage stopped on; the next
session's full update reads -2.5 ps, and no swap on that path keeps 20 ps of setup slack, so the stage reports
the miss instead of passing it. On that database the trial took 25 minutes at 4.7 GB, most of it in the
sessions' reads of the database and the parasitics. It has not run on the derivative yet.
