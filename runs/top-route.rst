Top clock tree, routing and sign-off
====================================

Runs top-t1 to top-t7 took the placed top through the clock tree, repair, routing, fill and the merged GDS. Setup is
at SS, hold at FF, in ps; tiles are timed by their abstract views.

==========  ==================================================  ==========  ======  =====  ==================  =====
run         change                                              stage       setup   hold   overflow            DRC
==========  ==================================================  ==========  ======  =====  ==================  =====
top-t1      each SRAM on a copy of its nearest leaf buffer      cts         +6.3    +10.0  --                  --
top-t2      that buffer placed beside the leaf                  cts         -1.3    +7.2   --                  --
top-t3      SRAMs fed by chains timed to the register mean      cts         +2.5    +10.0  --                  --
top-t3g     global route trial of top-t3                        groute      +71.2   +10.0  45,133 to 0         --
top-t4      detailed route of top-t3                            failed      --      --     --                  DRT-0073
top-t5      tiles and SRAMs on the M4 track grid                GDS         +98.3   +9.5   42,553 to 0         0
top-t6      RTL with the result-port clear, routed tile views   GDS         +70.3   +7.6   49,834 to 0         0
top-t7      SRAM chains measured and rebuilt when 10 ps off     GDS         +95.5   +8.4   51,361 to 0         0
==========  ==================================================  ==========  ======  =====  ==================  =====

SRAM clocks
-----------

The tree builder puts macros on a tree of their own. Hung on the nearest leaf of the register tree without a buffer,
the SRAM clock pins were 50 to 105 ps late against their registers, which left -88 ps of hold at ``u_out_ram_1``'s
write data. Each SRAM clock pin is now fed by a chain of BUFx12f every 25 um from a tree buffer, chosen so that the
buffer's arrival plus the chain's delay meets the mean register arrival (22 ps a stage at SS). In top-t6 one chain
still came 46 ps late; top-t7 measures every chain after the tree and rebuilds one that is more than 10 ps off. The
SRAMs then sit -1 to +7 ps from the mean register arrival at SS and +5 to +11 ps at FF.

Macro pins off track
--------------------

The first detailed route (top-t4) stopped with no access point for 2,420 pins of tiles 0, 2, 4 and 6 and of four
SRAMs: their M4 pins lay off the M4 tracks, because the tile pitch of 63.72 um and the SRAM rows kept only to the
0.27 um row grid. From top-t5 on, the tile pitch lies on the 2.16 um grid that rows and M4 tracks share (channels of
11.34 um, within the 12 um limit), and each SRAM row is chosen so that its pins land on tracks, the mirrored one too.

Congestion
----------

Global routing of top-t7 started with 51,361 tracks over and ended at 0 after eight rounds. The tightest cell (102%)
lies in the spine strip beside tiles 1 to 3, where each stage's 128-bit load beat and coefficient slices pass to the
next. The SRAM pin channels use 2 to 24% of their tracks, and the spine strip 16 to 29% per layer.

Congestion map of the final layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make LEVEL=vfu congestion`` reads the routed DEF in OpenROAD, takes the signal wires off and routes the final
netlist and placement again globally on M2 to M7 with the flow's layer adjustment. On the layout of rel-6 (c147dea,
the release 1.1 layout, with the tile clock pins unbuffered) it found no overflow on any layer, with M3 the busiest at
19.8% of its tracks (M2 9.3%, M4 5.8%, M5 11.5%, M6 1.8%, M7 2.2%). The heat map
(``runs/vfu_route_congestion.png``) draws the tiles and SRAMs as full, since their outlines are blocked. Of the
170,802 grid cells outside them, 3,816 (2.2%) use 90% or more. Of those, 2,738 lie in the spine strip between the west pins
and the tile column (x = 10 to 30 um), 305 along the column's east edge (x = 110 to 130 um) and most of the rest in
the channels between tiles. The median is 41.7%. On rel-2 the same count was 3,938 (2.3%) with a median of 42%.

The router's own global route in rel-6's route stage ended after eight extra rounds with one M3 edge one track over
its adjusted capacity and free tracks beside it. Its tightest area, at (128.8, 171.0) um on the column's east edge,
uses 103% of what detailed routing can fill, and no measurable share of the die is above 100%.
Detailed routing then ended with no violations, and sign-off's DRC and LVS of rel-6 are clean.

Sign-off
--------

The whole run on top-t5 failed gate simulation, 0 of 22 items: every bench run reported a result beat at edges 0 to
2, before the power-on reset had acted. That was a fault of the bench, which now judges nothing before the reset acts;
the layout was not changed for it. The whole run on top-t7 passed every check but ``record``:

======================  ======================  ==========
figure                  top-t7                  limit
======================  ======================  ==========
setup, SS               +101.4 ps               0
hold, FF                +9.2 ps                 0
clock skew              34.4 ps                 --
port skew               18.6 ps                 --
clock latency, SS       520 ps                  --
static drop             0.97%                   2.4%
power, workload         115.4 mW                --
DRC                     0                       0
LVS, routing            clean                   clean
======================  ======================  ==========

Of the 115.4 mW, 107.2 mW fall in the tiles and SRAMs. The 520 ps of insertion follow from the floorplan: the farthest tile lies about 600 um from the north clock pin, and
the top's registers wait out each tile's own 210 ps. The DRC deck ran on 218 of 1,088 windows; its 302,844 markers in
rules that stock blocks break too are not judged. LVS takes the SRAM as its LEF pins, since the kit has no layout for
it, and traces the tiles to their pins. The static drop was fed at the specification's bumps, every 50 um on each rail
(39 points a rail on the M9 straps); fed over every M9 pin it read 0.62%.
