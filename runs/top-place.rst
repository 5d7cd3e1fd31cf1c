Top placement at 943 ps
=======================

Runs top-p1 to top-p5 took the top through synthesis (tiles and SRAMs as macros), floorplan, grid, scan, global
placement and detailed placement, timed at SS with ideal clocks, the tile's abstract from its placed layout, and the
SRAM's typical view under a 10% derate.

Floorplan
---------

The die is derived from the tile's LEF: west strip 20 um, tile width, east strip 40 um, and the height that gives
52% utilisation with tiles and SRAMs counted. With the 105.08 x 53.46 um tile this gives a core of
165.13 x 629.64 um (1:3.81). The column holds tile 0 at the north and tile 7 on the core's south edge, with channels
of 10.26 um. The three north SRAMs sit in one row, unrotated with pins facing west, each behind a 16 um pin channel;
the output SRAMs are stacked on the east edge around the column's mid-height, the lower one mirrored so both pin
edges face the result pins between them. A soft blockage over each SRAM pin channel keeps the placer from filling it
during global placement.

Crossing constraints lost in synthesis
--------------------------------------

top-p1 missed by 68.9 ps with -4,524 ps of TNS, and its worst paths were clock crossings timed as plain paths::

    u_ring_node/snap_request -> u_snapshot/u_request_sync/first_stage   -112.8 ps

Synthesis kept every module border at the top, so before flattening it named registers with ``/`` and none of the
top's crossing and reset exceptions (which name the flat, dotted names of the layout) matched. Keeping borders only
in the tile fixed this: the crossings are bounded again (784 ps to spare), and the worst path is real logic.

==========  ======  ========  ========  ==========  ======  ======
run         setup   TNS       hold FF   cell area   cells   SLVT
==========  ======  ========  ========  ==========  ======  ======
top-p1      -68.9   -4524.4   -11.8     3565.2      22,616  6.9%
top-p2      +78.6   0.0       -13.4     3567.6      22,259  1.6%
top-p4      +77.1   0.0       -14.2     3570.2      22,317  2.2%
top-p5      +62.2   0.0       -14.2     3487.1      21,430  1.3%
==========  ======  ========  ========  ==========  ======  ======

Times in ps, cell area in um2 of standard cells. top-p3 repeated top-p2. top-p6 is the clean build by ``make`` of
commit 392bc58 in a fresh checkout; it gave the same netlist and figures as top-p5, whose working tree already held
the output buffer and sample store fixes. The layout check of the top passed all 16 items on it.

The worst path (+62.2 ps) lies inside the sample store, 27 logic levels, and the next runs from the op buffer's read pointer to ``op_ready`` (+70.8 ps). Every class of boundary path
has room: spine into the tiles +216 ps, tiles to the collector +206 ps, into the SRAMs +105 ps, out of them +360 ps,
ports +109 ps or more.

Hold before the clock tree is -14.2 ps, from the sample buffer into the SRAM write-data pins, which need 58 ps of hold
at FF. Not run: clock tree, routing, extraction. The static drop was estimated at 0.8 to 1.6% with 20 to 30 mW taken
for each tile, which is a guess until the tile's own power is measured.
