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
Of the 3,931 violations, 3,893 lie within 1.5 um of a tile's edge, nearly
all of them on the pin edges, and 38 in the spine, and none at the SRAMs or in the channels. Of the 693 that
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
other edges have almost none. The tile's 362 pins are M6 stubs of
0.12 x 0.16 um, at least 0.192 um apart, which is three M7 tracks. The top
reaches each from M7 through a V6 cut. A V6 cut near the end of a stub puts
its M6 enclosure partly outside the stub, which breaks the M6 rule that
shapes be rectangles, and the neighbouring M7 wires and cuts then crowd each
other over a row of pins that is 69 um long. This is the risk of review row
R4-6. The counts per column are alike (835 to 1,104). The pins sit on the
tile's M5 tracks, so their phase to the top's M7 tracks changes along every
row, and the phase was not pursued as a cause.

The count fell by 3 to 5% an iteration after iteration 3, and each
iteration took about 6 minutes. At that rate the remaining 57 iterations
would have ended after the time left in the working day, and the run can
only save its database at its end. It was therefore stopped after
iteration 6, and the same route was started again with an end at iteration
7 and 14 threads, so that the stages after routing could run on a saved
database (section 3).

3. Bounded Detailed Route
=========================

The bounded route ran the same stage from the same database with 14 threads
and an end at iteration 7 (``DETAILED_ROUTE_END_ITERATION=7``). Its counts
equal those of the run with 12 threads iteration by iteration (37,243,
12,282 and so on), so the router's result does not depend on the thread
count. The end at iteration 7 runs eight iterations (0 to 7). The route
took 2 hours 16 minutes (8,183 s) with a peak of 25.1 GB, and ended with
3,638 violations on 1,214,954 um of wire, none of it on M8::

    [INFO DRT-0199]   Number of violations = 3638.
    Viol/Layer          M2     M3     M4     V4     M5     V5     M6     V6     M7
    Rect Only            0      0      0      0      0      0    820      0      0
    Short                1      2      2      0    318      0    435    271    817
    Total wire length on LAYER M8 = 0 um.

Of the 3,638, 3,626 lie within 1.5 um of a pin row and the other 12 at a
tile's side edge; the 38 in the spine of iteration 5 were cleared. The picture of their places is
``runs/pictures/dfe_top_route_drc.png``.

The places of the violations were then compared with the M7 supply straps
of the top's grid, which are 0.544 um wide, one every 5.4 um, and run over
the tiles and across their pin rows. The straps cover 10% of the die's
width and the band within 1 um of them 48%, yet 45% of the violations of
the final report lie on a strap and 91% within 1 um of one (45% and 90% in
the report of iteration 5). A strap that crosses a pin row covers
about three pins, which the top can then reach only by M6 jogs between the
stubs, and the DRC report names the straps themselves in the shorts::

    violation type: Short
        srcs: net:coef_ffe\[8\] net:VSS
        bbox = (14.1440, 77.1730) - (14.1520, 77.4190) on Layer M7
    violation type: Rect Only
        srcs: net:coef_ffe\[8\]
        bbox = (13.9680, 77.1840) - (14.0320, 77.2160) on Layer M6

The fix is in the top's grid, not in the tile: each M7 strap is cut 1 um
clear of every tile's pin row, and a piece that no cut joins to another
layer is removed (``pdn_pin_bands.tcl``, a hook after the grid is built).
On the floorplan database of top-route-2 it cuts 208 strap crossings,
removes no piece, and ``check_power_grid`` finds both supply nets in one
piece. It needs the top to be built again from its floorplan, so this run
goes on without it.

4. Stages after Routing
=======================

The bounded route's database went through fill and the new Vt-swap ECO
stage (``eco_vt.tcl``), which extracts the routed wires and times the flow's
SDC at SS and FF with 5% OCV. The route still holds the 3,638 violations of
section 3, whose shorts and detours at the pin rows are in the extracted
wires, so these figures describe this database only. After the ECO the
worst paths read as follows::

    max_delay/setup group core
    gen_tile[3].u_tile/tap_decision[19] (dfe_tile) 1348.67 1462.68 -114.01 (VIOLATED)
    u_delay_search/u_capture_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1262.47 1348.39  -85.92 (VIOLATED)
    clock_gate_copy_5/ENA (ICGx1_ASAP7_75t_R) 1289.32 1349.47  -60.15 (VIOLATED)
    min_delay/hold group core
    u_reset_tree/reset_south_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  239.09  220.13  -18.96 (VIOLATED)
    u_coef_broadcast/coef_ffe[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  202.66  197.47   -5.19 (VIOLATED)

The worst setup path is loop cycle 2, from the spine's decision registers
to the tile in the south-west corner. The ECO moved 973 cells one Vt step
faster in eight rounds and 36 one step slower, 926 cells in all, and the
paths below the 5 ps margin fell from 380 to 131. The rest carry no cell
that it may swap.

Two faults of the project's scripts showed here:

- The stages' own figure of the worst slack took the first path that
  ``find_timing_paths`` returns, which is the worst of the first path
  group (``axi``), not of the design. The ECO log therefore reads setup
  +125.07 ps while the core group misses by 114 ps. The scripts now ask
  for paths sorted by slack.
- The recovery stage stopped with an error when a path came in below its
  margin with no swap on it. It now leaves the cells of such paths at their
  Vt and takes swaps back only from paths that fall below the margin.

The recovery stage was then tried twice on the ECO's database and stopped
both times. After its first step (cells with 80 ps of slack or more moved
one step slower, 20,880 swaps, 2,101 and then 2,891 taken back) the worst
setup path read -195.76 ps against -114.01 ps before, and the take-back
found no swap on any of the 372 failing paths that it searched, so it
stopped taking back. Which cells made that path slower was not found in
the time of the run. The final stage therefore ran on the ECO's database,
without recovery. Its Vt mix and TT leakage, from ``scripts/vt_mix.tcl``
on ``5_4_eco.odb``, are as follows::

    Vt        cells   share    leakage_uW   share
    LVT       12263   18.4%        22.350   10.3%
    RVT       34622   52.1%         4.319    2.0%
    SLVT      19630   29.5%       190.477   87.7%
    total     66515               217.145
    vt_mix: macro leakage 257.800 uW

The top keeps the mix (SLVT at most 35%, RVT at least 30%) without
recovery. Its TT leakage after recovery is not measured.

Flat timing (``scripts/flat_timing.tcl``) was run on the ECO's netlist and
SPEF with the tile's. It fails as not measured, since 242 drivers are only
partly annotated, all on the clock trunk (next paragraph). With the trunk's
wires partly missing, the flops read 284 to 391 ps at SS, far below the
tree's figures, so none of its slack, insertion or port figures is kept
here.

The extracted SPEF names the internal nodes of some clock-trunk nets
(``core_tap_1_3``, ``core_tile_0``) like pins of instances with the same
names, and OpenSTA drops those nodes with STA-1652. The trunk's nets and
buffers must get different names before the next run's figures are read.

The final stage then wrote the GDS of this database with the tile's GDS
merged in (175 MB), and every routed via of the DEF is in it::

    PASS gds_vias: 896293 routed vias of 6 kinds in the GDS

Its report times the top with the tile's Liberty view and reads setup WNS
-114.01 ps and TNS -2,824.16 ps at SS, the same worst path as the ECO.
The flow's own drop analysis in that report, which takes its power from
the flow's default activity at SS (91.8 mW in the top's cells) and holds
the M9 straps at the supply, reads::

    Net              : VDD
    Worstcase IR drop: 9.12e-02 V
    Percentage drop  : 14.48 %
    Net              : VSS
    Worstcase IR drop: 2.55e-02 V
    Percentage drop  : 4.05 %

The drop lies in the east half of the spine (``runs/pictures/dfe_top_ir_trial.png``),
where the LMS engine and the delay search sit, against a share of 2% for
the top. The average drop is 2.7 mV on VDD. Sign-off computes the drop with
the workload's power, so this figure is an estimate, but it is far from
the limit, and VDD reads three times VSS, which points at the spine's VDD
straps. Yet 32 M7 straps of each net cross the whole spine, so the cause
does not lie at M7. The grid stage's log names 48 V6 cuts of VDD that
pdngen could not insert, all on one strap at x = 159.408 um over the
tiles, which does not explain the spine either. The cause was not found,
and the drop is open.

5. Open
=======

- The pin edges of the tiles. The next top run is built from its
  floorplan with the M7 straps cut at the pin rows. About 10% of the
  violations lay more than 1 um from a strap. If the route still leaves
  violations at the pin rows, the tile's pins must give the top more room
  (two staggered rows of longer M6 stubs, or M5 pins on the spine-facing
  edge), which changes the tile and its views.
- A hold-padding ECO at the decision outputs (section 4 of the flat-timing
  check) was tried on a copy of the routed tile as a stand-in: the hold
  repair inserted no buffer on paths to output ports, and the detailed
  route of the unchanged database then took 26 minutes at 2 threads. The
  script was not kept.
- The supply in the spine: the flow's own analysis reads 14.5% of drop on
  VDD and 4.1% on VSS there (section 4). The spine's VDD connections
  below M7 must be read from the grid before the next run.
- The recovery stage on the top (section 4) and the neighbours' clock at
  the decision outputs, whose hold the tree stage does not pad yet.
