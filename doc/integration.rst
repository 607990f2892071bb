==============================
Oderzo-DFE Integration Notes
==============================

1. Design
=========

``dfe_top`` is the hard macro of one Oderzo-DFE lane. The switch places one
instance for each of its 512 receive lanes, with the ADC deserializer to the
west and the FEC/PCS receive path to the east. The macro holds 16 hardened
``dfe_tile`` partitions, the top logic (decision spine, LMS engine, delay
search, AXI4-Lite register bank and port registers) and two SRAMs. Chip
integration places ``dfe_top`` alone. The tiles are inside its GDS, and
their own views are handed off as well, for flat timing and for analysis
of the hierarchy.

The tile is routed, recovered to its Vt mix and signs off on its own. The
top is routed, recovered, streamed to GDS and signs off (SIGNOFF PASS,
top-route-14), with its flat timing across both levels met: setup, hold,
clock insertion and skew. Top figures rest on the tile's abstract and Liberty views
and on the SRAMs' typical-only models, so they are estimates. Figures from
earlier runs name their run; where a figure of the routed top is needed
and does not exist yet, the run that will supply it is named.

2. Outline and Placement
========================

2.1 Top
-------

The die is 347.058 x 364.770 um, 5.1% from square (Specification, section
7.1), and its core keeps the same 1.08 um margin on each side as the tile's
(Specification, section 7.2). The 16 tiles form a 4 by 4
array with a 64 um horizontal spine between the second and third tile rows.
A west band of 8 um, an east band of 22 um and a south band of 10 um
surround the array, and the plain channels between the tiles are 12 um
wide. Both SRAMs are stacked in the east band, centred on the spine, with the
decision memory (``fakeram_256x128``) above the error memory
(``fakeram_256x64``) and their pins facing west.

Tile ``j`` holds lanes 4j to 4j+3 and sits in column j/4, so column c
holds lanes 16c to 16c+15 and the lanes run from west to east. Tiles above
the spine are placed R0 and tiles below it MX, so that every tile's pin edge
faces the spine. The arrangement is listed in the following table, with
rows counted from the south.

==========  ======  ========  ========  ========  ========
Row         Orient  Column 0  Column 1  Column 2  Column 3
==========  ======  ========  ========  ========  ========
3 (north)   R0      tile 0    tile 4    tile 8    tile 12
2           R0      tile 1    tile 5    tile 9    tile 13
1           MX      tile 2    tile 6    tile 10   tile 14
0 (south)   MX      tile 3    tile 7    tile 11   tile 15
==========  ======  ========  ========  ========  ========

The spine lies between rows 1 and 2. From the region sizes of the
Specification, sections 7.1 and 7.2, and the tile rows as placed (top-route-2), it spans y = 155.360 to
219.264 um,
and the axis of the centre channel, between columns 1 and 2, lies at
x = 166.508 um. The tiles themselves are snapped to the cell rows, so their
exact positions are those of the top's GDS.

2.2 Tile
--------

The tile die is 69.714 x 66.150 um (4,611.6 um2), 5.4% from square, with a
core of 67.554 x 63.990 um inside a 1.08 um margin (Specification, section
7.2). The outline was fixed at RTL freeze. The tile is 57.1% full after
placement (tile-place-1) and 59.7% after routing (tile-route-1).

3. Pins
=======

3.1 Top
-------

The pins of ``dfe_top`` follow the data flow. Samples enter on the west edge
level with the spine, decisions leave on the east edge, and AXI4-Lite,
clocks, resets and scan ports are on the south edge (Specification, section
7.1). The pin groups are listed in the following table. Positions along the
south edge are given from the axis of the centre channel (section 2.1).

=====================================  =====  =====  ==========================================================
Ports                                  Edge   Layer  Position
=====================================  =====  =====  ==========================================================
``sample_data[447:0]``                 west   M4     y 155.380 to 219.380 um beside the spine, in bit order
``decision_data[127:0]``,              east   M4     above the SRAM stack, in bit order
``decision_valid``
``clk``, ``s_axi_aclk``, ``rst_n``,    south  M5     within 3 um of the centre channel axis, where the clock
``scan_en``                                          trunk starts
AXI4-Lite inputs, ``scan_in[71]``      south  M5     west of the clock pins, from 4 um off the axis
AXI4-Lite outputs, ``scan_out[71]``    south  M5     east of the clock pins, from 4 um off the axis
``scan_in``, ``scan_out`` 0 to 63      south  M5     under the column of their tile, clear of the AXI4-Lite pins
``scan_in``, ``scan_out`` 64 to 70     south  M5     seven pairs spread evenly along the edge
``VDD``, ``VSS``                       area   M9     vertical straps over the whole core (section 5.1)
=====================================  =====  =====  ==========================================================

The exact pin rectangles will be in the top's LEF, which the top's views
stage writes once the top is routed. The function and width of every port
are given in the Interface Specification, section 1.

3.2 Tile
--------

The tile has 362 signal pins at ``FFE_TAPS`` = 8, all on M5 on the edge that
faces the spine (the south edge in the tile's own frame), so that the top
joins them on M5 from outside the tile (Specification, section 7.2). They
are ordered by lane from west to east, so each pin sits beside the lane
logic behind it, and the clock, reset and scan enable sit near the middle of
the edge. Each pin is an M5 stub 0.024 um wide and 0.2 um long at the die
edge, on the tile's M5 tracks, one every 0.192 um. The tile's origin must
lie on the 0.048 um M5 grid so that the pins meet the top's M5 tracks. The
tile's ports are listed in the Interface Specification, section 2.

4. Layers and Blockages
=======================

The top routes signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry
the supply grid only. Over the tiles the top has M7 alone, which is
vertical, so every long east-west net of the top runs in the spine. The use
of each layer is listed in the following table.

=====  ==============================================  ==============================================
Layer  Top                                             Tile
=====  ==============================================  ==============================================
M1     supply rails, cell pins                         supply rails, cell pins
M2     supply rails, signals                           supply rails, signals
M3     signals                                         signals
M4     signals, clocks, west and east pins             signals, clocks
M5     supply straps, signals, clocks, south pins      supply straps, signals, clocks, signal pins
M6     supply straps, signals, clocks                  supply straps (supply pins), signals, clocks
M7     supply straps, signals, clocks, the only        not used
       signal layer over the tiles
M8     supply straps only                              not used
M9     supply straps only, supply pins                 not used
=====  ==============================================  ==============================================

The tile's abstract (the LEF of tile-recover-1) obstructs M1 to M6 over the
tile. The SRAM abstracts obstruct M1 to M4 and have their pins on M4. The
top's cell rows stop 2 um short of every macro, and its grid keeps a halo
of 1.8 um around each tile and 1 um around each SRAM. The block leaves no
routing layer free for chip signals, since M1 to M7 carry its own signals
and M8 and M9 its grid, so no chip net may cross the block.

5. Power
========

5.1 Grid and Supply Pins
------------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. The top's
grid (``flow/dfe_top/pdn.tcl``) continues the tile's pattern and adds M7, M8
and M9, and the tile's grid (``flow/dfe_tile/pdn.tcl``) is the kit's
pattern. The straps are listed in the following table. Pitches are for one
pair of ``VDD`` and ``VSS`` straps.

=====  ==========  ==========  =====  ==================================================
Layer  Width (um)  Pitch (um)  Level  Use
=====  ==========  ==========  =====  ==================================================
M1     0.018       0.54        both   rails on the cell rows
M2     0.018       0.54        both   rails on the cell rows
M5     0.120       5.4         both   straps, joined to M2 and M6
M6     0.288       5.4         both   straps, which are the tile's supply pins
M7     0.544       10.8        top    straps, joined to the tiles' M6 pins
M8     1.600       5.4         top    horizontal straps
M9     1.600       10.8        top    vertical straps, the top's supply pins
=====  ==========  ==========  =====  ==================================================

Over the spine, M5 and M7 have twice as many straps. Each strap there has
a copy 2.7 um to the east with its vias (``flow/dfe_top/pdn_spine_straps.tcl``),
ending 1.8 um inside the spine, so the copies stay clear of the tiles' pin
rows. The delay-search correlator in the east spine draws about seven
times the current density of the spine's west end, and at the plain pitch
the drop there was about 4.4% on each rail.

The SRAMs' M4 supply pins are crossed by M5 straps at a 2.7 um pitch
(Specification, section 8.3). The grid is fed from bump sites on M9. Each
level's static drop is computed with its supply pins held at the supply
along their whole length, the tile at its M6 straps and the top at its
M9 straps. The chip's bumps and its own grid above M9 must therefore feed
every M9 strap of the block, and their drop is not part of the block's
budget.

5.2 Static IR Drop
------------------

The limit is 3% per rail for the whole hierarchy. Since the drops of the
levels add, it is shared out as 1% for the tile and 2% for the top
(Specification, section 8.3). Each SRAM is counted at 3 mW. The figures are
listed in the following table.

=====  ======  ==========================================  ==================================
Level  Share   Drop                                        Source
=====  ======  ==========================================  ==================================
Tile   1%      0.28%                                       tile-route-1
Top    2%      not run, since the top is not routed        the top's sign-off run
Sum    3%      not run                                     ``make ir-sum`` after both runs
=====  ======  ==========================================  ==================================

The tile's figure was read before its Vt recovery. The recovered tile passes
its 1% limit in the sign-off run of tile-recover-1, whose record gives no
new figure.

5.3 Power and Leakage
---------------------

The recovered tile draws 8.889 mW on the bench workload and 15.820 uW of
leakage at TT (tile-recover-1), so the 16 tiles of one lane leak about
253 uW at TT. The top's power and leakage have not been measured, and they
will come from the top's sign-off run and its Vt recovery stage.

6. Clocks
=========

6.1 Clock Pins
--------------

The block has two clock pins, and both clocks are created at their pins
(Specification, section 2.1). They are listed in the following table.

=========  ==============  =======================  ================  ==============================
SDC clock  Port            Mode ``func``            Mode ``shift``    Source
=========  ==============  =======================  ================  ==============================
core       ``clk``         1204.7 ps (830.08 MHz)   10 ns (100 MHz)   the lane clock
axi        ``s_axi_aclk``  2409.4 ps (415.04 MHz)   10 ns (100 MHz)   ``clk`` divided by two outside
                                                                      the block, phase aligned
=========  ==============  =======================  ================  ==============================

Every rising edge of ``s_axi_aclk`` must coincide with a rising edge of
``clk``, and integration holds the ``s_axi_aclk`` pin within 30 ps of the
``clk`` pin. The constraints model that window as 0 to 30 ps of source
latency on ``axi``, so every crossing is timed at both ends of it. The
crossings between the clocks are timed single-cycle paths, and the block has
no synchronizer. Setup uncertainty is 36 ps and hold uncertainty 8 ps, with
5% on-chip variation on cells and wires.

6.2 Insertion and Skew
----------------------

Clock insertion from the ``clk`` pin to any register is at most 600 ps,
with at most 100 ps of skew across the hierarchy, both measured flat. Both
neighbours balance their clocks to the same 600 ps on the shared lane clock.
The 600 ps are planned as 300 ps for the top's trunk, 200 ps for the tile's
own tree and 100 ps of margin (Specification, section 8.1). The SRAM clock
pins are clocked ahead of the balanced registers to cover the memories'
hold, and they are outside both limits: flat, at 390.6 and 410.2 ps at SS
against a register mean of 497.1 ps, and at 247.0 and 265.1 ps at FF
against 308.8 ps (top-route-14).
The measured figures are listed in the following table.

===================================  ==================================  =================================  ===================
Item                                 SS                                  FF                                 Source
===================================  ==================================  =================================  ===================
Tile alone, routed, behind BUFx2     139.4 to 171.9 ps, 32 ps skew       78.9 to 100.1 ps, 21 ps skew       tile-route-1
Top with tiles, after the tree,      471.1 to 516.9 ps, 45.8 ps spread   253.6 to 287.6 ps, 34.0 ps spread  top-route-14, tree
placement parasitics, no derate                                                                             report
Top with tiles, routed, with the     460.2 to 548.6 ps, 88.5 ps skew     271.1 to 346.0 ps, 74.9 ps skew    top-route-14, flat
5% derate, flat                                                                                             timing
===================================  ==================================  =================================  ===================

On the routed top the tiles' registers come at 460.2 to 529.5 ps and the
top's own at 480.1 to 548.6 ps at SS. The tree brings every register tap
and tile branch to the latest tile pin and joins each clock gate through a
feed buffer of its own (Specification, section 8.1).

6.3 Port Registers
------------------

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin (Interface Specification, section 1). The
SDC files set this with the procedure ``at_mean_arrival``, which they read
from the sign-off installation (``/opt/signoff/sdc.tcl``). Both neighbours
balance to 600 ps, while the tree balances the port registers with the
block's other registers, since the 100 ps skew cap leaves no room to clock
them at 600 ps. In
top-route-4 the mean arrival at SS after the tree was 478.4 ps, so the
neighbours' edge lies 121.6 ps later. The flow's SDC
(``flow/dfe_top/flow.sdc``) lowers the minimum output delay of
``decision_data`` and ``decision_valid`` by that difference once the tree is
built, and the flow's hold repair pads these outputs to it (Specification,
section 8.2). Chip timing that reads the top's Liberty views will count the
real arrival. The check of section 7.2 times the ports against the
neighbours' edge.

7. Port Timing
==============

7.1 Top
-------

The port budgets are listed in the following table. Each is a maximum delay
outside the block, counted from the mean clock arrival at the port registers
of its clock. Every minimum delay is 0. In both modes the constraints drive
every input from a ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF.

=====================================  =====  =================  ==================  =================================
Ports                                  Clock  Mode ``func``      Mode ``shift``      Note
=====================================  =====  =================  ==================  =================================
``sample_data``                        core   input 540 ps       input 4,000 ps      from the ADC deserializer
``decision_data``, ``decision_valid``  core   output 480 ps      output 4,000 ps     to the FEC/PCS receive path
``rst_n``                              core   input 600 ps       input 4,000 ps      from the lane's reset control
AXI4-Lite inputs, ``s_axi_aresetn``    axi    input 1,200 ps     input 4,000 ps
AXI4-Lite outputs                      axi    output 1,200 ps    output 4,000 ps
``scan_in``, ``scan_out`` 0 to 63      core   300 ps each way    4,000 ps each way   static in mode ``func``; section 7.3
``scan_in``, ``scan_out`` 64 to 70     core   600 ps each way    4,000 ps each way   static in mode ``func``
``scan_in[71]``, ``scan_out[71]``      axi    600 ps each way    4,000 ps each way   static in mode ``func``
``scan_en``                            none   held at 0          held at 1           not timed (section 9)
=====================================  =====  =================  ==================  =================================

A sample crosses up to about 320 um of the spine from its pin to its port
register, which needs about a quarter of the 600 ps that the 540 ps input
delay leaves (Specification, section 7.1). The latency from the sample pins
to the decision pins is 6 cycles against a limit of 9, and the block takes
one vector in every cycle without a stall (Specification, sections 1 and
4.1). ``decision_data`` is 0 while ``decision_valid`` is 0.

In the top's sign-off run of top-route-14 every port meets setup and hold
in both modes at SS and FF; the worst port slack in mode ``func`` is an
output hold of +36.4 ps at FF (``scan_out[44]``) and an output setup of
+180.7 ps at SS (``scan_out[67]``).

7.2 Neighbours' Clock
---------------------

The neighbours clock their port registers at 600 ps of insertion on the
shared lane clock (Specification, section 8.2), while the budgets of section
7.1 count from the mean arrival at this block's port registers. Where the
two differ, the sample inputs lose setup margin and the decision outputs
lose hold margin by the difference. The flat timing script (``make
flat-timing``) therefore times ``sample_data``, ``decision_data`` and
``decision_valid`` a second time against registers at 600 ps, with the port
delays and uncertainty of the constraints and the 5% derate. Setup is
checked at SS and hold at SS and FF, and every slack must be at least 0. At
FF the neighbours' registers are taken at 600 ps scaled by the ratio of the
mean arrival at this block's port registers at FF to that at SS, since the
neighbours' trees are built from the same kit's clock cells. A port group
that matches no port or reaches no register fails the check.

The arrivals at the port registers are listed in the following table, as
minimum, mean and maximum in ps, each midway between the register's early
and late arrival. They come from the flat timing of the routed top of
top-route-14, with both levels' SPEF and the 5% derate.

=====================================  =========  =======================  =======================
Ports                                  Registers  SS                       FF
=====================================  =========  =======================  =======================
``sample_data``                        448        451.2 / 465.7 / 488.3    279.9 / 293.1 / 310.6
``decision_data``, ``decision_valid``  129        490.3 / 492.3 / 494.2    314.7 / 316.9 / 318.6
=====================================  =========  =======================  =======================

The neighbours' registers are taken at 600 ps at SS and at 379.57 ps at
FF (the port registers' mean arrival is 471.68 ps at SS and 298.39 ps at
FF). Every slack of the check is positive::

    SS     samples   setup      169.23 ps
    SS     samples   hold       182.53 ps
    SS     decisions setup      322.17 ps
    SS     decisions hold       181.09 ps
    FF     samples   hold       110.38 ps
    FF     decisions hold        66.23 ps

The decision outputs keep their hold against the neighbours' later edge
through the padding of section 6.3.

7.3 Tile
--------

The tile's ports are joined inside the top, and its budgets split the core
cycle between the levels. Every tile data port is registered next to its
pin, so the tile keeps 180 ps for the pin buffer, the wire to the register
and its setup or clock-to-output, uncertainty included, and the top gets the
remaining 1,024.7 ps. Scan ports get half the cycle each way (602.35 ps in
mode ``func``, 5,000 ps in mode ``shift``), and ``rst_n`` takes the top's
share like the data inputs. The top splits its half of each scan path of
chains 0 to 63 between its outside delay and its own wire: in mode
``func`` 300 ps outside and up to 302.35 ps of wire, in mode ``shift``
4,000 ps outside and up to 1,000 ps of wire, so that the tile's part, the
top's wire and the outside delay add up to the cycle less its 36 ps of
uncertainty. Each delay counts from the mean
clock arrival at the tile's registers. The edge at which each port is
driven or registered is given in the Interface Specification, section 2.
The routed tile meets setup by +4.6 ps at SS and hold by +2.1 ps at FF
against these budgets (tile-recover-1).

8. Resets
=========

The block has two resets, both active low and synchronous, one for each
clock domain. Each can be applied alone while the other domain runs. Since
they are synchronous, ``clk`` must run while ``rst_n`` is low, and
``s_axi_aclk`` while ``s_axi_aresetn`` is low.

``rst_n`` passes a registered reset tree of three stages (Specification,
section 2.3). If ``rst_n`` is sampled low at core edge R and high again at
edge U, the top is reset at edges R+2 to U+1 and the tiles at edges R+3 to
U+2. The tiles' ``rst_n`` pins take the top's second stage, which each tile
registers at its pin. During the reset ``decision_valid`` and
``decision_data`` are 0. The first valid vector after the reset is the one
captured at edge U+2, and its decisions leave at edge U+8 (Specification,
section 4.3). The core reset leaves the ``axi`` domain alone. Writes to core
registers are answered with SLVERR while the core is in reset, and writes to
``axi`` registers are applied (Interface Specification, sections 4 and 6).

At every ``axi`` edge at which ``s_axi_aresetn`` is sampled low, the
AXI4-Lite slave, the configuration registers and the start values return to
their defaults, and a transfer in flight is dropped without a response
(Specification, section 2.4). The master must hold every valid low while
the reset is low, and no channel accepts a transfer in the cycle after an
edge with the reset low (Interface Specification, section 5). The core
datapath keeps running through an AXI-only reset and uses the default
configuration from the vector captured at that edge.

At power-up the start values are set only by the AXI reset, and the core
reset copies them into the live weights and delays at every top reset edge
(Specification, sections 2.3 and 5.6). ``s_axi_aresetn`` should therefore
be sampled low at an ``axi`` edge before the edge at which ``rst_n`` is
first sampled high, so that the live values leave the core reset at
their defaults. The effect of each reset alone is listed in the Interface
Specification, section 7.

9. Scan
=======

Every register is a scan flop, and the block has 72 chains with ports
``scan_in[71:0]`` and ``scan_out[71:0]`` and one ``scan_en``. No chain
crosses clocks. The chains are listed in the following table.

=============  ======  ===================================  ================================================
Chains         Clock   Registers                            Contents
=============  ======  ===================================  ================================================
0 to 63        core    323, 322, 322 and 322 in each tile   chain 4j+c is chain c of tile j, stitched in
                       (tile-place-1)                       strip c of the tile from the west
64 to 70       core    at most about 1,000 each             the top's core registers, in strips from west to
                                                            east in the order of their ports
71             axi     387 ``axi`` sinks (top-route-1)      the top's ``axi`` registers
=============  ======  ===================================  ================================================

The tile has 1,289 registers and the top 3,984 at synthesis (Specification,
sections 7.2 and 10.1), so the seven top core chains hold about 514
registers each. The ports of chains 0 to 63 are wired to the tiles' own
scan pins, while chains 64 to 71 are stitched in the top by its placement
(``flow/dfe_top/scan_stitch.tcl``). The scan flops have only an inverting
output, so every stage of a chain inverts its data.

In mode ``shift`` the tester drives both clocks at 100 MHz in phase and
holds ``scan_en`` high for the whole load and unload. Clock gates are
transparent while ``scan_en`` is high. There is no capture-mode timing
requirement (Specification, section 2.2). ``scan_en`` is a constant in both
sign-off modes, so its own arrival is never timed. It drives about 4,000
registers and the 16 tiles, and when it was timed as data it missed the core
cycle by up to 196 ps into the tiles (top-place-2). It must therefore be
settled before the first shift edge and held until after the last.

A shift through the tile's four chains passes on the recovered tile
(tile-recover-1). The shift simulation of the top's chains needs the top's
final database and has not been run.

10. SRAMs
=========

The two memories are the kit's ``fakeram_256x128`` (decision capture) and
``fakeram_256x64`` (error-sign capture). They are abstracts with one
typical-only timing view, which the flow uses at both SS and FF, and with no
layout of their own. Every figure that rests on them is therefore an
estimate. That covers the top's timing into and out of the memories, the
clock arrival at their pins, the top's IR drop and power, and every top
figure in sections 6 and 7. The constraints derate the memories' own delays
by 10% each way in place of their missing corners.

The memories' cells in the top's GDS are empty, since the abstracts have no
layout. A real memory must replace them, with its own layout and timing
views at SS and FF. Its hold and setup requirements then set the clock
offset of section 6.2 again, which is now chosen for the abstract's 50 ps
of hold, and its power replaces the 3 mW assumed for each macro in the
IR analysis.

11. Hand-off Files
==================

``make handoff`` writes the hand-off views of both levels into
``build/handoff/dfe_tile`` and ``build/handoff/dfe_top``. It builds each
level to its final, Vt-recovered database first. The files are listed in
the following table.

======================  ======================  ==========================================================
Tile                    Top                     Contents
======================  ======================  ==========================================================
``dfe_tile.gds``        ``dfe_top.gds``         layout, the top's with the tile's GDS merged in and
                                                empty SRAM cells
``dfe_tile.lef``        ``dfe_top.lef``         abstract with pins and obstructions
``dfe_tile.v``          ``dfe_top.v``           final netlist, the top's with the tiles and SRAMs as
                                                cells
``dfe_tile.spef``       ``dfe_top.spef``        parasitics of the routed level
``dfe_tile_slow.lib``   ``dfe_top_slow.lib``    timing model at SS
``dfe_tile_fast.lib``   ``dfe_top_fast.lib``    timing model at FF
``dfe_tile_func.sdc``   ``dfe_top_func.sdc``    constraints of mode ``func``
``dfe_tile_shift.sdc``  ``dfe_top_shift.sdc``   constraints of mode ``shift``
``vt_report.txt``       ``vt_report.txt``       Vt shares and TT leakage of the final database
======================  ======================  ==========================================================

``make handoff`` completed on the databases of top-route-14, whose tile
and top both sign off. That is not a release run (the README), so these
files are for trial integration until the release. The tile's Vt report
reads LVT 8.6%, RVT 86.2% and SLVT 5.2%, with 15.8 uW of leakage at TT;
the top's LVT 9.6%, RVT 83.5% and SLVT 6.9%, with 190.9 uW before
recovery and 67.3 uW after in the top's own cells. The top's Liberty
views rest on the SRAMs' typical-only models.

The tile's Liberty views give each data input its setup and hold as
tables over the pin's transition, from 0 to 320 ps, timed with the SDC's
5% derates, derate the clock-to-output and clock-tree arcs, and limit the
data pins to 320 ps and the clock pin to 40 ps of transition
(``flow/dfe_tile/view_margins.tcl``, run after ``write_timing_model``). The
top's own SDCs also set ``set_max_transition 320 [current_design]``, so
that the top's flow repairs the nets into the tile pins and its sign-off
judges them. A flat analysis reads the top's netlist and SPEF with the tile's
netlist and SPEF for each of the 16 tile instances (``make flat-timing``).
