ECO 2: the metal revision of the spare top
==========================================

Release 1.4's metal revision (``vfu_eco2``) changes the op port under pause and ``PARAM`` bits 7:4 (interface, Op
port under pause and Ring) on the final database of the spare top as ``make`` rebuilds it, by rewiring spare gates
only. No cell is added, removed, resized or moved, the fill stays, and only the nets whose pins change are routed
again. ``runs/eco2-bench.rst`` covers the patches and the bench. This record covers the layout runs eco2-1 to eco2-3
and the sign-off runs, on the working tree that 1f4724f recorded.

The rewiring
------------

``flow/vfu/eco2.tcl`` finds its targets by query and takes, for each gate it needs, the nearest spare of that kind
whose output is still open:

- ``op_ready``: the register's last gate is an OA21 whose B input is the op buffer's enable (``core_rst_n &
  spine_done``), the one input whose cone reads neither the op buffer's registers nor a port. A spare AND2 takes that
  net and ``~pause`` and drives B, so that the path from ``op_valid`` keeps its stages. ``~pause`` is the QN of the
  synchroniser's second stage, taken from the repeater of that net nearest the gate.
- ``PARAM``: ``ring_out[4]`` also rises in the cycle in which the node, out of reset, sends the data byte of a read
  from address ``8'h01`` (state ``TARGET_DATA``, write low). Thirteen register outputs decide it: ten must be high
  (the QN of address bits 7:1, of state bits 1:0 and of ``write``) and three low (the QN of address bit 0, of state
  bit 2 and of the ring reset synchroniser). Five NAND2, an OR2, three NOR2, an AND2, a NAND2 and a NOR2 make the
  term, and an OR2 merges it into the register's old next state.

======================  ========  ========================  ================  ===============================
spare                   kind      drives                    place (um)        output wire (um)
======================  ========  ========================  ================  ===============================
``spare_34_8``          AND2x2    ``eco2_op_enable``        16.6, 468.9       1.73
``spare_28_5``          NAND2x1   ``eco2_param_high_0``     97.2, 624.1       0.38
``spare_28_4``          NAND2x1   ``eco2_param_high_2``     96.9, 624.1       0.81
``spare_29_5``          NAND2x1   ``eco2_param_high_4``     92.4, 619.5       9.41
``spare_29_4``          NAND2x1   ``eco2_param_high_6``     92.1, 619.5       9.88
``spare_25_5``          NAND2x1   ``eco2_param_high_8``     91.9, 618.7       1.58
``spare_28_10``         OR2x2     ``eco2_param_low``        98.8, 624.1       10.41
``spare_28_7``          NOR2x1    ``eco2_param_group_0``    97.8, 624.1       0.16
``spare_28_6``          NOR2x1    ``eco2_param_group_1``    97.5, 624.1       0.38
``spare_29_7``          NOR2x1    ``eco2_param_group_2``    93.0, 619.5       2.27
``spare_28_8``          AND2x2    ``eco2_param_groups``     98.2, 624.1       12.35
``spare_25_4``          NAND2x1   ``eco2_param_read_n``     91.5, 618.7       1.58
``spare_29_6``          NOR2x1    ``eco2_param_revision``   92.7, 619.5       1.03
``spare_29_10``         OR2x2     ``eco2_ring_out_4``       94.0, 619.5       16.51
======================  ========  ========================  ================  ===============================

The AND2 stands 1.9 um from the ``op_ready`` register (at 14.7, 468.5 um), in the cluster placed beside it, so it
uses a fifth of the 10 um that the plan allows. The ring node's gates come from three clusters (25, 28 and 29) within
15 um of ``ring_out[4]`` (102.1, 627.8 um). Of the 16 existing nets that gained a spare's input, the longest
after routing are the enable (51.4 um, 52.4 before) and the ``~pause`` repeater's net (45.6 um, 37.9 before); the
ring node's register outputs grew from 0.6 to 6.0 um to 2.2 to 19.0 um. ``reports/eco2_layers.txt`` lists every net.

Layout runs
-----------

=========  ======================================================================================================
run        outcome
=========  ======================================================================================================
eco2-1     The router was limited to M2 to M5, to hold M6 and M7. ``detailed_route`` then routed anew every net
           with wire above M5 (DRT-9675, 6,009 nets) and stopped with 1,235 violations. A lower top layer cannot
           hold the layers above it on a routed database; the router keeps the level's M2 to M7.
eco2-2     Routed clean, but four slew violations (-87.3 ps): the AND2 read ``~pause`` straight from the
           synchroniser beside the ring node, 220 um away through the new wire. The script now takes the copy of
           the net that a repeater drives nearest the gate.
eco2-3     34 nets rerouted, no routing or antenna violation, no timing or electrical miss. The layout step takes
           about three minutes. Run again with the path reports added, it gave the same final DEF.
=========  ======================================================================================================

Timing from the flow's own extraction, before and after (``reports/eco2.rpt``):

================================  ==========  ==========
figure                            before      after
================================  ==========  ==========
setup at SS, worst (ps)           +65.4       +65.4
hold at FF, worst (ps)            +7.4        +7.4
setup at FF, worst (ps)           +246.3      +246.3
hold at SS, worst (ps)            +17.3       +17.3
slew, capacitance, fanout misses  0           0
cells added, removed, resized     0, 0, 0     --
cells moved                       0           --
nets rerouted                     --          34
================================  ==========  ==========

The new paths (``reports/eco2_paths.rpt``): into ``op_ready`` through the AND2, setup +294.1 ps at SS and hold +78.4
ps at FF; into ``ring_out[4]`` through the new term, on ``ring_clk``, setup +9,709 ps and hold +79.7 ps.

Layers
------

``scripts/layer_changes.py`` compares the spare top's final DEF with the revision's, shape by shape. M1 to M7 and
their vias (V1 to V6) change, on 34 nets: M1 in the pins' access, M2 and M3 on every rerouted net, M4 on 17, M5 on
8, M6 on 6 and M7 on one, the enable, which had M7 wire before. V7, M8, V8 and M9, the grid's straps and vias, are
held, and the sign-off configuration names them under ``[frozen] layers``. Holding M6 and M7 as well would need the
rerouted nets' old wires kept, which the router does not do on a routed database (eco2-1).

.. image:: vfu_eco2_ring.png
   :width: 300
   :alt: the ring node's area: the thirteen spares taken in red frames, the rerouted nets by layer

.. image:: vfu_eco2_op.png
   :width: 160
   :alt: the op buffer's area: the spare AND2 in a red frame beside op_ready, the rerouted nets by layer

(``make eco2-picture``: cells in grey, the spares taken in red frames, the rerouted nets by layer, M2 red, M3
green, M4 purple, M5 orange, M6 cyan, M7 brown.)

Sign-off
--------

eco2-s1 (``vfu_eco2``): 30 checks passed, among them equivalence of the rewired netlist with the resynthesized
revision RTL (``equiv``), the bench on both netlists, and ``frozen`` with every item unchanged (ports, pins, pin
order, outline, clock tree, placement, base layers, and V7, M8, V8, M9), with the figures cells added, removed,
resized and moved 0 and nets rerouted 34, each within its goal. Two checks failed as on every first run of a new
configuration: ``record`` (no row yet) and ``levels`` (the spare tile's own run was not yet recorded as PASS).
eco2-s2 ran it again with ``--record`` and gave SIGNOFF PASS, 31 checks passed, with the same figures:

.. code-block:: text

   SIGNOFF PASS vfu_eco2: 31 passed; not applicable: antenna, faults, record

Setup at SS is +75.5 ps and hold at FF +7.7 ps, as on the spare base, the drop 0.97% and the power at the workload
115.69 mW, 0.0001 mW over the base's. The own checks of release 1.1 pass on the revision (eco2-o1), and so does its
timing-view check (op setup +60.4 ps at SS, result hold +7.6 ps at FF). Through its views on sign-off's parasitics,
result hold at FF falls short as on the base (views-4, ``runs/views-flat.rst``).
