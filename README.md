# Oderzo-DFE

Oderzo-DFE is a floating-tap decision-feedback reflection canceller for one
112G PAM4 receive lane of a 51.2 Tb/s switch. It takes 64 ADC samples of 7 bits
in every 830.08 MHz core cycle, applies an 8-tap FFE, subtracts four floating
DFE taps with delays of 192 to 447 UI, resolves a speculative first-tap DFE
across all 64 symbols and returns 64 Gray-coded PAM4 decisions a cycle.
Sign-sign LMS adapts every weight, and a delay search moves idle floating taps
onto the strongest reflections. It is hardened on ASAP7 as 16 identical
`dfe_tile` partitions and a `dfe_top` level with two SRAMs.

![dfe_top routed (top-route-11): 16 tiles, the spine between rows 1 and 2, both SRAMs in the east band, signals on M2 to M7](runs/pictures/dfe_top_route11.png)

## Status

The RTL is frozen at 2575b64 (`runs/rtl_freeze.rst`). The tile is routed
with its signal pins on M5, its leakage recovered by Vt swap, and it signs
off on its own: `signoff run signoff/dfe_tile.toml` gives SIGNOFF PASS with
27 checks (tile-pins-1). With those pins the top's detailed route ends with
no violation (top-route-8). After an ECO on the routed top that swaps the
Vt of logic and of clock cells (commit bb1205a), the whole sign-off run of
the top gives SIGNOFF OPEN: 28 checks pass, among them routing, DRC, LVS, clocks, record,
equivalence, the check against the RTL, the gate-level benches, power
(182.9 mW) and IR (0.668% on VDD, 0.687% on VSS), and two stay open:
slack (setup -112.1 ps at SS on loop cycle 2 into the outer tiles, hold
-11.5 ps at FF) and electrical (134 pins over the slew limit at SS). The
project's flat timing meets insertion (558.3 ps) and skew (87.4 ps) and
the port check against the neighbours' 600 ps, but fails setup by
271.95 ps at SS: 2,911 tile input pins see transitions over 320 ps (up to
2.3 ns), which the tile's Liberty view, with scalar setup and no
transition limit, hides from the hierarchical sign-off. The design as a
whole is therefore **not signed off**, and every miss stands in
`signoff/pending` with its figure.

Since then the top's sign-off SDCs set the cells' 320 ps slew limit on
the design, so that the tile's input pins are repaired and judged too, and
the flow bounds wires at 150 um at placement and asks the axi-to-core
paths for more hold (commit 32f471c). top-route-10 (commit 46705ce) built
both levels with those changes from an empty build folder: setup -82.9 ps
at SS, hold -5.0 ps at FF, 40 slew misses and one M6 spacing violation
(`runs/top_route_10.rst`). A buffer ECO stage on the routed top
(`flow/common/eco_buffer.tcl`, stage `top-buffer`) followed, and
top-route-11 (commits 129fdee and f9b9d68) built both levels again with it
from an empty build folder. The tile rebuilt to the same figures and
SIGNOFF PASS (28 checks). The top routes clean after the ECO and its
sign-off run passes DRC, LVS, routing, clocks, equivalence, RTL,
gate-level benches, power, IR, levels and goals, with hold met (+9.7 ps
at FF); it gives SIGNOFF FAIL only because the pending row of the earlier
M6 violation had nothing left to hold (removed since), and three items stay open:
slack (setup -113.8 ps at SS on loop cycle 2 into tiles 2 and 3, 65
endpoints), electrical (65 slew misses at SS, coefficient and
tap-decision pins of the tiles) and record. Flat timing reads -167.54 ps
of setup at SS and meets hold, insertion, skew and the port check
(`runs/top_route_11.rst`). The ECO's first run on the top was faulty (no
cell list and no estimate source: delay cells drove 90 um nets) and was
not signed off. The design as a whole is **not signed off**; each miss
stands in `signoff/pending` with its figure. The table's top rows give
top-route-11's figures where it measured them.

The targets are listed against the measured results below. Each figure names
the run that made it and the commit of the flow that ran;
`runs/README.rst` has the run table and records. Top figures rest on the
tile's abstract views and the SRAMs' typical-only models, so they are
estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 64 symbols a cycle, no stall | 64 | top bench, `workload` | ba3d2b7 |
| Input-to-decision latency | at most 9 cycles | 6 | top bench, `workload` | ba3d2b7 |
| Bit-exact against the reference model | every output bit, every cycle | 12 of 12 top runs pass | `signoff --only bench`, dfe_top | ba3d2b7 |
| Tile bench | every tile output, every cycle | 5 of 5 runs pass | `signoff --only bench`, dfe_tile | ba3d2b7 |
| Mutants caught, all / control | 85% / 70% | tile 30 of 30 / 20 of 20; top 30 of 30 / 18 of 20, and both survivors proved equivalent by k-induction | `signoff --only mutants`, `make mutant-proof` | ba3d2b7 |
| Line and branch coverage | 90% | tile 100% / 100%; top 100% / 99.4% | `signoff --only coverage` | ba3d2b7 |
| `FFE_TAPS` | 5 to 8, nearest 22,000 tile cells | 8 (19,643 cells, 11% under) | tile-synth-taps | 287d7fa |
| Tile sign-off, recovered Vt | SIGNOFF PASS | SIGNOFF PASS, 28 checks, signal pins on M5; rebuilt unchanged from an empty build folder | top-route-11 | 129fdee |
| Tile setup and hold, routed, SS and FF | met | setup +5.3 ps (SS), hold +5.9 ps (FF); +8.1 ps setup before recovery | tile-pins-1 | 0cd9b2f |
| Tile clock insertion | 200 ps share of 600 ps | 139 to 172 ps at SS, 32 ps skew | tile-route-1 | aeca662 |
| Tile outline | square within 10% at 58% | 69.714 x 66.150 um, 5.4% off square, 59.7% routed | tile-route-1 | aeca662 |
| Tile Vt mix, routed | SLVT at most 35%, RVT at least 30% | before recovery LVT 14.7%, RVT 68.1%, SLVT 17.2%; after LVT 8.6%, RVT 86.2%, SLVT 5.2% | tile-pins-1 | 0cd9b2f |
| Tile TT leakage | before and after recovery | 38.4 uW before, 15.8 uW after | tile-pins-1 | 0cd9b2f |
| Tile static IR drop | 1% of the 3% | 0.28% | tile-route-1 | aeca662 |
| Top outline | square within 10% | 347.058 x 364.770 um, 5.1% off square | top-route-2 | d330af6 |
| Top cells | estimate 20,000, sign-off bound 60,000 | 57,854 without buffers and ties (specification, section 10.1) | top-synth-1 | 58eea94 |
| Top global-route overflow | 0 | 0 at placement and 0 after the tree | top-route-2 | 442890d |
| Top setup and hold after the tree, placement parasitics | met | setup +5.1 ps, hold +9.9 ps, TNS 0, 2,012 hold buffers | top-route-2 | 442890d |
| Top detailed route | no violation, signals on M2 to M7 | none after the buffer ECO's route (16,366 after its first iteration, none after 16); the flow's route left one M6 spacing violation at tile 9's M6 obstruction edge after 20 iterations and a repair round; no signal wire on M8; sign-off routing items, DRC (259 windows) and LVS pass | top-route-11 | f9b9d68 |
| Top setup and hold, routed, SS and FF | met | setup -113.8 ps at SS (65 endpoints, loop cycle 2 into tiles 2 and 3), hold +9.7 ps at FF; -84.4 ps and -5.7 ps after the Vt ECO, before the buffer ECO; flat timing -167.54 ps setup at SS, hold +7.62 ps at FF | top-route-11 | f9b9d68 |
| Loop cycles 1 to 3 | met, exactly 3 registers | 3 register stages (`make loop-registers`); cycle 2 -113.8 ps on the routed top (-167.54 ps flat); cycle 3 inside the tile +4.6 ps (tile-recover-1) | top-route-11, tile-recover-1 | f9b9d68, 5c6d496 |
| Clock insertion and skew, flat | 600 ps, 100 ps | insertion at most 536.19 ps, core skew 81.36 ps at SS and 73.60 ps at FF (`make flat-timing`) | top-route-11 | f9b9d68 |
| Port timing against the neighbours' 600 ps | met | samples setup +144.06 ps at SS, hold +116.12 ps at FF; decisions setup +401.96 ps at SS, hold +39.18 ps at FF (`make flat-timing`) | top-route-11 | f9b9d68 |
| Top Vt mix and TT leakage | SLVT at most 35%, RVT at least 30% | after recovery LVT 8.5%, RVT 81.6%, SLVT 9.8% (before: 17.4%, 54.1%, 28.5%); 220.7 to 100.2 uW in the top's cells (TT), macros 257.8 uW; setup not met (-113.8 ps) | top-route-11 | f9b9d68 |
| Top sign-off checks on a routed top | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass (among them DRC, LVS, clocks, equivalence, RTL, gate-level benches, power 185.57 mW, IR, levels, goals); routing fails only on a pending row with nothing left under it (removed since); slack (setup), electrical (65 slew misses at SS) and record are open, all listed in `signoff/pending` | top-route-11 | f9b9d68 |
| Early sign-off (constraints, exceptions, taps) | SIGNOFF PARTIAL with no failure | tile and top pass in CI | `signoff run --early` | ba3d2b7 |
| Top static IR drop | 2% of the 3% | VDD 0.668%, VSS 0.687%, every M9 pin shape an ideal source (no bump sites named); with the tile 0.944% and 0.975% (`make ir-sum`) | top-route-11 | f9b9d68 |

## Tools

The project needs these installed tools, none of which it copies:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its SIGNOFF PASS is sign-off |
| OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow) with the ASAP7 platform | synthesis, floorplan, placement |
| Yosys with `read_slang`, OpenROAD | used by the flow |
| Verilator | benches (through `signoff`) |
| Python 3 with NumPy | reference model and case generator |
| Icarus Verilog, tclsh | four-state simulation and the shift simulation of the scan chains |

## Use

`make test` is the test command. It runs the model's unit tests, checks that
the committed cases equal the generator's output, runs lock, design, bench,
coverage and mutants of both levels under `signoff`, takes `dfe_tile` through
placement, checks the placed tile against the floorplan and scan targets,
shifts a pattern through its scan chains, and runs `signoff run --early` on
the placed tile and on the top's synthesized netlist. `build/` holds every
result.

| Target | Result |
|---|---|
| `make tile-place` | `dfe_tile` synthesized, floorplanned and placed |
| `make tile-recover` | `dfe_tile` routed, hold ECO and Vt recovery, with TT leakage before and after |
| `make tile-final`, `make tile-views` | `dfe_tile` GDS and its LEF and Liberty views at SS, TT and FF |
| `make top-place`, `make top-grt` | `dfe_top` placed with the routed tile's views, and its global route |
| `make top-cts`, `make top-route` | `dfe_top` clock tree and routing |
| `make top-eco`, `make top-recover` | `dfe_top` ECO on the routed database by Vt swaps only (port registers' clock stages, slew, setup, hold), and Vt recovery that keeps setup and the slew, capacitance and fanout limits |
| `make top-final`, `make top-views` | `dfe_top` GDS, LEF and Liberty at SS and FF |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDC and Vt report of both levels in `build/handoff` |
| `make signoff` | both levels to GDS, `signoff run` on each, the project checks and the hand-off views |
| `make checks` | scan shift simulation, four-state simulation, loop register count, Vt mix, flat timing with the port check, channels, IR sum and the mutant proofs |
| `make mutant-proof` | k-induction proofs of the two surviving control mutants, about 7 minutes |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/integration.rst`: the integration notes, with outline, pins, power, clocks, port timing, resets, scan and hand-off files
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the verification plan
- `runs/`: the run table and records
