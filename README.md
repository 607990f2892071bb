# Oderzo-DFE

Oderzo-DFE is a floating-tap decision-feedback reflection canceller for one
112G PAM4 receive lane of a 51.2 Tb/s switch. It takes 64 ADC samples of 7 bits
in every 830.08 MHz core cycle, applies an 8-tap FFE, subtracts four floating
DFE taps with delays of 192 to 447 UI, resolves a speculative first-tap DFE
across all 64 symbols and returns 64 Gray-coded PAM4 decisions a cycle.
Sign-sign LMS adapts every weight, and a delay search moves idle floating taps
onto the strongest reflections. It is hardened on ASAP7 as 16 identical
`dfe_tile` partitions and a `dfe_top` level with two SRAMs.

![dfe_top routed (top-route-14): 16 tiles, the spine between rows 1 and 2, both SRAMs in the east band, signals on M2 to M7](runs/pictures/dfe_top_route14.png)

## Status

The RTL was frozen at 2575b64 and changed once since, at 33f0178
(`runs/rtl_freeze.rst`, section 3): the rotators' select registers are
held as 50 equal copies a rotator, each beside the 16 symbols of one shift
level that it steers, and the coefficient broadcast is held once for each
tile column. The tile is routed with its signal pins on M5, its leakage
recovered by Vt swap, and signs off on its own: `signoff run
signoff/dfe_tile.toml` gives SIGNOFF PASS with 28 checks, rebuilt to the
same figures in top-route-14.

top-route-14 (`runs/top_route_14.rst`) built both levels from an empty
build folder with the tile's slew-indexed, derated Liberty views, repeaters
on long scan outputs before routing, the functional scan budget of chains
0 to 63 split between the levels (the top's outside delay for those ports
is 300 ps, Integration Notes, section 7.3), and a clock balance that
brings every tap and tile to the latest tile pin and joins clock gates
through feed buffers. Its detailed route and the buffer ECO's route end
with no violation. The top's first sign-off run failed only on three rows of `signoff/pending` that had nothing left to hold (slack, electrical, record); with them removed, the second run on the same database (`signoff run signoff/dfe_top.toml --record`) gives **SIGNOFF PASS** with 29 checks, DRC and LVS among them, so both levels sign off at the recovered Vt mix and `signoff/pending` is empty. No release is tagged: the release run (`make signoff` from a clean checkout, then `signoff run --release`) has not been run. Setup is met by
+5.09 ps at SS and hold by +10.24 ps at FF, with no pin over a limit. The
project's checks pass, flat timing among them: setup +6.51 ps at SS, hold
+1.97 ps at FF, insertion at most 548.62 ps and skew 88.45 ps at SS
(74.85 ps at FF).

The buffer ECO stage on the routed top (`flow/common/eco_buffer.tcl`)
mends only what the Vt ECO leaves: its setup repair is off
(`BUFFER_SETUP_REPAIR = 0`), since run at the margins of top-route-11 it
took setup from +5.7 to -130.9 ps in its own route (top-route-12, run 1).
Its list of nets whose wires are cut before its route
(`TOP_BUFFER_CUT_NETS`, empty by default) was needed in top-route-13, at
commit 3f56176, with `net29449` after a DRT-1231 stop; top-route-14 needed
none, and the list stays in the flow for such a stop.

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
| Tile sign-off, recovered Vt | SIGNOFF PASS | SIGNOFF PASS, 28 checks, signal pins on M5; rebuilt from an empty build folder to the same figures | top-route-14 | 855b920 |
| Tile setup and hold, routed, SS and FF | met | setup +5.3 ps (SS), hold +5.9 ps (FF); +8.1 ps setup before recovery | tile-pins-1 | 0cd9b2f |
| Tile clock insertion | 200 ps share of 600 ps | 139 to 172 ps at SS, 32 ps skew | tile-route-1 | aeca662 |
| Tile outline | square within 10% at 58% | 69.714 x 66.150 um, 5.4% off square, 59.7% routed | tile-route-1 | aeca662 |
| Tile Vt mix, routed | SLVT at most 35%, RVT at least 30% | before recovery LVT 14.7%, RVT 68.1%, SLVT 17.2%; after LVT 8.6%, RVT 86.2%, SLVT 5.2% | tile-pins-1 | 0cd9b2f |
| Tile TT leakage | before and after recovery | 38.4 uW before, 15.8 uW after | tile-pins-1 | 0cd9b2f |
| Tile static IR drop | 1% of the 3% | 0.28% | tile-route-1 | aeca662 |
| Top outline | square within 10% | 347.058 x 364.770 um, 5.1% off square | top-route-2 | d330af6 |
| Top cells | estimate 20,000, sign-off bound 60,000 | 53,648 logic cells and 4,584 registers in the sign-off size check (buffers and ties aside), after the select and coefficient copies; 57,854 at top-synth-1 (specification, section 10.1) | top-route-12 | cdc9a48 |
| Top global-route overflow | 0 | 0 after the tree, after 8 of the router's 30 extra passes (3 min 15 s) | top-route-14 | 855b920 |
| Top setup and hold after the tree, placement parasitics | met | setup +5.1 ps, hold +9.9 ps, TNS 0, 2,012 hold buffers | top-route-2 | 442890d |
| Top detailed route | no violation, signals on M2 to M7 | 0 after 10 iterations of the flow's route and 0 after the buffer ECO's route; no signal wire on M8; DRC on the GDS (sign-off) and LVS pass | top-route-14 | 855b920 |
| Top setup and hold, routed, SS and FF | met | sign-off: setup +5.09 ps at SS, hold +10.24 ps at FF, both modes; flat timing: setup +6.51 ps at SS, hold +17.55 ps at SS and +1.97 ps at FF | top-route-14 | 855b920 |
| Loop cycles 1 to 3 | met, exactly 3 registers | 3 register stages (`make loop-registers`); cycle 1 +5.09 ps at sign-off (tile 4's `cand_decision` into `decision_q`); cycle 2 +8.93 ps flat into tile 3's tap-index registers; cycle 3 inside the tile +4.6 ps (tile-recover-1) | top-route-14, tile-recover-1 | 855b920, 5c6d496 |
| Clock insertion and skew, flat | 600 ps, 100 ps | met: insertion at most 548.62 ps at SS; core skew 88.45 ps at SS and 74.85 ps at FF (`make flat-timing`) | top-route-14 | 855b920 |
| Port timing against the neighbours' 600 ps | met | samples setup +169.23 ps at SS, hold +110.38 ps at FF; decisions setup +322.17 ps at SS, hold +66.23 ps at FF; port registers at 471.68 ps (SS) and 298.39 ps (FF) (`make flat-timing`) | top-route-14 | 855b920 |
| Top Vt mix and TT leakage | SLVT at most 35%, RVT at least 30% | after recovery LVT 9.6%, RVT 83.5%, SLVT 6.9% (before: 18.5%, 55.0%, 26.4%); 190.9 to 67.3 uW in the top's cells (TT), macros 257.8 uW; setup and hold met at sign-off | top-route-14 | 855b920 |
| Top sign-off checks on a routed top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC, LVS, equivalence, gate-level benches, slack, electrical, clocks, power 187.34 mW, IR, levels, goals among them), after a first run that failed only on three stale pending rows | top-route-14 | 855b920 |
| Early sign-off (constraints, exceptions, taps) | SIGNOFF PARTIAL with no failure | tile and top pass in CI | `signoff run --early` | ba3d2b7 |
| Top static IR drop | 2% of the 3% | VDD 0.668%, VSS 0.687%, every M9 pin shape an ideal source (no bump sites named); with the tile 0.944% and 0.975% (`make ir-sum`) | top-route-14 | 855b920 |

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
