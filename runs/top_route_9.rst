====================
Top Route, Run 9
====================

This run takes the top from synthesis to its final database with the
changes of commit 32f471c, each aimed at a cause found in top-route-8:

- The top's sign-off SDCs set the cells' 320 ps slew limit on the design
  (``set_max_transition 320 [current_design]``). The tile's Liberty view
  gives its input pins no limit, so in top-route-8 no repair saw the nets
  into them, and 2,741 tile pins were over 320 ps at SS after the route
  (worst 2.26 ns at ``gen_tile[15].u_tile/sample_in[72]``).
- The setup repair after global placement is preceded by a repair with a
  150 um wire-length bound and 20% slew and capacitance margins
  (``place_repair.tcl``). The loop net of top-route-8's worst path ran
  about 300 um unbuffered and took 126 ps of wire delay at SS.
- The flow asks the axi-to-core paths for 30 ps more hold than sign-off
  does (``flow.sdc``). In top-route-8 the 24 endpoints from the register
  bank to the LMS weights missed hold by up to 22 ps at FF after the
  route, where the flow had left them 10 ps: the axi registers hang on a
  chain of delay buffers with short wires, and the core registers on the
  trunk, whose long wires read slower after extraction.
- Each stage's stamp now holds the SDC that the stage reads, and the top's
  stages up to the tree run at 8 threads (detailed route at 14).

Every figure rests on the tile's abstract and Liberty views (tile-pins-1)
and on the SRAMs' typical-only models, so all are estimates.

1. Placement and Clock Tree
===========================

Synthesis took 6 min 2 s, the floorplan 4 min 20 s, placement 21 min 46
s and the clock tree 19 min 4 s (8 threads). With the design's slew limit the
stock repair after global placement counted 2,485 slew and 60
capacitance violations and inserted 5,966 buffers in 2,474 nets. The
bounded repair of ``place_repair.tcl`` then found::

    [INFO RSZ-0034] Found 554 slew violations.
    [INFO RSZ-0036] Found 16 capacitance violations.
    [INFO RSZ-0037] Found 279 long wires.
    [INFO RSZ-0038] Inserted 947 buffers in 554 nets.

and the setup repair on ideal clocks ended at +0.7 ps. After the tree
and its repair (2,991 hold buffers, against 3,133 in top-route-8) the
stage read::

    worst slack max 5.32
    worst slack min 10.00
    tns max 0.00

The tree's arrivals after repair, in ps::

    group    sinks    ss_min  ss_mean   ss_max    ff_min  ff_mean   ff_max
    tile        16     471.0    483.8    497.3     270.7    279.1    283.6
    ungated   1904     469.9    511.3    540.5     251.1    273.8    288.0
    gated     1693     475.1    494.4    531.8     252.8    264.4    283.8
    memory       2     362.1    369.0    375.9     197.7    203.4    209.1
    axi        387     521.8    525.7    529.7     246.1    249.3    252.2

2. Global Route and Repair
==========================

The global route after the tree left no overflow on any layer, with
1,341,133 um of wire (1,311,759 um in top-route-8), in 8 min 42 s. The
repair on its parasitics found::

    [INFO RSZ-0034] Found 291 slew violations.
    [INFO RSZ-0036] Found 6 capacitance violations.
    [INFO RSZ-0038] Inserted 448 buffers in 290 nets.
    Took 396 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
    [INFO RSZ-0094] Found 440 endpoints with setup violations.
        final | ... |   -1.486 | ... |   -1.5 |  2 | gen_tile\[3\].u_tile/tap_decision[0]
    [INFO RSZ-0032] Inserted 53 hold buffers.
    Took 969 seconds: repair_timing ... -max_iterations 800 -verbose

against 1,037 slew violations, 844 buffers and -8.2 ps in top-route-8.
After the incremental reroute and legalization the stage read::

    worst slack max -24.97
    worst slack min 7.74
    tns max -61.60

against -36.38 ps, 9.97 ps and -373.51 ps in top-route-8. The route
stage's global part took 39 min 15 s.

3. Detailed Route
=================

The detailed route took 2 h 11 min (7,861 s) with 14 threads and a peak
of 26.4 GB. It left 3 violations after its iterations 0 to 10, all shorts on
M6 at the pin edges of tiles 9 and 10, with 1,202,775 um of wire after the
first iteration and none on M8:

=========  ===========  =======  =======================
Iteration  Violations   Minutes  Violations (top-route-8)
=========  ===========  =======  =======================
0          37,807       35.4     35,627
1          11,608       42.1     10,438
2          9,894        22.6     8,567
3          632          11.6     505
4          84           3.4      71
5          21           3.1      17
6          19           1.0      15
7          19           0.9      15
8          3            5.6      0
9          3            0.4      --
10         3            0.5      --
=========  ===========  =======  =======================

The route repair (``route_repair.tcl``) first stopped on a net name that
the report writes with escaped brackets and the database holds as
written; commit ae10e0c looks it up as written, and the repair ran again
from the same routed database.

4. State at the End of This Record
==================================

At the time of this record the route repair's first round, a full
detailed-route pass with the three nets' wires taken off, was still
running (over one hour on the top, 14 threads). The ECO, Vt recovery,
final stage, sign-off run and project checks of this run have not run,
so none of the misses in ``signoff/pending`` (from top-route-8) is
judged again yet. The global-route estimate after the repair read -24.97
ps of setup and +7.74 ps of hold (section 2), against -36.38 ps and
+9.97 ps in top-route-8, whose extracted route then read -190.15 ps and
-22.09 ps before its ECO.
