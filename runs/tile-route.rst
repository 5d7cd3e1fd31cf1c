Tile clock tree, routing and the first whole sign-off
=====================================================

Runs tile-r1 and tile-r2 took the placed tile of tile-p6 through the clock tree, hold and setup repair at SS and FF,
global and detailed routing on M2 to M6, fill and the merged GDS, then ran the whole sign-off command on it.

Clock tree and hold
-------------------

The tree has 603 buffers, 5 to 7 levels deep, a BUFx16f root and BUFx4 to BUFx12f leaves, with clock wires estimated
on M5. Sign-off measured 214.6 ps of mean latency at SS and 39.1 ps of skew. Hold repair added 2,098 buffers after
the tree and 309 after global routing, nearly all on scan hops from one flip-flop's QN to the next one's SI, where
the chain passes between leaves of the tree; they cost 5.1% of the cell area. Hold keeps a 10 ps margin inside the
tile on top of the 8 ps uncertainty, because flat timing of the top adds a few ps inside a block.

Routing
-------

Global routing with a 0.25 adjustment on M2 to M6 began with 1,343 tracks of overflow and ended at 0 after three
extra rounds; the tightest cell (103%) lies at the register file's east edge, where the read ports fan out into the
window. Usage by layer::

    M2 21.4%   M3 28.9%   M4 43.3%   M5 21%   M6 44%

Detailed routing started with 2,793 violations and ended with 0 after five rounds, on 123,440 um of wire and
232,933 vias.

Timing after extraction
-----------------------

The worst paths are the ones placement already showed, with the accumulate first::

    slack  depth  cells   wires
     42.9   25    754.6   11.1   u_sequencer.bank_hold[0] -> g_lane[6].u_accumulator.g_bank[1].value[39]
     45.6   28    758.0    3.2   g_lane[1].u_multiplier.partial_carry[6] -> g_lane[1].u_multiplier.product[30]

Sign-off
--------

The first whole run (tile-r1) failed two checks::

    structure  22 unread inputs not listed under [[allow]]: op_data[10], op_data[11], ... and 17 more
    record     runs/signoff.csv has no row for vfu_tile

The unread inputs are the op fields that only the top uses (``cbase``, and the load fields ``lcount``, ``lentry`` and
``lvec``), since the tile's own loads arrive on ``smp_*``. They are listed under ``[[allow]]`` in
``signoff/vfu_tile.toml`` with that reason. The second run (tile-r2) passed every check but ``record``, which needs
one run with ``--record`` and the file committed.

======================  ==============  ==========
figure                  tile-r2         limit
======================  ==============  ==========
setup, SS               +48.1 ps        0
hold, FF                +8.0 ps         0
hold, TT / SS           +12.2 / +21.3   0
port skew               24.1 ps         47.2 ps
clock slew, TT          23.0 ps         60 ps
static drop VDD / VSS   0.256 / 0.227%  0.6%
DRC                     0               0
LVS, routing            clean           clean
power, TT, workload     9.34 mW         --
======================  ==============  ==========

The DRC deck ran on 36 of the die's 66 windows, as the command samples them; a second draw (``--seed 2``) was also
clean. Its 18,282 markers in ten rules that stock blocks break too are not judged. The kit has no antenna rules, so
the antenna check does not apply.

A third whole run (tile-r3) on the same layout, with ``--record``, wrote the main figures into ``runs/signoff.csv``
and gave SIGNOFF PASS for ``vfu_tile``: 27 checks passed, and frozen, macros, antenna, rebuilt, levels, faults and
record had nothing to judge.
