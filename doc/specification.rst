=====================================
Oderzo-DFE Specification
=====================================

1. Design
=========

Oderzo-DFE equalizes one 112G PAM4 receive lane of a 51.2 Tb/s switch. It
takes a vector of 64 ADC samples of 7 bits in every core cycle from the ADC
deserializer, applies a feed-forward equalizer (FFE), subtracts four floating
decision-feedback taps that cancel far reflections, and resolves a speculative
first-tap DFE across all 64 symbols. It returns 64 Gray-coded PAM4 decisions
in every cycle to the FEC/PCS receive path. Sign-sign LMS adapts the FFE
coefficients, the first-tap weight and the four floating-tap weights, and a
delay search moves idle floating taps onto the strongest reflections.

The block runs at the line rate of 53.125 GBd with 64 symbols a cycle, so the
core clock is 830.08 MHz (1204.7 ps). It accepts one vector in every cycle and
never stalls. The input-to-decision latency is 6 cycles.

The block is hardened on ASAP7 as 16 identical ``dfe_tile`` partitions of four
lanes each and the top level ``dfe_top``, which holds the decision spine, the
LMS accumulators, the delay search with its two SRAMs, the AXI4-Lite register
bank and the port registers.

Lane ``k`` of a vector is the k-th symbol in time order, and lane 63 is followed
by lane 0 of the next vector. In this document ``x[n]`` is the sample of symbol
``n = 64 m + k`` (vector ``m``, lane ``k``), and ``d[n]`` its decision.

2. Clocks, Modes and Resets
===========================

2.1 Clocks
----------

The block has two clock pins. Both clocks are created at their pins, have
coincident rising edges and are timed together. The clocks are listed in the
following table.

=========  ==============  =======================  ==========  ============================================
SDC clock  Port            Mode ``func``            Mode shift  Contents
=========  ==============  =======================  ==========  ============================================
core       ``clk``         1204.7 ps (830.08 MHz)   10 ns       tiles, spine, LMS, search, port registers
axi        ``s_axi_aclk``  2409.4 ps (415.04 MHz)   10 ns       AXI4-Lite slave, configuration, start values
=========  ==============  =======================  ==========  ============================================

The ``axi`` clock is the core clock divided by two outside the block and
delivered phase aligned, so every rising ``axi`` edge coincides with a rising
core edge (an *axi edge*). Integration holds the ``s_axi_aclk`` pin within
30 ps of the ``clk`` pin. Every crossing between the clocks is a timed
single-cycle path on the nearest edge pair. There are no asynchronous clocks
and no synchronizers.

2.2 Modes
---------

Mode ``func`` is the functional mode. Mode ``shift`` drives both clocks at
100 MHz with ``scan_en`` high. There is no capture-mode timing requirement.

2.3 Core reset
--------------

``rst_n`` is active low and synchronous to the core clock. It passes a
registered reset tree of three stages, listed in the following table. A
register "is reset at edge e" when its reset stage holds 0 just before edge e.

==================  ======================  ==============================  ==========================================
Stage               Register                Input                           Resets
==================  ======================  ==============================  ==========================================
1 (south band)      ``reset_south_n``       ``rst_n``                       nothing directly
2 (top)             ``reset_top_n``         ``reset_south_n``               every core register of the top
3 (tile)            ``reset_tile_n``        ``reset_top_n`` (tile pin)      every reset register of a tile
==================  ======================  ==============================  ==========================================

The top keeps its own copy of stage 3 (``reset_tile_copy_n``) with the same
timing. If ``rst_n`` is sampled low at edge R and high again at edge U, the top
is reset at edges R+2 to U+1 and the tiles at edges R+3 to U+2.

The core reset returns the live weights and delays to their start values
(section 5.6), clears the LMS accumulators, hold and discard counters and
pending writes, stops the delay search and clears its results, clears the
block counter, the decision history, ``decision_q`` and the valid chains, and
drives ``decision_valid`` and ``decision_data`` to 0. It does not touch the
``axi`` domain. The datapath registers (``sample_q`` and its delayed copy, the
FFE stages, the coefficient copies and the rotator selects) have no reset; the
valid chains mask them until they hold data from after the reset. A reset
of one cycle (U = R+1) leaves the decisions of the vector captured at R-2 in
the history, because they reach ``decision_q`` at R+3, after its last reset
edge.

The core-in-reset flag is the OR of the three stages being low:
``core_in_reset = !reset_south_n | !reset_top_n | !reset_tile_copy_n``, taken
from the stage registers. With ``rst_n`` first sampled low at edge R and high
again at edge U, the flag is 1 after every edge from R to U+1, so writes
handshaken at edges R+1 to U+2 see it. It lasts at least three core cycles, so
an axi edge inside every reset sees it.

2.4 AXI reset
-------------

``s_axi_aresetn`` is active low and synchronous to ``axi``. At every axi edge
at which it is sampled low, the AXI4-Lite slave, the configuration registers
and the start values return to their defaults (interface specification,
register map). The core datapath keeps running through an AXI-only reset. The
default configuration is held after that edge, so it is used from the vector
captured at that edge (section 4.4). Live weights, live delays,
pending writes, the search and its results are core state, which an AXI-only
reset leaves alone.

3. Datapath
===========

3.1 FFE
-------

With ``T = FFE_TAPS`` (8 in this release) and coefficient codes ``c[k]``
(8-bit signed, 6 fractional bits), the FFE sum of symbol ``n`` is

    ``S[n] = sum over k = 0 .. T-1 of c[k] * x[n-k]``

in units of 2^-6. It is rounded to the nearest integer with ties away from
zero, ``R = (S + 32) >> 6`` for ``S >= 0`` and ``R = -((32 - S) >> 6)`` for
``S < 0``, and saturated to 9 bits, ``y[n] = min(max(R, -256), 255)``.

The top forms a 71-sample array from lanes 57 to 63 of the previous vector
followed by lanes 0 to 63 of the current one. Tile ``j`` receives the ``T+3``
consecutive samples ``x[64 m + 4 j - T + 1 + i]``, ``i = 0 .. T+2``, so tiles 0
and 1 take samples of the previous vector.

3.2 Floating taps
-----------------

Tap ``t`` (0 to 3) has a delay ``D[t]`` of 192 to 447 UI and an 8-bit signed
weight code ``w[t]``. Its term is ``w[t] * level(d[n - D[t]])``, where
``level(q) = 2 q - 3`` maps the decision index 0 to 3 onto the levels -3, -1,
+1 and +3. The equalized sample is

    ``z[n] = y[n] - sum over t of w[t] * level(d[n - D[t]])``

kept at full precision (13 bits signed, range -1792 to +1792). It never
saturates.

3.3 Speculative slicing and resolution
--------------------------------------

For each candidate index ``p`` (0 to 3) of the previous decision, with the
first-tap weight code ``h`` (8-bit signed) and thresholds ``th[0..2]`` (10-bit
signed), the candidate decision index is the number of thresholds that
``u = z[n] - h * level(p)`` reaches:

    ``cand[n][p] = (u >= th[0]) + (u >= th[1]) + (u >= th[2])``

The resolved decision is ``d[n] = cand[n][d[n-1]]``. The chain runs across all
64 lanes, and lane 0 takes lane 63 of the previous vector. After a core reset
the chain starts from index 0, and the candidates of every vector that is not
valid in the tiles (section 4.3) are 0.

3.4 Gray output
---------------

Lane ``k`` of ``decision_data`` is bits ``2k+1:2k``. Decision indexes 0, 1, 2
and 3 (levels -3, -1, +1, +3) are sent as 00, 01, 11 and 10.

3.5 Error sign
--------------

With the data level ``L`` (10-bit signed) the error of symbol ``n`` is

    ``e[n] = z[n] - h * level(d[n-1]) - L * level(d[n])``

using the same ``h`` and ``L`` that sliced the symbol. The error sign bit is 1
when ``e[n] < 0``. In sign arithmetic below, ``sgn(v)`` is +1 for ``v >= 0``
and -1 otherwise.

3.6 Sign-sign LMS
-----------------

Every adapted weight is held as a 16-bit signed word with 8 fractional bits.
The datapath uses its upper byte as the 8-bit code. The adapted weights are
the ``T`` FFE coefficients, the first-tap weight and the four floating-tap
weights, with regressors listed in the following table.

=================  =============================  ===============
Weight             Regressor ``r[n]``             Direction
=================  =============================  ===============
FFE ``c[k]``       ``x[n-k]``                     -1
First tap ``h``    ``level(d[n-1])``              +1
Floating ``w[t]``  ``level(d[n - D[t]])``         +1
=================  =============================  ===============

For each weight the block sum is ``A = sum of sgn(e[n]) * sgn(r[n])`` over the
symbols counted in the block (section 5). At the block boundary a weight
whose group is enabled moves by ``direction * sgn(A) * step`` (no move for
``A = 0``) and saturates to -32768 .. 32767. The step is ``LMS_STEP`` field
``ffe`` for FFE coefficients and field ``dfe`` for the first-tap and floating
weights, in units of 2^-8 of a code.

4. Pipeline
===========

4.1 Stages
----------

Edge ``t`` is the edge at which a vector is captured in ``sample_q``. The
stages of that vector are listed in the following table.

====  ===============================  =====  =========================================================
Edge  Register                         Level  Logic before the register
====  ===============================  =====  =========================================================
t     ``sample_q``                     top    input buffer
t+1   ``sample_in_q``                  tile   wire from the west band
t+2   FFE carry-save                   tile   Booth partial products, five 3:2 levels
t+3   ``ffe_q``                        tile   two 3:2 levels, carry-propagate add, rounding, saturation
t+4   ``cand_q``                       tile   floating terms, four candidates, three comparisons each
t+5   ``decision_q``                   top    prefix resolution, carry from lane 63
t+6   ``decision_data``                top    Gray coding
t+6   ``resolved_q``                   tile   wire from the spine
t+7   ``error_sign``, ``lms_partial``  tile   error sign, partial sums over four lanes
t+8   LMS accumulators, capture        top    sum over 16 tiles
====  ===============================  =====  =========================================================

The latency from the sample pins to the decision pins is 6 cycles, against a
limit of 9.

4.2 Floating-tap loop
---------------------

The loop is ``cand_q`` (edge t+4) to ``decision_q`` (t+5) to
``tap_decision_q`` (tile input, t+6 for this vector, which is edge t'+3 of the
vector t' = t+3) and back to ``cand_q`` (t'+4). It holds exactly three
registers. ``tap_decision_q`` of vector ``t`` is loaded at edge t+3 from the
decision history after edge t+2, whose newest entry is ``decision_q`` of vector
t-3. A tap with delay D therefore corrects lane i of vector m with the
decision of symbol ``64 m + i - D``, which lies in vectors m-3 to m-7. The
spine keeps five vectors of history (``decision_q`` and four older copies) and
each rotator selects a 64-symbol window at offset ``D - 192`` (0 to 255).

The offset reaches each rotator through two register stages. The second
stage holds equal copies of each offset bit, one for every 16 symbols of
that bit's shift level (4 to 12 copies a level, 50 a rotator), and each
multiplexer reads the copy of its slice, so that no select register drives a
whole level. The coefficient broadcast stage is held once for each tile
column in the same way, and the four tiles of column c read copy c. The
copies are equal at every edge, so neither changes what is seen at a port.

4.3 Valid chains
----------------

The top's valid chain marks vectors from ``sample_q`` to ``decision_valid``:
its first stage loads 1 at every edge, every stage is cleared at every top
reset edge, and ``decision_valid`` is its last stage. The first valid vector
after a reset released at edge U is the one captured at edge U+2, and its
decisions leave at edge U+8.

Each tile has its own valid chain from ``sample_in_q`` (edge t+1) to its
outputs (t+7), built the same way with the tile's reset. The tile forces
``cand_q``, ``error_sign`` and ``lms_partial`` to 0 for a vector that is not
valid in the tile. Without a reset in flight both chains mark the same
vectors.

4.4 When a new value takes effect
---------------------------------

Weights and delays change only at block boundaries, configuration registers
at axi edges. A vector captured at edge ``t`` uses the values listed in the
following table, where "after edge e" means the value held between edges e
and e+1.

====================================================  ==========================
Value                                                 Used by vector t
====================================================  ==========================
FFE coefficient codes                                 live after edge t-1
First-tap weight, floating weights, floating delays   live after edge t
Thresholds, data level                                configuration after edge t
``h`` and ``L`` in the error of the vector            the same values as above
====================================================  ==========================

A weight updated at boundary b therefore first affects the FFE of the vector
captured at b+1, and the slicing of the vector captured at b. A threshold
written at axi edge E first affects the vector captured at E.

5. LMS Blocks
=============

5.1 Block counter
-----------------

A 4-bit block counter in the core domain counts every edge and is cleared at
top reset edges. A block boundary is an edge at which the counter holds 15
before the edge, so it wraps to 0. After a reset released at edge U, the
first boundary is edge U+17.

5.2 Accumulation
----------------

The partial sums of the vector captured at edge t reach the accumulators at
edge t+8. The update at boundary b uses the accumulator as held before the
edge, that is the contributions that arrived at edges b-16 to b-1, of the
vectors captured at edges b-24 to b-9. At the boundary the accumulator
restarts from the contribution that arrives there. A vector not valid in its
tile contributes 0.

5.3 Update order at a boundary
------------------------------

At each boundary, for each weight, the first applicable rule holds:

1. A software write to the weight is pending: the weight takes the written
   value.
2. The weight's floating tap changes delay at this boundary (software delay
   write or search move): the weight becomes 0.
3. The weight's group is enabled (``CTRL``, as held before the boundary): the
   LMS update of section 3.6.
4. The weight keeps its value.

For each floating delay, a pending software write wins over a search move of
the same tap. Every configuration value that a boundary uses is the one held
before that edge.

5.4 Discard after a delay change
--------------------------------

When tap t changes delay at boundary b, the vectors captured up to edge b-1
were sliced with the old delay. Their contributions to tap t's accumulator,
which arrive at edges b to b+7, are discarded. The other weights'
contributions are kept.

5.5 Hold after a delay change
-----------------------------

When tap t changes delay at boundary b, its hold counter is loaded with
``SEARCH_HOLD``. At every later boundary a non-zero hold counter counts down
by one. A tap with a non-zero hold counter is never idle.

5.6 Start values and software writes
------------------------------------

Each weight and delay register has a start value in the ``axi`` domain and a
live value in the core domain. A write stores the start value at the axi edge
of the handshake (E), and sets the pending write in the core domain at edge
E+1. The pending value is applied at the first boundary at or after edge E+2.
A later write before that boundary replaces it. While the core is in reset,
the live values follow the start values at every top reset edge.

6. Delay Search
===============

6.1 Schedule
------------

A search starts at a block boundary b0, either the first boundary at or after
edge E+2 for a ``SEARCH_CTRL`` start written at axi edge E, or the boundary at
which the previous search ends while ``CTRL.search_auto`` is 1. A start that
reaches the core (edge E+1) while busy, as held before that edge, is 1 is
ignored, also at the end boundary. A start that
is taken sets busy at edge E+1, and busy stays 1 until the end boundary, where
it falls unless the next search starts there. The search
captures the decisions and error signs of the 256 vectors captured at edges
b0+1 to b0+256 into ``fakeram_256x128`` and ``fakeram_256x64``, at word
addresses 0 to 255 in order. It then correlates them, 16 offsets at a time in
16 passes. It ends at boundary ``b0 + 4624`` (289 blocks), where the move is
made. A core reset at any point stops the search and clears its results.

6.2 Correlation
---------------

With ``s`` numbering the captured symbols from 0 (word ``s div 64``, lane
``s mod 64``), the correlation at offset ``o`` (0 to 255, delay ``192 + o``)
is

    ``C[o] = sum over s = 448 .. 16383 of sgn(e[s]) * dsgn(d[s - 192 - o])``

where ``dsgn(q)`` is +1 for decision indexes 2 and 3 and -1 for 0 and 1. The
sum runs over error words 7 to 255, whose decisions all lie in the capture.
``|C[o]|`` is at most 15936.

6.3 Choice and move
-------------------

The stored offset is the one with the largest ``|C[o]|`` among the offsets
that no tap holds, the lowest offset winning a tie. An offset is held when it
equals ``D[t] - 192`` for any of the four taps, idle or not, with the live
delays just before the end boundary. This keeps a freshly moved tap, whose
weight starts at 0, from being moved again onto its own reflection.

At the end boundary the move goes to the lowest-numbered eligible tap. A tap
is eligible when, just before the boundary, the magnitude of its weight code
is below ``IDLE_THRESHOLD`` and its hold counter is 0, and no software delay
write to it is applied at this boundary. The moved tap takes delay
``192 + o``, weight 0, a full hold counter and a discard window (section 5).
With no eligible tap the result is stored and no tap moves.

6.4 Memories
------------

Each memory is single-ported, and a read and a write never share a cycle. The
capture writes both memories at the same address in the same cycle. A memory
output is used only in the cycle after its read, because the memory drives X
when ``ce_in`` is low.

7. Floorplan
============

7.1 Top
-------

The top is a 4 by 4 array of tiles with a horizontal spine between the second
and third tile rows, running from the west band to the east band in the
direction of the data flow. Tile column c holds lanes 16c to 16c+15, so the
prefix chain runs from west to east along the spine. Tiles above the spine are
placed R0 and tiles below it MX, so every tile's pin edge faces the spine, and
outer-row tiles reach the spine on M7 over the inner-row tiles. Inside a tile
the four lanes are vertical slices in lane order from west to east. The
regions are listed in the following table.

================  ===============  ==============================================================================
Region            Size (um)        Contents
================  ===============  ==============================================================================
Tile              see 7.2          four lanes
Row channels      12 wide          repeaters, clock branches, the last hop to the outer-row tiles' pins
Column channels   12 wide          repeaters, clock branches, north-south nets
Spine             full width x 64  sample port registers, coefficient broadcast, prefix resolution, history,
                                   rotators, LMS engine, delay search
West band         8 wide           sample entry beside the spine, repeaters
East band         22 wide          both SRAMs stacked beside the spine, pins facing west, decision registers
South band        10 tall          register bank, clock and reset entry, scan ports
================  ===============  ==============================================================================

Samples enter on the west edge level with the spine, decisions leave on the
east edge, and AXI4-Lite, clocks, resets and scan ports are on the south edge.
The die is 347.058 x 364.770 um, 5.1% from square.

Each tile row is lowered in steps of the M6 pitch (0.064 um) from the
figures in the table, so that the global router's gcell (0.57 um) that holds
the row's pins reaches at least 30% past the tiles' pin edge. A gcell wholly
inside a tile counts as closed to the router, and the nets into pins in such
a gcell overflowed there. With the tiles' pins on M6 the rows moved by up to
two pitches, which left a spine of 63.904 um and row channels of 11.930 um
and 11.994 um (top-route-2). The tiles' pins are on M5 tracks, so every tile
column starts on the 0.048 um M5 grid and the column pitch is 81.696 um.
With the M5 pins the rows move by 0, 0, 2 and 3 pitches (rows 0 to 3),
which leaves a spine of 63.872 um, row channels of 12.000 um and 11.936 um
and column channels of 11.982 um (top-route-7). The floorplan stage prints
the rows' steps and every channel and stops on a channel wider than 12 um.

Every long east-west net of the top runs in the spine. Over the tiles the top
has only M7, which is vertical, and a plain channel of 12 um has about 520
horizontal tracks, while the spine has about 2,760. The sample port registers
are therefore placed in the spine, each near the tile column that it feeds,
and the coefficient broadcast leaves the spine at each column. A register
feeds the inner-row tile of its column directly across the spine edge and
the outer-row tile on M7 over the inner-row tile, so the row channels carry
only the last hop to the outer tiles' pins and no sample or coefficient runs
along them. The track budgets were measured on the global route after the clock tree
(top-route-2), by counting the nets whose route guides cross a line, and are
listed in the following table against the tracks there after the router's
reserve (25% on M2 to M5, 5% on M6 and none on M7) and the power straps.

=======================================  ===========  ========  ==========================
Cut                                      Direction    Nets      Tracks after reserve
=======================================  ===========  ========  ==========================
Spine, at the middle of the array        east-west    2,054     about 3,100 (M2, M4, M6)
Spine, at the first tile column          east-west    731       about 3,100 (M2, M4, M6)
Row channel, at the middle               east-west    167, 177  about 600 (M2, M4, M6)
Column channel, at the spine             north-south  145       about 600 (M3, M5, M7)
M7 over an inner tile, lower half        north-south  185       about 980
M7 over an inner tile, upper half        north-south  144       about 980
=======================================  ===========  ========  ==========================

The middle of the spine is the busiest cut, at about two thirds of its
tracks, and the row channels now carry a little over a quarter of theirs.
The global router sees less than these track counts over the tiles and at
their pin edges, because it closes a gcell that a tile covers on most of
its layers. The tile rows are therefore aligned to its gcells, as described
above, and M7 keeps no reserve.

The prefix network, the history, the rotators, the LMS engine, the delay
search, the sample port registers and the coefficient broadcast share one
placement region that spans the spine from the first to the last tile column.
Packed at the spine's midpoint, as first planned, the loop logic filled it to
56% and the global route overflowed there, so the spine logic is spread along
the spine. The longest loop wires are then about 300 um in loop cycle 1 and
450 um in loop cycle 2, against the 250 um of the first budget, and each
cycle is judged by its placed and routed slack.

A sample crosses up to about 320 um of the spine from its pin to its port
register. The sample input delay of 540 ps leaves about 600 ps of the cycle
for that wire, its repeaters and the register's setup, after the 36 ps of
uncertainty, so the longest sample path needs about a quarter of it.

7.2 Tile
--------

The tile outline is square within 10% and is sized for 58% utilization of its
synthesized cells with scan flops. Its pins are on the edge that faces the
spine, in lane order from west to east, on M5 for the top to join on M5
from outside the tile. Pins on M6, joined from M7, left no legal M7 track
across a pin row, since each pin's M7 line end keeps both neighbouring
tracks out and a pin took every third track, so the top's nets from the
outer tile rows could not cross the inner rows (top-route-4, top-route-6).
Tiles route on M1 to M6.

At ``FFE_TAPS`` = 8 the synthesized tile has 19,643 cells (18,233 without
buffers) and 1,289 flops. With every flop counted as a scan flop its cell
area is 2,506.9 um2, so 58% utilization needs 4,322 um2, a square of
65.74 um. The 362 signal pins need one M5 place every 0.192 um, which sets
the pin edge at 69.70 um, so the core is 67.554 x 63.990 um and, with a
1.08 um margin, the die is 69.714 x 66.150 um (4,611.6 um2), 5.4% from
square. Placed utilization is 57.1%. The outline is fixed at RTL freeze.

8. Clocks and Power
===================

8.1 Clock tree
--------------

The tile's own tree is built inside the tile with an M5 wire model and
non-default rules, aiming at 200 ps of insertion. The top builds a placed
trunk from ``clk`` at the south-edge center up the center channel to the
spine, along the spine to the four columns, and out to the 16 tile clock pins.
The top's registers are balanced against the tile registers by the latency in
the tiles' timing views: delay stages bring every register tap and every tile
branch to the arrival of the latest tile pin, the tile's own tree included,
and each clock gate is joined, through a feed buffer of its own, to the tree
point whose arrival best matches its gated registers. Insertion from ``clk`` to any register is at most
600 ps (trunk 300 ps, tile 200 ps, margin 100 ps), with at most 100 ps of
skew across the hierarchy, both measured flat. The ``axi`` tree is matched to
the core tree at the crossing registers.

Each SRAM clock pin has a buffer of its own beside the pin, fed from the east
end of the register trunk. The SRAMs need 50 ps of hold at every input, so
they are clocked ahead of the balanced registers: the tree aims them 130 ps
ahead at SS, and the routed top has them 87 to 107 ps ahead of the
registers' mean at SS and 44 to 62 ps at FF (top-route-14, flat). Their 404 inputs then need no hold buffers, and setup into a
memory and from its outputs keeps most of the cycle. An SRAM is not a flop,
so it is outside the insertion and skew limits.

Clock gates are kit ICG cells behind a wrapper with the test enable on
``scan_en``. They gate the LMS weight and delay registers between block
boundaries and the search datapath while it is idle. Every gate enable
includes the local reset, because the resets are synchronous and a closed gate
would otherwise hold its registers through a reset.

8.2 Port registers
------------------

Both neighbours balance their clocks to 600 ps on the shared lane clock, and
the port delays count from the mean clock arrival at this block's port
registers. The port registers are balanced with the rest of the block's
registers, about 120 ps before the neighbours' edge at SS, since clocking
them at 600 ps would leave the other registers more than the 100 ps skew
cap behind. The sample inputs lose that offset from their setup margin,
which their short path to the port registers leaves to spare. The decision
outputs would lose it from their hold margin, so the flow's hold repair
pads them to the neighbours' edge. Once the tree is built, the flow's SDC
lowers their minimum output delay by 600 ps less the mean arrival at SS.
The same figure is kept at FF, where it asks for more than the neighbours'
scaled edge needs.

8.3 Power
---------

The tile uses the kit's grid pattern (M1 and M2 rails, M5 and M6 straps). The
top adds M7, M8 and M9 straps, joins the tiles' M6 supply pins from M7 and
feeds the grid from bump sites on M9. The tiles' signal pins are on M5, so
the M7 straps run across the tiles' pin rows. The spine gets twice the M5 and M7 straps of the rest
of the core, since its cells draw the most current. M8 and M9 take no
signal, so they are packed at 5.4 um and 10.8 um. The SRAMs' M4 supply pins
are crossed by M5 straps.
Static IR drop is shared out as 1% for the tile and 2% for the top, so that
their sum stays within the 3% limit per rail. Each SRAM is counted at 3 mW.

9. Scan and Vt
==============

Every register is a scan flop. Each tile has four chains stitched by
placement. The top stitches its own core registers into seven chains of at
most about 1,000 flops and its ``axi`` registers into one chain, so no chain
crosses clocks. Chains are flushed by a project simulation.

Closure uses LVT, RVT and SLVT. A Vt recovery stage on the routed database
of each level then moves logic cells to a higher Vt (SLVT to RVT or LVT, LVT
to RVT) in falling slack steps of 80, 50, 35, 25 and 15 ps, and takes a swap
back wherever setup at SS falls below 5 ps. Registers, clock gates and
clock-network cells keep their Vt, so the clock trees and the clock-to-output
times seen by the top do not move. Every Vt of a cell has the same footprint,
so the wires stay and only the GDS is written again. The limits are at most
35% SLVT and at least 30% RVT in each partition, with no setup or hold
violation. Vt shares and TT leakage are reported before and after recovery.

10. Budgets
===========

The main budgets are collected in the following table.

===================================================  ===========================================
Item                                                 Budget
===================================================  ===========================================
Cycle after uncertainty (36 ps), cross-level skew    about 885 ps of logic and wire
(100 ps), clock derate (35 ps), clock-to-Q and
setup, with 5% data derate
Loop cycle 1 (``cand_q`` to ``decision_q``)          wire about 300 um as placed, 6 composition
                                                     levels, lane-63 carry
Loop cycle 2 (``decision_q`` to ``tap_decision_q``)  8 levels of 2:1 select, wire about 450 um
                                                     as placed
Loop cycle 3 (``tap_decision_q`` to ``cand_q``)      term select, 5-operand add, 12 comparisons
Cells                                                tile 19,643 at synthesis against an estimate
                                                     of 22,000 (11% under, at the largest FFE size);
                                                     top 57,854 without buffers and ties (10.1)
Latency                                              6 cycles, limit 9
IR drop                                              tile 1%, top 2%
Clock                                                insertion 600 ps, skew 100 ps
===================================================  ===========================================

10.1 Top size
-------------

The first plan estimated the top at about 20,000 cells. Synthesized, it has
57,854 cells without buffers and ties, 2.9 times the estimate, because the
spine's prefix network and rotators and the search's correlator are wider
than the estimate allowed for. The count is planned at this figure, with the
synthesis settings held fixed, and it stays below the 60,000 cells that the
size check of the sign-off allows. The units are listed in the following
table (cells without buffers and ties, and flops, from the synthesis report
of top-synth-1).

===============================  ==========  =======
Unit                             Cells       Flops
===============================  ==========  =======
Prefix resolution                12,999      0
Rotators (four)                  15,300      0
Decision history and registers   2,042       702
LMS engine                       12,587      849
Correlator                       8,411       821
Best-delay list                  1,570       153
Search control and capture       905         291
Register bank                    2,276       389
Sample port registers            996         498
Decision output                  466         134
Coefficient broadcast            288         144
Reset tree and top glue          14          3
Total                            57,854      3,984
===============================  ==========  =======

