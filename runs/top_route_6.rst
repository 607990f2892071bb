====================
Top Route, Run 6
====================

This run took the clock-tree database of the revised grid (top-grid-1,
commit 0eaa708) through global routing with a reserve of M7 at the tiles'
pin rows, and then through the detailed route of the revised grid without
it. It also ran the sign-off's netlist checks on the clock-tree netlist for
the first time. Every figure rests on the tile's abstract and Liberty views
and on the SRAMs' typical-only models, so all are estimates.

1. Pin-Row Reserve with Congestion Allowed
==========================================

In top-route-4 the M7 shorts left at the pin rows sat on a pin's own track,
where a net crossing the row met the pin's access. The pins lie on M6, so
the global router does not count the one M7 track in three that each pin
takes. Half of M7 was held back in a band of 2 um on each side of every pin
row (commit dec4bb0). The stock stage's incremental reroutes, which stop on
any overflow (GRT-0116), were made to allow it. The antenna repair clears
that setting, after which the parasitics estimate found no routes
(EST-0005), so the setting was set again after it (commit 89f9712).

The global route kept 50 units of overflow (49 on M7, 1 on M6), all but one
in gcells beside the row-1 pin row (y = 153.3 to 154.5 um), and 1,423,027
um of wire against 1,371,445 um without the reserve. The nets that it sent
round the bands were too slow. The repair on global-route parasitics found
628 slew violations and 326 failing setup endpoints::

    [INFO RSZ-0034] Found 628 slew violations.
    [INFO RSZ-0038] Inserted 438 buffers in 462 nets.
    Took 790 seconds: repair_design -verbose
    [INFO RSZ-0094] Found 326 endpoints with setup violations.
         0* |  ... | -337.651 |   -41572.0 | ... | gen_tile\[3\].u_tile/tap_decision[19]
       270* |  ... | -152.883 |   -38967.8 | ... | gen_tile\[8\].u_tile/scan_in[0]

The worst paths end at the tiles' tap-decision and scan inputs, whose own
pin accesses lie in the bands. Without the reserve the same repair reached
-1.2 ps (top-route-5). The run was stopped, and the reserve was taken out
of the flow again (commit 7d29f94). A reserve that the router applies to
every net at the pin rows cannot separate the crossing nets from the pins'
own nets, so the pin rows need a change at the tile's pin pattern or a
repair after the detailed route.

2. Detailed Route of the Revised Grid
=====================================

The detailed route was started again on the global-route database of
top-route-5 (no reserve, setup -33.77 ps and hold +0.52 ps after the
repair), with 14 threads and ten iterations (``DETAILED_ROUTE_END_ITERATION``
now set in the flow). It took 2 h 52 min, with a peak of 27.1 GB, and ended
with 1,229,693 um of wire and 941,549 vias, none on M8. Its iterations read
as follows, beside those of top-route-4 (old grid, straps cut at the pin
rows).

=========  =======================  =======  =======================
Iteration  Violations (this run)    Minutes  Violations (top-route-4)
=========  =======================  =======  =======================
0          41,573                   44.5     34,037
1          12,378                   46.5     7,867
2          11,138                   27.7     6,599
3          1,420                    16.9     915
4          556                      7.6      528
5          470                      4.3      487
6          446                      2.8      470
7          438                      3.0      459
8          430                      2.9      451
9          425                      4.7      not run
10         419                      6.7      not run
=========  =======================  =======  =======================

The revised grid costs the first iterations most, through M3 shorts and
spacing beside the doubled via stacks of the spine's M5 straps (1,607 M3
shorts and 1,817 M3 spacing violations after iteration 1), but those clear
by iteration 5. Of the 470 violations of iteration 5, 423 lie at the tiles'
pin rows (173 at row 1, 140 at row 2, 110 at row 0) and 395 are M7 shorts,
as in top-route-4. The count then falls by 5 to 10 an iteration.

Each pin's M7 access ends over the pin, and M7's end-of-line keepout
reaches 0.03225 um to each side, against a spacing of 0.032 um, so it
covers both neighbouring tracks. With a pin on every third track, a pin
row leaves no legal M7 track for a net that crosses it, and such nets end
as shorts on a pin's own track. Neither a reserve in the global route
(section 1) nor more iterations can clear that. The route repair stage
(``route_repair.tcl``) reroutes the nets of each violation on their old
guides, so it cannot clear the rows either, and it was run here with no
rounds. The pins
move to M5 at the tile's edge, where the top reaches them from outside the
tile and no pin access lies on M7 (design review, R5-1 to R5-4).

3. Netlist Checks on the Clock-Tree Netlist
===========================================

The sign-off's netlist checks were run on the clock-tree database of this
grid, with a copy of the top's configuration whose database entry named it
(``--only equiv,rtl,structure,crossings``, 2 cores). The equivalence with
the synthesized netlist passed (6 of 6 items, compared with ``scan_en`` at
0). Structure and crossings failed at first on items that the
configuration did not list::

    fail constant_output: 2 constant outputs not listed: s_axi_bresp[0], s_axi_rresp[0]
    fail unread_input: 20 unread inputs not listed: s_axi_araddr[0], s_axi_araddr[1], ...
    fail unlisted/func: 1664 crossings with no [[crossing]] entry:
         gen_tile[9].u_tile.lms_partial[36] (asynchronous) to ...tile_sum_q[7] (core)

The responses are OKAY or SLVERR only, so bit 0 of each is always 0, and the
register map ignores address bits 1:0 and has no writable field above bit
15. The crossings come from bit 0 of each even partial sum, which the tile
ties low and lists as a constant output, so its Liberty views give those
pins no clock arc. The three items were listed in the configuration with
these reasons (commit abaa735), and both checks then passed (structure 7 of
7, crossings 3 of 3 with 1,664 static crossings).

The check against the RTL failed::

    fail registers: 27 of 3990 registers' next states differ from the RTL:
         u_delay_search.u_correlator.accumulator_q[1][0], ...

The synthesized netlist named the correlator's sixteen 14-bit accumulators
as two registers of 112 bits (``accumulator_q[0][0]`` to
``accumulator_q[1][111]``), so its names collided with the RTL's per-word
names and the check paired the wrong bits (netlist word 8 with RTL word 1).
The front end reads the five register arrays of the delay search as
memories, and synthesis then merges their constant-address write ports
(``memory_share``), widens their words by eight (``opt_mem_widen``) and maps
each wide word to one register (``memory_map``). The tile has no such
array.

Before the fix was made, the correlator and the best-offset list were
synthesized alone with the top's settings and proved equal to the RTL by
Yosys's induction with the registers paired by hand (1,160 and 206 points,
all proven), and the same run with the registers paired by name failed on
``accumulator_q[1][0..13]`` as the check had. The difference is therefore
one of names only. The synthesis hook ``synth_memory.tcl`` now maps the
arrays to one register per word right after the front end (commit
ed91f7a), which leaves 3,984 registers as before and names them
``accumulator_q[0]`` to ``accumulator_q[15]``. On the top synthesized with
it, the check against the RTL passed::

    PASS  rtl          7 of 7 items passed, 1817 s
        note: not a full proof: 88 of 16700 compare points rest on 20000 random cycles
              (u_delay_search.u_correlator.quarter_count_q[0][0], ...)

with equivalence and crossings passing as well. Structure on that
synthesized netlist reports the scan ports and the tiles' supply pins, which
the layout connects, and is judged only on the layout. The routes of
sections 1 and 2 predate the fix, so the next full run of the top starts
from synthesis.

4. Vt-Swap ECO and Recovery on the Routed Database
==================================================

The routed database (419 violations) went on through the flow's later
stages with the route repair set to no rounds, so that the other checks can
be read before the next full run. The ECO extracts the layout and times it
at SS and FF with the flow SDC, which held the decision outputs 85.5 ps
after the mean arrival of the port registers. Its log reads::

    Before the ECO: setup at slow -116.43 ps, hold at fast -27.12 ps
    After the ECO: setup at slow -90.57 ps, hold at fast -24.73 ps
    eco: 884 cells swapped
    After recovery: setup at slow -88.18 ps, hold at fast -24.73 ps
    recover: 18089 cells swapped

The worst setup paths end at the tiles' ``tap_decision`` pins (loop cycle
2), -90.57 ps at tile 3 and -88.89 ps at tile 15, as on the routed trial of
top-route-3 (-114.0 ps). Tiles 3 and 15 lie in row 0. The final stage's
picture of the worst path (``runs/pictures/dfe_top_route6_worst_path.png``)
shows its net leaving the rotators in the middle of the spine, running west
along the spine to the die's west band, down the band and east along the
row channel to the row-0 tile's pins, instead of crossing the row-1 tile on
M7, whose pin row no net can cross. The global-route estimate of the same database had
read -33.77 ps (top-route-5), so the routed wires to the tap-decision pins
cost about 55 ps more than the router's estimate, on nets whose pin rows
hold the shorts above. The hold misses at FF are on scan inputs and
capture registers of the delay search (-24.73 ps at
``capture_error_q[42]/SI``) and on ``coef_threshold[12]`` (-11.36 ps). The
recovery took the top's cells from LVT 18.0%, RVT 52.7%, SLVT 29.2% to LVT
9.4%, RVT 79.5%, SLVT 11.1%, and their TT leakage from 219.6 to 99.6 uW
(macros 257.8 uW), within the Vt-mix limits. The ECO took 8 min 2 s and the
recovery 14 min 14 s with 8 threads.

5. Sign-Off Checks on the Routed Top
====================================

The final stage wrote the GDS (183.5 MB, with the tile's layout merged),
and the sign-off command ran on it for the first time, with a copy of the
top's configuration that named this run's files (``--only`` all checks but
the benches, mutants, the check against the RTL, DRC and LVS, 6 cores).
Fifteen checks passed: size, placement, structure, crossings, equivalence,
grid, parasitics, corners, power, IR, macros, exceptions, constrained, sdc
and the gate-level benches (24 of 24 items, on the synthesized and the
final netlist). Slack, electrical, clocks, routing, levels and goals
failed; the first three read::

    FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.088181 ns, u_decision_spine/rotate_select_2[12]$_DFF_P_/QN
             to gen_tile[3].u_tile/tap_decision[8]; 39 of 12514 endpoints miss
        fail hold/func/FF: -0.027478 ns, scan_in[68] to
             u_delay_search/capture_error_q[42]$_DFF_P_/SI; 17 of 12514 endpoints miss
    FAIL  electrical   1 of 13 items passed
        fail slew/func/SS: 2371 pins over; worst u_coef_broadcast/_242_/Y 0.6037 ns (at most 0.32)
        fail capacitance/func/SS: 9 pins over; worst
             u_decision_spine/gen_rotator[2].u_tap_rotator/_5737_/Y 30.73 fF (at most 23.04)
    FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/core: 0.086584 ns (at most 0.060235),
             u_reset_tree/reset_south_n$_DFF_P_/CLK at 0.4279, mean 0.5145

The routing check, which ended after 50 minutes, failed on the detailed
route's own violations: 392 shorts, 394 of them M7 shorts at the pin rows,
4 V6 cut-spacing misses, and shorts on M2 to M6 between three nets in the
column channel and the obstruction of tile 6 at its east edge (x = 160.3
um). The levels check found no sign-off run of the tile GDS that this top
merges, since the tile's runs since then judged the M5-pin tile, and the
goals check had no bench figures, since the benches were left out of this
run. The run reported 41.8 mW of power at the signed-off period.

The setup miss is the loop path of section 4. The slew and capacitance
limits were read again at SS with OpenSTA on the databases before and after
the recovery, with the layout's parasitics and the functional SDC
(``report_check_types -max_slew -max_capacitance -violators``). Before the
recovery 1,700 pins were over the slew limit, led by the sample-input
drivers (495.8 ps at ``u_sample_input/_0696_/Y``), and after it 2,371; the
9 capacitance misses were there before it. So most slew misses come with the
routed wires, which are longer than the global route's estimate where nets
go round the pin rows, and the recovery, which judges slack alone, adds
about 670. The
port-skew miss is the south reset synchronizer, which takes ``rst_n`` and is
therefore a port register, but which the tree does not balance with the
other port registers. Each of these has its cause in the flow, and each is
to be fixed in the next full run: the route without pin-row detours, a
recovery and ECO that keep the electrical limits, and the reset
synchronizer in the port registers' balance.

The IR check passed (2 of 2 items): the static drop with the sign-off's
power of the final netlist is 0.51% on VDD and 0.56% on VSS, against the
top's share of 2%. The supplies are ideal over the 32 M9 pin shapes of each
net, which are all of the top's M9 straps, so the figure leaves out the
drop in the package and in bumps that feed only some of the straps; the
configuration names no bump sites. The tile's own drop (0.28%, tile-route-1)
adds to it.
