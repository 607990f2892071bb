====================
Top Route, Run 12
====================

top-route-12 builds the top again after the RTL change of commit 33f0178
(rotator select copies and one coefficient broadcast copy per tile column,
``runs/rtl_freeze.rst``, section 3), on the same machine and build folder
as top-route-11. The top was built from an empty top folder; the tile was
rebuilt because the shared package changed. Commits: 33f0178 to the clock
tree, 819d0c1 from the route on (30 global-route passes), 35b45db for the
second buffer ECO run and cdc9a48 for the third (section 5).

Every top figure rests on the tile's abstract and Liberty views and on the
SRAMs' typical-only models, so all are estimates.

1. Tile
=======

The package change made the tile's stamps differ, so ``make tile-final
tile-views`` rebuilt it. Its LEF and SS Liberty view came out byte for
byte equal to top-route-11's (``cmp``), and its sign-off run repeated
tile-pins-1 exactly::

    SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    figures: synth_cells=19643 ... cell_area_um2=2557.4 ...
    setup_slack_ns=0.00532 hold_slack_ns=0.005872 ...

``make -k scan-flush-tile xsim-tile vt-mix-tile`` passed and ``make
handoff-tile`` wrote the tile's views to ``build/handoff/dfe_tile``. The
tile's times are not a clean figure: a first start of its rebuild was
stopped after the clock tree, and the second reused those stages.

2. Top to the Clock Tree (commit 33f0178)
=========================================

Synthesis (2 min 09 s) kept the 200 select copies and the four
coefficient copies (576 flops); the synthesis hook checks the count.
Floorplan (2 min 05 s), placement (8 min 36 s) and the clock tree (6 min
57 s) followed. At placement setup read -4.5 ps at SS (-3.0 ps in
top-route-11), hold +10.3 ps, loop cycle 1 +23.1 ps over 326 um and loop
cycle 2 from ``decision_q`` +249.8 ps over 498 um. After the tree and its
repair, setup read +7.0 ps and hold +10.0 ps on placement parasitics.

3. Route (commit 819d0c1)
=========================

The first start of the route stopped in its global route: the router held
4 overflows (two gcells across the west edges of tiles 6 and 10, each with
two nets and no horizontal capacity) from pass 8 to pass 10 of 10, and the
stock incremental reroute after power recovery stops on any overflow
(GRT-0116). top-route-11 had cleared its last 4 in pass 10. With 30
passes the router went 1,869, 518, 266, 19, 21, 12, 11, 2, 2, 2, 3, 1, 2
congested gcells after passes 1 to 13, and none after pass 14.

The repair on global-route parasitics (``grt_repair.tcl``) found 179
setup endpoints at -129.6 ps and 169 hold endpoints at -71.0 ps, reached
+5.2 ps and +10.1 ps (47 buffers, 72 resized, 310 hold buffers), and read
-34.3 ps and -2.6 ps after legalisation and the reroute (top-route-11:
-224.9 ps before, -24.97 ps after).

The detailed route (14 threads, 62 min 36 s, 26.9 GB peak) went by
iteration::

    0: 42,297   1: 13,483   2: 12,777   3: 1,733   4: 751   5: 415
    6: 263      7: 171      8: 124      9: 108    10: 48   11: 20
    12: 15     13: 15      14: 10      15: 10     16: 8    17: 8
    18: 7      19: 7       20: 7

The stage took 1 h 23 min 58 s in all. The route repair round (22 min
03 s) rerouted three nets and left the same 7 violations:

- five shorts of one net (``net30436``, M2 to M6, a via stack) with tile
  14's obstruction, 0.24 um inside its west edge;
- one M6 short with tile 6's obstruction, 0.04 um inside its west edge;
- one M6 spacing violation in the 127 nm strip between tile 10's M6
  obstruction and its east outline, as in top-route-10 and -11.

The tile's abstract leaves 37 nm on the west and 127 nm on the east
between its M1 to M6 obstruction and its outline, and the net of the
shorts runs from a repeater in the row channel under tile 15 to one in the
spine (``wire30441`` to ``wire30440``) by the column channel, not straight
over tile 14 on M7.

The Vt-swap ECO (4 min 00 s) read setup -69.19 ps at SS and hold -21.73
ps at FF on its extraction of the route (top-route-11: -133.26 ps), and
left +5.71 ps of setup, -18.33 ps of hold and 19 pins over a limit.

4. Buffer ECO, Run 1 (margins 40 ps and 20%)
============================================

The stage (36 min 28 s) ran with the settings of top-route-11.
``repair_design`` at a 20% slew margin buffered 213 nets (233 buffers;
19 to 7 pins over a limit in its own reading), the setup repair took the
resizer's setup from +5.71 to +40.06 ps, and the hold repair inserted 257
buffers (hold +10.03 ps, setup +28.31 ps). 623 cells were new, resized or
moved and 786 wires were cut. The 7 violating nets had their boxes
blocked; the detailed route went 12,912, 1,011, 655, 58, 38, 36, 36, 16
(eight iterations), 9, 9, 9 and left 9: the same two nets again at the
west edges of tiles 14 and 6 (five and one), and three at tile 10's east
edge, from two nets that the ECO had rerouted.

The recovery's extraction of that route read setup -130.90 ps at SS
(loop cycle 1, tile 9's ``cand_decision[31]`` to ``decision_q[84]``).
A scratch ``report_checks`` session (not committed) on ``5_4_eco.odb``
with its SPEF and on ``5_4_buffer.odb`` with the recovery's SPEF shows
the cause on that path: in the Vt ECO's database the tile pin drove 3.3
fF to a repeater beside it; after the ECO, ``repair_design`` had put
``wire35705`` (BUFx6f) 48 um away, and the rerouted net loads the tile's
output with 50.7 fF, at 418 ps of slew, for 313 ps at the pin and 306 ps
in the repeater.

Recovery (4 min 37 s) and the final stage (5 min 58 s) followed, and
``signoff run signoff/dfe_top.toml`` on that database took 28 min 12 s
beside the second ECO run::

    SIGNOFF FAIL dfe_top (not signed off): 26 passed; failed: routing;
    open: slack, electrical, record; not applicable: frozen, antenna,
    rebuilt, faults
    figures: synth_cells=58205 ... cell_area_um2=9618.9
    wire_length_um=1.2239e+06 power_mw=187.66 ... setup_slack_ns=-0.13087
    hold_slack_ns=-0.001529 timed_endpoints=27908 ...

- routing: the 9 router violations (the check reads them from the
  route's report); DRC on the GDS passes, as do LVS, equivalence (with
  the select and coefficient copies), RTL, gate-level benches, clocks,
  power and IR.
- slack: setup -130.9 ps at SS, 49 endpoints, all loop cycle 1; hold
  -1.5 ps at FF on one scan input of tile 11.
- electrical: 13 pins over the slew limit at SS, worst the ECO's
  ``wire35705`` at 0.736 ns.
- record: cell area, power and synthesized cells against top-route-8's
  record.

No loop-cycle-2 path is among the misses: the select copies removed the
broadcast that decided top-route-11 (section 6).

5. Buffer ECO, Runs 2 and 3
===========================

Run 2 (commit 35b45db) mended only what the Vt ECO leaves: setup repair
only below 0 ps, slew and capacitance repair only over the limits, and
for its route M2 to M6 blocked 0.3 um to each side of every tile's west
and east edge (``BUFFER_EDGE_BAND``), besides each violation's box.
``repair_design`` inserted 8 buffers in 13 nets (7 pins over a limit
left in its own reading), no setup repair ran (+5.71 ps), and the hold
repair inserted 248 buffers (hold +10.03 ps, setup +5.71 ps). 256 cells
were new, resized or moved and 258 wires were cut. Its first start was
killed by the kernel's out-of-memory handler (28.5 GB resident) in the
first router iteration, while the sign-off run of section 4 ran beside
it; it was started again alone. The route then went 3,566, 936, 876, 726
and 674 over five iterations of about 5 minutes each, and was stopped:
every wire that the flow's route had already laid in the band became a
violation for the ECO's router. Run 1 had gone 12,912, 1,011, 655, 58 and
38.

Run 3 (commit cdc9a48) is run 2 without the band, alone on the machine
(the Vt ECO ran again first, 4 min, to the same figures, since its stamp
reads the configuration file). Its repairs were run 2's: 8 buffers in 13
nets, no setup repair, 248 hold buffers, 256 cells new, resized or moved,
258 wires cut. The detailed route took 30 min 35 s (1,835 s) and went
2,385, 214, 153, 29, 14, 14, 11, 11, 11, 8, 8, and 7 from the twelfth
iteration to the twentieth. The 7 left are the flow route's 7 again, on
the same three nets, each moved along its tile edge: ``net30436`` at tile
14's west edge (y 96.4 um, five shorts M2 to M6), ``net24422`` at tile
6's west edge (M6 short) and ``net35154`` in tile 10's east strip (M6
spacing). Blocking each violation's box moves the wire along the edge,
not off it.

The stage took 34 min 46 s at 14 threads. The recovery (5 min 15 s)
read setup +5.80 ps at SS and hold -0.11 ps at FF on its extraction of
the ECO's route, with 7 pins over a limit, and left +5.01 ps and -0.11
ps, LVT 9.8%, RVT 83.4% and SLVT 6.8% (before: 18.9%, 54.9%, 26.3%), and
68.6 uW of TT leakage in the top's cells (192.5 uW before; macros 257.8
uW). The final stage with its GDS and picture took 6 min 21 s.

.. image:: pictures/dfe_top_route12.png

7. Sign-off Run
===============

``signoff run signoff/dfe_top.toml`` on run 3's final database took 23
min 55 s, alone on the machine::

    SIGNOFF FAIL dfe_top (not signed off): 26 passed; failed: routing;
    open: slack, electrical, record; not applicable: frozen, antenna,
    rebuilt, faults
    figures: synth_cells=58205 ... cell_area_um2=9580.3
    wire_length_um=1.2195e+06 power_mw=187.43 ... setup_slack_ns=0.005008
    hold_slack_ns=-0.002373 timed_endpoints=27908 ...

- slack: setup is met at SS in both modes (+5.0 ps). Hold misses by 2.4
  ps at FF in both modes on one path, ``scan_in[47]`` through three hold
  buffers and the input buffer to tile 11's ``scan_in[3]``.
- routing: the 7 router violations of section 5. The row was added to
  ``signoff/pending`` after the run; DRC on the GDS passes.
- electrical: 7 pins over the 0.32 ns slew limit at SS, 6 at TT and FF:
  the output ports ``scan_out[32]`` to ``scan_out[35]`` and
  ``scan_out[17]`` (tiles 8 and 4 drive them across the die to the south
  edge with no repeater; worst 0.480 ns), the register bank's
  ``wire24851`` (0.360 ns) and the clock buffer ``core_tile_11`` (0.3213
  ns). No capacitance miss.
- record: cell area, power, setup, synthesized cells, timed endpoints and
  wire length against top-route-8's record.
- DRC, LVS, equivalence with the select and coefficient copies, RTL,
  gate-level benches (24 items), clocks, power (187.43 mW), IR (VDD
  0.668%, VSS 0.687%), levels and goals pass; size counts 53,648 logic
  cells and 4,584 registers.

8. Project Checks
=================

``make -k -j3 flat-timing loop-registers vt-mix-top channels
scan-flush-top`` and ``make ir-sum`` took 4 min 01 s::

    PASS loop_registers: 3 register stages on the floating-tap loop (2 in dfe_tile, 1 in dfe_top)
    PASS channels: widest column channel 11.982 um, widest row channel 12.000 um, spine 63.872 um, outline 5.1% from square
    PASS vt_mix: LVT 9.8%, RVT 83.4%, SLVT 6.8%, SLVT at most 35.0%, RVT at least 30.0%
    PASS scan_flush: 72 chains of dfe_top shift intact
    FAIL flat_timing: setup SS -34.27 ps, hold FF -10.96 ps, core insertion 627.71 ps at SS over 600, core skew 163.16 ps at SS over 100, core skew 136.77 ps at FF over 100
    PASS ir_sum: VDD 0.944%, VSS 0.975%, each at most 3.0%

Flat setup misses on loop cycle 2 from select copies into the tap-index
registers of tiles 3 and 0 (worst ``rotate_select_2[25]`` to tile 3's
``lane[3].tap_index[1]``, -34.27 ps, against +5.0 ps through the tile's
Liberty view: the same gap of about 40 to 54 ps as in top-route-10 and
-11). Flat hold misses on the same scan input as sign-off, into tile 11's
chain (-10.96 ps). The latest register is in tile 11, whose clock comes
late: in a scratch ``report_checks`` session on the final database with
the sign-off SPEF, the trunk buffer of tile column 2
(``core_trunk_column_2``) drives 81.8 fF (the column-0 trunk drove 32.6
fF in top-route-11), and ``core_tile_11`` takes 137 ps at FF behind a
0.32 ns input slew, against 54 ps at SS for ``core_tile_10``. Column 2's
channel is where the tile-edge violations lie (tile 10's east edge at x
= 242.1 um, tile 14's west edge at 254.2 um); that the trunk's wire was
lengthened by the reroutes there was not confirmed.

The port check against the neighbours' registers at 600 ps passes:
samples setup +155.65 ps at SS and hold +112.29 ps at FF, decisions
setup +355.46 ps at SS and hold +63.19 ps at FF; the port registers'
mean arrival is 474.06 ps at SS and 298.31 ps at FF.

``make handoff-top`` then wrote the top's hand-off views from this run's
final database to ``build/handoff/dfe_top``.

9. What Is Left
===============

- The tile-edge violations: the flow's route, its repair round and every
  buffer-ECO route put the same three nets against the tiles'
  obstructions. The next step is to block the 37 nm and 127 nm strips
  between each tile's obstruction and its outline on M2 to M6 from the
  floorplan on, so that neither router counts them, and to read why
  ``net30436`` runs by the column channel rather than over tile 14 on M7.
- Tile 11's late clock (flat insertion and skew) and the hold miss into
  its chain input, which follow it; the column-2 trunk's wire is to be
  read in the route before and after the ECO.
- Flat setup on loop cycle 2, about 40 ps worse than through the tile's
  view.
- The scan outputs of tiles 8 and 4, which need a repeater on their way
  to the south edge.
