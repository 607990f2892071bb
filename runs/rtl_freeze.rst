==========
RTL Freeze
==========

The RTL was frozen at commit ``2575b6443514e257c46dbf9f24dea52f0cb5fabd``
("Set FFE_TAPS to 8, the size nearest the tile estimate"). The one change
since, at commit ``33f0178``, is recorded in section 3. From this freeze on, an RTL change needs a reason from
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

3. Changes After Freeze
=======================

3.1 Rotator select copies and coefficient broadcast copies
-----------------------------------------------------------

Called for by the sign-off run of top-route-11 (commit ``f9b9d68``,
recorded in ``runs/top_route_11.rst``):

- Setup misses by 113.8 ps at SS, on 65 endpoints, all in loop cycle 2 from
  a ``rotate_select_2`` register through its rotator to the tiles'
  ``tap_decision`` pins. About 500 ps of the 1,205 ps cycle goes to
  broadcasting one select bit to every multiplexer of its shift level
  (128 to 382 select pins), through eight levels of buffers. The paths
  from the history registers through the same rotators to the same pins
  read +55 ps and more (``report_checks -from`` the history and decision
  registers on the routed top with the sign-off SPEF).
- 53 of the 66 slew misses at SS are on those select nets, and most of the
  rest on the coefficient nets, each of which runs from one broadcast
  register to all sixteen tiles.

The change is function-equal at every port and cycle:

- ``decision_spine``: the second select stage holds ``select_count(L)``
  equal copies of offset bit L of each tap, one copy for every 16 symbols
  of that shift level's window (4 to 12 copies a level, 50 a tap, 200 in
  all, in place of 32 flops). ``tap_rotator`` takes the copies in place of
  the 8-bit offset, and each multiplexer reads the copy of its slice.
- ``coef_broadcast``: the stage is held four times, one copy for each tile
  column, and tile j reads the copy of column j/4 (576 flops in place of
  144).
- ``dfe_pkg``: ``SELECT_SLICE``, ``select_count``, ``select_base``,
  ``SELECT_COPIES`` and ``COEF_COPIES``.
- Synthesis marks the copies keep (``flow/dfe_top/synth_memory.tcl``),
  since opt_merge would otherwise fold each group back into one flop; the
  hook stops synthesis if it finds other than 200 select copies. It was
  seen to stop once: its first form named the module ``decision_spine``,
  which the front end calls ``decision_spine$dfe_top.u_decision_spine``,
  and the selection found 0 flops. A plain Yosys run of the spine gave 33
  flops without the attribute and 201 with it.

The tile is not changed: its views and sign-off figures came out equal in
top-route-12. The top gains 600 flops (4,584 registers); the size check
of top-route-12's sign-off run counts 53,648 logic cells against its
60,000 (54,812 in top-route-11). The top's bench, coverage and mutants
under ``signoff`` gave the same results as before the change (16 of 16
bench items, lines 100%, branches 99.4%, mutants 30 of 30 and 18 of 20
control, with the same two survivors).

The sources after the change hash as follows (same command, 28 files)::

    28076a17deb5008946bb599cec9d19c439c47b67aea8dddccd9659ef667cf033
