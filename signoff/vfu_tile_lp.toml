include = "signoff/vfu_tile.limits.toml"
name = "vfu_tile_lp"
design = "designs/vfu_tile_lp.json"

[files]
synth = "build/vfu_tile_lp/synth.v"
def = "build/vfu_tile_lp/final.def"
gds = "build/vfu_tile_lp/final.gds"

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

# the tile takes the whole op from the spine, but only the top reads cbase (bits 36:29), for the coefficient
# address, and lcount, lentry and lvec (bits 17:4), for the feeder's loads
[[allow]]
what = "unread_input"
names = ["op_data[4]", "op_data[5]", "op_data[6]", "op_data[7]", "op_data[8]", "op_data[9]", "op_data[10]", "op_data[11]", "op_data[12]", "op_data[13]", "op_data[14]", "op_data[15]", "op_data[16]", "op_data[17]", "op_data[29]", "op_data[30]", "op_data[31]", "op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]"]
reason = "op fields that the top's issue and feeder use; the tile's own loads arrive on smp_valid, smp_entry and smp_data"

# the respin keeps the 1.1 tile's outline and pins, so its LEF equals views/vfu_tile.lef; its timing views are those
# that make lp-views has just written
[[rebuilt]]
committed = "views/vfu_tile.lef"
built = "build/views/vfu_tile_lp/vfu_tile/vfu_tile.lef"

[[rebuilt]]
committed = "views/vfu_tile_lp/vfu_tile_*.lib"
built = "build/views/vfu_tile_lp/vfu_tile/vfu_tile_*.lib"

# the respin's power goal: 8% below the spare base's 9.37 mW a tile at the workload (release 1.4, spare-s1), so that
# eight tiles and the top's own cells come under the macro's goal
[[goal]]
figure = "power_mw"
max = 8.60
