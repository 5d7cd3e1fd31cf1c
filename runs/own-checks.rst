Own checks on the signed-off layouts
====================================

``make own-checks`` ran on the layouts of runs tile-r3 and top-t7 and the sign-off folders of their recording runs
(``build/signoff/vfu_tile`` and ``build/signoff/vfu``). All 70 items passed.

Scan shift
----------

128 random bits were shifted through every chain of the final netlists, with ``scan_en`` high and both clocks at
100 MHz, and came out after exactly the traced chain length, with no wrong or unknown bit. The tile has four chains
of 912 flip-flops. The top's chains 0 to 3 run through the eight tiles (7,296 flip-flops each), chains 4 to 6 hold
1,447, 1,446 and 1,447 of the top's flip-flops on ``clk``, and chain 7 the 69 on ``ring_clk``.

Four-state simulation
---------------------

In the simulator's four-state run of each level's RTL, no control output was unknown after reset: ``res_valid`` of
the tile in 129 cycles, and ``op_ready``, ``smp_ready``, ``res_valid`` and ``res_tag`` of the top in 480 cycles and
``ring_out`` in 43 ring cycles. An earlier run of the same check found ``res_tag`` unknown in 161 of 480 cycles, which
led to the result-port clear of commit eb9e477.

Flat timing
-----------

Each level's final netlist with its extracted parasitics, the tiles by ``read_spef -path``, in OpenSTA:

=====  ======  ===========  ==========  ==================
mode   corner  setup WNS    hold WNS    registers clocked
=====  ======  ===========  ==========  ==================
func   SS      +48.1 ps     +17.0 ps    33,602 of 33,602
shift  SS      +796.0 ps    +17.0 ps    33,602 of 33,602
func   FF      +264.8 ps    +1.7 ps     33,602 of 33,602
shift  FF      +866.6 ps    +1.7 ps     33,602 of 33,602
=====  ======  ===========  ==========  ==================

Flat hold at FF has 1.7 ps left, against 9.2 ps in the top's own sign-off and 8.0 ps in the tile's: the flat session
takes the port budgets' mean clock arrival over the tiles' registers as well, which moves the reference of the input
ports. On the layout of top-t5 this reading was -2.6 ps, from ``scan_in[2]`` and ``op_data`` into the first
registers; on top-t7 it is +1.7 ps. The margin is thin and is listed as a weakness.

Clock arrival at the top
------------------------

==========  ======  ==================  ======
sinks       corner  latency (ps)        skew
==========  ======  ==================  ======
registers   SS      507.2 to 541.6      34.4
SRAMs       SS      506.0 to 528.8      22.8
tile pins   SS      304.4 to 316.7      12.3
registers   FF      316.8 to 337.6      20.8
SRAMs       FF      320.9 to 337.3      16.4
tile pins   FF      196.5 to 208.1      11.6
==========  ======  ==================  ======

With each tile's own insertion (214.6 ps at SS, 121.0 ps at FF), the tiles' registers sit -0.7 to +11.6 ps (SS) and
-7.8 to +3.8 ps (FF) from the mean of the top's registers. The specification sets no skew limit; the check fails only
on a missing figure or an unclocked sink.

The floorplan, cell and bench-figure items repeat the figures of the README's table.
