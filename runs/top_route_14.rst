====================
Top Route, Run 14
====================

top-route-14 builds both levels from an empty build folder on a new
machine of the same kind (15 cores, 48 GB), with four changes since
top-route-13:

- the tile's Liberty views are margined after ``write_timing_model``
  (commit 6177713): setup and hold of every data input as tables over the
  pin slew, with the SDC's derates;
- output ports driven from more than 120 um get a repeater before routing
  (commit 6d87974);
- the top's outside delay for the scan ports of chains 0 to 63 is 300 ps
  in mode ``func`` (commit a67827e), since the tile keeps half the cycle for
  its part of those paths and the top had counted that half a second time;
- the top's clock balance (commit 855b920, section 2).

The tile's flow, views and sign-off and the top's flow ran at commit
855b920. Every top figure rests on the tile's abstract and Liberty views
and on the SRAMs' typical-only models, so all are estimates.

1. Tile
=======

``make tile-final tile-views`` took 27 min (22:45 to 23:12). The tile's
sign-off run (``signoff run signoff/dfe_tile.toml -j 4``) gave::

    SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults
    figures: synth_cells=19643 ... cell_area_um2=2557.4 wire_length_um=87640
    power_mw=8.9105 ... setup_slack_ns=0.00532 hold_slack_ns=0.005872

the same figures as in top-route-12 and -13.

2. Clock Tree
=============

The first start of the top (run 1) reached its global route with the
balance of top-route-13, and was stopped there. Its tree, read at the
slow corner with placement parasitics (``clock_report_groups`` in the
stage's log, and a scratch script over ``4_cts.odb``, not committed):

==========  =====  ===============================  ===============================
Group       Sinks  Run 1, ps (min / mean / max)     Run 2, ps (min / mean / max)
==========  =====  ===============================  ===============================
tile pins   16     445.4 / 464.3 / 483.2            476.9 / 488.9 / 497.4
ungated     2,504  441.6 / 482.4 / 537.9            471.1 / 484.9 / 502.6
gated       1,693  443.3 / 472.5 / 512.9            473.2 / 499.2 / 516.9
axi         387    471.6 / 476.5 / 496.9            497.1 / 502.0 / 522.3
==========  =====  ===============================  ===============================

The tile pins include the tile's own tree from its view. In run 1 the
delay stages had brought every register tap to 443 to 475 ps, but the
447 registers of tap ``core_tap_2_2`` then came at 529.5 to 537.9 ps and
the 209 of ``core_tap_1_3`` at 517.8 to 534.1 ps. The clock gate step had
wired up to eight gates, each up to 160 um away, straight onto those
taps' nets (``clknet_0_core_tap_2_2_clock``, ``core_tap_1_3_clock``), and
that wire slowed every register below them by about 60 ps. The late
tiles of the north row (tile 0 at 483.1 ps, tile 12 at 478.8 ps) also lay
above the target, the tiles' mean (452.6 ps).

The balance was changed (commit 855b920) and tried three times on run 1's
placement in scratch folders before run 2 started from it:

- every tap and tile is brought to the latest tile pin (483.5 ps), not
  the mean, and up to three passes after the two estimating steps take
  stages out or add them (the taps had ended up to 38 ps over the target);
- each clock gate is joined through a BUFx12 feed buffer beside the tree
  net's driver, two gates a feed and three feeds a net, in three rounds.

Run 2's tree spans 471.1 to 516.9 ps over the core registers and tiles
(memories apart), against 441.6 to 537.9 ps in run 1, with 74 delay
stages and 29 feed buffers (42 made, 13 emptied by a later round and
removed). After the tree's repair (2,992 hold
buffers) setup was +8.18 ps and hold +10.04 ps with placement parasitics.
The port repeater step put a BUFx12 on 16 scan outputs of the north row,
in the lower row channel. The stage took 7 min 52 s.

3. Route
========

The global route ended with no overflow after 8 of its 30 extra passes,
in 3 min 15 s. The repair on global-route parasitics found 218 slew and
10 capacitance violations (388 buffers in 213 nets) and 125 setup
endpoints, and left setup at +5.72 ps and hold at +4.13 ps (63 hold
buffers); the step took 24 min 38 s. The detailed route (14 threads,
52 min 47 s, 26.7 GB peak) went by iteration::

    0: 40,560   1: 12,836   2: 11,169   3: 1,285   4: 446   5: 175
    6: 65       7: 25       8: 25       9: 8      10: 0

and ended with no violation, so the route repair round had nothing to do.

4. ECOs and Recovery
====================

The Vt ECO read setup -24.33 ps at SS and hold -14.10 ps at FF on its
extraction of the route, and left +5.13 ps and -13.66 ps (108 cells
swapped, 3 min 31 s), with 18 pins over a limit. The buffer ECO put 7
buffers on the slew misses and 92 hold buffers (hold +10.22 ps), cut 99
wires and routed them with no violation (1,501, 27, 28 and 0 violations
by iteration), in 24 min 15 s; no named net had to be cut. The recovery read +0.99 ps and +10.24 ps on the ECO's route and
left +5.09 ps and +10.18 ps, with LVT 9.6%, RVT 83.5% and SLVT 6.9%
(before: 18.5%, 55.0%, 26.4%) and 67.3 uW of TT leakage in the top's
cells (190.9 uW before; macros 257.8 uW), in 4 min 33 s. The final stage
with its GDS and picture took 5 min 50 s; the top reached its GDS at
02:15, 2 h 07 min after run 2 started from the placement.

5. Sign-off Run
===============

The sign-off run (``signoff run signoff/dfe_top.toml -j 12 --record``,
31 min) read the pending list as it stood before this run::

    SIGNOFF FAIL dfe_top (not signed off): 27 passed; failed: slack,
    electrical, record; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=58205 ... cell_area_um2=9525.9
    wire_length_um=1.2039e+06 power_mw=187.34 period_ns=1.2047
    setup_slack_ns=0.005089 hold_slack_ns=0.010242 timed_endpoints=27908
    exceptions=2 excepted_endpoints=0

Each of the three fails only because its pending row had nothing left to
hold ("nothing fails under the pending row ...: remove the row"): setup
is met by +5.09 ps at SS (tile 4's ``cand_decision[25]`` into
``decision_q[122]``) and hold by +10.24 ps at FF, in both modes, no pin is
over a limit, and the record took this run's 15 figures into
``runs/signoff.csv``. Every scan path meets setup and hold in both modes;
the worst functional-mode output setup is ``scan_out[67]`` at +180.7 ps
(SS). DRC passed in 30 min 49 s; LVS, equivalence, the gate-level benches,
clocks, power (187.34 mW) and IR pass.

The rows ``dfe_top:slack``, ``dfe_top:electrical`` and ``dfe_top:record``
were taken out of ``signoff/pending``, and a second sign-off run on the
same database (``--out`` a scratch folder, 4 cores, ``--record``) started
at once beside the first's end.

The second run (4 cores, 1 h 19 min, its DRC deck 78 min of it) read the
emptied rows::

    SIGNOFF PASS dfe_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record
    figures: ... synth_cells=58205 ... cell_area_um2=9525.9
    wire_length_um=1.2039e+06 power_mw=187.34 period_ns=1.2047
    setup_slack_ns=0.005089 hold_slack_ns=0.010242 timed_endpoints=27908
    exceptions=2 excepted_endpoints=0

with the same figures as the first, written again to ``runs/signoff.csv``
(record is not applicable in a run that writes it). With the tile's
SIGNOFF PASS (section 1) and the project checks (section 6), both levels
sign off at the recovered Vt mix, and the last row of ``signoff/pending``
(``vt_recovery``) was taken out.

6. Project Checks
=================

``make checks`` ran beside the sign-off run::

    PASS scan_flush: 4 chains of dfe_tile shift intact
    PASS scan_flush: 72 chains of dfe_top shift intact
    PASS xsim: no unknown output of dfe_tile in 287 cycles after reset
    PASS xsim: no unknown output of dfe_top in 287 cycles after reset
    PASS loop_registers: 3 register stages on the floating-tap loop (2 in dfe_tile, 1 in dfe_top)
    PASS vt_mix: LVT 8.6%, RVT 86.2%, SLVT 5.2%, SLVT at most 35.0%, RVT at least 30.0%
    PASS vt_mix: LVT 9.6%, RVT 83.5%, SLVT 6.9%, SLVT at most 35.0%, RVT at least 30.0%
    PASS flat_timing: setup and hold met, insertion and skew within limits, ports met against the neighbours' registers
    PASS channels: widest column channel 11.982 um, widest row channel 12.000 um, spine 63.872 um, outline 5.1% from square

Flat timing (both netlists and both levels' SPEF, 5% derate):

=====  ===========  ===========  ===================  =============
Corner Setup WNS    Hold WNS     Core insertion       Core skew
=====  ===========  ===========  ===================  =============
SS     +6.51 ps     +17.55 ps    460.17 to 548.62 ps  88.45 ps
FF     +314.26 ps   +1.97 ps     271.13 to 345.98 ps  74.85 ps
=====  ===========  ===========  ===================  =============

At SS the tiles' registers come at 460.17 to 529.50 ps and the top's own
at 480.09 to 548.62 ps (top-route-13: 435.34 to 509.68 and 483.92 to
579.33 ps). The loop paths into the tiles, which read -53.14 ps flat in
top-route-13, now read +8.93 ps (``rotate_select_2[93]`` into tile 3's
tap index). The port check reads samples setup +169.23 ps at SS and
decisions hold +66.23 ps at FF, against outside registers at 600 ps at SS
and 379.57 ps at FF; the FF session's own figure for that hold path,
against 600 ps, is -154.20 ps, which the check moves to the FF figure and
now prints beside it. ``make checks`` stopped at ``ir-sum``, since the
sign-off report it reads was still being written; ``ir-sum`` and
``mutant-proof`` were run after (section 7).

7. After the Run
================

``make ir-sum`` (VDD 0.944%, VSS 0.975%, each at most 3.0%) and ``make
mutant-proof`` (both surviving control mutants equal to the original at
every output) pass. The row ``flat_timing`` was taken out of
``signoff/pending``. ``make handoff`` wrote both levels' files from this
run's final databases in 2 min 42 s. No release run (``make signoff``
from a clean checkout and ``signoff run --release``) was made.

.. image:: pictures/dfe_top_route14.png
