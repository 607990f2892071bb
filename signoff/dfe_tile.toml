include = "signoff/dfe_tile.limits.toml"
design = "designs/dfe_tile.json"

[files]
synth = "build/dfe_tile/results/1_synth.v"
odb = "build/dfe_tile/results/6_final.odb"
gds = "build/dfe_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
