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
# ports get half the cycle; data ports registered at the pin leave the tile
# 180 ps.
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
