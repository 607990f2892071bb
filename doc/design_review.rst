==============================
Oderzo-DFE Design Review Table
==============================

1. Findings
===========

The table holds the findings of the review of the plan made before design
work (DR-1 to DR-7), of a second review of the plan (R2-1 to R2-5), and of
the flow's runs on the design (F-1 and F-2). Each
finding that held for the plan is listed in the following table with its failing case, severity, the fix or the
reason for none, and the test or run that covers it. The status column says
whether that test or run has been run on the design as it stands, in the
benches of the trial netlist (twelve top runs and five tile runs, all
passing).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 20 8

   * - Item
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-1
     - high
     - At 6 FFE taps lane 4 needs lane 63 of the previous vector, but only
       tile 0 received the delayed copy, so lane 4 was wrong on every vector
       (lanes 4 to 6 at 8 taps).
     - The top forms a 71-sample array, and tile j takes the window ending at
       lane 4j+3. The lane before tile 0 is lane 63 of the previous vector.
     - Bench run ``dr1_window`` (every FFE tap non-zero, samples changing every
       vector, bit-exact on every lane); model checks at 5 and 8 taps.
     - bench run passes
   * - DR-2
     - medium
     - Loop cycles 1 and 2 carry lane 0 to lane 63 and back, across an array
       of about 330 um, against 80 and 150 um in the first budget.
     - First fix: prefix network and rotators together at the spine's
       midpoint, so no loop wire exceeds about 250 um. That packing
       overflowed the spine (F-1), so the spine logic is spread along the
       spine and the loop cycles are held by their slack, with wires of up to
       about 450 um.
     - Placed and routed timing of each loop cycle at SS, with the wire length
       of the worst path, in a run record.
     - placed: cycle 1 +8.2 ps (473 um), cycle 2 +163.2 ps (460 um) with the
       recovered tile's views (top-route-1); cycle 3 inside the tile +4.6 ps
       routed (tile-recover-1); the top is not routed
   * - DR-3
     - high
     - A 24 um spine gives about 1,040 horizontal tracks, and the rotators,
       decisions and LMS sums need about 1,160. Global route overflows.
     - Spine height 44 um, raised to 64 um (F-1). Samples and coefficients run
       in the plain channels.
     - Top global route with zero overflow at the planned spine, congestion
       map committed.
     - open: 331 units of overflow at placement, none in the spine, at the
       west end of the lower half (top-route-1, congestion map
       ``runs/pictures/dfe_top_congestion.png``); a 16 um west band gave
       1,315
   * - DR-4
     - high
     - A synchronous reset in mid-block holds the block counter at 0, so the
       gated LMS weights never see it and an adapted weight survives reset.
     - Every clock-gate enable includes the local reset. The search state
       machine is on the free clock.
     - Bench run ``reset_core`` (reset after adaptation and during a search,
       every weight, delay and search field read back at its start value);
       gate simulation from random starts.
     - bench run passes; gate simulation not run
   * - DR-5
     - medium
     - SLVERR was tied to the ``rst_n`` pin, but the reset passes three
       register stages, so a write accepted just after the pin rises is lost.
     - The core-in-reset flag covers every reset stage (see R2-5).
     - Bench run ``reset_core``: core-register writes handshaken at every axi
       edge from 18 edges before to 20 edges after the release, spread over
       ten resets, each response checked, every OKAY write read back.
     - bench run passes
   * - DR-6
     - medium
     - A freshly moved tap has weight 0, counts as idle and its offset was not
       excluded, so the next search moves it again or stacks a second tap.
     - The search excludes the offsets of all four taps, idle or not.
     - Bench run ``search_twice``: two searches on one dominant reflection,
       no tap moved onto a held offset.
     - bench runs pass
   * - DR-7
     - low
     - The ``axi`` pin lags ``clk`` by some tens of ps. With no offset in the
       SDC a crossing with less hold margin than the lag passes sign-off.
     - Integration holds ``axi`` within 30 ps of ``clk``. The SDC gives ``axi``
       a source latency of 0 to 30 ps.
     - Functional timing of the crossings at both ends of the window.
     - open
   * - R2-1
     - high
     - The neighbours balance their clocks to 600 ps, and the port delays
       count from this block's own mean arrival at its port registers. With
       those registers at 500 ps, a decision changes at the pin about 40 ps
       before the FEC captures the previous one, while sign-off reports
       positive hold.
     - The port registers are clocked at the neighbours' 600 ps, within the
       insertion cap, so the mean arrival that the budgets count from is the
       neighbours' own edge (specification, section 8.2).
     - Clock-tree run with the port registers' arrival reported per corner;
       output hold at FF in the sign-off run.
     - not built yet
   * - R2-2
     - medium
     - With a slow LMS step a freshly moved tap is still below the idle
       threshold when the next search ends. Its offset is excluded, so the
       search stores a weaker offset and moves the same tap there, and the
       strong reflection is never cancelled.
     - After a delay change a tap is not idle for ``SEARCH_HOLD`` LMS updates.
     - Bench run ``search_twice``.
     - bench runs pass
   * - R2-3
     - medium
     - Each plain channel feeds eight tiles with 13 samples a pair (364 wires)
       and about 120 coefficient wires, beyond the 345 tracks of an 8 um
       channel.
     - The two east-west channels are 12 um wide, within the limit, and the
       inner-row tiles take their samples through the spine.
     - Top global route with zero overflow, congestion map committed.
     - open: about 310 units of overflow left in the lower row channel
       (top-place-2 run l)
   * - R2-4
     - medium
     - A software delay write and a search move can meet on one tap at one
       boundary, and an AXI-only reset left it open whether the live delay
       returns to its default.
     - Live delays and weights are core state that an AXI-only reset leaves
       alone. A software delay write is applied at the next boundary, clears
       the weight and makes the tap ineligible for that boundary's move.
     - Bench runs ``search_twice``, ``collisions`` and ``reset_axi``.
     - bench runs pass
   * - R2-5
     - high
     - The core-in-reset flag came from the last reset stage, so it rose two
       edges after the weights began to clear, and a one-cycle reset pulse
       could clear the weights without the flag.
     - The flag is the OR of all three stages, from the first stage's
       assertion to the last stage's release, at least three core cycles.
     - Bench run ``reset_core`` with a one-cycle ``rst_n`` pulse.
     - bench run passes
   * - F-1
     - high
     - Placed as planned, the prefix network and rotators filled the middle
       of the 44 um spine to 56%, and the global route overflowed there and
       over the inner tile rows (57,920 units; 14,895 once M7 was counted,
       F-2). The placed LMS update missed by 122 ps.
     - The spine region spans the array and also holds the LMS engine and
       the delay search, and the spine is 64 um (die 335.016 x 364.770 um,
       8.9% from square). Global placement is timing-driven without keeping
       its resizer's changes, which spreads the rotators.
     - Top global route at placement (top-place-2); routed loop timing.
     - placed and globally routed: 353 units of overflow, none in the spine,
       setup WNS -12.0 ps (top-place-2 run l); not routed
   * - F-2
     - high
     - The global router counted M7 over the tiles as unusable, because M7
       was the top routing layer and the tiles' obstructions reach M6, so the
       outer-row tiles' nets went round the tiles.
     - During global routing of the top M8 is added under a die-wide
       obstruction, which opens M7 over the tiles and leaves M8 empty.
       Detailed routing keeps M7 as the top layer.
     - One-tile test block (M7 resource 99,318 blocked against 183,222 open);
       top global route (top-place-2).
     - flow fixed; the tile test is in the run record

