Derivative with a wider outline: vfu_wide
=========================================

Release 1.6 lays the top out again in a rectangle of about 2:3 with two columns of four tiles, on release 1.5's
signed-off tile (plan, Derivative with a wider outline). This record gives the floorplan's rounds, the channels at
placement and after routing, the worst paths of each class, the clock tree, the sign-off runs, the breakdown beside
release 1.5's, the views and the own checks. The runs before 46326de used the working tree that 46326de and
cbe887d then recorded, with the settings that each row names; every figure names its run.

Floorplan
---------

The first cut is the plan's: west strip 17 um, two tile columns of 105.084 um, middle channel 20 um, east strip
28 um, four rows of tiles with 11.34 um row channels, and a core 378.27 um high for 52% starting utilization. The
floorplan stage (``flow/vfu/floorplan_wide.tcl``) writes ``reports/floorplan.txt``; for wide-f5:

::

    die 279.558 x 382.590 um, core 275.238 x 378.270 um
    instance area 54136.5 um2, utilisation 52.0%
    aspect 0.731 (width to height), die area 106956.1 um2
    tile 105.084 x 53.460 um, 4 rows, row channel 11.340 um
    west strip 17.010 um, middle channel 20.034 um, east strip 28.026 um, north region 130.410 um
    u_tile_0 .. u_tile_3     R0  x 19.170 to 124.254, y 196.560 / 131.760 / 66.960 / 2.160 (north to south)
    u_tile_4 .. u_tile_7     R0  x 144.288 to 249.372, y 2.160 / 66.960 / 131.760 / 196.560 (south to north)
    u_coef_ram, u_in_ram_0, u_in_ram_1  R0  x 195.210, 227.934, 260.658; y 272.160 to 356.160
    u_out_ram_0              R0  x 260.658 to 277.378, y 141.480 to 225.480
    u_out_ram_1              MX  x 260.658 to 277.378, y 26.460 to 110.460 (30 um apart at mid-height)

Each round was judged at placement: ``make wide-channels`` routes the placed stage globally in the layout tool with
the route stage's layer adjustment of 0.25 and reports the overflow and the guide use of each region; ``make
wide-channels-map`` draws the congestion map in OpenROAD from the placed DEF. Setup is the worst slack at SS with ideal
clocks at placement, and the flow's extracted slack at SS and FF after routing for the rows that reached GDS.

==========  ==========================================================================  ==========  ========
run         change and what it showed                                                   overflow    setup
==========  ==========================================================================  ==========  ========
wide-p1     first cut: output SRAMs one row channel apart (12.1 um), placement          2,397       +65.5
            density 0.6. The overflow (2,342 horizontal) lies wholly within x 230 to
            260 um, y 120 to 140 um, where row channel 2 meets the east strip: the
            placer had packed the collector, result buffer and output buffer there
wide-p2     output SRAMs 24 um apart; row channel 1 over the west column and row        2,365       +65.5
            channel 2 over the east column at a density of 0.2 in global placement.
            The output side still filled the east end of row channel 2 (x 215 to
            250 um)
wide-p3     output SRAMs 30 um apart; the two bus channels kept clear of cells.         --          stopped
            Global placement stopped: no room for the spare cluster beside
            ``u_output_buffer.beat_taken`` in the east pin channel
wide-p4     bus channels at 0.2 again, and placement density 0.35: the top's cells      1           +68.7
            take about 3,300 um2 of the 43,400 um2 free, so 0.6 packed them into
            clusters; at 0.35 the output side spread into the east strip and the gap
            between the output SRAMs
==========  ==========================================================================  ==========  ========

wide-p1 and wide-p2 placed on release 1.5's tile. From wide-p3 to wide-f3 the top's make had rebuilt the respin's
tile with the base tile's settings (see wide-s1 below); the tile's outline and pins are the same, so the top's
floorplan and placement findings stand, but those layouts were not signed off.

The congestion map of wide-f5 at placement, where the two bus channels show on the row channels above the south row
(west half) and at mid-height (east half):

.. image:: vfu_wide_congestion_place.png

Spare cells and the tile
------------------------

==========  ==========================================================================  ========  ========  ========
run         change                                                                      spare     setup     hold
                                                                                        check     (route)   (route)
==========  ==========================================================================  ========  ========  ========
wide-f1     wide-p4 to GDS (DEF ``284170c8af330b31``)                                   69.28 um  +60.6     +9.3
wide-f2     a control cluster beside ``u_reset_control.*``: it stood at the mean of     65.42 um  --        --
            both reset synchronisers, between the two clock pins
wide-f3     the control cluster beside the core reset's synchroniser alone              25.93 um  +81.3     +7.6
            (DEF ``1cca0692d8d8aeb2``)
wide-f4     as wide-f3 on release 1.5's tile rebuilt as signed off (tile DEF            40.58 um  +58.9     +8.6
            ``995fab3ba300937f``); grid of 33 x 50 um: 12 registers beyond 35 um, in
            three cells that held no register at the first placement
            (``u_spine_4.beat_data_out`` at 79, 122 um; ``u_coef_read.loadc_*`` at
            75, 312 um; ``u_output_buffer.read_pointer[5]`` at 182, 195 um)
wide-g1     grid of 33 x 45 um, 60 clusters                                             25.03 um  +78.7     +6.8
wide-g2     grid of 30 x 50 um, 54 clusters                                             28.01 um  +92.5     +5.8
wide-g3     grid of 33 x 40 um, 62 clusters; at placement                               44.23 um  --        --
wide-f5     wide-g2 in the repository's build (DEF ``aef0254e702732ab``, the same as    28.01 um  +92.5     +5.8
            wide-g2's)
==========  ==========================================================================  ========  ========  ========

The spare check's figure is the largest distance from a register to the centre of its nearest cluster on the final
layout (on the placed one for wide-g3), against the bound of 35 um. wide-g1 and wide-g2 both passed; the 30 x 50 um
grid was kept for its fewer clusters (54 against 60, 972 cells) and its setup after routing. wide-g1 to wide-g3 ran
in copies of the working tree with their own build folders.

Channels at placement and after routing
---------------------------------------

Guide use of wide-f5's regions: the mean share of the layer's tracks in the region's gcells that the guides take,
and the fullest gcell, at placement (``make wide-channels``, a global route of the placed stage) and after routing
(``make wide-channels CHANNELS_STAGE=route``, the route stage's own guides). Row channels count from the south: row
channel 1 lies above the south row. A gcell's guides can exceed its tracks, since a guide spans the whole gcell.

======================  =====  ================  ================
region                  layer  placement         routed
======================  =====  ================  ================
row channel 1, west     M4     33.3% (75.8%)     32.6% (75.8%)
(the spine's hop)       M6     24.7% (89.8%)     24.7% (67.4%)
row channel 2, east     M4     30.2% (109.5%)    29.4% (92.6%)
(the west results)      M6     25.6% (101.1%)    22.6% (89.8%)
row channel 1, east     M4     8.7% (101.1%)     8.5% (101.1%)
row channel 2, west     M4     4.7% (50.5%)      4.7% (50.5%)
row channel 3, west     M4     11.0% (58.9%)     11.6% (75.8%)
row channel 3, east     M4     13.9% (92.6%)     14.6% (84.2%)
west strip              M3     21.4% (107.4%)    22.4% (113.7%)
middle channel          M3     33.0% (126.3%)    34.2% (120.0%)
east strip              M3     19.5% (138.9%)    21.4% (132.6%)
u_out_ram_0 channel     M3     47.8% (120.0%)    51.4% (126.3%)
u_out_ram_1 channel     M3     47.3% (120.0%)    51.3% (126.3%)
======================  =====  ================  ================

Global routing at placement left 5 tracks of overflow on wide-f5. The route stage's global route, after the clock
tree, reported 11 (release 1.5's lp-f: 4), which its repair and detailed routing took: detailed routing ended with 0
violations. The two bus channels carry the most horizontal
demand of the row channels, a third of their M4 tracks, and each keeps to its own channel.

Worst paths by class
--------------------

``make wide-paths`` times each class of the plan in the layout tool: at placement (``PATHS_STAGE=place``, ideal
clocks, placement parasitics) and on the routed database with its extraction (``PATHS_STAGE=eco``), setup at SS and
hold at FF in ps, wide-f5.

===============================  =================  =================  ==================================================
class                            placement          routed             worst setup path when routed
                                 setup / hold       setup / hold
===============================  =================  =================  ==================================================
spine hop, stage 3 to stage 4    +531.5 / +15.9     +389.0 / +24.2     ``u_spine_3.reset_out_n`` to
                                                                       ``u_spine_4.tile_smp_valid``
west results to the collector    +161.2 / +149.6    +135.5 / +83.2     ``u_tile_3/res_data[79]`` to
                                                                       ``u_collector.beat_data[79]``
into the output SRAMs            +47.3 / -4.2       +115.7 / +22.5     ``u_output_buffer.read_pointer[5]`` to the
                                                                       SRAM clock gate's enable
out of the output SRAMs          +364.4 / +200.2    +176.9 / +119.5    ``u_out_ram_1`` read data to
                                                                       ``u_result_buffer.skid_data[124]``
input ports on clk               +53.5 / +2.3       +102.0 / +18.1     ``res_ready`` to ``u_result_buffer.out_data[17]``
output ports on clk              +126.1 / +41.5     +102.5 / +94.9     ``u_result_buffer.out_data[90]`` to
                                                                       ``res_data[90]``
===============================  =================  =================  ==================================================

Hold at placement is before any hold repair. At sign-off (wide-s3) the worst setup path is ``smp_valid`` to the
sample buffer's head clock gate (+98.8 ps at SS), the worst output setup ``res_data[90]`` (+154.7 ps), and the worst
hold a scan path from ``u_spine_7`` into ``u_spine_6``'s chain (+5.4 ps at FF).

Clock tree
----------

The tree builder's tree on wide-f5 (first levels, from the final DEF): the root ``BUFx16f`` stands by the clock pin
at (73, 380) um; one trunk descends over the west column through buffers at (77, 257), (77, 130) and (79, 66) um,
and in the row channels the tree branches west into the west strip (for example (16, 65) um) and east into the middle
channel ((129, 114) and (141, 216) um), where the east column's clock pins are. It is not the plan's two trunks. The
clock arrival check of the own checks (wide-o1):

::

    pass  SS registers 4588 clock pins, 0 without clk, latency 456.5 to 494.7 ps (mean 474.0), skew 38.2 ps
    pass  SS srams     5 clock pins, 0 without clk, latency 416.5 to 506.3 ps (mean 465.7), skew 89.8 ps
    pass  SS tiles     8 clock pins, 0 without clk, latency 240.1 to 252.0 ps (mean 248.6), skew 11.9 ps
    note  SS tile registers at 458.0 to 469.9 ps (pin and the tile's own 217.9 ps), -16.0 to -4.1 ps from the mean of the top's registers
    pass  FF registers 4588 clock pins, 0 without clk, latency 279.7 to 307.7 ps (mean 290.0), skew 28.0 ps
    pass  FF tiles     8 clock pins, 0 without clk, latency 150.1 to 163.1 ps (mean 157.8), skew 13.0 ps
    note  FF tile registers at 278.6 to 291.6 ps (pin and the tile's own 128.5 ps), -11.4 to +1.6 ps from the mean of the top's registers

The SRAM chains missed the mean register arrival by up to +53.3 and -45.9 ps at SS in the flow's timer after four
rounds (``reports/cts_srams.txt``); release 1.5's missed by up to -53.7 ps.

Sign-off
--------

wide-s1, on wide-f1: ``SIGNOFF FAIL vfu_wide (not signed off): 29 passed; failed: levels, record``. The levels check
found no run of the tile that had judged the tile's GDS: the top's make had rebuilt the respin's tile, since its
recursive make of the tile kept the derivative's variant, under which the tile read only its base settings. The
Makefile now passes the tile's own variant (``TILE_VARIANT``); the tile was rebuilt to its recorded DEF
(``995fab3ba300937f``) and signed off again (lp-s6), with the same figures as lp-s5 (8.5136 mW, setup +34.6 ps, hold
+8.2 ps; ``SIGNOFF PASS vfu_tile_lp: 29 passed``). The record check wanted the derivative's row in
``runs/signoff.csv``. wide-s2, on wide-f3 in a copy of the tree, was stopped when the tile fault was found.

wide-s3, on wide-f5 with ``--record`` (excerpt):

::

    SIGNOFF PASS vfu_wide: 30 passed; not applicable: frozen, antenna, faults, record
    power       total 98.72 mW on the run test=workload,cases=top, mode func, corner TT
    goals       power_mw 98.723 (at most 99.5); die_area_um2 1.0696e+05 (at most 1.0743e+05)
    slack       setup/func/SS 0.098772 ns, smp_valid to u_sample_buffer.u_head_gate.u_cell/ENA
    slack       output_setup/func/SS 0.15471 ns, u_result_buffer.out_data[90]$_DFFE_PP_/QN to res_data[90]
    slack       hold/func/FF 0.005445 ns, u_spine_7.beat_data_out[66]$_DFF_P_/QN to u_spine_6.coef_out[103]$_DFF_P_/SI
    slack       output_hold/func/FF 0.04215 ns, u_ring_node.ring_out[7]$_DFF_P_/QN to ring_out[7]
    ir          drop/VDD 0.86143 % (at most 2.4), 6.03 mV at u_tile_4 (196.83, 28.437)
    ir          drop/VSS 0.719 % (at most 2.4), 5.03 mV at clkbuf_10_4__f_clk (14.418, 165.78)
    ir          VDD and VSS each at the 35 points of power.sources
    clocks      port_skew/func/SS/clk 0.014956 ns (at most 0.04715), 0 of 638 port registers over
    drc         the deck ran on 219 of the die's 1092 windows
    levels      vfu_tile: build/signoff/vfu_tile_lp/report.json says PASS

The layout picture of wide-f5 (``runs/vfu_wide_final.png``):

.. image:: vfu_wide_final.png

Breakdown beside release 1.5's
------------------------------

``scripts/power_breakdown.py`` on wide-s3 with the tile's sign-off run (wide-bd), beside lp-bd on lp-s4, in mW. Both
totals equal sign-off's ``power_mw`` within 0.00%.

==========================================  ========  ========
group                                       lp-bd     wide-bd
==========================================  ========  ========
tiles (8 x 8.514)                           68.108    68.108
SRAMs, Liberty power without leakage        3.487     3.496
SRAMs, the specification's 3.5 mW each      17.500    17.500
clock network (buffers, gates and wires)    2.657     3.193
register clock pins                         2.118     2.178
spine                                       0.688     0.666
feeders                                     0.080     0.081
collector and output buffer                 0.042     0.045
hold buffers                                0.491     0.700
repair buffers                              2.036     1.625
other logic, ports, issue, ring             0.439     0.413
leakage                                     0.702     0.716
total                                       98.349    98.723
==========================================  ========  ========

The top's own cells take 9.619 mW against 9.254 mW. The clock network rises by 0.54 mW: the tree reaches eight tile
pins in two columns and the middle channel from one trunk over the west column. The hold buffers rise by 0.21 mW
and the repair buffers fall by 0.41 mW.

Views
-----

``make wide-views`` writes the derivative's hand-off views into ``build/views/vfu_wide/vfu/`` from OpenROAD's
extraction of the final DEF, each corner's timing view in a session of its own; ``make commit-wide-views`` copies the
LEF and the three Liberty views to ``views/vfu_wide/``. The view check of the own checks (wide-o1), with the 5%
derate on the macro's delay arcs and the derivative's output hold budget of 50 ps, setup and hold slack in ps of each
interface's worst port, the SoC's registers at the views' insertion (502.5 ps at SS, 313.6 ps at FF):

==========  ==============  ==============  ==============  ==============
interface   setup at SS     hold at SS      setup at FF     hold at FF
==========  ==============  ==============  ==============  ==============
op          +122.7          +98.5           +300.6          +35.6
sample      +70.7           +100.5          +219.0          +46.0
result      +87.2           +106.5          +249.5          +51.1
ring        +5,586.1        +38.4           +5,769.1        +13.5
scan        +388.3          +85.2           +578.9          +41.9
==========  ==============  ==============  ==============  ==============

The resets are shown and not judged: -8.9 ps at SS on ``rst_n`` and -7.2 ps at FF on ``ring_rst_n``. On sign-off's
parasitics (views-7, ``make views-flat-wide`` inside the own checks) every synchronous port's view is within 1 ps of
flat timing: the largest optimism is 0.2 ps (``op_valid`` input setup at SS), and the largest difference, 2.4 ps on
``res_ready``'s input setup at FF, is pessimistic.

Own checks
----------

wide-o1 (cbe887d), ``make own-checks-wide`` on wide-s3 and the tile's sign-off run: ``own-checks-wide: all passed``,
``check-spares: all passed``, ``check_views_signoff: all passed``. It holds scan shift through every chain of both
levels, four-state simulation of both levels' RTL, the tile's layout targets, the top's floorplan targets for two
columns (aspect 0.731, die area 106,956.1 um2, row channels 11.34 um, west strip 17.01 um, middle channel
20.03 um, east strip 28.03 um, pin channels at least 11.29 um), cells and SLVT (tile 2.2%, top 4.5%), flat timing
of the top with its tiles in both modes (SS setup +34.6 ps, hold +19.9 ps; FF hold +5.4 ps), clock arrival, the
view check and the spare check on the placed and final layouts (top: 4,551 registers, at most 28.01 um, 972 spare
cells in 54 clusters). The floorplan check was seen to fail on two bad inputs: with the middle channel set to 25 um
in a copy of the settings (``tile columns ... middle channel 20.03 um against the plan's 25.0``), and on release
1.5's single column read with the derivative's settings (aspect 0.267, tile columns, east SRAMs: 3 failed).

Open
----

- The clock tree is the tree builder's single trunk over the west column, not the plan's two trunks; the clock
  arrival and flat timing pass on it.
- The SRAM clock chains land up to 53 ps from the mean register arrival at SS in the flow's timer.
- Hold at FF is +5.4 ps at sign-off, on a scan path in the middle channel.
- The DRC deck ran on 219 of the die's 1,092 windows.
- The figures of wide-p1 to wide-p4 other than overflow and setup were not kept.
