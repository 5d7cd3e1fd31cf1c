include = "signoff/vfu_tile.limits.toml"
design = "designs/vfu_tile.json"

[files]
synth = "build/vfu_tile/synth.v"
def = "build/vfu_tile/final.def"
gds = "build/vfu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfu_tile_shift.sdc"]

# spine inputs leave a register in the spine stage beside the west edge
[[timing.port]]
name = "*"
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.300]

# the collector's OR and the wire to it lie outside
[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.450]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"
