=======================
Tile ECO Trial, Run 2
=======================

This run tried the buffer ECO stage (``flow/common/eco_buffer.tcl``) on a
copy of the routed tile of top-route-10's clean build (the same as
tile-pins-1), with 4 threads. The tile has no miss, so the trial forced
the stage (``BUFFER_FORCE=1``) with a setup margin of 15 ps and a hold
margin of 25 ps::

    eco_buffer: before: setup at slow 8.06 ps, hold at fast 5.87 ps, 0 pins over a limit
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0051] Resized 68 instances: 0 up, 0 up match, 0 down, 68 VT
    eco_buffer: after the setup repair: setup at slow 15.00 ps, hold at fast 3.31 ps, 0 pins over a limit
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 956 hold buffers.
    eco_buffer: after the hold repair: setup at slow 15.11 ps, hold at fast 3.31 ps, 0 pins over a limit
    eco_buffer: 1026 cells new, resized or moved, 22094 removed, 1067 wires cut
    eco_buffer: detailed route 541 s

(The count of removed cells counted the fillers; the stage now leaves them
out of it.) The detailed route took the 941 violations of its first
iteration to none in four iterations (7 min 22 s). An extraction of the
result in a separate session read::

                      before     after
    setup at SS       +8.06 ps   -3.39 ps
    hold at FF        +5.87 ps   +3.95 ps
    pins over a limit 0          0
    instances         42,737     43,214

The resizer read setup 18 ps better than the extracted route afterwards,
since the nets it makes have no parasitics until the next extraction and
the router moves other wires; on the closed tile the forced ECO cost
setup. The top's stage therefore runs only where the extracted timing
misses, with a setup margin of 20 ps (``BUFFER_SETUP_MARGIN``).

Note added after top-route-11: the script of this trial set neither the
flow's cell list (``set_dont_use``, which bars the ``*xp*`` cells) nor an
estimate source for the nets it made (EST-0027 in its log), faults found
when its first run on the top drove long nets with ``HB1xp67`` delay cells
(``top_route_11.rst``, section 3). Both were put right in commit f9b9d68;
this trial was not run again.
