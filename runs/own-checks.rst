Own checks on the signed-off layouts
====================================

``make own-checks`` ran as the last step of rel-5's ``make signoff`` (450f297), on its layouts and the sign-off
folders of its whole runs (``build/signoff/vfu_tile`` and ``build/signoff/vfu``). Every check passed, with no failed
item. The earlier runs rel-2 and rel-4 failed the timing-view check's four items (see Timing views), and rel-2 also
the bench-figure check, which found no workload logs until d477a96 made it run both testbenches first.

Scan shift
----------

128 random bits were shifted through every chain of the final netlists, with ``scan_en`` high and both clocks at
100 MHz, and came out after exactly the traced chain length, with no wrong or unknown bit. The tile has four chains
of 912 flip-flops. The top's chains 0 to 3 run through the eight tiles (7,296 flip-flops each), chains 4 to 6 hold
1,493, 1,492 and 1,493 of the top's flip-flops on ``clk``, and chain 7 the 69 on ``ring_clk``.

Four-state simulation
---------------------

In the simulator's four-state run of each level's RTL, no control output was unknown after reset: ``res_valid`` of
the tile in 129 cycles, and ``op_ready``, ``smp_ready``, ``res_valid`` and ``res_tag`` of the top in 480 cycles and
``ring_out`` in 43 ring cycles. An earlier run of the same check found ``res_tag`` unknown in 161 of 480 cycles, which
led to the result-port clear of commit eb9e477.

Flat timing
-----------

Each level's final netlist with its extracted parasitics, the tiles by ``read_spef -path``, in OpenSTA (rel-5):

=====  ======  ===========  ==========  ==================
mode   corner  setup WNS    hold WNS    registers clocked
=====  ======  ===========  ==========  ==================
func   SS      +48.1 ps     +21.8 ps    33,740 of 33,740
shift  SS      +805.9 ps    +21.8 ps    33,740 of 33,740
func   FF      +257.4 ps    +7.7 ps     33,740 of 33,740
shift  FF      +871.4 ps    +7.7 ps     33,740 of 33,740
=====  ======  ===========  ==========  ==================

Flat hold at FF is +7.7 ps in both modes, on the top's own scan hop between two spine stages, which the top's sign-off
gives the same figure; the tiles' worst paths follow at +7.99 ps (+1.7 ps on top-t7, +8.0 ps in rel-2 with the tile
clock buffers; ``runs/flat-hold.rst``). Flat setup at SS, +48.1 ps, is the tile's own worst path. The check also gives
the mean clock arrival of the top's 4,485 registers and of each tile's 3,648: at FF 330.2 ps for the top and 310.1 to
335.1 ps for the tiles, at SS 537.7 ps and 502.8 to 525.3 ps.

Clock arrival at the top
------------------------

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

The tile pins have no buffer of their own since 7c6711c. The tree balances each against the tile view's latest
register, so the mean of a tile's registers runs up to 20.1 ps ahead of the top's at FF (tile 4), and tiles 6 and 7
run 2.3 and 4.9 ps after it. The specification sets no skew limit; the check fails only on a missing figure or an unclocked sink.

Timing views
------------

``make check-views`` times the top's slow and fast views inside SoC registers that a tree balanced to the view's
insertion clocks, with the specification's budgets outside the macro. On rel-5 every item passed (ps)::

    corner interface  budget   setup arc  hold arc   slack setup  slack hold  sign-off setup  sign-off hold
    slow   op         380       -104.7     331.6        53.2         96.0          86.8          144.3
    slow   sample     470       -207.1     397.4        65.6         78.7          95.4           70.3
    slow   result     425       -150.8     386.2        54.3         49.8          85.3          123.1
    fast   op         380        -98.0     220.6       266.4         37.1         292.0           69.9
    fast   sample     470       -147.4     260.4       225.8         30.1         249.2           26.3
    fast   result     425       -113.8     245.0       237.2         12.7         261.4           58.3

The views give ``clk`` an insertion of 558.6 ps at SS and 349.1 ps at FF, 20.9 ps and 18.9 ps after the mean register
arrival of sign-off (537.7 ps and 330.2 ps). On rel-2 and rel-4 the same check failed four items (op setup -18.4 ps
and result setup -9.4 ps and hold -7.3 ps at SS, result hold -27.8 ps at FF), since the tile clock buffers had moved
the insertion 43.7 ps (SS) and 40.2 ps (FF) after that mean.

Since views-1 the check also times the delivered netlist flat on the views' own parasitics and fails where an input
needs more than 1 ps of hold beyond its view's arc. That part was not run on rel-5. In rel-7, whose layouts equal
rel-5's, no input needed more than its arc (at most 0.0 ps over it at SS and FF, ``runs/views-flat.rst``), and every
own check passed again.

The floorplan, cell and bench-figure items repeat the figures of the README's table.

The 1.2 GHz grade
-----------------

``make own-checks-1200`` runs the same checks on the grade's layouts, its sign-off folders and its views, with
``VFU_CLOCK_PERIOD_PS=833`` for every check that reads the functional constraints. Run grade-o1 ran it on this
session's build of the grade (the layouts of grade-s3 and grade-s4, working tree at 4d79a59), after those sign-off
runs, and every check passed, in 5 min 42 s:

* scan shift: the tile's four chains of 912 flip-flops and the top's eight chains (7,296 four times, then 1,493,
  1,492, 1,493 and 69 on ``ring_clk``) each shifted 128 random bits with no wrong or unknown bit.
* four-state: ``res_valid`` of the tile known in 129 of 129 cycles; ``op_ready``, ``smp_ready``, ``res_valid`` and
  ``res_tag`` of the top in 480 of 480 and ``ring_out`` in 43 of 43 ring cycles, on the RTL that each grade level's
  design description lists (the tile's from ``rtl/``, the top's from the release 1.2 copy).
* floorplan and cells: every tile and top floorplan item of 1.1, with the tile's settings followed by the grade's;
  the register file's box 25.2% of the tile and 5.8 um from the multipliers, 1,536 of 1,536 of its flip-flops
  gated; SLVT on 387 of 21,642 tile cells (1.8%) and 3,250 of 32,670 top cells without fill (9.9%), limit 28%.
* flat timing, functional mode at 833 ps and shift mode at 100 MHz:

  =====  ======  ===========  ==========  ==================
  mode   corner  setup WNS    hold WNS    registers clocked
  =====  ======  ===========  ==========  ==================
  func   SS      +41.9 ps     +20.6 ps    33,740 of 33,740
  shift  SS      +805.4 ps    +20.6 ps    33,740 of 33,740
  func   FF      +169.5 ps    +3.9 ps     33,740 of 33,740
  shift  FF      +871.6 ps    +3.9 ps     33,740 of 33,740
  =====  ======  ===========  ==========  ==================

  The tile alone gives +41.8 ps setup at SS and +6.5 ps hold at FF; flat hold inside the column is 2.6 ps worse than
  the tile alone, within the 4 to 6 ps that the flow's hold margin leaves for it.
* clock arrival at SS: the top's 4,480 register clock pins at 545.6 to 583.6 ps, the SRAMs at 508.5 to 583.8 ps and the
  tile pins at 338.5 to 360.3 ps, which with the tile's own 217.0 ps puts the tiles' registers at 555.5 to 577.3 ps,
  none after the top's latest register. At FF: registers 331.6 to 354.8, SRAMs 313.5 to 355.0, tile registers 330.9
  to 353.8 ps.
* timing views inside SoC registers at 833 ps, every item passing (ps; slack of the views against sign-off's)::

      corner interface  budget  setup arc  hold arc  slack setup  slack hold  sign-off setup  sign-off hold
      slow   op         380      -228.4     395.5       49.7         91.3         85.4           91.5
      slow   sample     470      -282.9     456.2       14.2         55.9         35.2           45.4
      slow   result     425      -232.0     431.6        8.4         49.7         35.3           71.5
      fast   op         380      -153.1     253.9      210.6         40.1        227.5           40.8
      fast   sample     470      -179.3     288.8      146.8         23.3        161.1           14.3
      fast   result     425      -158.0     266.4      170.5         15.3        184.3           36.8

  The views' insertion of ``clk`` is 574.9 ps at SS and 350.0 ps at FF, 8.9 and 7.9 ps after the sign-off mean
  register arrival (566.0 and 342.1 ps). Port by port, the views read input setup a median of 24.5 ps (SS) below
  sign-off, and output setup 12.5 ps above. The delivered constraints (``vfu_func.sdc`` of the grade's views) clock
  ``clk`` at 833 ps when read without the variable. On the views' own parasitics no input needs more hold than its
  arc (at most 0.0 ps over it at SS and FF).

What is new in these checks was seen to fail on bad input, on the same build:

* flat timing with ``--clock-period 833`` but without ``VFU_CLOCK_PERIOD_PS`` in the environment: the constraints
  fell back to 943 ps, and both functional items failed ("clk 943 ps, not the 833 ps asked for"; 2 failed, exit 1).
* the view check without the variable: "constraints/vfu_func.sdc gives clk a period of 943 ps, not 833" (exit 1).
* the view check on a copy of the grade's views whose delivered ``vfu_func.sdc`` set ``core_period`` to 943: "clocks
  clk at 943 ps without the environment, this check at 833 ps" (1 failed, exit 1).
* the constraints reader on copies of ``constraints/vfu_func.sdc``: without the default ``set core_period 943`` and
  without the variable it stops with "$core_period is not set to a number before it is used"; with the override
  written as ``[expr ...]`` it stops on the unparsed line; with ``VFU_CLOCK_PERIOD_PS=8x3`` it stops with "not a
  number".

The spare base and the metal revision
-------------------------------------

``make own-checks-spare`` runs the release 1.1 checks (the grade's targets at 943 ps, each into
``build/checks/spare/``) on the spare base's databases, sign-off runs spare-s1 and spare-s2 and views, and then the
spare check; ``make own-checks-eco2`` runs the same release 1.1 checks on the metal revision (eco2-s1) with the spare
tile, the spare top's floorplan and chains. Runs spare-o1 and eco2-o1, on the working tree that 1f4724f recorded:
every item passed in both.

* scan shift through every chain: the tile's four chains of 923 flip-flops, the spare flip-flops among them, and the
  top's eight chains with the tiles on 0 to 3.
* four-state: no control output unknown after reset, in the spare base's RTL (release 1.2's) and the revision's.
* floorplan and cell targets: the outlines, the tile's channels and register file, 4,617 scan flip-flops on chains
  and none off them at the top, SLVT 2.0% of the tile's cells and 2.3% of the top's.
* flat timing of the whole macro, in both modes: setup +47.5 ps at SS, hold +7.7 ps at FF, every register clocked
  (3,692 in a tile, 34,162 in all), the same in the spare base and the revision.
* clock arrival at SS: the top's registers 468.0 to 511.3 ps, SRAMs 470.9 to 488.0 ps, tile pins 278.7 to 298.8 ps.
* timing views inside SoC registers at 943 ps: op setup +60.7 ps at SS (revision +60.4 ps), result hold +7.6 ps
  at FF.

The spare check (``make check-spares``, ``scripts/check_spares.py``) passed on the placed and final layouts of both
levels: the counts by master equal the plan, every register lies within the bound of a cluster (tile 12.13 um of
13, top 31.19 um of 35), a two-input spare stands 0.29 um from ``op_ready``, and every spare's ties, open outputs,
chain, scan enable, clock and fixed status are as planned (``runs/spare-base.rst``). It was seen to fail on bad
inputs, each a copy of a layout with one fault put in (``tests/test_check_spares.py`` repeats the first six):

=================================================  ==========================================================
bad input                                          failing item and message
=================================================  ==========================================================
a spare removed                                    count, cluster mix: "cluster 3: 1 NAND2x1 missing"
a spare's input left open                          tied inputs: "spare_2_4/A: unconnected"
a spare's input on a functional net                tied inputs: "spare_2_4/B: on _0001_"
spare flip-flops off the chain                     scan chains: "spare_5_15: on no chain"
clusters in the west half only                     register distance: 51.46 um against 30, 532 beyond
a spare with status PLACED                         status: "spare_1_0: PLACED"
a gate's output driving a net                      open outputs
a spare flip-flop's clock tied low                 clock
its scan enable tied low                           scan enable
a top spare flip-flop on the ``ring_clk`` chain    scan chains: "whose other flip-flops shift on ring_clk"
an anchor bound of 0.5 um, or an anchor absent     anchor
no spares (1.1's layouts)                          count: "no spares found"
a cut DEF, a missing DEF, an unparsed setting      layout, run
=================================================  ==========================================================
