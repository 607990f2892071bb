====================
Top Route, Run 10
====================

top-route-10 is the first build of both levels from an empty build folder
on a new machine, from commit 46705ce: the tile to its views and its
sign-off run, then the top through every stage to its GDS, its sign-off
run and the project checks. The top's only change against top-route-9 is
the detailed route's twenty iterations instead of ten. The tile rebuilt
to the same figures as tile-pins-1 (setup +5.32 ps, hold +5.87 ps,
cell area 2,557.4 um2, SIGNOFF PASS dfe_tile, 28 checks passed).

Every top figure rests on the tile's abstract and Liberty views and on the
SRAMs' typical-only models, so all are estimates.

.. image:: pictures/dfe_top_route10.png

1. Detailed Route
=================

Iterations 0 to 10 repeated top-route-9 (37,807 violations after the
first, three shorts on M6 from iteration 9). The router's own later
iterations took the three to one in iterations 11 to 20 (about 2 minutes
in all), with the route at 14 threads, 50 min 55 s for the router and
26.5 GB of peak memory. The route repair's round (24 min) left the one
violation, so ``5_3_fillcell.odb`` was kept::

    violation type: Metal Spacing
      srcs: inst:gen_tile\[9\].u_tile net:net36365
      bbox = (242.0990, 224.0000) - (242.1650, 224.0320) on Layer M6

It is the same kind and place as top-route-9's shorts, at tile 9's pin
edge on M6.

2. ECO and Vt Recovery
======================

The Vt-swap ECO (``eco_vt.tcl``) read -133.26 ps of setup at SS and
-12.70 ps of hold at FF on the extracted route, and left -84.35 ps and
-5.72 ps. The recovery then gave LVT 8.7%, RVT 81.0%, SLVT 10.3% (before:
17.2% LVT and 54.2% RVT), TT leakage of the top's cells 219.1 to 101.9 uW
(macros 257.8 uW), with setup at -82.87 ps and 79 pins over a limit left
in its own reading.

3. Sign-off Run
===============

``signoff run signoff/dfe_top.toml`` on the final database took 27 min 42
s (1,662 s)::

    SIGNOFF FAIL dfe_top (not signed off): 26 passed; failed: routing,
    record; open: slack, electrical; not applicable: frozen, antenna,
    rebuilt, faults

- slack: setup -82.9 ps at SS (31 of 12,516 endpoints, -0.741 ns in all,
  ``u_decision_spine/rotate_select_2[7]`` to tile 3's ``tap_decision[4]``,
  loop cycle 2); hold -5.0 ps at FF (one endpoint, an LMS weight's scan
  input from ``weight_slice[9].pending_value_q[12]``), in both modes.
  top-route-8 read -112.1 ps and -11.5 ps.
- electrical: 40 pins over the 0.32 ns slew limit at SS, 27 at TT, 65 at
  FF (worst tile 3's ``tap_decision[24]`` at 0.503 ns), and one rotator
  output at 24.05 fF against 23.04 fF. top-route-8 had 134, 71 and 85
  slew misses and no capacitance miss.
- routing: the one M6 spacing violation of section 1.
- record: the cell area (9,322.9 um2 against 8,696.6 recorded) and setup
  slack differ from the recorded figures of top-route-8; the record is
  written again only on the run that decides.
- DRC (259 windows) and LVS pass, as do clocks, equivalence, gate-level
  benches, power, IR, levels and goals.

4. Project Checks
=================

``make -k -j3 flat-timing loop-registers vt-mix-top channels
scan-flush-top`` took 5 min 28 s::

    PASS loop_registers: 3 register stages on the floating-tap loop (2 in dfe_tile, 1 in dfe_top)
    PASS channels: widest column channel 11.982 um, widest row channel 12.000 um, spine 63.872 um
    PASS vt_mix: LVT 8.7%, RVT 81.0%, SLVT 10.3%, SLVT at most 35.0%, RVT at least 30.0%
    PASS scan_flush: 72 chains of dfe_top shift intact
    FAIL flat_timing: setup SS -134.22 ps, hold FF -5.00 ps

Flat timing's worst setup path runs from ``rotate_select_2[31]`` to tile
3's ``lane[0].tap_index[6]`` register (-134.22 ps, against -82.9 ps
through the tile's Liberty view). Flat insertion is at most 536.4 ps at
SS, core skew 81.0 ps at SS and 75.6 ps at FF. The port check against the
neighbours' registers at 600 ps passes: samples setup +142.84 ps at SS,
hold +113.91 ps at FF; decisions setup +402.70 ps at SS, hold +38.62 ps
at FF. ``ir-sum`` and the top's views were not run.

5. What Is Left
===============

Every miss that is left needs new cells: buffers on the rotators' long
tap-decision nets (setup and slew), a larger driver for one rotator
output (capacitance), and a delay cell on one scan input (hold). The
buffer ECO stage (``flow/common/eco_buffer.tcl``, stage ``top-buffer``)
was added after this run and has run only on the tile (tile-eco-trial-2);
the next ``make top-final`` runs it on this run's ECO database, then the
recovery and final stage again.
