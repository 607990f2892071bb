# Oderzo-DFE

Oderzo-DFE is a floating-tap decision-feedback reflection canceller for one
112G PAM4 receive lane of a 51.2 Tb/s switch. It takes 64 ADC samples of 7 bits
in every 830.08 MHz core cycle, applies an 8-tap FFE, subtracts four floating
DFE taps with delays of 192 to 447 UI, resolves a speculative first-tap DFE
across all 64 symbols and returns 64 Gray-coded PAM4 decisions a cycle.
Sign-sign LMS adapts every weight, and a delay search moves idle floating taps
onto the strongest reflections. It is hardened on ASAP7 as 16 identical
`dfe_tile` partitions and a `dfe_top` level with two SRAMs.

![dfe_top routed (top-route-13): 16 tiles, the spine between rows 1 and 2, both SRAMs in the east band, signals on M2 to M7](runs/pictures/dfe_top_route13.png)

## Status

The RTL was frozen at 2575b64 and changed once since, at 33f0178
(`runs/rtl_freeze.rst`, section 3): the rotators' select registers are
held as 50 equal copies a rotator, each beside the 16 symbols of one shift
level that it steers, and the coefficient broadcast is held once for each
tile column. The tile is routed with its signal pins on M5, its leakage
recovered by Vt swap, and signs off on its own: `signoff run
signoff/dfe_tile.toml` gives SIGNOFF PASS with 28 checks, rebuilt to the
same figures and byte-equal views in top-route-12.

top-route-13 (`runs/top_route_13.rst`, run record at 3f56176) built the
top again from its placement with the outer tile rows clocked from
trunks along their row channels and with obstructions on M2 to M6 along
every tile's west and east edges from the global route on. Its detailed
route ends with no violation, the first clean route of the top, and the
flat clock insertion (579.33 ps at SS) is within 600 ps. Three items
stay open in the top's sign-off run, each in `signoff/pending` with its
figure: setup misses by 7.0 ps at SS on two endpoints (hold is met,
+5.8 ps): one a scan input of a north-row tile, whose functional budget
the two levels counted twice (the top's outside delay for the scan ports
of chains 0 to 63 is now 300 ps, committed for the next run), the other
the delay search's capture gate enable, which the buffer ECO's setup
repair could not reach on that database; 4 pins are over the slew limit at SS, all scan outputs of the
north row's tiles; and the record of sign-off figures is not rewritten
until a run decides. DRC, LVS, equivalence, the gate-level benches,
clocks, power and IR pass. The project's flat timing misses setup by
53.14 ps at SS on the loop paths into the tiles, hold by 6.08 ps, and
the 100 ps skew limit (143.99 ps at SS), since the top's own registers
come up to 70 ps after the tiles'. The tile's Liberty views were found
about 40 ps optimistic against flat timing (zero input slew and no OCV
in `write_timing_model`); slew-indexed, derated views (commit 6177713)
and repeaters on long scan outputs before routing (6d87974) are
committed for the next top run and have not yet been run through it. The
design as a whole is therefore **not signed off**, and no release is
tagged.

The buffer ECO stage on the routed top (`flow/common/eco_buffer.tcl`)
now mends only what the Vt ECO leaves: run at the margins of
top-route-11 it took setup from +5.7 to -130.9 ps in its own route
(top-route-12, run 1), as it had from -84.4 to -117.0 ps in top-route-11.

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
| Tile sign-off, recovered Vt | SIGNOFF PASS | SIGNOFF PASS, 28 checks, signal pins on M5; rebuilt to the same figures and byte-equal LEF and SS view | top-route-12 | 33f0178 |
| Tile setup and hold, routed, SS and FF | met | setup +5.3 ps (SS), hold +5.9 ps (FF); +8.1 ps setup before recovery | tile-pins-1 | 0cd9b2f |
| Tile clock insertion | 200 ps share of 600 ps | 139 to 172 ps at SS, 32 ps skew | tile-route-1 | aeca662 |
| Tile outline | square within 10% at 58% | 69.714 x 66.150 um, 5.4% off square, 59.7% routed | tile-route-1 | aeca662 |
| Tile Vt mix, routed | SLVT at most 35%, RVT at least 30% | before recovery LVT 14.7%, RVT 68.1%, SLVT 17.2%; after LVT 8.6%, RVT 86.2%, SLVT 5.2% | tile-pins-1 | 0cd9b2f |
| Tile TT leakage | before and after recovery | 38.4 uW before, 15.8 uW after | tile-pins-1 | 0cd9b2f |
| Tile static IR drop | 1% of the 3% | 0.28% | tile-route-1 | aeca662 |
| Top outline | square within 10% | 347.058 x 364.770 um, 5.1% off square | top-route-2 | d330af6 |
| Top cells | estimate 20,000, sign-off bound 60,000 | 53,648 logic cells and 4,584 registers in the sign-off size check (buffers and ties aside), after the select and coefficient copies; 57,854 at top-synth-1 (specification, section 10.1) | top-route-12 | cdc9a48 |
| Top global-route overflow | 0 | 0 after the tree, at pass 14 of the router's 30 (4 left after pass 10, where the stage stopped with 10 passes) | top-route-12 | 819d0c1 |
| Top setup and hold after the tree, placement parasitics | met | setup +5.1 ps, hold +9.9 ps, TNS 0, 2,012 hold buffers | top-route-2 | 442890d |
| Top detailed route | no violation, signals on M2 to M7 | 0 after 14 iterations of the flow's route and 0 after the buffer ECO's route; no signal wire on M8; DRC on the GDS (sign-off) and LVS pass | top-route-13 | 3f56176 |
| Top setup and hold, routed, SS and FF | met | setup -7.0 ps at SS (2 of 13,714 endpoints), hold +5.8 ps at FF; flat timing -53.14 ps setup at SS, -6.08 ps hold at SS and -5.45 ps at FF; flat insertion 579.33 ps, skew 143.99 ps at SS | top-route-13 | 3f56176 |
| Loop cycles 1 to 3 | met, exactly 3 registers | 3 register stages (`make loop-registers`); cycle 2 met on the routed top through the tile's view (worst +5.1 ps in the first ECO run's sign-off, -113.8 ps in top-route-11), -34.27 ps flat into tile 3's tap-index registers; cycle 3 inside the tile +4.6 ps (tile-recover-1) | top-route-12, tile-recover-1 | cdc9a48, 5c6d496 |
| Clock insertion and skew, flat | 600 ps, 100 ps | missed: insertion 627.71 ps at SS at tile 11's registers, core skew 163.16 ps at SS and 136.77 ps at FF (`make flat-timing`); top-route-11 had 536.19 ps and 81.36 ps | top-route-12 | cdc9a48 |
| Port timing against the neighbours' 600 ps | met | samples setup +155.65 ps at SS, hold +112.29 ps at FF; decisions setup +355.46 ps at SS, hold +63.19 ps at FF; port registers at 474.06 ps (SS) and 298.31 ps (FF) (`make flat-timing`) | top-route-12 | cdc9a48 |
| Top Vt mix and TT leakage | SLVT at most 35%, RVT at least 30% | after recovery LVT 9.8%, RVT 83.4%, SLVT 6.8% (before: 18.9%, 54.9%, 26.3%); 192.5 to 68.6 uW in the top's cells (TT), macros 257.8 uW; setup met, hold -2.4 ps at FF | top-route-12 | cdc9a48 |
| Top sign-off checks on a routed top | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass (among them DRC, LVS, clocks, equivalence, RTL, gate-level benches, power 187.43 mW, IR, levels, goals); routing fails on 7 router violations (listed in `signoff/pending` since); slack (hold -2.4 ps), electrical (7 slew misses at SS) and record are open | top-route-12 | cdc9a48 |
| Early sign-off (constraints, exceptions, taps) | SIGNOFF PARTIAL with no failure | tile and top pass in CI | `signoff run --early` | ba3d2b7 |
| Top static IR drop | 2% of the 3% | VDD 0.668%, VSS 0.687%, every M9 pin shape an ideal source (no bump sites named); with the tile 0.944% and 0.975% (`make ir-sum`) | top-route-12 | cdc9a48 |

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
