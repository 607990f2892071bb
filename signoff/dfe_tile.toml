include = "signoff/dfe_tile.limits.toml"
design = "designs/dfe_tile.json"

[files]
synth = "build/dfe_tile/synth.v"
odb = "build/dfe_tile/results/asap7/dfe_tile/base/6_final.odb"
gds = "build/dfe_tile/results/asap7/dfe_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile_shift.sdc"]

# Tile port budgets from the top's pipeline, derived in the tile SDC. Scan
# ports get half the cycle outside, which the top splits between its outside
# delay (0.3 ns) and its wire; data ports registered at the pin leave the
# tile 180 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6024]
output_ns = [0.0, 0.6024]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sample_in*"
input_ns = [0.0, 1.0247]

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 1.0247]

[[timing.port]]
name = "tap_decision*"
input_ns = [0.0, 1.0247]

[[timing.port]]
name = "resolved_decision*"
input_ns = [0.0, 1.0247]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 1.0247]

[[timing.port]]
name = "cand_decision*"
output_ns = [0.0, 1.0247]

[[timing.port]]
name = "error_sign*"
output_ns = [0.0, 1.0247]

[[timing.port]]
name = "lms_partial*"
output_ns = [0.0, 1.0247]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Each partial sum adds four signs of +1 or -1, so it is even, and bit 0 of
# every 4-bit weight field is 0 (interface specification, section 2).
[[allow]]
what = "constant_output"
names = ["lms_partial[0]", "lms_partial[4]", "lms_partial[8]", "lms_partial[12]", "lms_partial[16]", "lms_partial[20]", "lms_partial[24]", "lms_partial[28]", "lms_partial[32]", "lms_partial[36]", "lms_partial[40]", "lms_partial[44]", "lms_partial[48]"]
reason = "bit 0 of each even partial sum of four signs, always 0"
