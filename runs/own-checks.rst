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
