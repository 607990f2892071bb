==================
Oderzo-DFE Runs
==================

1. Run Table
============

Each run that decided something is listed in the following table, with the
stage it reached and its figures. Setup and hold slack are at SS with 5% OCV
and 36 ps and 8 ps of uncertainty, except where the table says otherwise.
Figures at placement use placement parasitics and an ideal clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-synth-taps
     - ``dfe_tile``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,298 cells (6 taps), 19,643 cells (8 taps)
     - ``tile_synth_taps.rst``
   * - tile-place-1
     - ``dfe_tile``
     - detailed placement
     - +20.7
     - 0
     - -1.9 (FF, before the clock tree)
     - not run
     - not run
     - 69.714 x 66.150 um, 57.1%
     - ``tile_place_1.rst``
   * - top-synth-1
     - ``dfe_top``
     - synthesis, early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,355 cells (57,850 without buffers and ties)
     - ``top_synth_1.rst``
   * - top-place-1
     - ``dfe_top``
     - global placement, not converged
     - not reached
     - not reached
     - not reached
     - GPL overflow 0.81 to 0.89, congestion 1.25 to 3.18
     - not run
     - die 335.016 x 344.790 um
     - ``top_synth_1.rst``
   * - tile-route-1
     - ``dfe_tile``
     - GDS, SIGNOFF PASS
     - +10.5
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 19,952 cells, 59.7%
     - ``tile_route_1.rst``
   * - top-place-2 (run l of 12)
     - ``dfe_top``
     - global route
     - -12.0 (routed tile views)
     - -208.8
     - -14.7 (FF, before the clock tree)
     - 353 (none in the spine)
     - not run
     - die 335.016 x 364.770 um, spine 64 um
     - ``top_place_2.rst``
   * - top-cts-1
     - ``dfe_top``
     - clock tree, repair
     - -69.1
     - -1,681.7
     - -376.9 (FF)
     - not run
     - not run
     - core insertion 357 to 792 ps, skew 305 ps (SS)
     - ``top_cts_1.rst``
   * - top-cts-2
     - ``dfe_top``
     - clock tree, repair
     - +5.2 (placement parasitics)
     - 0
     - +9.7 (4,058 hold buffers)
     - not run
     - not run
     - core insertion 455 to 623 ps, spread 168 ps (SS, committed placement)
     - ``top_cts_2.rst``
   * - tile-recover-1
     - ``dfe_tile``
     - Vt recovery, GDS, SIGNOFF PASS
     - +4.6
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 19,952 cells; TT leakage 38.5 to 15.8 uW
     - ``tile_recover_1.rst``
   * - top-route-1
     - ``dfe_top``
     - clock tree, repair; detailed route not finished
     - -25.8 placed; +5.4 after the tree (placement parasitics)
     - 0 after the tree
     - +9.9 (3,874 hold buffers)
     - 331 at placement, 2,786 after the tree
     - not reached
     - core insertion 455 to 584 ps, spread 128 ps (SS)
     - ``top_route_1.rst``
   * - top-route-2
     - ``dfe_top``
     - revised floorplan, clock tree, global route; detailed route started,
       not finished
     - -22.9 placed; +5.1 after the tree (placement parasitics); -141.0 at
       global route before repair, -23.8 after it
     - 0 after the tree; -6,999 at global route before repair, -93.0 after
     - +9.9 (2,012 hold buffers)
     - 0 at placement, 0 after the tree
     - not reached
     - 347.058 x 364.770 um; flops 459 to 527 ps, spread 68 ps (SS)
     - ``top_route_2.rst``
   * - top-route-3
     - ``dfe_top``
     - detailed route, stopped after iteration 6 and run again to an end
       at iteration 7; ECO, Vt recovery and final stage as a trial
     - -114.0 after the ECO (extracted, with the route's violations)
     - see record
     - -19.0 (FF)
     - not run (global route of top-route-2)
     - 3,638, of which 3,626 at the tiles' pin rows; no wire on M8
     - 1,214,954 um of wire
     - ``top_route_3.rst``
   * - tile-recover-2
     - ``dfe_tile``
     - hold ECO, Vt recovery, GDS, views, SIGNOFF PASS
     - +5.2
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 19,952 cells; LVT 8.5%, RVT 86.3%, SLVT 5.2%; TT leakage 15.8 uW
     - ``tile_recover_2.rst``
   * - top-recover-1
     - ``dfe_top``
     - Vt recovery as a trial on the ECO database of top-route-3
     - -107.8 after recovery (-114.0 before)
     - see record
     - not repaired for the decision-output padding
     - n/a
     - the route's 3,638
     - LVT 9.3%, RVT 80.9%, SLVT 9.8%; TT leakage 217.1 to 89.3 uW
     - ``top_recover_1.rst``
   * - top-route-4
     - ``dfe_top``
     - from synthesis with the M7 straps cut at the pin rows; detailed route
       stopped in iteration 9
     - -19.9 placed; +4.8 after the tree; -19.3 after the global-route repair
     - see record
     - +10.0
     - 0 at global route
     - 451 after iteration 8 (top-route-3: 3,638 after iteration 7), nearly
       all M7 shorts at the pin rows
     - 1,346,726 um of global-route wire
     - ``top_route_4.rst``
   * - top-grid-1
     - ``dfe_top``
     - grid analysis on the routed trial of top-route-3 and the placed top
       of top-route-4
     - n/a
     - n/a
     - n/a
     - 2 on M6 on the placed top with the new grid (0 with the old)
     - not run
     - static drop VDD 14.82% to 1.46%, VSS 4.67% to 1.38% (placed top,
       flow's analysis, tiles without current)
     - ``top_grid_1.rst``
   * - top-route-5
     - ``dfe_top``
     - global route of the revised grid, with and without an M7 reserve at
       the pin rows; detailed route not run to an end
     - -33.8 after the global-route repair (grid alone)
     - see record
     - +0.5 (grid alone)
     - 0 for the grid alone; 50, 41 and 3 units with the pin-row reserves
     - not reached
     - 1,371,445 um of global-route wire (grid alone)
     - ``top_route_5.rst``
   * - top-route-6
     - ``dfe_top``
     - pin-row reserve with congestion allowed (stopped in repair); detailed
       route of the revised grid, ECO, recovery, GDS and a sign-off run
     - -88.2 (sign-off, extracted); -152.9 in the repair with the reserve
     - see record
     - -27.5 (FF)
     - 0 without the reserve; 50 units with it
     - 419 after ten iterations
     - LVT 9.4%, RVT 79.5%, SLVT 11.1% after recovery
     - ``top_route_6.rst``
   * - tile-pins-1
     - ``dfe_tile``
     - signal pins on M5, from synthesis to its views and sign-off
     - +5.3
     - 0
     - +5.9 (FF)
     - 0
     - 0 after five iterations; SIGNOFF PASS
     - 69.714 x 66.150 um; LVT 8.6%, RVT 86.2%, SLVT 5.2%
     - ``tile_pins_1.rst``
   * - top-route-7
     - ``dfe_top``
     - with the M5-pin tiles, from synthesis to the clock tree; global
       route clean, its repair stopped at -49.0 ps
     - -5.5 (placement), +5.1 (tree)
     - -14.2
     - -14.7 (FF, before the tree), +10.0 (tree)
     - 0
     - not reached
     - 59,777 cells; column channels 11.982 um
     - ``top_route_7.rst``
   * - top-route-8
     - ``dfe_top``
     - route of top-route-7's tree with the repair's margins, ECO,
       recovery, final, GDS, whole sign-off runs (SIGNOFF OPEN after the
       clock-cell ECO: slack and electrical) and project checks
     - -162.1 (SS, sign-off); -112.1 after the clock-cell ECO
     - -9,593 (200 endpoints); -3,188 (96) after it
     - -18.7 (FF, 24 endpoints); -11.5 (14) after it
     - 0
     - 0 (detailed route and sign-off DRC, routing and LVS)
     - 346,524 cells over both levels; 183.0 mW
     - ``top_route_8.rst``
   * - top-route-9
     - ``dfe_top``
     - from synthesis with the design's 320 ps slew limit on the tile
       pins, a 150 um wire bound at placement and 30 ps more axi-to-core
       hold in the flow; detailed route done, route repair running when
       recorded
     - +5.3 (tree), -24.97 (global route, estimate)
     - -61.6 (global route, estimate)
     - +10.0 (tree), +7.74 (global route, estimate)
     - 0
     - 3 after the detailed route
     - 1,202,775 um of wire
     - ``top_route_9.rst``
   * - top-route-10
     - both
     - clean build of both levels from an empty build folder on a new
       machine (tile as tile-pins-1, SIGNOFF PASS); top to GDS with 20
       detailed-route iterations, sign-off run (SIGNOFF FAIL: routing,
       record; open: slack, electrical) and project checks
     - -82.9 (SS, sign-off); flat -134.22
     - -741 (31 endpoints)
     - -5.0 (FF, 1 endpoint)
     - 0
     - 1 (M6 spacing at tile 9's pin edge, detailed route and sign-off
       routing); sign-off DRC and LVS pass
     - 40 slew misses at SS, 1 capacitance miss; 185.4 mW
     - ``top_route_10.rst``
   * - top-route-11
     - both
     - second clean build of both levels (tile as tile-pins-1, SIGNOFF
       PASS); top to GDS through the buffer ECO stage (run 1 with HB1xp67
       wire buffers and no estimate source, -482 ps extracted, not signed
       off; run 2 corrected), sign-off run (SIGNOFF FAIL on the stale
       routing row only; open: slack, electrical, record) and project
       checks
     - -113.8 (SS, sign-off); flat -167.54
     - -2,357 (65 endpoints)
     - +9.7 (FF)
     - 0
     - 0 after the ECO route; sign-off routing items, DRC and LVS pass
     - 65 slew misses at SS, no capacitance miss; 185.6 mW
     - ``top_route_11.rst``
   * - top-route-12
     - both
     - top from an empty top folder after the select and coefficient
       copies (RTL 33f0178; tile rebuilt to byte-equal views, SIGNOFF
       PASS); 30 global-route passes; buffer ECO run 1 (-130.9 ps,
       sign-off FAIL), run 2 (tile-edge band, stopped), run 3 (mends only
       the Vt ECO's misses); sign-off run, project checks and hand-off
       views on run 3
     - +5.0 (SS, sign-off); flat -34.27
     - 0 (no endpoint misses)
     - -2.4 (FF, one scan input of tile 11); flat -10.96
     - 0
     - 7 router violations at tile edges; DRC on the GDS and LVS pass
     - 7 slew misses at SS, no capacitance miss; 187.4 mW; flat
       insertion 627.71 ps and skew 163.16 ps
     - ``top_route_12.rst``
   * - top-route-13
     - ``dfe_top``
     - top from its placement with row-channel clock trunks and tile-edge
       obstructions; buffer ECO in six starts (GRT-0703 in the setup
       repair, DRT-1231 in its route, cured by cutting one named net);
       sign-off run, project checks and hand-off views
     - -7.0 (SS, sign-off); flat -53.14
     - -0.0099 ns (2 endpoints)
     - +5.8 (FF); flat -6.08 (SS)
     - 0
     - 0 router violations; DRC on the GDS and LVS pass
     - 4 slew misses at SS; 187.63 mW; flat insertion 579.33 ps, skew
       143.99 ps
     - ``top_route_13.rst``
   * - top-route-14
     - both
     - both levels from an empty build folder: margined tile views, port
       repeaters before routing, scan budgets split, clock balance to the
       latest tile pin with gate feed buffers (first start stopped at its
       global route); two sign-off runs, project checks
     - +5.09 (SS, sign-off); flat +6.51
     - 0
     - +10.24 (FF); flat +1.97 (FF)
     - 0
     - 0 router violations; DRC on the GDS (first sign-off run) and LVS
       pass
     - no pin over a limit; 187.34 mW; flat insertion 548.62 ps, skew
       88.45 ps
     - ``top_route_14.rst``
   * - tile-eco-trial-1
     - ``dfe_tile``
     - trial on a copy of the routed tile: 1,212 hold buffers placed and
       routed on the routed database
     - not read
     - not read
     - not read
     - n/a
     - 0 after five iterations
     - 2,801 cells moved
     - ``tile_eco_trial_1.rst``
   * - tile-eco-trial-2
     - ``dfe_tile``
     - trial of the buffer ECO stage, forced on a copy of the closed
       routed tile: 958 buffers and 68 Vt swaps placed and routed
     - +8.06 before, -3.39 after (extracted)
     - not read
     - +5.87 before, +3.95 after (extracted)
     - n/a
     - 0 after four iterations
     - 7 min 22 s of detailed route at 4 threads
     - ``tile_eco_trial_2.rst``
