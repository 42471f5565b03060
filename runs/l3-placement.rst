First placements of minke_l3
=============================

The derivative's copy (``build/l3/src``) ran release 1.0's floorplan and placement stages at three lanes, with
its own die from the 54% rule and a region that holds the seeder in the south-east corner for global placement
only (``derivative/flow.patch``). Each run is ``make l3-place`` on 8 threads, timed at SS with placement
parasitics and sign-off's ``func`` clock, scan cells, clock gates, 5% OCV and 28 ps of uncertainty in. The plan
asks for placed setup within about 5% of the period (47 ps) before routing.

================================================= ====== ========== =========== ========= ============
Run                                               Cycles WNS (ps)   TNS (ns)    Hold (ps) Die (um)
================================================= ====== ========== =========== ========= ============
released seeder, no region                        62 max -44.2      -7.9        +4.3      178.8 x 223.6
released seeder, south-east quarter as region     62 max -0.5       -0.0005     +4.5      178.8 x 223.6
new seeder, region as tall as its cells need      43     -139.2     -151.1      +4.4      189.2 x 236.5
new seeder, compact region, split first level     43     -70.4      -48.9       +4.2      189.2 x 236.5
the same with a registered decode and best entry  42     -217.3     -239.9      +4.1      189.2 x 236.5
second run, done at the sixth decision            42     -84.5      -71.4       +3.9      189.2 x 236.5
slots and others formed per entry, numbered join  42     -125.1     -134.8      +4.3      189.2 x 236.5
committed RTL, scan cells sized by the repairs    42     -65.5      -41.1       +3.9      189.2 x 236.5
selects after the comparisons, scan cells sized   42     -45.7      -18.1       +4.2      189.2 x 236.5
the same with the scheduler change of 6e82514     42     -65.2      -47.3       +5.1      189.2 x 236.5
================================================= ====== ========== =========== ========= ============

Released seeder
---------------

With the released seeder the scripts placed all three lanes' bank pairs as planned (lanes 0 and 1 north-west
and north-east, lane 2 south-west). Unguided, global placement spread the seeder down the west side, and the
worst path ran from lane 0's seed read-back through the scheduler into a seeder distance unit. The region over
the south-east quarter brought the seeder into its corner and placed timing to -0.5 ps. Lane 2's paths were far
from critical (other units into lane 2 +545 ps, lane 2 into the reduction +578 ps), so its pair stays in the
south-west corner and the plan's fallback was not needed. The global route estimate showed 24.96% of the tracks
used and no overflow on any layer.

The new seeder
--------------

The derivative's seeder (specification, section *Derivative minke_l3: three lanes*) has 59,830 cells against
35,752, and the die grows from 178.848 x 223.560 um to 189.216 x 236.520 um. Its region is now sized from its
cells' area.

1. A region the width of the east half and as tall as the cells need at the placement density was 74 x 174 um,
   a third of the core. The seeder's table and tree spread over it, and the worst path went from the tree's part
   select, a register with several hundred loads, through the first level of comparators (-139.2 ps, 2,547
   failing endpoints, most of them in the seeder). The lanes and the divider were pushed out of their corners.
2. The region became 94 x 110 um at 70% fill, reaching 8 um west of the centre line, and each part of the tree
   got comparators of its own for its first level, so the part select acts between the levels. WNS went to
   -70.4 ps. The failing endpoints then lay in every stage of the seeder between -49 and -70 ps (tree, operand
   forming, table writes, decision) and in the lanes' sum registers (-58 to -65 ps in all three lanes), where the
   repair had stopped on the seeder's paths and left the lanes' select fan-out at seven buffers.
3. Registering the other live clusters with the decision and loading the decision's first entry from the tree
   (to take a decode and a select off three paths) made the run worse: the tree's join now also fed the
   decision's register through the pair-number decode, and the repair started from -608 ps and ended at
   -217.3 ps. That change was taken back.
4. The RTL as committed (run 2 with done at the sixth decision, which the workload's jet interval needed) placed
   at -84.5 ps, TNS -71.4 ns, 1,793 failing endpoints, hold +3.9 ps at FF, 23,987 um2 at 56%. The worst paths
   are the operand forming of the first batch (from ``win_first`` through the selection of the other clusters
   into the square operand, -84.5 ps) and the tree's last stage (from ``tree_ready[1]``, the join select,
   -83.9 ps). ``make l3-placed-report``'s global route estimate uses 26.68% of the tracks with no overflow on
   any layer (1,219,169 um), ``make l3-check-floorplan`` passes every item and ``make l3-early`` passes lock,
   placement, exceptions, constrained and sdc. The placement by unit is ``doc/images/l3_placed.png``.
5. A trial outside the copy (``/var/cache/l3exp``) took the selection of the other clusters off the operand path:
   each decision entry forms the clusters its pair would leave, and the cluster of each batch slot, beside the
   comparison, and the decision registers the winner's. The tree's last stage compared pair numbers too, so that
   only its fourth entry is replaced by the first part's minimum. Its repair started at -549.7 ps and ended at
   -125.1 ps (TNS -134.8 ns), worse than the committed RTL, and the change was not kept. Sign-off's bench,
   coverage and mutant checks had passed on it.

Across these runs the repair's start and end move by 50 ps or more between netlists that differ in a few
hundred cells, so a single run does not rank two small RTL changes. The seeder's paths are all of one kind: two
levels of 53-bit comparison, or a select and a 17-bit square, in a cycle.

A clock tree on the committed placement
---------------------------------------

To see how far the later stages move the slack, the copy's clock-tree stage (release 1.0's ``cts.tcl``) ran on
the committed placement. Its timing repair after the tree reached -93.3 ps with 2,209 failing endpoints by its
2,000th pass and then made no progress for more than 300 passes, so the run was stopped there, and no database
was written and no global route made. The tree report that the stage prints while it balances gave a latency of
171 to 377 ps at SS (171 to 388 ps in the next report) and 206 ps of skew, against the specification's 350 ps
and 80 ps, from ``g_lane[2].u_lane`` to ``u_scheduler``. Where that skew comes from has not been read yet; the
clock-tree stage's own insertion and skew figures after its balancing steps were not reached.

Sized scan cells and selects after the comparisons
--------------------------------------------------

The worst paths of the committed RTL began at control registers with hundreds of loads (``win_first`` 81.7 ps
and ``tree_ready[1]`` 57.8 ps from clock to QN), all SDFHx1, because the flow's don't-use list bars every SDF
cell and so the repairs could not size the scan cells that the scan swap had put in. The derivative's settings
now bar only the SDFL cells in the OpenROAD stages (synthesis keeps the full list, so no scan cell becomes
logic). SDFHx2 to SDFHx4 share the footprint height and pins of SDFHx1, and the gate-level models already cover
all four drives. On the committed RTL this alone took placed timing from -84.5 to -65.5 ps (TNS -71.4 to
-41.1 ns, 1,372 failing endpoints, hold +3.9 ps), with the repair starting from the same -443 ps.

The paths that were left still carried a select in front of their comparators. The tree's last stage took the
join select (one register, 236 mux inputs) before two 53-bit comparisons, the stage before it took the part
select (472 inputs), and the operand of a merge's new pair went from ``win_first`` through the slot search, an
encoded cluster number, an 8-to-1 select of the cluster's P and a 17-bit comparison before the square select.
The RTL now computes both parts' second level and both orders of the last stage, and the part and join selects
choose among finished results. The merged cluster's P is compared with all eight clusters' P beside the slot
search, and the slot's one-hot select picks that comparison and the cluster's square. The function is the same
(the unit bench, the seeder search and sign-off's bench, coverage and mutants were run again on it, see the
specification's section on the derivative). The repair started from -466.5 ps and ended at -45.9 ps; placed
timing is -45.7 ps at SS (TNS -18.1 ns, 926 failing endpoints), hold +4.2 ps at FF, 24,004 um2 at 56%, and the
global route estimate uses 26.83% of the tracks with no overflow on any layer (1,224,183 um). The worst paths
are now the sixth decision's precomputed outcomes (from ``cluster_live`` through the three-step search of the
live clusters, -45.7 ps) and the tree's last stage (from ``stage_key``, -40.9 ps). This is within 5% of the
period (47 ps), so the derivative goes on to the clock tree and routing from this placement.

Where this stands
-----------------

Placed timing of the derivative is within 5% of the period with the sized scan cells and the selects after the
comparisons, and no stage was added to the merge loop, which has no cycle to spare (the workload run measures
54.9 cycles a jet against 55). The clock tree's balancing report on the earlier placement showed 171 to 388 ps
and 206 ps of skew; the same report on release 1.0's placement shows 180 to 405 ps and 225 ps, and release 1.0
passed sign-off's clock checks after its tree was built, so that report does not judge the finished tree. The
derivative's own tree figures are in its route record.

Placement after the scheduler change
------------------------------------

Commit 6e82514 changed the scheduler and the lanes' read port for the jet rate (run record *Jet rate at R = 3*)
and left the seeder as it was. ``make l3-place`` on that RTL took 46 minutes on 8 threads. The repair started from
-470.7 ps and ended at -68.7 ps, and the placed report gives -65.2 ps at SS (TNS -47.3 ns, 1,650 failing
endpoints), 24,081 um2 at 56%, and a global route estimate of 27.06% of the tracks with no overflow
(1,228,204 um). The hold figure is the placement stage's own (+5.1 ps after its hold repair), not sign-off's. The
worst paths are the seeder's again (from ``cluster_live`` into the sixth decision's outcomes, -65.2 ps) and a
distance unit of lane 1 (-64.1 ps). No scheduler path is among the ten worst. This is 20 ps worse than the
placement before it on the same seeder, about the spread that one placement run to the next has shown here, and
outside 5% of the period, so the derivative was not taken further on this RTL.
