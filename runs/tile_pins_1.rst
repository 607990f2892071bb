=======================
Tile M5 Pins, Run 1
=======================

The tile was built again from synthesis with its signal pins on M5 at the
die edge (commits aafe172 and 0cd9b2f), with 8 threads, so that the top can
reach the pins from outside the tile and its nets can cross the pin rows on
M7 (top-route-6, design review R5-1 to R5-4). Each pin is an M5 stub
0.024 um wide and 0.2 um long on the tile's M5 tracks, one every 0.192 um,
in the same lane order as before. The outline, the core and the supply
pins on M6 are unchanged.

The first attempt placed a pin on the corner track (x = 0.012 um), and the
detailed route stopped on it::

    [ERROR DRT-0255] Maze Route cannot find path of net sample_in[0] in worker
    of routeBox ( 0 0 ) ( 3990 3990 ).

The slots now keep 0.06 um from the die's sides, which gives the 363 slots
of the M6 pins at the same places, and the run was started again from the
floorplan::

    Pins: 362 pins on the south edge over 363 slots, 4 lanes

The floorplan check passes with the signal pins on M5 and the supply pins
on M6, and fails when it is given M6 for the signal pins::

    PASS pin_sides: 362 signal pins, 0 off the south edge or M5:
    PASS supply_pins: supply pins on M6
    FAIL pin_sides: 362 signal pins, 362 off the south edge or M6: ...

The detailed route was clean after five iterations (4,918, 653, 448, 4 and
0 violations) and took 30 min 09 s at a peak of 7.5 GB. The stages after it
read as follows.

======================  ===================  ==================
Stage                   Setup at SS (ps)     Hold at FF (ps)
======================  ===================  ==================
Before the hold ECO     +8.06                +3.71
After the hold ECO      +8.06                +5.87
After the recovery      +5.30                +5.87
======================  ===================  ==================

The recovery took the tile from LVT 14.7%, RVT 68.1%, SLVT 17.2% to LVT
8.6%, RVT 86.2%, SLVT 5.2%, and its TT leakage from 38.432 to 15.831 uW,
as in tile-recover-2. The picture of the routed tile is
``runs/pictures/dfe_tile_route_m5_pins.png``.

The sign-off run of the new tile, from the worktree of this run (where the
lock check has no locked copy to compare and is not applicable), gives::

    SIGNOFF PASS dfe_tile: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults
    figures: synth_cells=19643 die_area_um2=4611.6 cell_area_um2=2557.4
    wire_length_um=87640 power_mw=8.9105 setup_slack_ns=0.00532
    hold_slack_ns=0.005872 timed_endpoints=6587

The same run from the repository's own checkout, where the lock check
compares the locked limits, with ``--record``, gives::

    SIGNOFF PASS dfe_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

and wrote the figures above to ``runs/signoff.csv``. The top is built again
from synthesis with these views (top-route-7).
