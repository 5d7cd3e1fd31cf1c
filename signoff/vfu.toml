include = "signoff/vfu.limits.toml"
design = "designs/vfu.json"
patience = 3

[files]
synth = "build/vfu/synth.v"
def = "build/vfu/final.def"
gds = "build/vfu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "vfu_tile"
lef = "build/vfu_tile/abstract/vfu_tile.lef"
gds = "build/vfu_tile/final.gds"
lib = { slow = "build/vfu_tile/abstract/vfu_tile_slow.lib", typical = "build/vfu_tile/abstract/vfu_tile_typical.lib", fast = "build/vfu_tile/abstract/vfu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 4 to 7 are stitched by location after the first global placement"

# scan ports, clocks and resets, and every port in shift mode, where no budget of the specification applies:
# the scan ports face chains of registers at the edge, as the spine does
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
