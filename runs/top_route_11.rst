====================
Top Route, Run 11
====================

top-route-11 is the second build of both levels from an empty build folder
on a new machine of the same kind (15 cores, 48 GB), from commit 129fdee
up to the route and f9b9d68 for the buffer ECO's second run and after. It
is the first run of the buffer ECO stage (``flow/common/eco_buffer.tcl``,
stage ``top-buffer``) on the routed top.

Every top figure rests on the tile's abstract and Liberty views and on the
SRAMs' typical-only models, so all are estimates.

1. Tile
=======

``make tile-final tile-views`` took 21 min 31 s to the views (17:41 to
18:03). The tile's sign-off run took 3 min 28 s beside the top's synthesis
and repeated tile-pins-1 exactly::

    SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=2557.4 ... setup_slack_ns=0.00532
    hold_slack_ns=0.005872 ...

``make -k scan-flush-tile xsim vt-mix-tile mutant-proof handoff-tile``
took 8 min 10 s::

    PASS scan_flush: 4 chains of dfe_tile shift intact
    PASS xsim: no unknown output of dfe_tile in 287 cycles after reset
    PASS xsim: no unknown output of dfe_top in 287 cycles after reset
    PASS vt_mix: LVT 8.6%, RVT 86.2%, SLVT 5.2%, SLVT at most 35.0%, RVT at least 30.0%
    PASS mutant_proof: register_bank and delay_search mutants equal to the original at every output

and wrote the tile's hand-off views in ``build/handoff/dfe_tile``.

2. Top to the Route
===================

Synthesis (2 min 51 s), floorplan (2 min 04 s), placement (9 min 33 s),
clock tree (8 min 06 s), and global route, its repair and the detailed
route (1 h 07 min 59 s, 14 threads) repeated top-route-10: setup -24.97
ps and hold +7.74 ps after the repair on global-route parasitics, 37,807
violations after the first detailed-route iteration and one left after
twenty, the same M6 spacing violation at tile 9. The route repair round
(22 min 05 s) left it, and the Vt-swap ECO (4 min 25 s) read -133.26 ps
and -12.70 ps and left -84.35 ps of setup at SS and -5.72 ps of hold at FF,
with 92 pins over a limit, as in top-route-10.

3. Buffer ECO, Run 1 (commit 129fdee)
=====================================

The stage took 42 min 19 s at 14 threads. In the resizer's own reading,
``repair_design`` inserted 256 buffers and resized 10 cells (92 to 58 pins
over a limit), ``repair_timing -setup`` inserted 28 and resized 96 (setup
-83.50 to +40.12 ps at SS), and the hold repair inserted 30 (hold -5.72 to
+10.03 ps at FF), with 30 pins over a limit left. 405 cells were new,
resized or moved and 579 wires were cut, the violating net of the route
among them with its place blocked on M6. The detailed route then took 37
min 28 s: 17,421 violations after the first iteration, 1,366 after the
second, 2 from the eighth and 1 from the sixteenth.

- The M6 violation at tile 9 is gone, and one of the same kind is left at
  tile 10, on a net that the ECO made
  (``u_lms_engine/weight_slice[9].accumulator_unit/net37373``, at
  242.099 to 242.165, 143.168 to 143.200 um). Both lie at x = 242.099 um,
  the right edge of the tile's M6 obstruction in tile column 2, 127 nm
  inside the tile's outline: an M6 shape in that strip is 66 nm from the
  obstruction, and the M6 spacing table asks 72 nm next to a shape wider
  than 32 nm.
- The recovery's extraction of the ECO's route read setup -482.11 ps at SS
  (tile 3's ``tap_decision[1]``) and 255 pins over a limit. The resizer had
  driven the nets to the tiles through ``HB1xp67`` delay cells (for
  example ``wire37157`` on a net of 90.7 x 82.6 um into tile 3), for two
  reasons found in the log and the script: the script never set the
  flow's cell list (``set_dont_use``), which every flow step sets for
  itself and which bars the ``*xp*`` cells, and it gave the resizer no
  estimate source (EST-0027), so every net it made had no wire and a weak
  cell looked strong enough for any length.

Run 1 was stopped after its final stage, and its database was not signed
off. The same script ran on the closed tile in tile-eco-trial-2 without
the cell list either, so that trial's figures carry the same fault.

4. Buffer ECO, Run 2 (commit f9b9d68)
=====================================

The script sets the flow's cell list and runs ``estimate_parasitics
-placement`` before it reads the SPEF: the SPEF then overrides every net
that it holds (checked on the tile's net ``_00500_``: 1.6226 fF of wire
from the SPEF, 1.3731 fF estimated, 1.6226 fF again after the SPEF was
read over the estimate), and nets that the resizer makes get placement
estimates.

The stage took 37 min 31 s at 14 threads (no EST-0027 in its log). In the
resizer's reading, ``repair_design`` inserted 270 buffers and resized 6
cells (92 to 58 pins over a limit), ``repair_timing -setup`` inserted 32
and resized 83 (setup -83.06 to +40.12 ps at SS, 14 pins over a limit
left), and the hold repair inserted 36 (hold -5.72 to +10.03 ps at FF).
415 cells were new, resized or moved and 518 wires were cut, the route's
violating net at tile 9 among them with its place blocked on M6. The
detailed route took 33 min 08 s, with 16,366 violations after the first
iteration, 1,268, 875, 135, 81, 30 and 30 after the next six, one from
the eighth to the fifteenth, and none after the sixteenth.

The recovery's extraction read 153 pins over a limit before recovery and
136 after, and setup -113.82 ps at SS after it (tile 2's
``tap_decision[1]``). The Vt mix after recovery is LVT 8.5%, RVT 81.6%,
SLVT 9.8%, with 100.2 uW of TT leakage in the top's cells (macros 257.8
uW). The recovery (5 min 58 s) and the final stage with its GDS and
picture (6 min 02 s) followed.

.. image:: pictures/dfe_top_route11.png

5. Sign-off Run
===============

``signoff run signoff/dfe_top.toml`` on the final database took 23 min
15 s::

    SIGNOFF FAIL dfe_top (not signed off): 26 passed; failed: routing;
    open: slack, electrical, record; not applicable: frozen, antenna,
    rebuilt, faults
    figures: ... cell_area_um2=9379.6 wire_length_um=1.2046e+06
    power_mw=185.57 ... setup_slack_ns=-0.11382 hold_slack_ns=0.00972
    timed_endpoints=25512 ...

- routing: every item passes; the check fails only because the pending
  row of top-route-10's M6 violation had nothing left to hold ("nothing
  fails under the pending row dfe_top:routing: remove the row"). The row
  was removed after this run, and ``signoff run signoff/dfe_top.toml
  --only routing`` (own ``--out``, 10 min 38 s) then gave ``PASS routing
  5 of 5 items passed``.
- slack: setup -113.8 ps at SS, 65 of 12,516 endpoints, 2.357 ns in all,
  from ``u_decision_spine/rotate_select_2[5]`` to tile 2's
  ``tap_decision[1]`` (loop cycle 2). Hold is met (+9.72 ps at FF).
- electrical: 65 pins over the 0.32 ns slew limit at SS, 84 at TT and 134
  at FF, worst tile 11's ``coef_first_tap[1]`` at 0.432 ns; no
  capacitance miss.
- record: cell area 9,379.6 um2 against the 8,696.6 um2 recorded from
  top-route-8.
- DRC (259 windows), LVS, clocks, equivalence, RTL, gate-level benches,
  power (185.57 mW), IR, levels and goals pass.

6. Project Checks
=================

``make -k -j3 flat-timing loop-registers vt-mix-top channels
scan-flush-top`` and ``make ir-sum`` took 4 min 12 s::

    PASS loop_registers: 3 register stages on the floating-tap loop (2 in dfe_tile, 1 in dfe_top)
    PASS channels: widest column channel 11.982 um, widest row channel 12.000 um, spine 63.872 um, outline 5.1% from square
    PASS vt_mix: LVT 8.5%, RVT 81.6%, SLVT 9.8%, SLVT at most 35.0%, RVT at least 30.0%
    PASS scan_flush: 72 chains of dfe_top shift intact
    FAIL flat_timing: setup SS -167.54 ps
    PASS ir_sum: VDD 0.944%, VSS 0.975%, each at most 3.0%

Flat timing's worst setup path runs from ``rotate_select_2[5]`` to tile
3's ``lane[0].tap_index[1]`` register (-167.54 ps, against -113.8 ps
through the tile's Liberty view). Hold is met flat (+7.62 ps at FF).
Insertion is at most 536.19 ps at SS, core skew 81.36 ps at SS and 73.60
ps at FF. The port check against the neighbours' registers at 600 ps
passes: samples setup +144.06 ps at SS, hold +116.12 ps at FF; decisions
setup +401.96 ps at SS, hold +39.18 ps at FF. The port registers' mean
arrival is 471.96 ps at SS and 292.16 ps at FF.

7. Hand-off Views
=================

``make handoff-tile`` (with the tile's checks) and ``make handoff-top``
(2 min 18 s, the top's views among them) wrote both levels' GDS, LEF,
netlists with and without supply pins, SPEF, Liberty views (the tile at
SS, TT and FF, the top at SS and FF), mode SDCs and Vt reports to
``build/handoff``, from this run's final databases. The top's Vt report
gives LVT 17.4%, RVT 54.1%, SLVT 28.5% and 220.7 uW of TT leakage in the
top's cells before recovery, and LVT 8.5%, RVT 81.6%, SLVT 9.8% and 100.2
uW after it.

The tile's Liberty view, used as integration would use it, times the top
at -113.8 ps of setup at SS (sign-off run); flat timing with the tile's
SPEF reads -167.54 ps on the same loop cycle, 53.7 ps worse. Hold reads
+9.72 ps through the view and +7.62 ps flat. The top's own Liberty views
were written but not used in any timing run.

8. What Is Left
===============

Against top-route-10, the buffer ECO closed the routing violation, hold
and the capacitance miss, and lost 30.9 ps of setup and added 25 slew
misses at SS. Its resizer read +40.1 ps of setup on placement estimates;
the extracted route read -113.8 ps.

After the sign-off run, both ECO databases were timed at SS with their
own extraction and the flow's SDC (a scratch ``report_checks`` session,
not committed): ``5_4_eco.odb`` with ``5_4_eco.spef`` reads -84.4 ps,
and ``5_4_buffer.odb`` with the recovery's extraction of it
(``5_5_recover.spef``, taken before the swaps) reads -117.0 ps. The loss
is therefore the buffer ECO's, not the recovery's (which then gained 3.2
ps). On the worst path (``rotate_select_2[5]`` to tile 2's
``tap_decision[1]``) the ECO's new buffers ``wire37170`` and
``wire37169`` (BUFx16f, RVT) drive nets of 43 and 36 loads (66 and 71
fF), and the next stages take 94.9 ps and 154.8 ps; two ECO rebuffers
(``rebuffer37432``, ``rebuffer37428``, BUFx3 and BUFx2 in LVT) add 30.1
ps and 89.3 ps behind a 157.7 ps slew. The placement estimates under
which the resizer chose them were far from the routed wires of these
nets.

Both databases show where loop cycle 2 goes: each bit of
``rotate_select_2`` is broadcast to every multiplexer of its stage of a
rotator, and that broadcast alone takes from the register's output (563
ps) to the first multiplexer (about 1,070 ps), about 500 ps of the 1,205
ps cycle, through eight buffer and inverter levels with 20 to 63 loads
each. The rotator's multiplexers and the wire to the column-0 tiles then
take the rest.

Still open, with their causes as far as read:

- Setup on loop cycle 2 into the column-0 tiles (2 and 3, then 0 and 1).
  The largest share is the broadcast of each ``rotate_select_2`` bit to
  its rotator stage (about 500 ps). The step with the most behind it is
  to replicate those select registers, one copy for each group of
  multiplexers, placed beside them: copies in parallel keep the loop at
  three register stages (``make loop-registers`` counts stages, not
  registers), and synthesis must be kept from merging them. Smaller
  steps: a lower bound of M5 or M6 for the rotators' long nets to the
  tiles, and an ECO whose buffers are chosen on routed parasitics (or
  kept off the select broadcast).
- Slew on the coefficient and tap-decision nets into the tiles, which
  ``repair_design`` did not take under the limit in the ECO (58 pins left
  in its own reading, 252 ``RSZ-0075`` messages, "makeBufferedNet failed",
  in run 1's log).
- Flat timing reads the tile-input paths about 54 ps worse than the tile's
  Liberty view (-167.54 against -113.8 ps).
- The two M6 violations of this run's route and of run 1's ECO route lie
  in the 127 nm strip between tile column 2's M6 obstruction and the
  tile's outline. A top-level M5 and M6 blockage over that strip on every
  tile would remove the cause; it was not tried.
