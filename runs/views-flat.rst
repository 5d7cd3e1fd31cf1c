Timing views against flat timing
================================

On rel-5 and rel-6 the top's timing views read input hold a median of 36.8 ps (FF) and 53.6 ps (SS) looser than the
sign-off run of the same layout. Run views-1 finds where that comes from. It used the build of rel-6 (c147dea, the
release 1.1 layout) and the timing-view check of this change, which now also times the delivered netlist flat.

View arcs against flat timing of their own netlist and parasitics
-----------------------------------------------------------------

``scripts/check_views.py`` now runs a third OpenSTA session for each corner: ``vfu.v`` from the views, the same
corner's ``vfu_CORNER.spef``, the tile's view and the kit's cells, with the functional constraints' derates, every
input switching at its clock's source edge with no slew and no uncertainty. The worst hold slack from a port is then
minus the hold time that it needs against the clock pin, and that is set against the view's hold arc at zero slew.

======  ======  ======  ======  ======  =============
corner  inputs  least   median  most    port of most
======  ======  ======  ======  ======  =============
SS      201     -8.0    -0.4    0.0     ``ring_rst_n``
FF      201     -4.3    -0.2    0.0     ``ring_rst_n``
======  ======  ======  ======  ======  =============

Flat hold time less the view's arc, in ps. No input needs more than its view asks, so ``write_timing_model`` gives
the paths as they are, derated, from the constraints without the port drivers. The check fails where an input needs
more than 1 ps beyond its arc. It was seen to fail on a fast view written by the view stage's script with the
derate lines also taken out of its constraints, whose arcs are 20 to 23 ps smaller:

.. code-block:: text

   FAIL  fast  arc     op_data[0]: flat timing needs 215.3 ps of hold, the view asks 192.4
   FAIL  fast  arc     smp_valid: flat timing needs 245.4 ps of hold, the view asks 224.7
   check_views: 201 failed

With the proper views the whole check passed (``check_views: all passed``) and took 1 min 46 s, against 4 s before.

The launching clock
-------------------

The sign-off constraints count each input's budget from the register nearest the mean clock arrival
(``-reference_pin``). A flat session of OpenROAD's timer on sign-off's database and FF parasitics, with the same derates and
``op_data[0]``'s minimum delay of 0 from ``u_spine_3.op_data_out[8]$_DFF_P_/CLK``, launches the data at that
register's early arrival:

.. code-block:: text

   16.36  300.51 ^ clkbuf_leaf_0__06266_/Y (BUFx6f_ASAP7_75t_L)
    0.79  301.30 ^ u_spine_3.op_data_out[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.00  301.30 v input external delay

The timing-view check clocks the SoC's launching register at the view's insertion with 5% early variation,
0.95 x 349.1 = 331.6 ps, so an input's hold reads 30.3 ps looser there before any arc is read.

Parasitics
----------

The views are written from the layout flow's extraction (76.17 pF in all nets of the top), and sign-off extracts
its own (72.19 pF). With sign-off's ``parasitics/SS.spef`` and ``FF.spef`` of rel-6 linked in place of the views'
own, the check's flat session gives the hold time that each input needs on sign-off's parasitics:

=========  ======  ========  =========  =========  =========
interface  inputs  SS most   SS median  FF most    FF median
=========  ======  ========  =========  =========  =========
op         49      6.5       4.7        5.2        4.3
sample     133     7.3       4.3        5.4        3.7
result     1       5.3       5.3        5.3        5.3
ring       8       2.9       1.6        1.7        1.0
scan       8       11.2      7.1        8.6        5.6
reset      2       3.6       2.2        3.3        2.0
=========  ======  ========  =========  =========  =========

Flat hold time less the view's arc, in ps. On ``op_data[0]`` at FF the same flat session gives 219.8 ps on sign-off's
parasitics against 215.3 ps on the views' own.

The two extractions differ in their tools alone. Each was run again on rel-6's final DEF with the same LEFs and the
kit's rules file: the layout tool's extraction gave 76.17 pF and OpenROAD's, which sign-off runs, 72.19 pF, as in the
flow and in sign-off. Net by net, OpenROAD's total is a median 0.941 of the layout tool's (``tools/README.rst``).

At FF the median of 36.8 ps is thus about 30 ps of launching clock and about 4 ps of parasitics, with the arcs
themselves exact. ``doc/integration.rst`` gives the SoC the second part as the hold margin to keep at the macro's
inputs when it times the macro by its views. The views still rest on the flow's extraction, and nothing in the
layout or the views changed.

The 1.2 GHz grade
-----------------

``make views-flat`` makes this measurement for any configuration that has timing views and a sign-off run of the same
layout (``scripts/check_views_signoff.py``). It runs the timing-view check on the views into a folder of its own, then
times the views' netlist flat at SS and at FF twice, once on the views' own parasitics and once on
``parasitics/SS.spef`` and ``FF.spef`` of the sign-off folder, with the functional constraints' derates and the tile's
view, as the check's flat session does, whose hold times it must repeat within 0.01 ps. It gives each input's setup
and hold time against the clock pin, and each output's clock to output, late and early, into the pin of the register
that the view check places there. The need beyond the view is the flat figure less the view's arc at zero slew at an
input, and the difference in clock to output at an output, positive where the view asks or gives less than flat
timing. A port's margin is its slack in the view check less its need beyond the view on sign-off's parasitics. The
target fails where a margin is negative on any interface but the resets, and where the view check fails or any part
cannot run. The configuration is given by variables, and each result goes to ``build/checks/views_flat/NAME/`` with
every port in ``ports.tsv``:

.. code-block:: text

   make views-flat VIEWS_FLAT_NAME=vfu_1200 VIEWS_FLAT_VIEWS=build/views/vfu_1200 \
     VIEWS_FLAT_TILE_VIEWS=build/views/vfu_tile_1200/vfu_tile VIEWS_FLAT_PERIOD=833

``VIEWS_FLAT_SIGNOFF`` and ``VIEWS_FLAT_LAYOUT`` default to ``build/signoff/NAME`` and ``build/NAME/final.def``, and
with no variables the target times release 1.1 (``build/views``, ``build/signoff/vfu``). Run views-2 ran it on the
grade, on the build of grade-s4 (final DEF equal to rel-10's), the views of ``make grade-views`` and grade-s4's
sign-off folder, in 55 s to 1 min 26 s over five runs, with four timer sessions at a time. Run views-3 ran the script
with the target's arguments on rel-10's build of release 1.1 (final DEFs equal to rel-6's) and of release 1.2, through
a ``build`` link to that build's folder, about 1 min 5 s each. On 1.1 it repeats the table above to the last digit, so
the target makes the measurement of views-1.

Inputs
^^^^^^

Hold time on sign-off's parasitics less the view's arc, in ps, for the grade (views-2) with release 1.1 (views-1)
in parentheses:

=========  ======  ============  ============  ============  ============
interface  inputs  SS most       SS median     FF most       FF median
=========  ======  ============  ============  ============  ============
op         49      10.7 (6.5)    9.0 (4.7)     7.1 (5.2)     6.3 (4.3)
sample     133     5.8 (7.3)     -1.1 (4.3)    5.3 (5.4)     3.8 (3.7)
result     1       2.2 (5.3)     2.2 (5.3)     2.7 (5.3)     2.7 (5.3)
ring       8       0.3 (2.9)     -0.3 (1.6)    0.2 (1.7)     -0.1 (1.0)
scan       8       15.5 (11.2)   8.0 (7.1)     10.5 (8.6)    5.9 (5.6)
reset      2       5.6 (3.6)     2.6 (2.2)     4.7 (3.3)     2.2 (2.0)
=========  ======  ============  ============  ============  ============

Over the 183 inputs of the op, sample and result interfaces the grade needs up to 10.7 ps (SS) and 7.1 ps (FF) more
hold than its views ask, with medians of 1.3 and 4.4 ps (1.1: 7.3 and 5.4 ps, medians 4.4 and 3.9 ps). On the views'
own parasitics no input needs more than its arc. ``scan_in[0]`` to ``[3]`` end at tile 0's pins and rest on the
tile's view in both sessions, since sign-off's tile parasitics are not read.

The setup arcs equal flat timing on the views' own parasitics within 0.7 ps. On sign-off's parasitics every input but
the resets needs less setup time than its view asks, by at least 0.2 ps and by 16.3 ps at ``res_ready`` (SS), so the
grade's thinnest slack through the views, result setup at +8.4 ps, becomes +24.6 ps.

Outputs
^^^^^^^

The views' clock-to-output arcs are those of flat timing without the derates. At FF ``res_data[90]`` leaves 403.6 ps
(late) and 390.8 ps (early) after the clock pin through the view, 403.1 ps and 390.9 ps in a flat session with the
derate lines left out, and 423.3 ps and 371.3 ps with them. At SS ``res_data[18]``, ``op_ready`` and ``scan_out[4]``
agree with the flat session without derates within 1.1 ps. The input arcs carry the derates (above), and the view
check applies none to the macro's arcs, so at an output it reads about 5% of the clock to output looser than flat
timing of the same netlist: up to 35.7 ps at SS and 21.0 ps at FF on the op, sample and result outputs, 50.4 ps and
29.8 ps on ``scan_out``. Sign-off's parasitics take a little of it back at the early edge, 3.3 ps (median) on the
result outputs at FF.

Margins
^^^^^^^

The view check's worst slack and the worst margin of each interface, setup with the outputs' late edge and hold with
their early edge, in ps, for the grade (views-2) and release 1.1 (views-3):

======  =========  ==========  ============  ==========  ===========  ============  ===========
corner  interface  view setup  setup margin  view hold   hold margin  1.1 setup     1.1 hold
                                                                      margin        margin
======  =========  ==========  ============  ==========  ===========  ============  ===========
SS      op         49.7        57.8          91.3        59.9         58.1          61.5
SS      sample     14.2        18.8          55.9        24.2         67.8          45.5
SS      result     8.4         24.6          49.7        21.0         64.9          23.2
SS      ring       5615.3      5618.8        39.1        39.6         5534.5        43.9
SS      scan       171.3       116.9         31.1        8.6          303.0         34.3
FF      op         210.6       216.4         40.1        23.0         270.8         18.8
FF      sample     146.8       150.6         23.3        5.9          228.2         11.6
FF      result     170.5       176.5         15.3        -0.6         243.9         -1.9
FF      ring       5782.4      5783.9        13.3        13.4         5740.6        16.7
FF      scan       373.6       339.2         17.4        5.7          504.7         13.8
======  =========  ==========  ============  ==========  ===========  ============  ===========

Every input keeps a positive margin, and every setup margin is positive. Hold at the result outputs at FF is not:
views-2 fails on one output of the grade, and views-3 on 24 outputs of release 1.1 and 22 of release 1.2:

.. code-block:: text

   FAIL  fast  output early res_data[90]: needs 15.9 ps beyond its view on sign-off's parasitics, against 15.3 ps of slack in the view check
   check_views_signoff: 1 failed

The grade's worst is -0.6 ps at ``res_data[90]``, and 33 of its result outputs keep less than 5 ps. Release 1.1's
worst is -1.9 ps at ``res_data[7]`` and release 1.2's -1.8 ps at the same output. The cause is the missing derate at
the outputs, not the parasitics, which help the grade's result outputs by 1.9 to 9.4 ps at FF. Sign-off itself, which
counts the output budget from the register nearest the mean clock arrival, gives result hold +36.8 ps on the grade
(grade-s4) and +58.3 ps on 1.1 (rel-5). The shortfall is that of an SoC built as the view check assumes: its registers
at the view's insertion with 5% variation, no wire delay outside the macro, and the views' arcs taken without a
derate. The views, constraints and layouts were not changed.

The target was seen to fail on bad inputs on the grade's build: without ``VIEWS_FLAT_PERIOD`` the view check stops on
the delivered constraints ("clocks clk at 833 ps without the environment, this check at 943 ps"); with a sign-off
folder that has no ``FF.spef`` it stops with "missing sign-off's FF parasitics"; with 1.1's sign-off folder beside the
grade's layout, "was not run on the current build/vfu_1200/final.def"; and with 1.1's SPEF files beside the grade's
sign-off report, the flat sessions stop on the timer's "Warning 1648: ... instance hold9753:A not found". Each
run failed (make: Error 1).

The spare base and the metal revision (views-4)
-----------------------------------------------

Run views-4 made the same measurement on the spare top (``make views-flat VIEWS_FLAT_NAME=vfu_spare
VIEWS_FLAT_VIEWS=build/views/vfu_spare VIEWS_FLAT_TILE_VIEWS=build/views/vfu_tile_spare/vfu_tile``) and on its
metal revision (``VIEWS_FLAT_NAME=vfu_eco2``, the revision's views), against the sign-off runs spare-s2 and eco2-s1,
on the working tree that 1f4724f recorded. The two gave the same figures to 0.1 ps at every interface, since the
revision changes no path from or to a port. In ps, the view check's slack against the margin left on sign-off's
parasitics, worst of each interface:

======  =========  ==========  ============  ==========  ===========
corner  interface  view setup  setup margin  view hold   hold margin
======  =========  ==========  ============  ==========  ===========
SS      op         60.7        70.4          145.3       140.5
SS      sample     73.3        78.6          72.0        41.7
SS      result     55.8        62.9          53.0        27.1
SS      ring       5611.8      5613.5        37.9        37.9
SS      scan       270.6       227.9         51.2        41.6
FF      op         267.2       274.1         66.9        50.0
FF      sample     224.4       228.3         21.5        4.6
FF      result     232.7       240.2         7.6         -6.4
FF      ring       5783.8      5784.7        13.3        13.2
FF      scan       490.9       463.7         21.4        12.5
======  =========  ==========  ============  ==========  ===========

Every input keeps its hold and every port its setup. Hold at the result outputs at FF falls short at 36 outputs, the
worst ``res_data[15]`` at -6.4 ps, and ``smp_ready`` keeps 4.6 ps. The view check itself gives the result outputs
+7.6 ps at FF, against +12.7 ps on 1.1's views, so the same missing derate now takes more than the margin. Both runs failed
(make: Error 1, ``check_views_signoff: 36 failed``). The miss stands in ``signoff/pending`` with those of the earlier
releases.
