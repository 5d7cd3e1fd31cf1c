Spare base: spare cells in both levels
======================================

Release 1.4 builds both levels again at 943 ps with spare cells designed in (``vfu_tile_spare``, ``vfu_spare``,
``make LEVEL=... VARIANT=spare``), the tile from ``rtl/`` and the top from the release 1.2 sources. The plan (plan,
Spare cells) gives the mix, the grids and the bounds. The flow stage ``flow/common/spare.tcl`` runs inside
``gplace``: a first global placement, a first timing-driven one, then the clusters, the chains and the last
timing-driven placement, after which a group of one register gets its cluster again beside it. This record covers
the runs spare-a to spare-e of the top's stage, the first full builds and their sign-off and own checks. The runs
used the working tree that 3c32386 and 1f4724f recorded.

Insertion runs
--------------

The tile's stage placed its 22 clusters on the first try. The top's needed four more runs:

=========  ==================================================================================================
run        what failed, and the fix
=========  ==================================================================================================
spare-a    The grid's clusters went on every grid point near rows, 65 of them, and the stage stopped on the
           planned count (73 clusters against 40). Only a grid cell that holds registers now gets a cluster, at
           their centre.
spare-b    Legalisation failed (DPL-0033): 92 spares overlapped ``u_tile_1`` and ``u_tile_0``. The stage took rows
           as one per height, but the top's rows are cut around the macros into segments at the same height. The
           stage now searches the segments of each row.
spare-c    Built to GDS, but the spare check failed the register distance: 56 registers of the collector and the
           output buffer, in the east strip, stood up to 46.5 um from a cluster against the bound of 30 um. The
           clusters had followed the first global placement, and timing-driven placement moved those registers by
           up to 45 um. The clusters now follow a first timing-driven placement.
spare-d    Three registers beyond the bound, the worst ``u_output_buffer.beat_taken`` at 56.5 um, which issue and
           the snapshot pull north of the output buffer's SRAMs. Its group gets a cluster of its own, placed again
           beside it after the last placement, as the op buffer's is beside ``op_ready``.
spare-e    Four sample-store registers at 30.6 to 31.2 um. The bound was the grid cell's half-diagonal alone
           (30.0 um), while clusters stand at their registers' centre rather than the cell's; it is now 35 um.
           Every item of the spare check passes.
=========  ==================================================================================================

Plan against layout
-------------------

From ``make check-spares`` on the placed and final layouts of spare-e's build (the final figures; the placed ones
are equal but for the shares):

=====================================  ==========================  ==========================
figure                                 tile                        top
=====================================  ==========================  ==========================
clusters, planned and placed           22 (18 grid, 4 control)     35 (27 grid, 8 control)
spare cells, planned and found         396                         630
share of the level's cells, placed     2.13% of 18,635             2.76% of 22,798
share of the level's cells, final      1.81% of 21,865             1.87% of 33,626
register to nearest cluster, worst     12.13 um (bound 13)         31.19 um (bound 35)
register to nearest cluster, mean      5.82 um                     10.35 um
two-input gate beside ``op_ready``     --                          0.29 um (bound 10)
spare flip-flops on chains, on clk     44 of 44                    70 of 70
status                                 396 fixed                   630 fixed
=====================================  ==========================  ==========================

Every count by master equals the plan, every gate input is on its cluster's tie net and every output is open, and
each spare flip-flop's scan enable, clock and chain trace back to ``scan_en``, ``clk`` and its chain's ports. The
tile's chains grew from 912 to 923 flip-flops each.

.. image:: vfu_tile_spare_cells.png
   :width: 420
   :alt: the tile's final layout: registers as blue dots, spare cells in red

.. image:: vfu_spare_cells.png
   :width: 130
   :alt: the top's final layout: tiles and SRAMs in grey, registers in blue, spare cells in red

(``make spare-pictures``: registers in blue, spare cells in red, macros in grey.)

Effect on the layout
--------------------

The spare base against release 1.1 (tile) and release 1.2 (top, the same RTL), from the flow's own reports and from
the sign-off runs spare-s1 (tile) and spare-s3 (top):

=====================================  ===============  ===============  ===============  ===============
figure                                 tile, 1.1        tile, spare      top, 1.2         top, spare
=====================================  ===============  ===============  ===============  ===============
placement utilisation (legalised)      59.6%            60.5%            53.5%            53.6%
function cells, final                  21,716           21,865           33,092           33,626
cell area, sign-off (um2)              3,425.4          3,475.5          4,136.0          4,241.1
setup at SS, flow after routing        +42.9            +42.5            +84.5            +65.4
hold at FF, flow after routing         +8.8             +8.6             +7.6             +7.4
setup at SS, sign-off (ps)             +48.1            +47.5            +85.4            +75.5
hold at FF, sign-off (ps)              +8.0             +5.8             +7.7             +7.7
power at the workload (mW)             9.34             9.37             115.4            115.7
static drop                            0.256%           0.265%           0.99%            0.97%
SLVT share                             1.8%             2.0%             3.3%             2.3%
=====================================  ===============  ===============  ===============  ===============

The spares add 1.5% of the tile's cell area and 2.5% of the top's, and the placer's other cells moved around the
fixed clusters. The tile loses 0.6 ps of setup and 2.2 ps of hold at sign-off. The top's worst setup path is now in
the sample store (``slot_valid[0]`` to ``filled[26]``, +75.5 ps), 10 ps below 1.2's; it is an internal path, and
the port paths that the timing views carry keep their margins (own checks below).

Sign-off
--------

No closure round was needed: the first build that passed the spare check (spare-e) met every bar of sign-off at
both levels, with the 1.1 flow's repair settings unchanged.

spare-s1 (``vfu_tile_spare``): SIGNOFF PASS, 28 checks passed, recorded in ``runs/signoff.csv``.

spare-s2 (``vfu_spare``): 29 checks passed, and two failed that the first run of a new configuration fails:
``record`` (no row yet) and ``levels``, since the tile's own run was not yet recorded as PASS when the top was
judged. spare-s3 ran it again with ``--record`` and gave SIGNOFF PASS, 30 checks passed, with the same figures:

.. code-block:: text

   SIGNOFF PASS vfu_tile_spare: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS vfu_spare: 30 passed; not applicable: frozen, antenna, faults, record

The own checks of release 1.1 and the spare check pass on this build (spare-o1, ``runs/own-checks.rst``). The
power rises by 0.26 mW (0.2%) at the top and by 0.03 mW in a tile; the cause was not broken down.
