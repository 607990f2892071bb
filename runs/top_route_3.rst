====================
Top Route, Run 3
====================

This run took the top of top-route-2 from its repaired global route to a
detailed route. The clock-tree database and the global route with its
repair (``grt_repair.tcl``) are those of top-route-2, made by the committed
scripts, so the stages up to global routing were not run again. Every
figure rests on the tile's abstract and Liberty views and on the SRAMs'
typical-only models, so all are estimates.

1. Signal Wire on M8
====================

The first detailed-route pass of top-route-2 laid 698 um of signal wire on
M8, with 649 minimum-step violations there. The route guides held no M8
segment. The cause was the global router's M8 ceiling (``grt_layers.tcl``):
``set_routing_layers`` is stored in the database, the stage's detailed
router takes its top layer from there, and the ceiling was never taken back.
``grt_layers_end.tcl`` now sets the layers back to M2 to M7 when it removes
the M8 obstruction. A new pre-route hook, ``route_check.tcl``, stops the
detailed route on any signal guide above M7 or on a stored routing range
that reaches above it. It was seen to fail on the old database (its stored
range ended at M8) and on a copy with one M8 guide added::

    [ERROR FLW-0903] route check: 1 guides of 1 signal nets lie above M7

On the repaired database it reports::

    route check: 68381 guided nets, none above M7, routing levels up to 7

The route of this run has no wire on M8.

2. Full Detailed Route, Stopped
===============================

The detailed route started from the repaired global route with 12 threads
and the stock limit of 64 iterations. Its iterations read as follows
(peak memory 24.0 GB).

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          37,243      35.2
1          12,282      41.1
2          11,087      21.8
3           4,705      13.8
4           4,053       8.8
5           3,931       5.7
6           3,726       5.5
=========  ==========  =======

The DRC report of iteration 5 was read by layer, type and place
(``scripts/drc_picture.py``, picture ``runs/pictures/dfe_top_route_drc_iter5.png``).
Of the 3,931 violations, 3,893 lie within 1.5 um of a tile's pin edge and
38 in the spine, and none at the SRAMs or in the channels. Of the 693 that
name a supply net, 684 lie at the pin edges and 9 in the spine::

    by place:
      tile edge               3893
      spine                     38
    by layer and type:
      M6   Rect Only                    879
      M7   Short                        830
      M6   Short                        465
      M7   Metal Spacing                335
      M6   Metal Spacing                320
      M5   Short                        313
      V6   Cut Short                    283
      V6   Lef58CutSpacingTable         174

Every tile edge that holds pins has them, in all four columns, and the
other edges have none. The tile's 362 pins are M6 stubs of 0.12 x 0.16 um,
one every 0.192 um, which is three M7 tracks. The top reaches each from M7
through a V6 cut. A V6 cut near the end of a stub puts its M6 enclosure
partly outside the stub, which breaks the M6 rule that shapes be
rectangles, and the neighbouring M7 wires and cuts then crowd each other
over a row of pins that is 69 um long. This is the risk of review row
R4-6. Whether the track phase caused it was read from the tile origins
against the M7 tracks: each column sits at another phase (the good V6
place is 8 to 28 nm from the pin centre), yet the counts per column are
alike (835 to 1,104), so the phase is not the cause.

The count fell by 3 to 5% an iteration after iteration 3, and each
iteration took about 6 minutes. At that rate the remaining 57 iterations
would have ended after the time left in the working day, and the run can
only save its database at its end. It was therefore stopped after
iteration 6, and the same route was started again with an end at iteration
7 and 14 threads, so that the stages after routing could run on a saved
database (section 3). The pin edges need a change of the tile's pins,
which is open (section 5).

3. Bounded Detailed Route
=========================

Not finished when this was written.

4. Stages after Routing
=======================

Not run when this was written.

5. Open
=======

- The pin edges of the tiles. The tile's pins must give the top room to
  reach them: two staggered rows of longer M6 stubs, or M5 pins on the
  horizontal edges, which the top reaches on the same layer from the
  channel. Either changes the tile and its views, so both levels are built
  again.
- A hold-padding ECO at the decision outputs (section 4 of the flat-timing
  check) was tried on a copy of the routed tile as a stand-in: the hold
  repair inserted no buffer on paths to output ports, and the detailed
  route of the unchanged database then took 26 minutes at 2 threads. The
  script was not kept.
