Tile placement at 943 ps
========================

Runs tile-p1 to tile-p6 took the full tile through synthesis, floorplan, power grid, scan swap, global placement with
scan stitching, repair and detailed placement, timed at SS (0.63 V, 100 C) with scan flip-flops, clock gates, 5% OCV
and 28 ps of setup uncertainty, ideal clocks and placement parasitics. Hold is at FF with 8 ps.

Register file region
--------------------

tile-p1 placed the register file by its flip-flops alone, because flat synthesis had given its read muxes no module
path; the region held 375 um2 and the multipliers strayed into the west strip. From tile-p2 on, synthesis keeps every
cell's module path and the borders of the register file and the window, and the region holds the whole file
(706 um2). A region of 21.4 um (tile-p2) left the read muxes crowded against the window (-35.2 ps); the plan's 26 um
(tile-p3) gave -19.6 ps.

Accumulate path
---------------

At tile-p4 the worst path was the 40-bit accumulate, as the requirements expected::

    u_sequencer.bank_hold[1] -> g_lane[6].u_accumulator.g_bank[0].value[39]
    depth 27, cells 795.2 ps, wires 10.6 ps, slack -37.0 ps

``bank_hold`` drives 29 loads (118 ps from the clock), then a hold mux, then the 40-bit add, which synthesis built as a
chain of full-adder cells of about 650 ps. Synthesis had reported it met with 3 ps to spare, because its wire estimate
knows nothing of the fan-out that placement spreads. Giving synthesis 5% of extra late derate (tile-p5) made it build
a faster adder and met the path with 13.7 ps to spare, for 8 um2 more area.

tile-p6 is the clean build of the committed flow on the RTL with E = 12. The worst paths are now the multiplier's
final adder and the accumulate, both met; the register-file read path has over 200 ps to spare::

    g_lane[3].u_multiplier.partial_sum[6] -> g_lane[3].u_multiplier.product[30]   +52.8 ps, depth 27
    u_sequencer.bank_hold[0] -> g_lane[7].u_accumulator...value[38]                +59.8 ps, depth 25

The only hold miss, -1.5 ps at FF with ideal clocks, runs from ``scan_in[2]`` straight into the first scan input; it
is left to hold repair after the clock tree.

==========  ======  =======  ========  ==========  =======  ======  =======
run         setup   TNS      hold FF   cell area   util     cells   SLVT
==========  ======  =======  ========  ==========  =======  ======  =======
tile-p1     -23.7   -248.0   -1.4      2802.5      59.3%    16,681  5.8%
tile-p2     -35.2   -421.1   -1.5      2807.5      59.3%    16,812  6.0%
tile-p3     -19.6   -180.7   -1.5      2805.9      59.3%    16,811  6.0%
tile-p4     -37.0   -706.0   -1.4      2779.7      59.0%    16,627  5.6%
tile-p5     +13.7   0.0      -1.4      2788.0      59.1%    16,675  5.8%
tile-p6     +52.8   0.0      -1.5      3148.8      59.6%    18,622  5.6%
==========  ======  =======  ========  ==========  =======  ======  =======

Times in ps, areas in um2 of cells and taps, utilisation over the core after placement (52% of the synthesized area at
the floorplan). tile-p1 to tile-p5 ran with E = 8, tile-p6 with E = 12. Not run: clock tree, routing, extraction.
