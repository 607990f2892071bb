include = "signoff/dfe_top.limits.toml"
design = "designs/dfe_top.json"
patience = 4
related_clocks = [["core", "axi"]]

# Views of the routed tile. CI's early run on the synthesized top passes
# -D tile_views=build/dfe_tile, the views of the placed tile.
[vars]
tile_views = "build/dfe_tile/routed"

[files]
synth = "build/dfe_top/results/1_synth.v"
odb = "build/dfe_top/results/6_final.odb"
gds = "build/dfe_top/results/6_final.gds"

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
lef = "$tile_views/dfe_tile.lef"
gds = "build/dfe_tile/results/asap7/dfe_tile/base/6_final.gds"
lib = { slow = "$tile_views/dfe_tile_slow.lib", typical = "$tile_views/dfe_tile_typ.lib", fast = "$tile_views/dfe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Port environment of both modes, and the shift-mode port delays, which have
# no figure in the specification: half the 10 ns shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Core reset in the functional mode: half a core cycle, as the SDC gives it
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]

# Scan ports in the functional mode. Chains 0 to 63 pass through a tile,
# which keeps half the core cycle for its part, so the outside gets 0.3 ns
# and the top's wire the rest of the other half. Chains 64 to 71 stay in the
# top, and the SDC gives them 0.6 ns, above this floor.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register bank answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0 (Interface Specification, section 4)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers sit at word addresses, so address bits 1:0 are ignored, and no writable field reaches above bit 15 (Interface Specification, section 3)"

# Crossings
# Bit 0 of each even partial sum is tied low inside the tile, where it is
# listed as a constant output, so the tile's Liberty views give it no clock
# arc and the top reads it as an unclocked input of the accumulators.
[[crossing]]
scheme = "static"
from = ["gen_tile[*].u_tile.lms_partial[0]", "gen_tile[*].u_tile.lms_partial[4]", "gen_tile[*].u_tile.lms_partial[8]",
        "gen_tile[*].u_tile.lms_partial[12]", "gen_tile[*].u_tile.lms_partial[16]", "gen_tile[*].u_tile.lms_partial[20]",
        "gen_tile[*].u_tile.lms_partial[24]", "gen_tile[*].u_tile.lms_partial[28]", "gen_tile[*].u_tile.lms_partial[32]",
        "gen_tile[*].u_tile.lms_partial[36]", "gen_tile[*].u_tile.lms_partial[40]", "gen_tile[*].u_tile.lms_partial[44]",
        "gen_tile[*].u_tile.lms_partial[48]"]
reason = "tied low inside each tile (a constant output at the tile's level), so the bits never change"
