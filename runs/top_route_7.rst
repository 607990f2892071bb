====================
Top Route, Run 7
====================

This run builds the top from synthesis at commit 0cd9b2f, with the views of
the tile whose signal pins are on M5 (tile-pins-1), the synthesis that maps
the delay search's register arrays one word at a time, and the M7 straps no
longer cut at the pin rows. Threads are 4 up to the clock tree and 14 for
the route. Every figure rests on the tile's abstract and Liberty views and
on the SRAMs' typical-only models, so all are estimates.

1. Floorplan and Placement
==========================

Synthesis took 6 min 6 s and the floorplan 5 min 43 s. The floorplan
stage reads::

    macro_place: tile row at 297.530 um lowered by 3 M6 pitches, pin gcell slack 0.102 um
    macro_place: tile row at 89.230 um lowered by 0 M6 pitches, pin gcell slack 0.059 um
    macro_place: tile row at 11.080 um lowered by 0 M6 pitches, pin gcell slack 0.119 um
    macro_place: tile row at 219.380 um lowered by 2 M6 pitches, pin gcell slack 0.098 um
    macro_place: north-south channel 11.982 um (three times)
    macro_place: east-west channel 12.000 um
    macro_place: spine 63.872 um
    macro_place: east-west channel 11.936 um
    pdn_spine_straps: M5 120 straps and 41304 vias added
    pdn_spine_straps: M7 64 straps and 1400 vias added

Placement took 23 min 8 s. Its summary, on placement parasitics with an
ideal clock, reads::

    cells 59777, without buffers 54835 (buffers 4942, inverters 6462, flops 3984; taps 13021, macros 18)
    slow  setup WNS     -5.5 ps  TNS      -14.2 ps  hold WNS      8.9 ps
    fast  setup WNS    250.1 ps  TNS        0.0 ps  hold WNS    -14.7 ps
    loop 1: cand_q (tile) -> decision_q          slack     36.9 ps  wire  214.4 um
    loop 2: decision_q -> tap_decision_q (tile)  slack    153.1 ps  wire  555.6 um

against -19.9 ps of setup at SS in top-route-4.

2. Clock Tree
=============

The clock tree and its repair took 26 min 39 s and ended at setup +5.14 ps
and hold +10.01 ps (placement parasitics, flow SDC). The tree's arrivals
by group read::

    clock: group    sinks    ss_min  ss_mean   ss_max    ff_min  ff_mean   ff_max
    clock: tile        16     470.6    483.5    497.0     270.6    279.0    283.4
    clock: ungated   1904     469.0    506.6    543.3     250.5    272.1    287.1
    clock: gated     1693     464.9    492.4    532.6     249.0    263.7    284.0
    clock: memory       2     361.6    368.6    375.5     197.4    203.1    208.8
    clock: axi        387     493.6    498.5    518.6     231.3    235.2    250.8

3. Global Route
===============

With the tiles' pins on M5 the global route after the tree had no overflow
on any layer, and took 4 min 3 s against 13 min 8 s in top-route-5::

    M7             1987474        314628           15.83%             0 /  0 /  0
    Total          9031060       2049263           22.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1311759 um

The wire is 4.4% shorter than in top-route-5 (1,371,445 um), since the
outer rows' nets now cross the inner tiles on M7 instead of going round
them.

The repair on global-route parasitics found 369 slew violations and
291 failing setup endpoints, led by the row-0 tiles' tap-decision pins::

    [INFO RSZ-0094] Found 291 endpoints with setup violations.
           0* | ... | -211.616 |   -36687.6 |   -11773.7 |    291 | gen_tile\[3\].u_tile/tap_decision[24]
         710* | ... |  -49.025 |   -34724.5 |    -1282.4 |    291 | u_decision_spine/decision_q\[127\]...

It stood at -49.0 ps after 710 iterations when the session ended, and the
run was stopped there. The loop path from the rotators to the row-0 tiles
crosses a row-1 tile on M7, about 80 um with no place for a buffer, and is
the path to read first in the next run.

4. What Is Not Run Yet
======================

The route stage (global route, repair and detailed route) was stopped
during the repair, so only the stages up to the clock tree are kept; the
next run starts at the route stage. The route is the next step, with the global route's
through-nets at the pin rows and the detailed route's count by iteration
to be compared with top-route-6.
