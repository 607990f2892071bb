==========
RTL Freeze
==========

The RTL is frozen at commit ``2575b6443514e257c46dbf9f24dea52f0cb5fabd``
("Set FFE_TAPS to 8, the size nearest the tile estimate"), the last commit
that changed ``rtl/``. From this freeze on, an RTL change needs a reason from
a report, a review finding or a failing test, and is recorded here with the
line that calls for it.

The frozen sources hash as follows (``git ls-files rtl | xargs cat |
sha256sum``, 28 files)::

    bc08dd9a1cda697f2fc96e3ee7c559c7a1e47e0fe471754a74ffd5b2ba3e669c

1. Tile Outline
===============

The tile outline is computed by ``flow/dfe_tile/floorplan.tcl`` from the
frozen netlist at the starting utilization of 58%. The synthesized tile has
19,643 cells and 1,289 flops; with every flop counted as a scan flop its cell
area is 2,506.9 um2, which needs a core of 4,322 um2 at 58%. The 362 signal
pins on the spine-facing edge set the core width, so the outline is as
follows.

===========================  ==========================
Figure                       Value
===========================  ==========================
Core                         67.554 x 63.990 um
Die (width x height)         69.714 x 66.150 um
Die area                     4,611.6 um2
Distance from square         5.4%
Utilization, placed          57.1% (tile-place-1)
Utilization, routed          59.7% (tile-route-1)
===========================  ==========================

The floorplan log of each tile build prints the same figures::

    Tile outline: core 67.554 x 63.990 um, die 69.714 x 66.150 um, utilization 58.0%

2. Changes Called For at Freeze
===============================

The reports of the tile's sign-off run call for one RTL change, which is not
made. Bit 0 of every 4-bit field of ``lms_partial`` is constant 0, since each
field sums four signs of +1 or -1::

    constant_output: lms_partial[0] lms_partial[4] ... lms_partial[48]

Synthesis removes the logic behind these bits, so they cost 13 tile pins and
no cells. Dropping them would change the tile's pin list and outline input,
the top's LMS adders, the interface specification and both benches, for no
gain in area or timing. They stay, and sign-off allows them with that reason
(``signoff/dfe_tile.toml``).

No other report, review finding or failing test calls for an RTL change.
