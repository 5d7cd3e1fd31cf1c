Integration notes
=================

Wattlebird-VFU is delivered as one hard macro, ``vfu``, for each vector DSP core. This document covers what chip
integration needs beyond the interface specification: the views, the clocks and resets, the pins, the power, the test
access and the routing over the macro. Every figure names the run it comes from, as listed in ``runs/runs.rst``. The
hand-off views are those of the layouts of run rel-5, a whole ``make signoff`` from a clean checkout that gave SIGNOFF
PASS on both levels with every own check passing. The tile's layout in rel-5 is the same as that of tile-r3.

Views
-----

``make views`` writes every hand-off view of both levels from the final database of each level into
``build/views/LEVEL/``. It takes the databases as they stand and starts no layout run, so ``make signoff`` builds both
layouts first and then calls it. A view is written again only when the content of one of its inputs changes (the
database, the constraints, the scripts or, at the top, the tile's timing views). In rel-2 the target took about 90 s
from an empty folder, by the times of the files it wrote. With nothing to do it took 10 s on the layouts of tile-r3
and top-t7. ``build/`` is not kept in the repository, and every view is rebuilt from a clean checkout and the
installed tools.

Each timing view and each parasitics file is written in a session of its own with one corner loaded, because a
session with several corners gives every view the slow corner's clock-to-output.

===========================  ========================================================================================
file (``build/views/vfu/``)  content
===========================  ========================================================================================
``vfu.gds``                  copy of the final GDS: the kit's cells and the tile's GDS merged under the routed DEF.
                             The kit has no layout of the SRAM, so each SRAM is an empty cell.
``vfu.lef``                  abstract of the final database: pins, the M9 supply straps as supply pins, and every
                             layer from M1 to M9 obstructed over the whole outline
``vfu_slow.lib``             timing view at SS, 0.63 V, 100 C
``vfu_typical.lib``          timing view at TT, 0.70 V, 25 C
``vfu_fast.lib``             timing view at FF, 0.77 V, 0 C
``vfu.v``                    netlist without the physical-only cells: the 11,388 tap cells and 1,485,973 fill cells
                             of rel-5 are left out (no decap cell is placed). Tiles and SRAMs are instances.
``vfu_physical.v``           netlist of every cell, with the supply connections
``vfu_CORNER.spef``          parasitics of the top's nets for each corner of the timing views; the tiles' inner nets
                             are in the tile's files
``vfu_func.sdc``             functional constraints, as delivered
``vfu_shift.sdc``            scan shift constraints, as delivered
===========================  ========================================================================================

``build/views/vfu_tile/`` holds the same files for the tile, named ``vfu_tile*``. Its netlist without physical-only
cells is the tile's final netlist unchanged.

The timing views are written from the functional constraints with the ``set_driving_cell`` lines taken out, so that no
arc carries the port driver of the macro's own sign-off. The parasitics are extracted with the kit's rules first, so
that the port budgets count from the extracted mean clock arrival, and clocks are propagated. A timing view rests on
the layout's extraction, on the tile's timing view of the same corner, and on the SRAM's timing view, which the kit
gives at the typical corner only and which every corner derates by 10%. Paths through the SRAMs are therefore
estimates. A timing view leaves out:

* the shift mode. ``scan_en`` is held at 0 and has no arc.
* exceptions that name pins with ``-to`` or ``-through``. The resets therefore carry setup and hold arcs to their
  clock, though each is asynchronous and its constraints bound only the wire to its synchroniser and exclude hold.
* the port drivers, which the SoC's own timing counts.

The kit has one set of extraction rules, so the three parasitics files of a level hold the same resistance and
capacitance, apart from the last digits, which differ between sessions. They keep the couplings. They come from the
layout flow's extraction, on which the timing views rest: 76.17 pF in all nets of the top and 22.54 pF in a tile,
against 72.19 pF and 20.54 pF in the sign-off command's own extraction (rel-6). Time the whole macro flat
with ``vfu.v``, ``vfu_tile.v``, the top's parasitics and the tile's parasitics read once for each ``u_tile_N`` by
``read_spef -path``.

The constraints take the port budgets' reference from the sign-off command's SDC helper (``at_mean_arrival``), which
is not part of the repository. Where it is missing, ``-clock clk`` and ``-clock ring_clk`` stand in for it before a
clock tree is built, as the helper does itself.

The abstracts are also kept in ``views/``: ``make views commit-views`` writes them and copies the LEF and the three
timing views of each level there (``views/vfu.lef``, ``views/vfu_slow.lib`` .. ``views/vfu_tile_fast.lib``). They are
generated files and are never edited. Every whole sign-off run holds them equal to the views just built, within 1% or
0.5 ps on Liberty figures (``[[rebuilt]]`` in each level's configuration), so that a layout change that is not followed
by ``make views commit-views`` fails sign-off.

The GDS holds no SRAM layout, so LVS takes each SRAM as a black box by its LEF pins, and the top's LVS traces the
tiles only to their pins. The integrator's LVS needs the SRAM's own layout and netlist.

Views of release 1.2
^^^^^^^^^^^^^^^^^^^^

Release 1.2 is a functional ECO of the 1.1 top (``doc/release.rst``, ``runs/eco1.rst``). ``make eco1-views`` writes
the views of the ECO'd top into ``build/views/vfu_eco1/vfu/``, with the file names and contents of the table above.
The tiles, the pins, the outline and the clock tree are those of 1.1, so the views of release 1.2 are:

* the tile's views of 1.1, unchanged (``build/views/vfu_tile/``, ``views/vfu_tile*``).
* the top's LEF of 1.1. The ECO's LEF equals it byte for byte, and its sign-off holds it so against
  ``views/vfu.lef``.
* the top's timing views of 1.2, committed as ``views/vfu_eco1/vfu_slow.lib``, ``vfu_typical.lib`` and
  ``vfu_fast.lib`` and held by ``[[rebuilt]]`` in ``signoff/vfu_eco1.toml``. The two new gates and the nine rerouted
  nets lie between the sample port's head and the error counter, on no path from or to a port. Compared value by
  value with 1.1's views, the arcs differ by at most 0.38 ps at SS, 0.27 ps at TT and 0.20 ps at FF, and the area
  grows by 0.07 um2.
* the GDS, the netlists, the parasitics and the constraints from ``build/views/vfu_eco1/vfu/``.

``views/vfu_slow.lib``, ``vfu_typical.lib`` and ``vfu_fast.lib`` stay the views of release 1.1, held by
``signoff/vfu.toml``. ``make check-views-eco1`` runs the timing-view check below on the views of 1.2, and gave the
figures of 1.1 on the build of rel-8 (op setup +53.2 ps at SS, result hold +12.7 ps at FF). Their margins against
sign-off's own parasitics are those of 1.1 within 0.1 ps (views-3, Timing view check).

Views of the 1.2 GHz grade
^^^^^^^^^^^^^^^^^^^^^^^^^^

The 1.2 GHz grade is a second implementation of both levels, with release 1.2's function, closed at 833 ps
(``doc/release.rst``, Release 1.3; ``runs/grade-closure.rst``). It drops into the place of the 1.1 and 1.2 top:
its outline, pins, pin order and power grid are those of 1.1, and ``make grade-views`` writes its views into
``build/views/vfu_1200/vfu/`` and ``build/views/vfu_tile_1200/vfu_tile/``, with the file names of the table above.

* The LEFs are 1.1's. The grade's top LEF equals ``views/vfu.lef`` and its tile LEF ``views/vfu_tile.lef`` byte for
  byte, and the grade's sign-off holds both so.
* The timing views differ, and an SoC that uses the grade takes the grade's: ``views/vfu_1200/vfu_slow.lib``,
  ``vfu_typical.lib`` and ``vfu_fast.lib`` for the top and ``views/vfu_tile_1200/`` for the tile, held equal to the
  built ones by ``[[rebuilt]]`` in ``signoff/vfu_1200.toml`` and ``signoff/vfu_tile_1200.toml``. The arcs are those
  of a new layout at 833 ps; the port budgets of the specification are unchanged in absolute time.
* The delivered ``vfu_func.sdc`` of the grade clocks ``clk`` at 833 ps. The project's constraints set the period in
  one variable, ``core_period``, which the build may override from ``VFU_CLOCK_PERIOD_PS``; the delivered file sets
  that variable to the grade's period but still takes the override, so an SoC flow that sets
  ``VFU_CLOCK_PERIOD_PS`` for itself changes the macro's period too. The same holds for the delivered constraints of
  1.1 and 1.2, rebuilt from this form with 943 ps.
* The GDS, netlists and parasitics are the grade's own, from ``build/views/vfu_1200/vfu/``; the GDS merges the
  grade's tile.
* The power and supply current are higher (Power, below).

The timing-view check on the grade's views (``make check-views-1200``) passes, with less room than on 1.1's: op
setup +49.7 ps, sample setup +14.2 ps and result setup +8.4 ps at SS, and result hold +15.3 ps at FF (grade-o1,
``runs/own-checks.rst``). The grade's views put the SoC's reference 8.9 ps (SS) and 7.9 ps (FF) after the mean
register arrival of sign-off, against 20.9 ps and 18.9 ps in 1.1, since no tile clock pin or port register is
clocked after the top's latest register.

On sign-off's own parasitics the grade's views leave these margins (run views-2, ``make views-flat``, Timing view
check below). The inputs of the op, sample and result interfaces need up to 10.7 ps (SS) and 7.1 ps (FF) more hold
than the views ask, and ``scan_in`` up to 15.5 ps and 10.5 ps (1.1: 7.3, 5.4, 11.2 and 8.6 ps). Taken from the view
check's hold slack, that leaves every synchronous input at least 13.4 ps (``ring_in`` at FF). Every synchronous input
needs less setup time than its view asks, so result setup, +8.4 ps through the views at SS, has +24.6 ps. Hold at the
result outputs at FF falls short: ``res_data[90]`` has +15.3 ps in the view check and -0.6 ps when its clock to output
is timed flat with the specification's derate on sign-off's parasitics, and 33 result outputs keep less than 5 ps.
This is a miss of the grade's views, which releases 1.1 and 1.2 share (Timing view check).

Views of release 1.4
^^^^^^^^^^^^^^^^^^^^

Release 1.4 is a base of both levels at 943 ps with spare cells (``vfu_tile_spare``, ``vfu_spare``) and a metal-only
revision of its top (``vfu_eco2``, ``doc/release.rst``). Both drop into the place of the 1.1 and 1.2 top at 943 ps:
the outline, pins, pin order and power grid are 1.1's, and the LEFs of both levels equal ``views/vfu.lef`` and
``views/vfu_tile.lef`` byte for byte, held so by their sign-off. ``make spare-views`` and ``make eco2-views`` write
the other views into ``build/views/vfu_tile_spare/``, ``build/views/vfu_spare/`` and ``build/views/vfu_eco2/``.

* The spare base has release 1.2's function. Its timing views are ``views/vfu_spare/`` for the top and
  ``views/vfu_tile_spare/`` for the tile.
* The metal revision changes only metal and via masks of the top: every cell, its place and the fill are the spare
  base's, and the tile is the spare tile. Its top timing views are ``views/vfu_eco2/``, with the spare tile's views.
  Its GDS, netlists and parasitics are its own; an SoC that takes the revision takes its GDS whole.
* The timing-view check passes on both (``make own-checks-spare``, ``make own-checks-eco2``): op setup +60.7 ps at SS
  (the revision +60.4 ps) and result hold +7.6 ps at FF on both.

What the metal revision changes at the ports and ring registers (interface, Op port under pause, and Ring):

* ``op_ready`` falls under pause. It is low from the cycle after the first one in which the core sees ``CTRL.pause``
  until the cycle after the last one, so one op can still be accepted in the first paused cycle. An SoC that pauses
  the macro sees its op port close, where releases 1.1 to 1.3 and the spare base took up to two more ops. A ring
  reset that cuts a write of ``CTRL`` with ``pause`` set can close the op port for 10 or 11 cycles (up to 12 in
  silicon) in mid-traffic; no op is lost.
* ``PARAM`` reads ``0x1C``: bits 7:4 give the metal revision, 1, and bits 3:0 E. Releases 1.1 to 1.3 and the spare
  base read ``0x0C``. Software tells the revisions apart by these bits.
* Nothing else changes. The paths from ``op_valid`` keep their stages, and the op, sample and result arcs equal the
  base's within 0.3 ps. The ring inputs' setup arc grows by 26.2 ps at SS (12.8 ps at FF), from the OR2 that now
  merges ``ring_out[4]``'s next state, against the ring's 4,000 ps budget.

Views of release 1.5
^^^^^^^^^^^^^^^^^^^^

Release 1.5 is a respin of both levels for power (``vfu_tile_lp``, ``vfu_lp``) with release 1.4's function at metal
revision 1, so ``PARAM`` reads ``0x1C`` and software sees no difference from the metal revision. It drops into the
same place: outline, pins, pin order and power grid are 1.1's, both LEFs equal ``views/vfu.lef`` and
``views/vfu_tile.lef``, and its timing views are ``views/vfu_lp/`` and ``views/vfu_tile_lp/``. ``make lp-views``
writes the other views into ``build/views/vfu_tile_lp/`` and ``build/views/vfu_lp/``.

The respin's timing views and parasitics files rest on OpenROAD's extraction of the final DEF with the kit's rules
and via resistances, which is the extraction that sign-off runs, in place of the layout flow's own, and the tile's
abstract, by which the top's views take the tile, rests on the same extraction. The delivered SPEF of each corner is
that extraction.

Derating convention. The views keep the form of the earlier releases: their setup and hold checks carry the
specification's 5% derate, and their delay arcs (clock to output, and the clock tree inside the checks' reference)
do not. An SoC derates every cell delay by 5% early and late, the macro's delay arcs among them, as the top derates
the tile's views; it applies no second derate to the checks. Derated arcs in the views would be derated twice, and
the top itself would then time ``scan_out[0]``'s early clock to output 7.3 ps too early (design review, L1). From
release 1.5 on the timing-view check models such an SoC and derates the macro's delay arcs by 5%
(``check_views.py --delay-derate 5``).

Output hold. The SoC's capture registers sit at the views' insertion, set by the top's latest register, with 5% late
variation, while sign-off counts output budgets from the register nearest the mean arrival. The respin's outputs on
``clk`` therefore keep 50 ps of hold beyond that register (plan, Output hold budget; the delivered functional
constraints set ``output_hold`` to 50), and every synchronous port keeps a positive margin through the views at SS
and FF with the derate.

Margins of the respin's views in ps, by the view check with the 5% derate on the macro's delay arcs (run views-6,
on lp-s4's build; setup and hold slack of the interface's worst port, the SoC's registers at the views' insertion):

==========  ==============  ==============  ==============  ==============
interface   setup at SS     hold at SS      setup at FF     hold at FF
==========  ==============  ==============  ==============  ==============
op          +45.8           +102.5          +260.5          +34.9
sample      +43.3           +94.1           +212.9          +32.6
result      +53.7           +112.5          +236.0          +55.8
ring        +5,299.4        +115.6          +5,613.2        +66.0
scan        +331.8          +117.8          +506.8          +54.8
==========  ==============  ==============  ==============  ==============

The asynchronous resets are shown by the check and not judged (-10.8 ps at SS, -12.0 ps at FF on ``ring_rst_n``):
each enters a two-flop synchroniser. On sign-off's parasitics (views-6) no port's view is optimistic by more than
0.2 ps against flat timing with the same derates; the largest difference, 4.9 ps on ``res_ready``'s hold at SS, is
pessimistic. The op and sample setup margins at SS were +97.7 and +69.9 ps on lp-s3's layout (views-5); the flow
repairs port paths to 50 ps in its own timer, and above that they follow placement.

Power, supply current and static drop at the workload, by sign-off's power and IR checks at TT and 0.70 V:

=====================  ==========================  ==========================
figure                 release 1.4 (spare base)    release 1.5 (respin)
=====================  ==========================  ==========================
macro power            115.7 mW (spare-s3)         98.35 mW (lp-s4)
supply current         165.3 mA a rail             140.5 mA a rail
tile power             9.37 mW (spare-s1)          8.51 mW (lp-s5)
static drop, top       0.97% (spare-s3)            0.76% VDD, 0.80% VSS (lp-s4)
static drop, tile      0.265% (spare-s1)           0.244% VDD, 0.263% VSS (lp-s5)
=====================  ==========================  ==========================

The supply current is the power over 0.70 V. The respin's SRAMs draw clock power only in cycles with an access, so
its current follows the traffic more than 1.4's: in a stream with every SRAM accessed in every cycle it rises by up
to 2.85 mW a macro toward 1.4's.

Releases 1.1 to 1.4 keep their views, and their view check applies no derate to the delay arcs. Timed with the
derate on sign-off's parasitics (``make views-flat``), their result outputs fall short of hold at FF by the figures
below, and an SoC that times one of them by its views adds that hold at those ports, or keeps the macro's outputs
that much later by its own wiring:

==========================  ============================  ===================================  ========
release                     ports                         hold to add at FF                    run
==========================  ============================  ===================================  ========
1.1 (``vfu``)               24 result outputs             1.9 ps (``res_data[7]``)             views-3
1.2 (``vfu_eco1``)          22 result outputs             1.8 ps (``res_data[7]``)             views-3
1.3 (``vfu_1200``)          1 result output               0.6 ps (``res_data[90]``)            views-2
1.4 (``vfu_spare``,         36 result outputs             6.4 ps (``res_data[15]``)            views-4
``vfu_eco2``)
==========================  ============================  ===================================  ========

Views of release 1.6
^^^^^^^^^^^^^^^^^^^^

Release 1.6 (``vfu_wide``) is a derivative of release 1.5 for a slot that is shorter and wider: the same function
(``PARAM`` reads ``0x1C``), the same tiles as signed off, and the top laid out again in a die of 279.558 x
382.590 um (106,956 um2, width to height 0.731) in place of 169.452 x 633.960 um. It does not drop into release
1.5's place: its LEF (``views/vfu_wide/vfu.lef``) has the new outline and pin map, and its timing views are
``views/vfu_wide/``. ``make wide-views`` writes the netlist, GDS, SPEF, delivered constraints and the same views into
``build/views/vfu_wide/vfu/``, with the views and parasitics from OpenROAD's extraction of the final DEF, as for
release 1.5. The views keep release 1.5's derating convention, and the outputs on ``clk`` keep the derivative's
output hold budget of 50 ps (its own variable, ``output_hold_wide``; plan, Derivative with a wider outline).

Margins of the derivative's views in ps, by the view check with the 5% derate on the macro's delay arcs (wide-o1, on
wide-s3's build; the SoC's registers at the views' insertion, 502.5 ps at SS and 313.6 ps at FF), beside release
1.5's (views-6):

==========  ==========================  ==========================  ==========================  ==========================
interface   setup at SS (1.5 / 1.6)     hold at SS (1.5 / 1.6)      setup at FF (1.5 / 1.6)     hold at FF (1.5 / 1.6)
==========  ==========================  ==========================  ==========================  ==========================
op          +45.8 / +122.7              +102.5 / +98.5              +260.5 / +300.6             +34.9 / +35.6
sample      +43.3 / +70.7               +94.1 / +100.5              +212.9 / +219.0             +32.6 / +46.0
result      +53.7 / +87.2               +112.5 / +106.5             +236.0 / +249.5             +55.8 / +51.1
ring        +5,299.4 / +5,586.1         +115.6 / +38.4              +5,613.2 / +5,769.1         +66.0 / +13.5
scan        +331.8 / +388.3             +117.8 / +85.2              +506.8 / +578.9             +54.8 / +41.9
==========  ==========================  ==========================  ==========================  ==========================

The resets are shown and not judged (-8.9 ps at SS on ``rst_n``, -7.2 ps at FF on ``ring_rst_n``). On sign-off's
parasitics (views-7) no port's view is optimistic by more than 0.2 ps against flat timing.

Placement. The derivative's tiles stand in two columns of four rows in the south of the die, the three input-side
SRAMs in a row in the north-east, and the two output SRAMs stacked on the east edge at the columns' mid-height
(``runs/wide.rst`` gives every macro's place). Routing over the macro is as for the earlier releases (Routing over
the macro below): the LEF obstructs M1 to M9 over the whole outline.

Pin map of the derivative (``views/vfu_wide/vfu.lef``; pins are 0.024 um wide, 0.032 um on M6, and reach 0.5 um into
the outline; bits in ascending order from south to north on the west and east edges and from west to east on the
north edge):

==========================================  =====  =====  ==================  =========  =============
pins, in order                              edge   layer  pin centres (um)    pitch      notes
==========================================  =====  =====  ==================  =========  =============
``scan_en``, ``scan_in[0]`` .. ``[6]``      west   M4     y 223.31 to 226.67  0.48       beside tile 0
``op_valid``, ``op_data``, ``op_ready``     west   M4     y 255.71 to 279.23  0.48       north region
``smp_valid``, ``smp_tag``, ``smp_data``,   west   M4     y 281.68 to 345.52  0.48       north region
``smp_ready``
``scan_in[7]``                              west   M4     y 369.08                       ring chain
``res_valid``, ``res_tag``, ``res_data``,   east   M6     y 92.05 to 159.63   0.512      mid-height
``res_ready``
``scan_out[0]`` .. ``[6]``                  east   M4     y 223.31 to 226.19  0.48       beside tile 7
``scan_out[7]``                             east   M4     y 369.08                       ring chain
``rst_n``, ``clk``                          north  M5     x 71.24 to 73.16    1.92       over tile 0
``ring_clk``, ``ring_rst_n``, ``ring_in``,  north  M5     x 211.93 to 220.09  0.48       over the north
``ring_out``                                                                             SRAMs
==========================================  =====  =====  ==================  =========  =============

Feed points. The grid is the same (M9 straps, 1.6 um wide, one of each rail every 5.4 um, north to south over the
whole macro). With the SoC's bumps 50 um apart on a grid centred on the die, each rail is fed at 35 points, in 5
columns and 7 rows (release 1.5: 39, in 3 columns and 13 rows): VDD at x = 39.26, 87.86, 141.86, 190.46 and
239.06 um and VSS at x = 41.96, 90.56, 139.16, 187.76 and 241.76 um, both at y = 41.29 um and every 50 um up to
341.29 um (``scripts/feed_points.py``, in ``signoff/vfu_wide.toml``).

Power, supply current and static drop at the workload, by sign-off's power and IR checks at TT and 0.70 V:

=====================  ==========================  ==========================
figure                 release 1.5 (respin)        release 1.6 (derivative)
=====================  ==========================  ==========================
macro power            98.35 mW (lp-s4)            98.72 mW (wide-s3)
supply current         140.5 mA a rail             141.0 mA a rail
top's own cells        9.25 mW (lp-bd)             9.62 mW (wide-bd)
tile power             8.51 mW (lp-s5)             the same tile
static drop, top       0.76% VDD, 0.80% VSS        0.86% VDD, 0.72% VSS (wide-s3)
                       (lp-s4)
static drop, tile      0.244% VDD, 0.263% VSS      the same tile
                       (lp-s5)
=====================  ==========================  ==========================

Views of release 1.7
^^^^^^^^^^^^^^^^^^^^

Release 1.7 (``vfu_fix``) is release 1.6's derivative with four faults of the top's own logic mended (release
notes, Release 1.7). Its LEF (``views/vfu_fix/vfu.lef``) equals release 1.6's byte for byte, so it drops into the
derivative's slot with the same outline, pin map, grid and feed points as above. Its timing views are
``views/vfu_fix/``, written by ``make fix-views`` in the same way and with the same output hold budget of 50 ps.

Margins of its views in ps, by the view check with the 5% derate on the macro's delay arcs (fix-o1, on fix-s2's
build; the SoC's registers at the views' insertion, 559.4 ps at SS and 335.8 ps at FF), beside release 1.6's:

==========  ==========================  ==========================  ==========================  ==========================
interface   setup at SS (1.6 / 1.7)     hold at SS (1.6 / 1.7)      setup at FF (1.6 / 1.7)     hold at FF (1.6 / 1.7)
==========  ==========================  ==========================  ==========================  ==========================
op          +122.7 / +123.2             +98.5 / +102.2              +300.6 / +299.5             +35.6 / +43.5
sample      +70.7 / +59.8               +100.5 / +98.7              +219.0 / +220.4             +46.0 / +38.0
result      +87.2 / +32.6               +106.5 / +60.2              +249.5 / +221.8             +51.1 / +18.6
ring        +5,586.1 / +5,609.6         +38.4 / +40.5               +5,769.1 / +5,781.6         +13.5 / +14.8
scan        +388.3 / +370.8             +85.2 / +44.4               +578.9 / +550.6             +41.9 / +15.8
==========  ==========================  ==========================  ==========================  ==========================

The result interface's setup at SS is the least of the synchronous ports at SS: its worst path runs from
``res_ready`` into the result port's head register, also the worst setup path of the sign-off run (+77.1 ps). The
resets are shown and not judged (-8.7 ps at SS, -10.6 ps at FF). On sign-off's parasitics every port's view is within
1 ps of flat timing (fix-o1).

Power and static drop at the workload (fix-s2, TT and 0.70 V): 99.10 mW for the macro (release 1.6: 98.72 mW), about
141.6 mA a rail, and a static drop of 0.86% on VDD and 0.71% on VSS with the same 35 feed points a rail.

Timing view check
^^^^^^^^^^^^^^^^^

``make check-views`` loads the top's slow and then its fast timing view, each in a fresh OpenSTA session, as a black
box in a wrapper netlist with a register of the SoC on each side of every port. The registers are clocked where an
SoC clock tree balanced to the view's insertion delay puts them, with 5% early and late. The SoC's own share of each
path is the port's budget from the functional constraints: the launching register's clock-to-output is the budget at
most and 0 at least, and the capturing register's setup is the budget, with no hold. The check fails on a missing
view, a port of an interface without its arcs, a line of the view or of the timer's output that it cannot read, or a
negative slack. It also fails when the sign-off run beside it was made on another layout.

The check then times the delivered netlist (``vfu.v``) with the same corner's parasitics and the tile's view flat, in
a third session, with each input switching at its clock's source edge with no slew and no uncertainty. The hold time
that each input needs there is set against the view's hold arc at zero slew, and the check fails where the view asks
more than 1 ps less than flat timing. A fast view written without the specification's derates asked 20 to 23 ps
less and failed all 201 inputs (``runs/views-flat.rst``).

On the views of rel-5 the check passes. In ps, with the port slack of the rel-5 sign-off run beside them (own
checks on rel-5):

======  =========  ======  =========  ========  ============  ============  ======  =====  ========  ========
corner  interface  budget  setup arc  hold arc  clock to out  clock to out  view    view   sign-off  sign-off
                           (worst)    (worst)   (latest)      (earliest)    setup   hold   setup     hold
======  =========  ======  =========  ========  ============  ============  ======  =====  ========  ========
SS      op         380     -104.7     331.6     720.2         690.6         53.2    96.0   86.8      144.3
SS      sample     470     -207.1     397.4     695.4         673.3         65.6    78.7   95.4      70.3
SS      result     425     -150.8     386.2     715.0         644.3         54.3    49.8   85.3      123.1
SS      ring       4000    336.1      42.6      255.7         204.0         5530.5  44.8   5533.6    30.4
SS      scan       150     64.3       390.4     946.6         283.3         346.7   51.7   321.2     77.8
FF      op         380     -98.0      220.6     426.8         411.7         266.4   37.1   292.0     69.9
FF      sample     470     -147.4     260.4     417.0         404.6         225.8   30.1   249.2     26.3
FF      result     425     -113.8     245.0     418.9         387.3         237.2   12.7   261.4     58.3
FF      ring       4000    170.2      32.1      144.3         119.8         5738.4  17.3   5739.7    11.4
FF      scan       150     31.1       254.7     562.0         161.1         533.6   21.7   513.6     31.3
======  =========  ======  =========  ========  ============  ============  ======  =====  ========  ========

Arcs are counted from the macro's clock pin and contain the macro's whole clock tree, so a setup arc is negative where
the data may arrive after the pin's edge. The wrapper clocks the SoC registers at the view's insertion, 558.6 ps at SS
and 349.1 ps at FF, which is set by the latest register of the tree, while sign-off counts the budgets from the
register nearest the mean arrival, 537.7 ps and 330.2 ps (rel-5). The SoC registers therefore sit about 21 ps (SS)
and 19 ps (FF) later against the macro's port registers than in sign-off, so inputs lose setup and outputs lose hold.
Port by port on the op, sample and result interfaces, the views read input setup a median of 32.9 ps (SS) and
25.1 ps (FF) tighter than sign-off and output hold 79.3 ps and 54.7 ps tighter, while input hold reads 53.6 ps and
36.8 ps looser and output setup 23.3 ps and 17.4 ps looser (rel-6, the same figures as rel-5).

The views' hold arcs themselves equal flat timing of the netlist and parasitics that they were written from: at
every input the view asks between 0.0 and 8.0 ps (SS) and 0.0 and 4.3 ps (FF) more than flat timing, never less
(check on rel-6). At FF the 36.8 ps of input hold that the views gain against sign-off come from two sources
(``runs/views-flat.rst``):

* About 30 ps from the launching clock. Sign-off counts an input's minimum delay from the early arrival of the
  reference register near the mean arrival, 301.3 ps at FF, and a tree balanced to the view's insertion with 5%
  early variation launches at 331.6 ps.
* About 4 ps from parasitics. The views rest on the layout flow's extraction (76.17 pF for the top), and sign-off on
  its own (72.19 pF), in which the input paths are faster. ``op_data[0]`` needs 215.3 ps of hold at FF on the first
  and 219.8 ps on the second.

Timed flat with sign-off's parasitics of rel-6 in place of the views' own, the inputs of the op, sample and result
interfaces need up to 7.3 ps (SS) and 5.4 ps (FF) more hold than the views ask, with medians of 4.4 ps and 3.9 ps,
and ``scan_in`` up to 11.2 ps and 8.6 ps more. Sign-off's figures bind, so an SoC that times the macro by its views
keeps that margin at the macro's inputs or times the ports flat with the sign-off parasitics. The first source is the
SoC's own clock placement, which the views model as it is.

``make views-flat`` makes this measurement for a configuration given by variables (``runs/views-flat.rst``). It runs
the view check, then times the views' netlist flat at SS and FF on the views' own and on sign-off's parasitics, with
the constraints' derates, for the setup and hold time of every input and the clock to output of every output. A
port's margin is its slack in the view check less what flat timing on sign-off's parasitics needs beyond its view, and
the target fails where a margin is negative.

The views' clock-to-output arcs are those of flat timing without the specification's 5% derate, while their setup and
hold arcs carry it, and the view check applies no derate to the macro's arcs. At the outputs the check therefore reads
about 5% of the clock to output looser than flat timing: 19 to 21 ps at FF and 32 to 36 ps at SS on the op, sample and
result outputs, and up to 29.8 ps and 50.4 ps on ``scan_out`` (views-2, views-3). With that taken off, hold at the
result outputs at FF falls short:

=======  ================  =========================  =============
release  view check, FF    margin, worst              outputs short
=======  ================  =========================  =============
1.1      +12.7 ps          -1.9 ps, ``res_data[7]``   24 (views-3)
1.2      +12.7 ps          -1.8 ps, ``res_data[7]``   22 (views-3)
grade    +15.3 ps          -0.6 ps, ``res_data[90]``  1 (views-2)
spare    +7.6 ps           -6.4 ps, ``res_data[15]``  36 (views-4)
eco2     +7.6 ps           -6.4 ps, ``res_data[15]``  36 (views-4)
=======  ================  =========================  =============

This is a miss of the timing views. An SoC that clocks its capturing registers as the view check does, with no hold
delay outside the macro, and takes the views' output arcs without a derate, passes hold at the result port where flat
timing fails it. An SoC that applies the specification's 5% derate to the macro's clock-to-output arcs reads them as
flat timing on the views' own parasitics does, and then sees these outputs 1.9 to 9.4 ps (grade) tighter than flat
timing on sign-off's parasitics. Sign-off itself counts the output budget from the register nearest the mean clock
arrival and passes result hold at +58.3 ps (rel-5) and +36.8 ps (grade-s4). Every other port keeps a positive margin,
the least being 5.7 ps at ``scan_out[0]`` and 5.9 ps at ``smp_ready``, at FF on the grade.

On the views of rel-2 and rel-4 the check failed four items (op setup -18.4 ps and result setup -9.4 ps and hold
-7.3 ps at SS, result hold -27.8 ps at FF): a buffer at each tile clock pin then put the tiles' latest registers, and
so the views' insertion, 43.7 ps (SS) and 40.2 ps (FF) after the mean register arrival (``runs/flat-hold.rst``).

Clocks
------

``clk`` (943 ps) and ``ring_clk`` (10 ns) are asynchronous. Both enter on the north edge. The core clock tree inside
the macro drives the top's flip-flops, the five SRAMs and the eight tile clock pins, and is balanced against the
tiles' own insertion delay, which the tiles' timing views give as that of their latest register. The SoC sees one
clock pin per domain and the latency that the timing views give.

Insertion delay from the ``clk`` pin, midway between early and late, in the rel-5 layout with its extracted
parasitics (own checks, clock arrival at the top):

==========  ======  ==================  ======
sinks       corner  latency (ps)        skew
==========  ======  ==================  ======
registers   SS      518.9 to 564.0      45.1
SRAMs       SS      513.7 to 536.5      22.8
tile pins   SS      317.8 to 342.3      24.5
registers   FF      319.0 to 350.6      31.6
SRAMs       FF      319.3 to 331.9      12.6
tile pins   FF      200.5 to 226.3      25.8
==========  ======  ==================  ======

In flat timing of the whole macro, the mean register arrival of each tile lies -34.9 to -12.4 ps (SS) and -20.1 to
+4.9 ps (FF) from the mean of the top's registers, tile 4 earliest and tiles 6 and 7 latest (own checks on rel-5).
The tile's own sign-off gives an insertion of 214.6 ps at SS and 121.0 ps at FF (tile-r3, and the same in rel-5), but
that figure counts the tile's port driver, so the pin latency plus the tile's insertion reads later than flat timing
does. The sign-off run of rel-5 gives a mean register arrival of 537.7 ps at SS and 330.2 ps at FF, a register skew
of 45.1 ps and a skew of 16.8 ps at the registers on port paths. ``ring_clk`` reaches only the ring node, with a mean
register arrival of 107.9 ps at SS and 64.5 ps at FF (rel-5).

The timing views give each clock pin the shortest and longest insertion of the tree as clock tree paths (rising
edge, zero input slew). An OpenROAD clock tree balances the pin to the mean of the latest rising and falling
insertion, the figure in the last column, and so clocks the macro's pin that much ahead of the SoC registers beside
it. With ideal clocks, OpenSTA clocks the macro's registers by these tree delays itself, the shortest for setup and the
longest for hold. The figures are those of the views of rel-5, committed in ``views/``. There the insertion of
``clk`` lies 20.9 ps (SS) and 18.9 ps (FF) after the mean register arrival of sign-off (see Timing view check).

======  ==========  ==============  ==============  ===========
corner  clock       shortest (ps)   longest (ps)    insertion
======  ==========  ==============  ==============  ===========
SS      clk         454.6           542.6           558.6
TT      clk         345.1           411.3           422.4
FF      clk         282.6           339.0           349.1
SS      ring_clk    90.1            96.3            100.4
TT      ring_clk    68.2            73.0            74.7
FF      ring_clk    55.6            59.5            60.4
======  ==========  ==============  ==============  ===========

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both may be driven asynchronously, in any order,
and each may be asserted alone. Each passes a two-flop synchroniser on its own clock, which must run during the
reset, and is synchronous inside the macro.

A core reset must hold ``rst_n`` low at one rising edge of ``clk`` at least. Counting the first rising edge of ``clk``
that samples ``rst_n`` low as edge 1, the synchroniser passes the reset at edge 2, ``op_ready`` and ``smp_ready`` fall
at edge 3, the internal reset is asserted from edge 3 and ``res_valid`` falls at edge 4, so the op and sample ports
can take a transfer at edges 1 to 3 only, and discard it; the result port can still hand over a beat at edges 1 to 4.
Releases 1.1 to 1.6 lower the ready outputs at edge 4, so they can also take a transfer at edge 4, which is dropped
(see the release notes). Counting the first rising edge of ``clk`` that samples ``rst_n`` high as edge 1, the
synchroniser passes the release at edge 2 and the internal reset is held to edge 14. The reset then travels down the
spine, one stage per tile, so tile ``k`` leaves reset at edge ``15 + k`` and the done bit returns from the last stage
at edge 22. ``op_ready`` and ``smp_ready`` rise at edge 23, within the 24 cycles that the interface specification
allows and that the top testbench checks in its reset runs.
The ring keeps running through a core reset, and its counters read 0 at the next snapshot. A snapshot that the core
copied before the reset keeps its counts in release 1.7; earlier releases can rewrite it (see the release notes).

A ring reset alone sets ``ring_out`` to 0 from the third ``ring_clk`` edge after ``ring_rst_n`` falls, loses a frame
in progress and clears ``CTRL``, so a pause ends. The first byte that the node takes after ``ring_rst_n`` rises is
the one at the third ``ring_clk`` edge. The core keeps running.

In the timing views both resets carry setup and hold arcs to their clock (see Views). In the check above the hold arcs
leave -12.5 ps at SS and -12.5 ps at FF with no delay outside the macro (rel-5). Since both inputs are asynchronous,
the SoC excludes their hold paths, as the macro's own constraints do.

Pins
----

The LEF gives every pin's coordinates. The die is 169.452 x 633.960 um and the core 165.132 x 629.640 um (rel-5). Pins
are 0.024 um wide (0.032 um on M6) and reach 0.5 um into the outline. Within an interface, bits run in ascending order
from south to north on the west and east edges and from west to east on the north edge.

==========================================  =====  =====  ==================  =========  =============
pins, in order                              edge   layer  pin centres (um)    pitch      notes
==========================================  =====  =====  ==================  =========  =============
``scan_en``, ``scan_in[0]`` .. ``[6]``      west   M4     y 482.51 to 485.87  0.48       beside tile 0
``op_valid``, ``op_data``, ``op_ready``     west   M4     y 514.91 to 538.43  0.48       north region
``smp_valid``, ``smp_tag``, ``smp_data``,   west   M4     y 540.88 to 604.72  0.48       north region
``smp_ready``
``scan_in[7]``                              west   M4     y 620.46                       ring chain
``res_valid``, ``res_tag``, ``res_data``,   east   M6     y 221.65 to 289.23  0.512      mid-height
``res_ready``
``scan_out[0]`` .. ``[6]``                  east   M4     y 28.91 to 31.79    0.48       beside tile 7
``scan_out[7]``                             east   M4     y 620.46                       ring chain
``rst_n``, ``clk``                          north  M5     x 74.27 to 76.19    1.92
``ring_clk``, ``ring_rst_n``, ``ring_in``,  north  M5     x 101.82 to 109.98  0.48
``ring_out``
==========================================  =====  =====  ==================  =========  =============

Every data port is registered at the macro's edge. The port budgets of the specification are the delays outside the
macro that the SoC may spend between its own register and the pin, with no minimum: 380 ps on ``op_*``, 470 ps on
``smp_*``, 425 ps on ``res_*`` and 4 ns on the ring, each in both directions. The scan ports are constrained with
150 ps outside, a figure of the constraints and not of the specification. The macro meets these budgets at sign-off with
the slack given in the check above: at least 85.3 ps of setup at SS and 11.4 ps of hold at FF on the interfaces with a
budget (rel-5).

Power
-----

VDD and VSS are supplied on M9 straps, which are the macro's supply pins. The straps run north to south over the whole
macro, 1.6 um wide, one of each rail every 5.4 um, and M8 straps of the same width and pitch cross under them. M7
joins them to the tiles' M6 supply pins and to the top's lower grid.

The static drop was computed with the SoC feeding each rail from bumps 50 um apart, on a grid centred on the die:
39 feed points a rail, in three columns and 13 rows, each on the M9 strap of its rail nearest the bump. VDD is fed at
x = 33.86, 82.46 and 136.46 um and VSS at x = 36.56, 85.16 and 133.76 um, both at y = 16.98 um and every 50 um up to
616.98 um. A supply grid that feeds the straps at fewer points, or farther apart, raises the drop inside the macro.

With the activity of the top testbench's workload at TT (0.70 V), the macro takes 115.4 mW, of which 107.2 mW are in
the tiles and SRAMs (rel-5), so 164.9 mA flow in VDD and out of VSS. A tile takes 9.34 mW, or 13.3 mA (tile-r3, and
the same in rel-5). Each SRAM counts with 3.5 mW, as the specification states.

====  ================  ================  =====
rail  top (rel-5)       tile (rel-5)      sum
====  ================  ================  =====
VDD   0.967% (6.77 mV)  0.256% (1.79 mV)  1.22%
VSS   0.986% (6.90 mV)  0.227% (1.59 mV)  1.21%
====  ================  ================  =====

The limit of 3% is shared as 2.4% for the top and 0.6% inside a tile, and the drops of the two levels add.

The 1.2 GHz grade
^^^^^^^^^^^^^^^^^

The grade runs the same workload in 833 ps cycles, so the SoC's supply sees more current through the same 39 feed
points a rail. At TT (0.70 V), from the grade's sign-off runs grade-s4 and grade-s3 beside 1.1's, whose figures the
release run rel-10 repeated:

=====================================  ====================  ====================  ========
figure                                 1.1 at 943 ps         grade at 833 ps       change
=====================================  ====================  ====================  ========
macro, power at the workload           115.4 mW              128.65 mW             +11.5%
macro, current in VDD and out of VSS   164.9 mA              183.8 mA              +11.5%
macro, mean current a feed point       4.23 mA               4.71 mA               +11.5%
tile, power at the workload            9.34 mW               10.63 mW              +13.9%
tile, current                          13.3 mA               15.2 mA               +13.9%
energy of the top bench's workload     774.6 nJ              764.3 nJ              -1.3%
energy of the tile bench's workload    36.36 nJ              36.58 nJ              +0.6%
leakage of the top's own cells         0.705 mW              0.732 mW              +3.8%
=====================================  ====================  ====================  ========

The increase is the clock frequency, 943/833 = 1.132, acting on the same switching per workload: the energy of a
workload is within 1.3% of 1.1's at the top and 0.6% at a tile. At a tile the clock tree takes 1.54 mW against
1.32 mW (+16.8%), 3.6 points over the frequency, and the rest of the tile scales with it; its cell area is 0.4% smaller
and its SLVT share the same (1.8%), so sizing and threshold voltage add nothing measurable. Of the top's 13.2 mW more, the
eight tiles take 10.4 mW, the top's own cells 1.0 mW (8.23 to 9.19 mW, +11.6%) and the SRAMs' Liberty power at the
workload's access rate 1.9 mW (15.0 to 16.9 mW for the five, +12.6%). The specification's 3.5 mW a SRAM, which the
sign-off command adds to that, does not scale with the clock, so the macro's total rises by 11.5%, less than the
frequency. The top's SLVT share went from 3.3% to 9.9% of its cells, which raises the top's leakage by 0.03 mW,
about 0.02% of the total. The figures are the sign-off command's, from activity without glitches.

The grade's static drop, with the same feed points:

====  ================  ================  ======
rail  top (grade-s4)    tile (grade-s3)   sum
====  ================  ================  ======
VDD   1.188% (8.32 mV)  0.297% (2.08 mV)  1.485%
VSS   1.029% (7.20 mV)  0.286% (2.00 mV)  1.315%
====  ================  ================  ======

Each level stays inside its share (2.4% and 0.6%), and the sum inside 3%. A supply grid that feeds the straps at
fewer points or farther apart than the 50 um bumps assumed here raises the drop by more than it does for 1.1.

Test
----

Eight scan chains run between ``scan_in[7:0]`` and ``scan_out[7:0]``. In shift mode ``scan_en`` is high and both
clocks run at 100 MHz. The kit's scan flip-flops have only an inverted output, so a chain inverts every bit it passes.
Clock gates pass the clock while ``scan_en`` is high.

=====  ============  ==========  =========================================================================
chain  clock         flip-flops  content
=====  ============  ==========  =========================================================================
0..3   ``clk``       7,296 each  tile chains 0 to 3, through tiles 0 to 7 in order (912 flip-flops a tile)
4      ``clk``       1,493       the top's core flip-flops, north band
5      ``clk``       1,492       the top's core flip-flops, middle band
6      ``clk``       1,493       the top's core flip-flops, south band
7      ``ring_clk``  69          the ring node and the synchronisers on ``ring_clk``
=====  ============  ==========  =========================================================================

The four flip-flops of the two reset synchronisers stay plain flip-flops outside the chains, so that the asynchronous
reset inputs pass no scan multiplexer before they are synchronised. The SRAM contents are not scanned. All other
flip-flops are on a chain, and no chain mixes clocks. A shift simulation of the final netlists moved 128 random bits
through every chain with no wrong or unknown bit (own checks on rel-5). Shift mode met setup with 805.9 ps and hold
with 7.7 ps at sign-off (rel-5).

``scan_en`` is held by case analysis in both modes and has no arc in the timing views. The SoC sets it before a shift
and holds it steady. The scan ports are timed against ``clk`` for chains 0 to 6 and against ``ring_clk`` for chain 7.

Routing over the macro
----------------------

The macro routes its signals on M1 to M7 and uses M8 and M9 for power only. The LEF obstructs every layer from M1
to M9 over the whole outline, so no SoC wire crosses the macro, and the SoC's power connects to the M9 straps from
above. The macro's own cells stay 2.16 um inside its outline. No keep-out is written into the LEF. A placement halo
of 2.16 um on every side, as the top keeps round each of its SRAMs, leaves room for the SoC's wires to reach the pins,
which lie in dense groups at 0.48 um and 0.512 um.
