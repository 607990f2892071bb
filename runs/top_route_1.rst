====================
Top Route, Run 1
====================

This run took the top from synthesis to detailed routing on the recovered
tile's views (tile-recover-1), with the committed flow in the project
build. Placement, the clock tree and their repairs used 4 threads and the
route 8. Every figure rests on the tile's abstract and Liberty views and on
the SRAMs' typical-only models, so all are estimates.

1. Placement
============

The recovered tile's views change the tile's input setup arcs, so the top
was synthesized and placed again. The placer converged at iteration 307
(overflow 0.194 at the last timing-driven pass), and the placed top reads
as follows (``reports/place_summary.txt``)::

    slow  setup WNS    -25.8 ps  TNS     -724.5 ps  hold WNS     10.6 ps
    fast  setup WNS    210.1 ps  TNS        0.0 ps  hold WNS    -14.7 ps
    loop 1: cand_q (tile) -> decision_q          slack      8.2 ps  wire  472.6 um
    loop 2: decision_q -> tap_decision_q (tile)  slack    163.2 ps  wire  459.7 um

The five failing endpoints are decision output registers, reached from the
top's reset register (``u_reset_tree/reset_top_n``) through its fanout
tree, which the repair after the clock tree closes. The same flow on the
unrecovered views repeated top-place-2 run l exactly (-12.0 ps, TNS
-208.8 ps, loop 1 +2.7 ps), so the flow is repeatable at 4 threads and the
change comes from the views.

2. Clock Tree
=============

The committed tree scripts built 18 register taps and 9 clock-gate copies
on this placement, and 96 delay stages balanced them to a target of
488.3 ps at SS. The sink groups before repair are listed in the following
table (minimum, mean and maximum arrival in ps, tile registers through the
tile view's clock-tree path).

===============  =====  =======================  =======================
Group            Sinks  SS                       FF
===============  =====  =======================  =======================
Tile registers   16     480.8 / 493.4 / 506.9    274.4 / 282.6 / 287.1
Ungated top      1904   455.4 / 523.1 / 583.8    241.9 / 278.2 / 303.2
Gated top        1693   481.5 / 514.4 / 563.1    254.1 / 268.7 / 291.3
SRAMs            2      517.8 / 547.4 / 576.9    283.1 / 298.0 / 313.0
axi              387    500.7 / 505.9 / 512.5    234.8 / 239.1 / 244.4
===============  =====  =======================  =======================

Core insertion is 455 to 584 ps at SS (128 ps of spread) and 242 to 313 ps
at FF (71 ps). The 600 ps cap is met on this placement, and the 100 ps skew
limit is missed at SS by 28 ps. Repair then closed setup and hold with
placement parasitics and inserted 3,874 hold buffers (39 minutes for the
stage)::

    worst slack max 5.38
    worst slack min 9.93
    tns max 0.00

The stage delays of the trunk were read on the placement of top-place-2
run l with the same scripts (arrival at each buffer's input and output at
SS). Six BUFx12 stages take 430 ps from ``clk`` to a tile pin, and a buffer
driving a long trunk net costs 40 to 60 ps::

    core_trunk_root     ( 158.2,   2.0)  in   5.9  out  35.3
    core_trunk_channel  ( 161.1,  83.3)  in  59.8  out 114.0
    core_trunk_spine    ( 161.1, 187.5)  in 161.3  out 221.2
    core_trunk_half_0   (  83.4, 187.5)  in 244.6  out 291.1
    core_trunk_column_0 (  40.7, 187.5)  in 300.2  out 339.6
    core_tile_3         (  40.7,  80.3)  in 383.5  out 433.9

The wire between stages costs about 0.45 ps/um on the M5 model. The latest
sinks are the SRAMs, which are hung on a register leaf after the tree, and
the registers on leaves that took a moved clock gate. A faster trunk (more
stages of lighter load, the long nets on M6 and M7) and the SRAMs on a
trunk net of matching arrival are the next changes to the tree.

A first try at the last of these was run on this placement, up to the
balance and without repair: each SRAM clock pin went to the trunk, delay or
tap net whose driver arrival plus 0.45 ps/um of wire came closest to the
target. It was worse. The two nets chosen were delay stages 60 to 80 um
from the memories, and the memory pins then arrived at 763 and 1,063 ps at
SS. The latest ungated register rose to 627 ps and the ``axi`` registers
to 597 to 609 ps, which is likely the memories' load on those stages; the
cause was not traced further. The change was not kept; a memory
needs a buffer of its own beside its pin.

3. Global Route
===============

With the stock reserve of 25% on every layer the placed top routes
globally with 331 units of overflow (``make top-grt``), none in the spine::

    M2             1318386        452993           34.36%             4 /  0 / 41
    M6              820261        195773           23.87%             2 /  0 / 243
    Total          7583705       2105606           27.76%            10 /  6 / 331

Sorted by place, nearly all of it is horizontal and lies at the west end of
the lower half: in the lower row channel, in the west band beside tile row
1, and in gcells just inside tiles 2 and 3 (column 0), where nets cross a
tile's edge because the channel beside it is full. The nets named most
often in the router's report are the samples (413 times), the FFE
coefficients (169), the FFE window starts (168), the floating-tap weights
(72) and the LMS partial sums (61).

Two changes were judged at global route:

=====================================================  ===========
Change                                                  Overflow
=====================================================  ===========
None (25% reserve on M2 to M8)                          331
West band 16 um instead of 8 um, new placement          1,315
Region reserve of 10% in the west band and channels     1,915
=====================================================  ===========

A wider west band did not help: the new placement put more overflow into
the same corner (861 units on M6, 237 on M2), so the limit is the
horizontal capacity of the lower channel's west end and not the band. The
region reserve (``set_global_routing_region_adjustment``) multiplied the
resources of the whole die (138 million against 7.6 million), so it was
dropped without further study. The flow keeps 25% on M2 to M5 and takes
10% on M6 and M7, which carry no cell pins in the channels.

4. Route
========

The first attempt at ``make top-route`` ran ten extra passes of the global
router and did not converge. The router then took the trunk's
double-spacing rule off one congested trunk net and started ten passes
again, three times in 50 minutes (``core_trunk_column_0``,
``core_trunk_channel``, ``core_tile_12``)::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_trunk_column_0

It was stopped. ``route_rules.tcl`` now takes the rule off all 301 nets
that carry it before the global route, and the route stage runs three extra
passes with congestion allowed. After the tree and its 3,874 hold buffers
the global route leaves 2,786 units of overflow, against 331 at placement::

    M2             1318193        382834           29.04%             6 /  1 / 640
    M3             1630478        436105           26.75%             0 /  4 / 689
    M5             1223207        307423           25.13%             1 /  5 / 895
    M6             1064957        297556           27.94%             6 /  1 / 265
    M7             1584042        289185           18.26%             2 /  3 / 205
    Total          8064630       2081904           25.82%            18 / 14 / 2786

Two causes were read from the router's report:

- 490 gcells of horizontal overflow lie in one row at y = 271.9 um across
  all four tiles of row 2. They are three nets of a chain of repair
  buffers (``u_decision_output/wire24239`` to ``wire24241``, BUFx16f) that
  the repair after placement put in the column channels and the west band
  at one height, so that each wire between them must cross a tile
  horizontally, where the top has no horizontal layer. The repair does not
  see the tiles as blockages for its wire estimate. The chain carries
  ``sample_valid`` from the sample input registers in the west band to
  the valid pipeline of the decision output in the east band
  (``u_decision_output/_502_``), at the height of tile row 2. Holding that
  pipeline in the spine region would take the wire along the spine.
- Most of the rest is vertical (M3 and M5) over tiles 2, 3, 6 and 7, the
  lower inner and outer tiles of columns 0 and 1, on nets of the LMS
  engine, the samples, the FFE coefficients and the hold buffers. Those
  nets have only M7 over a tile.

Detailed routing was started on this global route, against the rule of
starting it only with no overflow, so that the session could see how far
it gets. Its outcome is in section 5.

An early sign-off run on the tree database (``signoff run
signoff/dfe_top.toml --early build/dfe_top/results/4_cts.odb``) passes its
five groups. Its placement group judged only the taps, over the rows and
the 67,760 cells that lie on them::

    PASS  placement    2 of 2 items passed, 23 s
    PASS  exceptions   3 of 3 items passed, 116 s
    PASS  constrained  19 of 19 items passed, 116 s
    PASS  sdc          21 of 21 items passed, 117 s
    figures: timed_endpoints=25516 exceptions=2 excepted_endpoints=0

5. Outcome
==========

After the global route the stage repaired slew and capacitance with global
route parasitics (296 slew and 16 capacitance violations, 183 buffers
inserted in 201 s) and legalized the cells (maximum move 3.1 um). Its
incremental global route of the changed nets
(``global_route -end_incremental``) had run for 48 minutes without a result
when this work was landed, so detailed routing had not started and the top
has no routed database, GDS or sign-off run yet. Not run for the top:
``top-recover``, ``top-final``, ``top-views``, ``signoff run``, flat timing
and the project checks that read the final database.

The route needs, ahead of another attempt:

- the ``sample_valid`` pipeline held in the spine region, so that no repair
  chain crosses the tiles;
- less vertical demand over the lower tiles of columns 0 and 1, where
  the LMS engine's and the coefficients' nets have only M7;
- a tighter tree, since in top-cts-2 most hold buffers sat on paths from
  early registers into late ones; the 3,874 of this run were not sorted.
