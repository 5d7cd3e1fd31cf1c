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
