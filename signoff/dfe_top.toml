include = "signoff/dfe_top.limits.toml"
design = "designs/dfe_top.json"
patience = 4
related_clocks = [["core", "axi"]]

[files]
synth = "build/dfe_top/orfs/results/asap7/dfe_top/base/1_synth.v"
odb = "build/dfe_top/orfs/results/asap7/dfe_top/base/6_final.odb"
gds = "build/dfe_top/orfs/results/asap7/dfe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_top_shift.sdc"]


[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dfe_tile"
lef = "build/dfe_tile/dfe_tile.lef"
gds = "build/dfe_tile/results/asap7/dfe_tile/base/6_final.gds"
lib = { slow = "build/dfe_tile/dfe_tile_slow.lib", fast = "build/dfe_tile/dfe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
