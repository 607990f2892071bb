==============================
Oderzo-DFE Design Review Table
==============================

1. Findings
===========

The table holds the findings of the review of the plan made before design
work (DR-1 to DR-7), of a second review of the plan (R2-1 to R2-5), of a
review of the landed design (R3-1 to R3-6), of a review of the revised top
floorplan (R4-1 to R4-6), of a review of the move of the tile's signal
pins to M5 (R5-1 to R5-4), and of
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
     - Spine height 44 um, raised to 64 um (F-1). The samples and
       coefficients first ran in the plain channels and now run in the
       spine (R3-1).
     - Top global route with zero overflow at the planned spine, congestion
       map committed.
     - zero overflow at placement and after the tree (top-route-2, congestion
       map ``runs/pictures/dfe_top_congestion.png``); 331 and 2,786 on the
       first floorplan (top-route-1)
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
     - changed: the 100 ps skew cap leaves no room to clock the port
       registers at 600 ps, so the tree balances them with the rest (mean
       478.4 ps at SS, top-route-4), and the flow's hold repair pads the
       decision outputs to the neighbours' edge (specification, section
       8.2). The port check of the flat timing script passes on the routed
       top: decisions hold +63.19 ps at FF and samples setup +155.65 ps at
       SS against the neighbours' 600 ps (top-route-12)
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
     - zero overflow once the samples and coefficients moved to the spine
       (R3-1, top-route-2); about 310 units in the lower row channel before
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

   * - R3-1
     - high
     - The plain channels carried the long east-west buses. The two 12 um row
       channels took the outer-row samples and coefficients of four columns
       from the west band, about 480 wires against about 520 tracks before
       repeaters and clock branches, and the global route overflowed by 331
       units at placement and 2,786 after the tree (top-route-1).
     - The sample pins are on the west edge level with the spine, and the
       sample port registers and the coefficient broadcast are placed in the
       spine, so every long east-west net runs there. The column channels
       are 12 um (die 347.058 x 364.770 um, 5.1% from square). The revised
       floorplan was reviewed before its first run (R4-1 to R4-6).
     - Top global route at placement and after the tree, congestion map
       committed (top-route-2).
     - zero overflow at placement and after the tree, once the tile rows
       were aligned to the router's gcells and M7 kept no reserve
       (top-route-2); detailed route not finished
   * - R3-2
     - high
     - The trunk took 430 ps to a tile pin, the spread was 128 ps at SS
       against 100 ps, and the latest sink was 584 ps before the 5% late
       derate. Most of the 3,874 hold buffers followed from the spread.
     - Each SRAM clock pin has its own buffer beside the pin, clocked about
       110 ps ahead of the registers, so its 50 ps hold needs no data
       buffers. The top chains are stitched again after the tree, leaf by
       leaf in falling order of arrival, so no shift path meets a later
       capture clock across leaves. Insertion and skew are measured flat by
       the project's flat timing script, which fails on either cap.
     - Tree report after repair; hold-buffer count before and after; flat
       insertion and skew at SS and FF (top-route-2).
     - tree built: 3,874 hold buffers before, 2,012 after (1,843 on the
       first placement of the run, of which about 900 on the sample inputs
       and 11 on shift paths); flops 459 to 527 ps at SS (68 ps) with
       placement parasitics, before derate (top-route-2); flat on the
       routed top with the derate, insertion at most 558.3 ps and skew
       87.4 ps at SS after the ECO of commit bb1205a (128.6 ps before it,
       top-route-8); 536.19 ps and 81.36 ps in top-route-11; missed in
       top-route-12 (627.71 ps and 163.16 ps at SS, tile 11's clock
       behind a column-2 trunk buffer driving 81.8 fF)
   * - R3-3
     - medium
     - The recovered tile keeps +4.6 ps of setup, three tile input registers
       keep under 6 ps of hold at FF, and loop cycle 1 had +8.2 ps at
       placement over 473 um.
     - Decided by flat timing of the routed top with the tile's SPEF. A miss
       is fixed at its cause, not by giving margin away.
     - Flat timing at SS and FF in both modes (``make flat-timing``).
     - open: flat timing of the routed top (top-route-12) fails, setup
       -34.27 ps at SS on loop cycle 2 into tile 3's tap-index registers
       (+5.0 ps through the tile's Liberty view) and hold -10.96 ps at FF
       into tile 11's chain input, with tile 11's clock late (insertion
       627.71 ps, skew 163.16 ps at SS). top-route-11 read -167.54 ps of
       setup and met hold, insertion and skew
   * - R3-4
     - medium
     - CI used Icarus and numpy but only checked that they were there, so it
       failed on a machine without them.
     - ``.ci/run`` installs Icarus from the Debian registry and numpy from
       PyPI when they are missing, and runs with an empty HOME. OpenROAD,
       Yosys, Verilator and the sign-off command are the build machine's own
       installation and come from no registry, so a missing one stops it.
     - CI on a clean clone.
     - CI passes
   * - R3-5
     - low
     - Two top control mutants survived and were called equivalent without a
       run that shows it.
     - The ``registers`` case drives writes with ``awvalid`` and ``wvalid``
       apart both ways, holds ``bready`` and ``rready`` low, and reads the
       search registers while the search is idle. Both mutants still survive.
       Each mutated module is proved equal to the original at its outputs by
       k-induction under the AXI4-Lite handshake rules (verification plan,
       section 5); the search mutant only with ``scan_en`` low.
     - ``signoff run signoff/dfe_top.toml --only mutants``;
       ``make mutant-proof``.
     - 30 of 30 and 18 of 20 control mutants; both survivors proved
       equivalent (``make mutant-proof``)
   * - R3-6
     - low
     - The top is 57,850 cells without buffers, 2.9 times the 20,000
       estimate and within 4% of the size check's bound.
     - The planned top size is restated at the synthesized count with its
       breakdown by unit (specification, section 10.1). The synthesis
       settings are unchanged.
     - Top synthesis report (top-synth-1).
     - specification corrected
   * - R4-1
     - high
     - Review of the revised floorplan: the middle of the spine carries about
       1,890 wires (four rotators at about 316 wires each, samples, previous
       vector, window overlap, decisions, LMS sums and coefficients), while
       M4 and M6 alone give about 1,563 tracks there after the router's
       reserve. A spine of 80 um was proposed.
     - Not taken: M2 also carries horizontal wires in the spine, and the
       measured global route decides. The spine routes with zero overflow at
       64 um, at placement and after the tree.
     - Top global route at placement and after the tree (top-route-2).
     - zero overflow in the spine (top-route-2)
   * - R4-2
     - medium
     - The port registers clocked near 600 ps (specification, section 8.2)
       would leave about 100 ps, 130 ps with 5% OCV, between them and the
       tile registers at about 500 ps, the whole skew limit.
     - Taken with R2-1: the tree balances the port registers with the other
       registers (mean 478.4 ps at SS, top-route-4), and the decision
       outputs are padded by 121.6 ps to the neighbours' 600 ps.
     - Flat insertion and skew; port skew in the sign-off run.
     - met: after the ECO of commit bb1205a every item of the sign-off's
       clocks check passes on the routed top, the port registers within
       45 ps of the mean (top-route-8); before it three were up to 65.1 ps
       late
   * - R4-3
     - medium
     - The SRAMs clocked about 130 ps ahead of the registers would break the
       skew limit if it counted them.
     - The limit is on flops (requirements, targets), and an SRAM holds no
       flop, so the SRAMs are outside it (specification, section 8.1). Their
       setup and hold are checked by sign-off at every corner.
     - Sign-off timing at SS and FF.
     - open: needs the routed top
   * - R4-4
     - medium
     - A lead of 70 ps at FF leaves about 12 ps over the SRAM's 50 ps hold
       and the uncertainty, so an early launching register could miss.
     - Hold repair still runs on every SRAM input after the tree. On the
       tree of top-route-2 it put no buffer on an SRAM input.
     - Tree repair and sign-off hold at FF.
     - tree repaired: no SRAM input has a hold buffer (top-route-2)
   * - R4-5
     - medium
     - M7 power straps over the inner-row tiles would block the outer-row
       tiles' pin tracks, since 362 pins fill the tile's edge.
     - Held in part. The nets can jog in the 12 um row channel before the
       outer tile's pin, but with a 10% reserve the global router left M7
       only 3 tracks a gcell over the tiles, and the lower half overflowed
       by 521 units after the tree. M7 now keeps no reserve, and the route
       after the tree has no overflow.
     - Global route after the tree; detailed route of the top.
     - global route clean (top-route-2); the detailed route confirms the
       fault: 91% of its 3,638 violations lie within 1 um of an M7 strap
       at a pin row (top-route-3). With the straps cut 1 um clear of every
       pin row, 451 remain after eight iterations (top-route-4), nearly all
       M7 shorts where a net crossing the row meets a pin access (304 of
       428) or two pin accesses meet (124). A reserve of M7 at the pin rows
       cut the crossing nets from 917 to 312 in the global route, but left
       3 to 50 units of overflow, on which the stock flow stops
       (top-route-5), so it is not in the flow
   * - R4-6
     - low
     - The tile pins sit on M6, a horizontal layer, along a horizontal edge.
     - Kept at first: each pin was reached from M7 above it. After
       top-route-6 the pins moved to M5 at the die edge, reached from
       outside the tile, and the tile signs off with them (tile-pins-1).
     - Pin access in the top's detailed route.
     - open: the fault holds. After five iterations of the top's detailed
       route, 3,893 of its 3,931 violations lie at the tiles' pin edges
       (M6 shapes that are not rectangles, M7 and M6 shorts and spacing, V6
       cuts), in every column (top-route-3), and nearly all of them where
       an M7 strap crosses the row (R4-5). With the straps cut clear of the
       rows, 451 remain after eight iterations (top-route-4), of which 124
       M7 shorts lie between two pin accesses of one tile. A reserve of M7
       at the rows in the global route does not reach these (top-route-5).
       With the revised grid, 419 remain after ten iterations, 423 of the
       470 of iteration 5 at the pin rows (top-route-6). Each pin's M7
       access ends over the pin, and its end-of-line keepout (0.03225 um)
       reaches both neighbouring tracks (0.032 um spacing), so with a pin
       every third track no net can cross a row on M7. The pins move to M5
       at the die edge, reached from outside the tile (R5-1 to R5-4). In
       the review's routing test of four tiles as rows 0 to 3 with 1,448
       nets, 272 M7 wires crossed each inner pin row and the violations
       went 82, 10, 6 and 0 over four passes, none on M7; the same test
       with M6 pins left 1,707 after its first pass, 413 of them M7
       shorts. Not yet run in the flow
   * - R5-1
     - medium
     - With the pins on M5 every tile must start on the 0.048 um M5 grid.
       At the column pitch of 81.714 um (1,702.375 M5 pitches) one of the
       three column channels comes out at 12.030 um, over the 12 um limit,
       however the columns are rounded, and the floorplan stage did not
       check the north-south channels.
     - The first column starts on the M5 grid and the pitch is rounded down
       to 81.696 um, so every column channel is 11.982 um. The floorplan
       stage stops on any channel over 12 um.
     - Floorplan stage of the next top run; ``make channels``.
     - floorplan stage run: three column channels of 11.982 um
       (top-route-7); ``make channels`` not run yet
   * - R5-2
     - low
     - The tile's floorplan check took one layer for the signal and the
       supply pins, so with signal pins on M5 and supply pins on M6 one of
       its two pin items fails.
     - The check takes the supply layer apart (``CHECK_SUPPLY_LAYER``, M6),
       and the signal layer defaults to M5.
     - ``make tile-check`` in CI.
     - passes on the tile of tile-pins-1 (signal pins on M5, supply pins on
       M6) and in CI, and fails when given M6 for the signal pins
   * - R5-3
     - low
     - The row steps and channel figures of the specification (section 7.1)
       were those of the M6 pins; with a 0.2 um pin the rows move by 0, 0,
       2 and 3 M6 pitches and the row channels become 12.000 um and
       11.936 um.
     - The specification gives the rule and names the run of each figure;
       the next top run's floorplan stage gives the new figures.
     - Floorplan stage of the next top run.
     - floorplan stage run: rows moved by 0, 0, 2 and 3 pitches, row
       channels 12.000 um and 11.936 um, spine 63.872 um (top-route-7),
       and the specification gives them
   * - R5-4
     - low
     - The top's IR figure (1.46% on VDD) leaves out the tiles' own current,
       about 46 mW a tile at SS with default activity, which the top's M7 to
       M9 carry to the tiles. Nothing yet shows the top's 2% share met.
     - The M7 straps run across the pin rows again, which can only lower
       the drop; the sign-off's IR check on the routed top decides.
     - ``signoff run signoff/dfe_top.toml`` (ir).
     - not run yet
