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

3. Whole Run
============

Not measured. Added up from the table, the tile to its views takes about
55 minutes and the top, with a detailed route of ten iterations, about
4 hours 50 minutes to its GDS, so the two levels take about 5 hours 45
minutes before the top's sign-off run, against a target of about 5 hours
for the whole. The tile's sign-off run (25 minutes) goes beside the top's
flow, and the top's own sign-off run takes over 25 minutes without DRC and
LVS. The detailed route is over half of the top's time. Its first
iterations spent most of it on violations that clear by iteration 5, and
its last iterations on the pin rows, which it cannot clear; with the tile
pins on M5 the route is expected to end sooner, which the next full run
measures.
