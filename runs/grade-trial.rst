1.2 GHz grade trial at placement
================================

The 1.2 GHz grade closes both levels at 833 ps, 110 ps under release 1.1. Run grade-t1 synthesized both levels at
833 ps and placed them on the 1.1 floorplan (same die, macro and pin placement), with scan flip-flops, clock gates,
5% OCV and 28 ps of setup uncertainty. Run grade-c1 built its path classes from the endpoints of the 1.1 layouts, as
item G2 of the design review asks, rather than from a fixed list. Every budget in the constraints is in ps, so every
1.1 endpoint with less than 110 ps of setup slack at 943 ps misses at 833 ps unless its path gets faster, and every one
of them is grouped below.

Times are in ps at SS in functional mode, for late checks only. The top is timed with the tile's abstract and the
SRAM's typical-only view under a 10% derate, so its figures for paths that touch a tile or an SRAM are estimates.

Runs
----

grade-t1 is the build of both levels with ``GRADE=1200`` (``VFU_CLOCK_PERIOD_PS=833``) from the working tree that
then became commit 1f50db6, kept at the time in ``build/trial_1200``. A later build of 1f50db6 from a clean checkout,
and the grade's build from the flow of 0d8b472, placed both levels to the same ``place.def`` (SHA-256 ``9f23d711bdef16a7...``
for the tile and ``2d531d539a6e819b...`` for the top), so ``make trial-classes`` reads the grade's current placements
(``build/vfu_tile_1200``, ``build/vfu_1200``) for the trial's tables. It went on past placement through the clock
tree and routing. Those stages are summarized at the end and are no part of the class tables.

grade-c1 ran ``scripts/path_classes.py`` with OpenSTA (``$(STA)``) on the 1.1 layouts and on grade-t1's
placements, each with ``--timer "$(STA)"`` and its own ``--out`` under ``build/trial_classes``, the trial's with
OpenROAD as ``--estimator``::

    signoff run signoff/vfu.toml --only parasitics -j 4 --out build/signoff/trial_vfu_parasitics
    path_classes.py --level vfu_tile --netlist build/vfu_tile/final.v --period 943 --clocks propagated --tighten 110
        --spef build/signoff/vfu_tile/parasitics/SS.spef
    path_classes.py --level vfu --netlist build/vfu/final.v --period 943 --clocks propagated --tighten 110
        --spef build/signoff/trial_vfu_parasitics/parasitics/SS.spef --library build/vfu_tile/abstract/vfu_tile_slow.lib
    path_classes.py --level vfu_tile --netlist build/vfu_tile_1200/place.v --period 833 --clocks ideal
        --placed build/vfu_tile_1200/place.def
    path_classes.py --level vfu --netlist build/vfu_1200/place.v --period 833 --clocks ideal
        --placed build/vfu_1200/place.def --lef build/vfu_tile_1200/abstract/vfu_tile.lef
        --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --library build/vfu_tile_1200/abstract/vfu_tile_slow.lib

The tile's parasitics are those of its last sign-off run (which failed only its rebuilt check), whose input
``build/vfu_tile/final.def`` has the same SHA-256 as the layout timed here. The top's come from the sign-off command's
parasitics check alone (3 of 3 items passed, 354 s). For the 1.1 layouts the session reads the SS libraries, the SDC,
propagated clocks, OCV and the recovery and gating checks as sign-off does. For the trial it estimates placement
parasitics from the placed DEF in OpenROAD, with the kit's wire RC as the flow's place stage does, and times
``place.v`` with ideal clocks.

The script lists the worst path to every endpoint of a late check, and groups those under a threshold (110 ps here)
by ordered regular expressions on the start and end names. The first match wins, and an endpoint that no class
matches is counted as ``other`` and printed. The classes come from the endpoints themselves. Every one of the 11,205
tile and 11,424 top endpoints of 1.1 falls into a class, so ``other`` is empty at both levels. ``TNS less 110`` sums
slack minus 110 ps over a class, which is the class's TNS at 833 ps if its paths keep their delays.

How far the sessions agree
--------------------------

On the tile, all 11,205 endpoint slacks equal those of the sign-off command's own timing within 0.05 ps. On the top,
the paths that neither start nor end at a port are equal, and the 787 port paths read 2.3 to 2.4 ps off (inputs
tighter, outputs looser). The SDC takes its port reference from the register nearest the mean clock arrival, and
outside the layout database it cannot tell the tile and SRAM clock pins from registers. It picks
``u_output_buffer.pending_data[12]`` where sign-off picks ``u_issue.g_entry[0].u_writeback_countdown.count[6]``. The
sign-off session's own figures are given beside the top's classes.

On the trial tile, the 50 paths of the flow's own place report agree within 0.3 ps, except the three from
``u_sequencer.shift_bank`` into ``u_convert.fits``, which read 3.3 to 17.2 ps better here (+23.4 against +20.1 for the
worst), because OpenROAD's estimate of that net's buffer tree differs from the flow's. On the trial top, the flow's
place report holds every endpoint under +111.2 ps, and its classes have the same endpoint counts and worst slacks
within 1.6 ps, except at the tile pins. With ideal clocks OpenSTA moves a macro's clock pin earlier by the clock-tree
path in its Liberty view (413.5 ps at ``u_tile_5``), and the flow's place stage does not. That gives 90 endpoints into
the tiles at down to -118.0 ps here. The flow's place report has none under +111.2 ps, and the routed trial has none
among its 50 worst paths (up to +37.9 ps), whose tree reaches ``u_tile_5/clk`` 288 ps before the spine register that
feeds it. The trial table takes both tile-pin classes from the flow's report.

Release 1.1 classes
-------------------

Tile, 154 of 11,205 endpoints under 110 ps at 943 ps (grade-c1):

=================================  =========  =======  ============
class                              endpoints  worst    TNS less 110
=================================  =========  =======  ============
accumulate, bank select and clear  129        +48.1    -2624.6
multiplier final adder             24         +51.1    -772.7
round and saturate                 1          +97.9    -12.1
the 11 other classes               0          --       0.0
=================================  =========  =======  ============

Top, 206 of 11,424 endpoints under 110 ps at 943 ps (grade-c1, and sign-off's own session):

==========================  =========  =======  ============  ==============
class                       endpoints  worst    TNS less 110  sign-off's
==========================  =========  =======  ============  ==============
res_ready to result buffer  182        +82.9    -2206.6       173, +85.3
op port                     4          +84.4    -80.2         4, +86.8
sample port                 11         +93.1    -97.2         10, +95.4
sample store                7          +97.4    -33.7         7, +97.4
op buffer read pointer      1          +103.7   -6.3          1, +103.7
tiles into collector        1          +108.4   -1.6          1, +108.4
the 12 other classes        0          --       0.0           0
==========================  =========  =======  ============  ==============

Every accumulate endpoint starts at ``u_sequencer.bank_hold``, the bank select and clear hold, and the multiplier's
endpoints all run from ``partial_sum``, ``partial_carry`` or ``low_carry`` into ``product``. ``res_ready`` alone makes
up 88% of the top's endpoints under 110 ps, all of them registers of the result buffer's skid and output stages. The
worst path into the op buffer's ``op_ready`` register starts at ``op_valid``, so it counts in the op port class, and
the read pointer's one endpoint under 110 ps is the coefficient read's ``read_valid``. Just above the threshold lie
the output buffer's read pointer into ``u_out_ram_1`` (+120.5), the spine's reset into ``u_tile_7/rst_n`` (+121.0) and
``res_ready`` into ``u_output_buffer.beat_taken`` (+130.4), 10 to 20 ps from failing at 833 ps. The register file read
and window into the operand register has +216.0 ps on the tile.

Trial placements at 833 ps
--------------------------

Tile, 139 of 11,205 endpoints under 110 ps, placed, ideal clocks (grade-t1):

=================================  =========  =======  ===
class                              endpoints  worst    TNS
=================================  =========  =======  ===
accumulate, bank select and clear  88         +18.2    0.0
multiplier final adder             26         +35.3    0.0
round and saturate                 7          +23.4    0.0
multiplier partial products        18         +74.4    0.0
the 10 other classes               0          --       0.0
=================================  =========  =======  ===

Top, placed, ideal clocks (grade-t1), with the flow's place report beside it:

==========================  =========  =======  ===  ================
class                       endpoints  worst    TNS  flow's report
==========================  =========  =======  ===  ================
scan                        2          +55.3    0.0  2, +55.7
res_ready to result buffer  28         +75.9    0.0  28, +75.7
status snapshot             3          +76.5    0.0  3, +76.5
sample store                10         +77.7    0.0  10, +77.7
op buffer read pointer      2          +101.9   0.0  2, +100.3
tiles into collector        see flow   --       --   3, +103.2
spine into tiles            see flow   --       --   0, over +111.2
op port, sample port        0          --       0.0  0
the 9 other classes         0          --       0.0  0
==========================  =========  =======  ===  ================

The worst path of each class in the flow's place reports::

    slack  depth  cell_ps  wire_ps  startpoint -> endpoint
     18.2     19    688.2     11.4  u_sequencer.bank_hold[1] -> g_lane[6].u_accumulator.g_bank[1].value[38]
     20.1     15    597.6     48.4  u_sequencer.shift_bank -> g_lane[0].u_convert.fits
     35.3     21    675.6      3.4  g_lane[3].u_multiplier.partial_sum[6] -> g_lane[3].u_multiplier.product[31]
     55.7     16    460.8     97.4  u_sample_store.g_slot[3].slot_data[85] -> scan_out[4]
     75.7      6    207.0     24.7  res_ready -> u_result_buffer.out_data[101]
     76.5     27    626.5     35.1  u_output_buffer.beat_taken -> u_snapshot.beats[15]
     77.7     25    612.4     42.8  u_feeder.read_position[0] -> u_sample_store.filled[62]
    100.3     27    630.5      2.3  u_op_buffer.read_pointer -> u_coef_read.read_valid

Synthesis at 833 ps built the tile with 17,643 cells and 2,759.0 um2 against 17,635 and 2,755.2 at 943 ps, and every
1.1 class of the tile now places with room. The accumulate is still the worst, 88 of its 640 endpoints under 110 ps.
The multiplier's final adder is at +35.3 against +51.1 for 1.1 at sign-off, and the register file read and window at
+258.1. The round-and-saturate class grows from 1 to 7 endpoints. It is the shift bank select fanned out to every
lane, with 48.4 ps of wire on its worst path against 11.4 ps on the accumulate's. On the top the worst placed path is
now a scan path, from a sample store slot across to ``scan_out[4]`` with 97.4 ps of wire. The snapshot's beat counters
(+76.5) come under 110 ps for the first time, and ``res_ready`` has 28 endpoints left. The op and sample ports place
with over 120 ps, but with ideal clocks and no port register skew, which the port checks of item G1 of the design
review depend on.

Flow figures of the trial
-------------------------

The table gives the flow's own figures from ``notes.txt`` and the synthesis report. Synthesis slack is its own
estimate at 833 ps with ideal clocks, and the top's synthesis area includes its macros. The top's utilisation counts
standard cells over the core, and its route stage counts fill cells.

=====  ======  ======  ========  =====  =======  =====  =========  ====
level  stage   setup   TNS       hold   area     util   cells      SLVT
=====  ======  ======  ========  =====  =======  =====  =========  ====
tile   synth   +17.4   0.0       --     2759.0   --     17,643     --
tile   place   +18.2   0.0       -1.4   3150.1   59.7%  18,615     5.1%
tile   cts     +29.5   0.0       +10.0  3405.5   64.5%  21,327     1.8%
tile   groute  +32.2   0.0       +10.0  3432.8   65.0%  21,642     1.8%
tile   route   +36.1   0.0       +6.2   3432.8   65.0%  21,642     1.8%
top    synth   -108.4  -11628.3  --     36319.2  --     14,231     --
top    place   +55.7   0.0       -14.1  3604.6   3.5%   22,252     6.0%
top    cts     +0.6    0.0       +10.0  4002.2   3.8%   26,656     3.7%
top    groute  +28.2   0.0       +10.1  4454.9   4.3%   32,734     5.5%
top    route   +8.2    0.0       +4.8   47618.7  45.8%  1,519,058  6.0%
=====  ======  ======  ========  =====  =======  =====  =========  ====

The tile's ``notes.txt`` holds two passes of place to route. The table gives the second, whose database and reports
were kept. The first gave +9.4 placed and +56.0 routed. After the tree the top's worst paths are the sample port's
(+0.6), and after routing ``res_ready`` into the result buffer (+8.2).

Picture and congestion
----------------------

``make picture STAGE=place``, with ``BUILD`` set to a folder that links the trial's DEF, drew both trial placements.
They show the 1.1 floorplans unchanged (the tile's register file region on its west side, the top's tile column, north
SRAM row and output SRAMs at mid-height). At a quarter micron per pixel the grid and the cell rows fill the picture,
so it shows no density of cells or where the classes lie. ``make congestion`` reads only a routed DEF and failed on
the trial's placement (``route.def does not exist``), so no congestion map of the placement was drawn. The only
congestion figures of grade-t1 are its route stage's, which are not part of this record's tables. They list eight
cells one track over in the spine strip at x = 20 to 22 um between y = 260 and 445 um on the top, and one two tracks
over at (22.8, 26.2) um on the tile, inside the register file region.

Hold, the shift mode and the fast corner were not classified, nor were the trial's routed layouts.
