=========================
Tile Placement, First Run
=========================

The tile was taken from the RTL at 8 taps through synthesis, floorplan, scan
swap, global placement, scan stitching and detailed placement on 8 threads
(``make tile-place``, 11 minutes 31 seconds). The flow's report after
detailed placement reads::

    tns max 0.00
    wns max 0.00
    worst slack max 20.68
    Design area ... 58% utilization.

The floorplan check reads::

    PASS outline: die 69.714 x 66.150 um, sides within 5.4%, 10% allowed
    PASS utilization: 57.1% of the core, 55% to 68% allowed
    PASS pin_sides: 362 signal pins, 0 off the south edge or M6
    PASS scan_registers: 1289 scan registers, 0 registers without scan
    PASS scan_chains: lengths 323, 322, 322, 322, 0 scan registers on no chain

The outline comes from 58% of the scan cell area (2,506.9 um2, so a side of
65.74 um), widened to 69.70 um of core edge because the 362 M6 pins need one
place every 0.192 um. The die is 5.4% from square.

The tile parts of the three loop cycles are listed in the following table,
from the same placed database.

==========================================================  ==========
Segment                                                     Slack (ps)
==========================================================  ==========
Cycle 1: ``cand_q`` to the ``cand_decision`` pins           +20.7
Cycle 2: ``tap_decision`` pins to ``tap_decision_q``        +89.7
Cycle 3: ``tap_decision_q`` to ``cand_q``                   +177.0
==========================================================  ==========

The worst register-to-register path is loop cycle 3, lane 1 tap index to
``cand_q``, with 17 logic cells, arriving at 962 ps. About 186 ps of it sits
in two nets of fanout 36 and 20, where the term sums feed the twelve
comparisons; the clock-tree stage's repair is expected to buffer them.

Hold at FF before the clock tree is -1.9 ps (TNS -101 ps), all at input
registers whose minimum input delay is 0. It is repaired after the clock tree,
which is not run yet.

``signoff run signoff/dfe_tile.toml --early build/dfe_tile/placed.odb`` gives
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed
(6,587 timed endpoints).

Open: the four lanes are not fenced into vertical slices (the lane registers'
mean x positions are 25, 29, 41 and 47 um); the 20.7 ps of cycle 1 is before
the clock tree's skew; the pin edge is full, so any further pin needs a second
edge or M5 pins.
