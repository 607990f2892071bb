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

The top's stages up to global routing ran in top-route-2; the detailed
route and the stages after it in top-route-3.

=====================================  =======  ==========
Stage                                  Threads  Wall time
=====================================  =======  ==========
Synthesis                              4        8 min 56 s
Floorplan, macros, regions, grid       4        2 min 51 s
Placement                              4        22 min 46 s
Clock tree and repair                  4        21 min 46 s
Global route and repair                4        38 min 15 s
Detailed route, 7 iterations           14       see below
=====================================  =======  ==========

3. Whole Run
============

Not measured yet.
