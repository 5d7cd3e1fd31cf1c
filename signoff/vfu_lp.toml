include = "signoff/vfu.limits.toml"
name = "vfu_lp"
design = "designs/vfu_lp.json"
patience = 3

[files]
synth = "build/vfu_lp/synth.v"
def = "build/vfu_lp/final.def"
gds = "build/vfu_lp/final.gds"

# the respin's output hold budget at the ports on clk, the same as the Makefile's output_hold_lp (doc/plan.rst)
[[mode]]
name = "func"
sdc = ["constraints/vfu_func.sdc"]
vars = { VFU_OUTPUT_HOLD_PS = "50" }

[[mode]]
name = "shift"
sdc = ["constraints/vfu_shift.sdc"]

# the soc feeds the macro from bumps 50 um apart for each rail, on a grid centred on the die; each feed point
# lies on the M9 strap of its rail nearest the bump
[power]
sources.VDD = [
  ["M9", 33.86, 16.98], ["M9", 33.86, 66.98], ["M9", 33.86, 116.98], ["M9", 33.86, 166.98],
  ["M9", 33.86, 216.98], ["M9", 33.86, 266.98], ["M9", 33.86, 316.98], ["M9", 33.86, 366.98],
  ["M9", 33.86, 416.98], ["M9", 33.86, 466.98], ["M9", 33.86, 516.98], ["M9", 33.86, 566.98],
  ["M9", 33.86, 616.98], ["M9", 82.46, 16.98], ["M9", 82.46, 66.98], ["M9", 82.46, 116.98],
  ["M9", 82.46, 166.98], ["M9", 82.46, 216.98], ["M9", 82.46, 266.98], ["M9", 82.46, 316.98],
  ["M9", 82.46, 366.98], ["M9", 82.46, 416.98], ["M9", 82.46, 466.98], ["M9", 82.46, 516.98],
  ["M9", 82.46, 566.98], ["M9", 82.46, 616.98], ["M9", 136.46, 16.98], ["M9", 136.46, 66.98],
  ["M9", 136.46, 116.98], ["M9", 136.46, 166.98], ["M9", 136.46, 216.98], ["M9", 136.46, 266.98],
  ["M9", 136.46, 316.98], ["M9", 136.46, 366.98], ["M9", 136.46, 416.98], ["M9", 136.46, 466.98],
  ["M9", 136.46, 516.98], ["M9", 136.46, 566.98], ["M9", 136.46, 616.98],
]
sources.VSS = [
  ["M9", 36.56, 16.98], ["M9", 36.56, 66.98], ["M9", 36.56, 116.98], ["M9", 36.56, 166.98],
  ["M9", 36.56, 216.98], ["M9", 36.56, 266.98], ["M9", 36.56, 316.98], ["M9", 36.56, 366.98],
  ["M9", 36.56, 416.98], ["M9", 36.56, 466.98], ["M9", 36.56, 516.98], ["M9", 36.56, 566.98],
  ["M9", 36.56, 616.98], ["M9", 85.16, 16.98], ["M9", 85.16, 66.98], ["M9", 85.16, 116.98],
  ["M9", 85.16, 166.98], ["M9", 85.16, 216.98], ["M9", 85.16, 266.98], ["M9", 85.16, 316.98],
  ["M9", 85.16, 366.98], ["M9", 85.16, 416.98], ["M9", 85.16, 466.98], ["M9", 85.16, 516.98],
  ["M9", 85.16, 566.98], ["M9", 85.16, 616.98], ["M9", 133.76, 16.98], ["M9", 133.76, 66.98],
  ["M9", 133.76, 116.98], ["M9", 133.76, 166.98], ["M9", 133.76, 216.98], ["M9", 133.76, 266.98],
  ["M9", 133.76, 316.98], ["M9", 133.76, 366.98], ["M9", 133.76, 416.98], ["M9", 133.76, 466.98],
  ["M9", 133.76, 516.98], ["M9", 133.76, 566.98], ["M9", 133.76, 616.98],
]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "vfu_tile"
lef = "build/vfu_tile_lp/abstract/vfu_tile.lef"
gds = "build/vfu_tile_lp/final.gds"
lib = { slow = "build/vfu_tile_lp/abstract/vfu_tile_slow.lib", typical = "build/vfu_tile_lp/abstract/vfu_tile_typical.lib", fast = "build/vfu_tile_lp/abstract/vfu_tile_fast.lib" }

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

# clock-domain crossings between clk and ring_clk, which are asynchronous
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_control.u_core_reset_sync.first_stage"]
reason = "the core reset is asynchronous at the pin and enters its two-flop synchroniser on clk before it reaches any other register"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_reset_sync.first_stage"]
reason = "the ring reset is asynchronous at the pin and enters its two-flop synchroniser on ring_clk before it reaches any other register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.pause"]
to = ["u_snapshot.u_pause_sync.first_stage"]
reason = "CTRL.pause is a level held in a ring register and reaches issue through a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_active", "u_snapshot.u_pause_sync.q"]
to = ["u_ring_node.u_active_sync.first_stage", "u_ring_node.u_paused_sync.first_stage"]
reason = "STATUS.active and STATUS.paused are levels of the core, each read by the ring through its own two-flop synchroniser on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snap_request", "u_snapshot.snap_acknowledge"]
to = ["u_snapshot.u_request_sync.first_stage", "u_ring_node.u_acknowledge_sync.first_stage"]
reason = "the counter snapshot's request and acknowledge are toggles, each a single bit that passes a two-flop synchroniser into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snapshot"]
to = ["u_ring_node.ops", "u_ring_node.beats", "u_ring_node.errors"]
reason = "the holding register is loaded before the acknowledge toggles and then held until the next request; the ring copies it only once the acknowledge has passed u_ring_node.u_acknowledge_sync"

# the respin drops into the 1.1 top's place, so its LEF equals views/vfu.lef; its timing views are those that make
# lp-views has just written
[[rebuilt]]
committed = "views/vfu.lef"
built = "build/views/vfu_lp/vfu/vfu.lef"

[[rebuilt]]
committed = "views/vfu_lp/vfu_slow.lib"
built = "build/views/vfu_lp/vfu/vfu_slow.lib"

[[rebuilt]]
committed = "views/vfu_lp/vfu_typical.lib"
built = "build/views/vfu_lp/vfu/vfu_typical.lib"

[[rebuilt]]
committed = "views/vfu_lp/vfu_fast.lib"
built = "build/views/vfu_lp/vfu/vfu_fast.lib"

# the respin's power goal: 5% below the spare base's 115.7 mW at the workload (release 1.4, spare-s3); eight tiles at
# their goal of 8.60 mW, the top's own cells and the five SRAMs came to 109.5 mW in release 1.4's figures
[[goal]]
figure = "power_mw"
max = 109.9
