Release 1.1
===========

Release 1.1 is commit 92c4607: release 1.0 (commit fbd1539) with ECO 1, the broadcast configuration (run record
*ECO 1*). Its clean build made release 1.0's database from an empty build folder, signed it off, then made the
ECO on it and signed off the ECO level. The first clean build did not run in one piece, and this record says
where it stopped and how it went on. A second clean build, at commit 31144ec, ran ``make signoff`` in one piece
(section *The build in one piece*).

The build in one piece
----------------------

Commit 31144ec differs from 92c4607 only in documents, run records and pictures, so it builds the same release.

.. code-block:: text

   git clone /work/main /var/cache/rel-1.1c          # at 31144ec
   mkdir /var/cache/rel-build-1.1c
   cd /var/cache/rel-1.1c && ln -s /var/cache/rel-build-1.1c build
   /usr/bin/time -v make signoff                      # 12:13 to 16:11 UTC, exit status 0
   signoff run signoff/minke.toml --release -j 6 --out build/so-release
   signoff run signoff/minke_eco1.toml --release -j 10 --out build/so-release-eco1
   make -j 4 eco1-timing eco1-row eco1-model-check eco1-edit-fault eco1-bench-faults

``make signoff`` took 3 h 58 min 8 s at a peak of 49.0 GB (the first-pass detailed route, which used the swap
file for a few minutes), and exited 0, since sign-off ends an OPEN verdict with exit status 0. One CI run and
one mutant check of the ECO level (``--only mutants -j 4``) ran beside it in the first hour. The ECO level's
``--release`` run read the present ``signoff/pending``, copied into the clone, whose reason starts with 'tool:'
(run record *ECO 1*, section *Bench and model*); nothing else in the clone was changed.

=============================== =========== ============
Stage                           Time        Peak memory
=============================== =========== ============
synthesis                       7 min 13 s  0.80 GB
floorplan to scan chains        4 min 31 s  1.7 GB
placement                       13 min 1 s  3.5 GB
clock tree                      15 min 33 s 3.3 GB
global route                    26 min 37 s 4.7 GB
detailed route                  63 min 49 s 49.0 GB
ECO stage (Vt swaps, resize)    3 min 42 s  4.7 GB
final                           3 min 52 s  4.8 GB
release 1.0's flow in all       2 h 19 min  49.0 GB
release 1.0's sign-off and own  41 min      \-
scripts
ECO 1 edit                      16 s        1.1 GB
ECO 1 place                     17 s        1.3 GB
ECO 1 route                     2 min 30 s  6.1 GB
ECO 1 fill                      37 s        1.3 GB
ECO 1 extraction                1 min 11 s  1.0 GB
ECO level: copy, synthesis,     57 min      \-
ECO stage, GDS, sign-off and
own scripts
``--release``, ``minke``        43 min 29 s 15.2 GB
``--release``, ``minke_eco1``   32 min 27 s 19.8 GB
=============================== =========== ============

The ECO route's track assignment again took 57 vertical and 35 horizontal wires in its first pass.

.. code-block:: text

   SIGNOFF PASS minke: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN minke_eco1 (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS minke: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF FAIL minke_eco1 (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt,
   levels, faults   (--release, record 21 of 21, 32 min 27 s at 19.8 GB)

Both final DEFs, release 1.0's (``build/flow/6_final.def``) and the ECO's (``build/eco1/build/flow/6_final.def``),
are byte for byte those of the first clean build. ``runs/signoff.csv``, rewritten by both ``--record`` runs, came
out byte for byte as committed. Every own script
passed on both databases with the figures of the first clean build: clock-tree insertion 313.1, 241.9 and
205.8 ps mean (SS, TT, FF), SLVT share 26.87%, four-state 711 cycles, scan shift, idle power 7.64%, views
insertion 237.1, 192.7 and 170.0 ps, 5,508 arcs and connections of the row of three within 5 ps of flat timing,
and the row's hold at its ports +6.27 ps at FF. The mutant draws were the same 30 and 20, with the same five and
two survivors. Frozen: ports, pins, pin order, outline, clock tree and placement unchanged; cells added 7,
moved 0 and nets rerouted 16 against goals of 11, 0 and 24. ``eco1-timing`` gave every corner and mode as in the
table of run record *ECO 1* (setup SS +4.53, TT +247.23, FF +329.46 ps; hold FF +0.97, TT +9.14, SS +20.77 ps),
and ``eco1-edit-fault``, ``eco1-model-check``, ``eco1-row`` and ``eco1-bench-faults`` passed.

The first clean build
---------------------

.. code-block:: text

   git clone /work/main /var/cache/rel-1.1b          # at d40220a
   mkdir /var/cache/rel-build-1.1b
   cd /var/cache/rel-1.1b && ln -s /var/cache/rel-build-1.1b build
   /usr/bin/time -v make build/flow/6_final.gds       # release 1.0's flow, at d40220a
   git pull /work/main main                           # to f355a1b
   /usr/bin/time -v make signoff
   git pull /work/main main                           # to 92c4607
   /usr/bin/time -v make eco1-signoff
   make -j 6 eco1-timing; make eco1-bench-faults; make eco1-row; make eco1-model-check; make eco1-edit-fault

Release 1.0's flow was started at d40220a, before the ECO's files had landed, to gain the two hours that the flow
takes. Commits d40220a, f355a1b and 92c4607 hold the same files for every stage of release 1.0's flow, and the
content stamps show it: ``make signoff`` at f355a1b went straight to sign-off without redoing any stage. The final
DEF equals that of release 1.0's own release build apart from its header lines.

``make signoff`` at f355a1b signed off release 1.0 again and ran every own script, then made the ECO stage and
stopped at the ECO's GDS (``make[2]: *** build/eco1/src: No such file or directory``): the GDS rule runs in the
patched copy and did not wait for it. Commit 92c4607 adds that prerequisite, and ``make eco1-signoff`` in the same
clone and build folder made the copy, the copy's synthesis, the GDS and the ECO level's sign-off with its own
scripts. The ECO stage's databases from the first attempt were kept, since their inputs had not changed.

Times and memory of the first build
-----------------------------------

The machine had 15 cores, 47 GiB and the 64 GB swap file. Beside the build ran the development work on the ECO
(its sign-off trials and own scripts on the release build in ``/var/cache/rel-build-1.1``) and one CI run.

=============================== =========== ============
Stage                           Time        Peak memory
=============================== =========== ============
synthesis                       6 min 42 s  0.76 GB
floorplan to scan chains        4 min 33 s  1.7 GB
placement                       12 min 32 s 3.5 GB
clock tree                      16 min 3 s  3.2 GB
global route                    26 min 16 s 4.7 GB
detailed route                  60 min 47 s 48.9 GB
ECO stage (Vt swaps, resize)    3 min 20 s  4.7 GB
final                           3 min 9 s   4.8 GB
GDS                             about 3 min \-
release 1.0's flow in all       2 h 14 min  48.9 GB
release 1.0's sign-off and own  40 min 13 s 15.2 GB
scripts (``make signoff``)
ECO 1 edit                      8 s         1.1 GB
ECO 1 place                     14 s        1.3 GB
ECO 1 route                     1 min 54 s  6.0 GB
ECO 1 fill                      30 s        1.3 GB
ECO 1 extraction                1 min 23 s  1.0 GB
ECO level: copy, synthesis, GDS 1 h 2 min   17.7 GB
and sign-off with own scripts
(``make eco1-signoff``)
=============================== =========== ============

The first-pass detailed route peaked at 48.9 GB, over the machine's 47 GiB, and used the swap file for a few
minutes. The ECO's route took 1 min 54 s at 6.0 GB.

Verdicts of the first build
---------------------------

.. code-block:: text

   SIGNOFF PASS minke: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN minke_eco1 (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt,
   levels, faults, record
   signoff run signoff/minke.toml --release -j 6:  SIGNOFF PASS minke: 28 passed (record 21 of 21), 51 min 31 s

``signoff run signoff/minke_eco1.toml --release -j 12 --out build/so-release-eco1`` first stopped when the disk
filled (``OSError: [Errno 28] No space left on device`` in the drc and routing checks), beside a CI run and the
bench faults. With room made, it ran again alone and ended as expected for a release with an open item:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 403 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL minke_eco1 (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt,
   levels, faults
   (32 min 12 s)

Lock is N/A in the clone, since the clone has no locked limits beside it; ``make ci`` and the development runs
check the lock in the project's own checkout. The ``--record`` run of the ECO level wrote its 19 figures to
``runs/signoff.csv``, and those of ``minke`` were unchanged.

The only open item is the ECO level's mutant draw over all modules, 25 of 30 against a bar of 26, with the same
survivors as on the release build (run record *ECO 1*, section *Bench and model*). The control draw caught 18 of
20. Every own script passed on both levels' databases: clock tree, SLVT share, four-state, scan shift, idle power,
views and the row of three. The extra ECO targets, run afterwards in the same clone, all passed too:
``eco1-timing`` (every corner and mode equal to the figures of run record *ECO 1*), ``eco1-edit-fault``,
``eco1-model-check``, ``eco1-row`` and ``eco1-bench-faults``.

Figures
-------

Every README figure of release 1.1 against the first clean build (ECO level unless the row says otherwise); the
build in one piece gave the same figures (section *The build in one piece*):

======================================= ==================================== ====================================
Figure                                  README                               This build
======================================= ==================================== ====================================
jet interval, latency, pass-through     40, 182, 3 cycles                    40, 182, 3 (bench)
setup at SS, TT, FF (func)              +4.5, +247.2, +329.5 ps              +4.529, +247.233, +329.463
hold at FF, TT, SS                      +1.0, +9.1, +20.8 ps                 +0.972, +9.136, +20.773
clock insertion at SS                   346.1 latest, 313.1 mean; views      346.1, 313.1 (clock-tree script);
                                        237.1 ps                             views 237.1, 192.7, 170.0
clock skew at SS, TT, FF                61.4, 54.1, 51.7 ps                  61.4, 54.1, 51.7 (clock-tree script)
clock slew, port skew                   31.2 ps; 18.1 ps                     31.2, 18.1 (sign-off)
cells                                   145,659 and 157,830; 7 added,        145,659; 157,830; 7, 0, 0, 0, 16
                                        0 moved, 16 nets rerouted
SLVT share                              26.87%                               26.87% of 172,364 cells
outline                                 46,403 um2                           46,403.1 um2
four-state, scan shift, idle power      none; every chain; 7.64%             PASS, PASS, 7.64%
views against flat                      5,508 within 5 ps; row hold +6.27    5,508 within 5 ps
mutants, coverage                       25 of 30 and 18 of 20; 99.26%,       25 and 18; 99.264%, 98.886%
                                        98.89%
routing                                 0; 951,617 um; 1,768,527 vias        0; 951,617 um; 1,768,527
DRC, LVS                                0 on 100 of 500 windows; pass        0 (45,777 stock markers); pass
IR drop, power                          1.32%; 105.3 mW                      1.32%; 105.346 mW
worst slew at SS                        292.8 ps                             292.8 ps (u_reduce/_20381_/A)
======================================= ==================================== ====================================
