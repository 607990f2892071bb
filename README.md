# Oderzo-DFE

Oderzo-DFE is a floating-tap decision-feedback reflection canceller for one
112G PAM4 receive lane of a 51.2 Tb/s switch. It takes 64 ADC samples of 7 bits
in every 830.08 MHz core cycle, applies an 8-tap FFE, subtracts four floating
DFE taps with delays of 192 to 447 UI, resolves a speculative first-tap DFE
across all 64 symbols and returns 64 Gray-coded PAM4 decisions a cycle.
Sign-sign LMS adapts every weight, and a delay search moves idle floating taps
onto the strongest reflections. It is hardened on ASAP7 as 16 identical
`dfe_tile` partitions and a `dfe_top` level with two SRAMs.

![dfe_top floorplan: 16 tiles, the spine between rows 2 and 3, both SRAMs in the east band](runs/pictures/dfe_top_floorplan.png)

## Status

This is the trial netlist: specification, reference model, RTL, benches,
constraints and the flow through placement of the tile and through synthesis
and floorplan of the top. The design is **not signed off**. Every check that
a full sign-off run would fail today stands in `signoff/pending` with its
reason. The main open items are the top's placement, which did not converge
for routing congestion in the spine and channels, and everything from the
clock tree on (routing, GDS, hand-off views, Vt recovery, IR drop).

The targets are listed against the measured results below. Each figure names
the run that made it; `runs/README.rst` has the run table and records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 symbols a cycle, no stall | 64 | top bench, `workload` |
| Input-to-decision latency | at most 9 cycles | 6 | top bench, `workload` |
| Bit-exact against the reference model | every output bit, every cycle | 12 of 12 top runs pass | `signoff --only bench`, dfe_top |
| Tile bench | every tile output, every cycle | 5 of 5 runs pass | `signoff --only bench`, dfe_tile |
| Mutants caught, all / control | 85% / 70% | tile 30 of 30 / 20 of 20; top 30 of 30 / 18 of 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | tile 100% / 100%; top 100% / 99.4% | `signoff --only coverage` |
| `FFE_TAPS` | 5 to 8, nearest 22,000 tile cells | 8 (19,643 cells, 11% under) | tile-synth-taps |
| Tile setup at placement, SS, 5% OCV | WNS about -60 ps or better | +20.7 ps, TNS 0 | tile-place-1 |
| Tile outline | square within 10% at 58% | 69.714 x 66.150 um, 5.4% off square, 57.1% placed | tile-place-1 |
| Tile Vt mix (placed) | SLVT at most 35%, RVT at least 30% | LVT 14.5%, RVT 67.8%, SLVT 17.7% | tile-place-1 |
| Top outline | square within 10% | 335.016 x 344.790 um, 2.9% off square | top-synth-1 |
| Top cells | estimate 20,000, sign-off bound 60,000 | 57,850 without buffers and ties | top-synth-1 |
| Top setup at placement | WNS about -60 ps or better | not reached: global placement did not converge (congestion 1.25 to 3.18) | top-place-1 |
| Top global-route overflow at the 44 um spine | 0 | not run | |
| Early sign-off (constraints, exceptions, taps) | SIGNOFF PARTIAL with no failure | tile: 5 checks pass; top: 4 checks pass | `signoff run --early` |
| Clock insertion and skew | 600 ps, 100 ps | no clock tree yet | |
| Setup and hold in every mode, routed | met | not routed yet | |
| Static IR drop | 1% tile, 2% top | not run | |

## Tools

The project needs these installed tools, none of which it copies:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its SIGNOFF PASS is sign-off |
| OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow) with the ASAP7 platform | synthesis, floorplan, placement |
| Yosys with `read_slang`, OpenROAD | used by the flow |
| Verilator | benches (through `signoff`) |
| Python 3 with NumPy | reference model and case generator |

## Use

`make test` is the test command. It runs the model's unit tests, checks that
the committed cases equal the generator's output, runs lock, design, bench,
coverage and mutants of both levels under `signoff`, takes `dfe_tile` through
placement, checks the placed tile against the floorplan and scan targets, and
runs `signoff run --early` on the placed tile and on the top's synthesized
netlist. `build/` holds every result.

| Target | Result |
|---|---|
| `make tile-place` | `dfe_tile` synthesized, floorplanned and placed |
| `make top-place` | `dfe_top` placed with the tile's abstract |
| `make top-grt` | `dfe_top` global route and congestion report |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the verification plan
- `runs/`: the run table and records
