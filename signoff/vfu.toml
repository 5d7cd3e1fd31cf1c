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
