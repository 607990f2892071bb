=============
Stage Times
=============

The release run (``make signoff`` from a clean checkout) has not been run
yet, so the table below is put together from the latest run of each stage,
with the run named. Threads are pinned per stage: the tile uses 8, the top 4
up to global routing and 14 for its detailed route. The machine has 15
cores and 48 GB.

1. Tile
=======

The tile's stages ran in tile-route-1 and tile-recover-1. The times are
the flow's own log lines, except for the ECO, recovery and views, whose
logs give none and which are read from the logs' file times.

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Synthesis                              8        3 min 18 s
Floorplan, pins, power grid            8        2 min 05 s
Placement                              8        6 min 13 s
Clock tree                             8        1 min 54 s
Global route                           8        4 min 15 s
Detailed route                         8        30 min 56 s
Fill, hold ECO, Vt recovery            8        about 3 min
Final report and GDS                   8        3 min 35 s
Views at SS, TT and FF                 8        about 1.5 min
Sign-off run (``signoff run``)         own      25 min 03 s
=====================================  =======  ==========

The tile takes about 55 minutes to its views, and its sign-off run 25
minutes more. ``make signoff`` runs the tile's sign-off beside the top's
flow, which only needs the tile's views.

2. Top
======

The top's stages up to global routing ran in top-route-4, with the tile
views of tile-recover-2, and the detailed route and the stages after it in
top-route-6, on the revised grid. The stage times of top-route-6 are the
flow's own time files.

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Synthesis                              4        6 min 55 s
Floorplan, macros, regions, grid       4        2 min 31 s
Placement                              4        17 min 06 s
Clock tree and repair                  4        20 min 54 s
Global route and repair                14       30 min 10 s
Detailed route, ten iterations         14       2 h 52 min
Fill                                   14       about 1 min
Vt-swap ECO                            8        8 min 02 s
Vt recovery                            8        14 min 14 s
Final report, GDS and picture          8        18 min 46 s
Sign-off run without DRC and LVS       6        over 25 min
=====================================  =======  ==========

The detailed route's iterations took 44.5, 46.5, 27.7, 16.9, 7.6, 4.3,
2.8, 3.0, 2.9, 4.7 and 6.7 minutes (top-route-6), with pin access and track
assignment 4.3 minutes before them. The revised grid's first iterations are
slower than those of top-route-4 (36.5, 34.4, 20.6 and 10.2 minutes), and
the machine ran other jobs beside it. The sign-off run of top-route-6 had
not finished its routing, IR, levels and goals checks after 25 minutes,
and left out DRC and LVS. The top's views have not been written.

3. Top with the M5-Pin Tiles
============================

The top of top-route-7 and top-route-8 ran every stage to its sign-off
run, from the flow's own time files and the sign-off's log:

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Synthesis                              4        6 min 06 s
Floorplan, macros, regions, grid       4        5 min 43 s
Placement                              4        23 min 08 s
Clock tree and repair                  4        26 min 39 s
Pin access and global route            14       7 min 05 s
Repair on global-route parasitics      14       32 min 19 s
Detailed route, nine iterations        14       2 h 06 min
Fill and route repair                  14       about 1 min
ECO                                    8        7 min 59 s
Vt recovery                            8        10 min 55 s
Final report, GDS and picture          8        13 min 12 s
Sign-off run, every check              own      1 h 05 min
Flat timing, both corners              1        12 min 10 s
=====================================  =======  ==========

The top takes 4 h 20 min to its GDS and 5 h 25 min to the end of its
sign-off run; the DRC deck took most of that run (DRC passed after 64 min
in the first run and 53 min in the second), on 259 windows.

4. Top at 8 Threads up to the Tree (top-route-9)
=================================================

top-route-9 ran the top's stages up to the tree at 8 threads instead of 4,
from the flow's own time files and log. Its later stages had not run when
this was written.

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Synthesis                              8        6 min 02 s
Floorplan, macros, regions, grid       8        4 min 20 s
Placement                              8        21 min 46 s
Clock tree and repair                  8        19 min 04 s
Global route and its repair            14       39 min 15 s
Detailed route, iterations 0 to 10     14       2 h 11 min
Route repair of 3 violations           14       over 1 h 20 min
=====================================  =======  ==========

Eight threads saved about 9 minutes up to the tree. The route repair of
the 3 violations that the detailed route left runs a whole detailed-route
pass over the top, which took longer than the detailed route's last
seven iterations together; a repair limited to the violations' region
would save most of it.

5. Whole Run
============

Section 6 gives the first build from an empty build folder. Before it,
the whole was not measured from a clean checkout. Added up from the tables, the tile to
its views takes about 55 minutes, the top to its GDS 4 h 20 min and its
sign-off run 1 h 05 min, so the whole takes about 6 hours 20 minutes in
sequence, against a target of about 5 hours. The tile's flow and sign-off
run (80 minutes) can go beside the top's synthesis to clock tree only in
part, since the top reads the tile's views. The detailed route is half of
the top's time; the next steps to shorten the whole are fewer detailed
route threads lost to the machine's other jobs and the sign-off run's
checks in parallel with the top's project checks.

6. Clean Build on a New Machine (top-route-10)
==============================================

top-route-10 built both levels from an empty build folder on a new
machine of the same kind (15 cores, 48 GB), stage by stage by hand rather
than by one ``make signoff``. The times are the stamps' file times and the
flow's own time files; the top's global route is the grt stage's time
with its repair, its detailed route the stage with fill.

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Tile to its views, make tile-views     8        21 min
Tile's sign-off run                    own      2 min 53 s
Top synthesis                          8        2 min 14 s
Top floorplan                          8        1 min 58 s
Top placement                          8        9 min 41 s
Top clock tree and repair              8        8 min 18 s
Top global route and its repair        14       17 min
Top detailed route, 20 iterations      14       53 min 27 s
Top route repair (one round)           14       24 min 26 s
Top Vt ECO                             8        4 min 21 s
Top Vt recovery                        8        6 min 02 s
Top final report, GDS and picture      8        6 min 20 s
Top's sign-off run                     own      27 min 42 s
Flat timing and four project checks    3 jobs   5 min 28 s
=====================================  =======  ==========

The top took 2 h 17 min from synthesis to its GDS, and the whole to the
end of the project checks about 3 h 20 min, against about 6 h 20 min
added up from the earlier runs: this machine ran every stage two to three
times faster (the tile's detailed route took 9 min 46 s here against 30
min 56 s in tile-route-1), and the top's router took 50 min 55 s for 20
iterations against 2 h 11 min for 11 in top-route-9. The route repair
round gained nothing (one violation before and after); the top's views,
``ir-sum`` and the hand-off were not run.

7. Second Clean Build (top-route-11)
====================================

top-route-11 built both levels again from an empty build folder, with the
tile's sign-off run beside the top's synthesis, from the stamps' file
times and the flow's own time files. Its top ran the new buffer ECO stage
twice: run 1 (42 min 19 s) was found faulty after its recovery and final
stage, and run 2 followed from the Vt ECO's database.

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Tile to its views                      8        21 min 31 s
Tile's sign-off run                    own      3 min 28 s
Tile checks and hand-off               1 job    8 min 10 s
Top synthesis                          8        2 min 51 s
Top floorplan                          8        2 min 04 s
Top placement                          8        9 min 33 s
Top clock tree and repair              8        8 min 06 s
Top global route, repair, detailed     14       1 h 07 min 59 s
route (20 iterations)
Top route repair (one round)           14       22 min 05 s
Top Vt ECO                             8        4 min 25 s
Top buffer ECO (run 2)                 14       37 min 31 s
Top Vt recovery                        8        5 min 58 s
Top final report, GDS and picture      8        6 min 02 s
Top's sign-off run                     own      23 min 15 s
Flat timing, four checks and ir-sum    3 jobs   4 min 12 s
=====================================  =======  ==========

With one buffer ECO run, the top's stages add up to 2 h 46 min 34 s from
synthesis to its GDS, and the whole, tile first, to about 3 h 35 min to
the end of the project checks, within the five hours asked of ``make signoff``. The
route repair round again gained nothing (one violation before and after).

8. Top After the RTL Change (top-route-12)
==========================================

top-route-12 built the top from an empty top folder after the RTL change
of commit 33f0178, from the flow's own time files and the run logs. The
tile's rebuild is left out: a first start was stopped after its clock
tree and the second reused those stages.

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Top synthesis                          8        2 min 09 s
Top floorplan                          8        2 min 05 s
Top placement                          8        8 min 36 s
Top clock tree and repair              8        6 min 57 s
Top global route (30 passes), repair,  14       1 h 23 min 58 s
detailed route (20 iterations)
Top route repair (one round)           14       22 min 03 s
Top Vt ECO                             8        4 min 00 s
Top buffer ECO (run 1)                 14       36 min 28 s
Top Vt recovery                        8        4 min 37 s
Top final report, GDS and picture      8        5 min 58 s
Top's sign-off run (beside run 2)      own      28 min 12 s
=====================================  =======  ==========

The global route's 30 passes and the longer detailed route (7 violations
left after 20 iterations) took 16 minutes more than in top-route-11, and
the route repair round again gained nothing (7 violations before and
after). Run 3 of the buffer ECO, which the sign-off run judged, took
these times, alone on the machine:

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Top Vt ECO (again, same figures)       8        4 min 15 s
Top buffer ECO (run 3)                 14       34 min 46 s
Top Vt recovery                        8        5 min 15 s
Top final report, GDS and picture      8        6 min 21 s
Top's sign-off run                     own      23 min 55 s
Flat timing, four checks and ir-sum    3 jobs   4 min 01 s
=====================================  =======  ==========

With one buffer ECO run (run 3), the top's stages add up to 2 h 56 min
from synthesis to its GDS, and with the tile (about 21.5 minutes to its
views in top-route-11) and both sign-off runs and checks to about 3 h 50
min, within the five hours asked of ``make signoff``. Run 2's first start
was killed for memory (28.5 GB resident) while a sign-off run ran beside
it: the buffer ECO's route and a top sign-off run do not fit in 48 GB
together.

9. Top from the Clock Tree (top-route-13)
=========================================

top-route-13 ran the top from its clock tree, from the flow's own time
files; the buffer ECO's figure is its last start, and the sign-off run
and checks are read from the chain's time stamps.

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Clock tree and repair                  8        7 min 04 s
Global route, repair, detailed route   14       1 h 41 min 20 s
Vt-swap ECO                            8        4 min 42 s
Buffer ECO (hold repair and route)     14       26 min 10 s
Vt recovery                            8        4 min 29 s
Final report, GDS and picture          8        5 min 15 s
Sign-off run                           own      20 min 16 s
Project checks                         3 jobs   3 min 39 s
=====================================  =======  ==========

The detailed route took 64 min 21 s of its stage at 27.8 GB peak and
ended with no violation after 14 iterations, so the route repair round
took 2 s.

10. Clean Build on a New Machine (top-route-14)
===============================================

top-route-14 built both levels from an empty build folder on a new
machine of the same kind, from the stamps' and logs' file times and the
flow's own time files. The top's first start was stopped in its global
route after the clock balance was changed (``runs/top_route_14.rst``,
section 2); the times below are its second start, from the placement.

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Tile to its views                      8        27 min
Tile's sign-off run, beside the top    4        about 9 min
Top synthesis                          8        2 min 24 s
Top floorplan                          8        2 min 14 s
Top placement                          8        8 min 59 s
Top clock tree and repair              8        7 min 52 s
Global route and its repair            14       24 min 38 s
Detailed route, 10 iterations, fill    14       55 min 27 s
Vt-swap ECO                            8        3 min 31 s
Buffer ECO (hold repair and route)     14       24 min 15 s
Vt recovery                            8        4 min 33 s
Final report, GDS and picture          8        5 min 50 s
Sign-off run, every check              12       about 31 min
Project checks beside it               1 job    12 min 41 s
=====================================  =======  ==========

The top took 2 h 07 min from its placement to its GDS (2 h 20 min from
synthesis), and the whole from an empty build folder to the end of the
top's sign-off run about 4 hours, with the stopped first start and the
three scratch trials of the clock balance (8 minutes each, 4 threads)
inside it.
