Power respin: vfu_tile_lp and vfu_lp
====================================

Release 1.5 builds both levels again at 943 ps with release 1.4's function at metal revision 1, for less power at
the workload (plan, Power respin). This record gives the breakdown of the spare base, each round of measures, and
the respin's sign-off runs. The runs used the working tree that 95a31b5 to 89b63a9 and the commits after them
recorded; every figure names its run.

Breakdown of the spare base
---------------------------

``scripts/power_breakdown.py`` (``make lp-breakdown``) runs one OpenROAD timer session on a sign-off folder: the
final database that sign-off exported, its TT parasitics, its port loads, its workload activity and, at the top, the
macro views that its power check read. It takes each leaf instance's power. The clock network is every buffer,
inverter and clock gate reached from the clock ports before a register or a macro, and its wires are the switching
power of those cells' outputs. Each register's clock-pin share is its internal power with every other pin held at
its level, taken in the same session after the first pass. The other groups are by instance name, and their data
power leaves out the registers' clock-pin share and the leakage, which has a group of its own. At the top each tile
counts with its own sign-off run's power and each SRAM with the specification's 3.5 mW beside its Liberty power, as
sign-off counts them. The script fails where the groups' total is more than 2% from sign-off's ``power_mw``.

The spare tile's breakdown (run base-bd, on a sign-off run of the power check alone, ``--only power``, of the spare
tile as rel-12 built it, final DEF ``aa1425028e8f79b4...``): total 9.367 mW against sign-off's 9.3673 mW, 0.00%.

=========================================  ======  =====
group                                      mW      share
=========================================  ======  =====
clock network (buffers, gates and wires)   1.401   15.0%
register clock pins                        1.490   15.9%
register file                              1.053   11.2%
window network                             0.138   1.5%
multipliers (with the coefficient's        2.771   29.6%
Booth encoder)
accumulators                               0.820   8.7%
round and saturate                         0.360   3.8%
tap sequencer                              0.033   0.4%
result and move registers                  0.006   0.1%
port buffers                               0.346   3.7%
hold buffers                               0.222   2.4%
repair buffers (slew, load, rebuffering)   0.638   6.8%
spare cells                                0.000   0.0%
other logic                                0.059   0.6%
leakage                                    0.030   0.3%
=========================================  ======  =====

The tile bench drives new data on ``smp_data`` and ``op_data`` in the cycles without a valid beat: each bit of
``smp_data`` switches 0.50 times a cycle (5.33e8 transitions a second) while ``smp_valid`` is high in 6.2% of the
cycles. The register file's 1,536 flip-flops are gated per entry, so their clock pins draw 0.010 mW, but their data
power is 0.45 mW and the entries' write multiplexers 0.61 mW: each change of ``smp_data`` reaches twelve entries.
Of the 652 clock buffers (3,692 sinks), 559 are leaves, most of which drive four to eight sinks; the tree builder
aimed its leaves at 32.6 ps (LPN-0154), which bound them below the 24 sinks that the cluster size allowed.

The spare top's breakdown (base-bd, on ``--only power`` of the spare top as rel-12 built it, final DEF
``b76a2a24dc1dd2bb...``, with each tile at 9.367 mW): total 115.692 mW, equal to rel-12's sign-off figure for
``vfu_spare`` (115.692 mW, ``runs/signoff.csv``).

==========================================  ======  =====
group                                       mW      share
==========================================  ======  =====
tiles (8 x 9.367)                           74.938  64.8%
SRAMs, Liberty power without leakage        14.371  12.4%
SRAMs, the specification's 3.5 mW each      17.500  15.1%
clock network (buffers, gates and wires)    2.381   2.1%
register clock pins                         2.119   1.8%
spine                                       0.682   0.6%
feeders                                     0.081   0.1%
collector and output buffer                 0.045   0.0%
op port, issue, ring, snapshot and resets   0.013   0.0%
port buffers                                0.008   0.0%
hold buffers                                0.514   0.4%
repair buffers                              1.917   1.7%
other logic                                 0.424   0.4%
leakage (0.645 mW of it the SRAMs')         0.701   0.6%
==========================================  ======  =====

The SRAMs' Liberty power is almost all the clock pin's internal energy, 1.345 pJ an edge, 2.85 mW a macro at
1.06 GHz whether or not it is enabled. In the workload the output SRAMs are never enabled, since results bypass
an empty output buffer, the input SRAMs are enabled in 12.6% of the cycles and the coefficient SRAM in 93.6%.

That sign-off run counted the tiles at 0 mW (``power_mw`` 40.754, no whole tile run beside it), and the script
failed on it as it must: ``FAIL  total 115.692 mW against sign-off's power_mw 40.754 mW (+183.88 %, at most 2 %)``.
A first version read the kit's SRAM view instead of the one that sign-off's power check writes, and left the nets
behind the SRAMs' read data without activity (1.03 mW short of sign-off's instance table); the script now reads
sign-off's macro views.

Rounds
------

Each round was judged on the power check alone (``signoff run ... --only power``) of the built layout, with the
flow's own placement and clock-tree figures beside it.

==========  ======  =========================================================  ========  ========  ===========
run         level   change                                                     setup     hold      power
                                                                               (route)   (route)   (sign-off)
==========  ======  =========================================================  ========  ========  ===========
base-bd     tile    the spare base as rel-12 built it                          +47.5     +5.8      9.367 mW
lp-a        tile    clock leaves at up to 40 sinks, 20 um, a 50 ps aim;        +51.0     +9.0      9.338 mW
                    sizing down on spare slack (taken back by the repair)
lp-b        tile    and the register file's load word held at 0 outside a      +30.3     +8.4      8.514 mW
                    load (``eco/lp/02-rtl-load-isolation.patch``)
lp-d        tile    and placement at a density of 0.72                         --        --        stopped
lp-a        top     each SRAM's clock gated by its chip enable                 +31.3     +7.6      30.223 mW
                    (``eco/lp/01-rtl-sram-clock-gate.patch``), on lp-a's tile                       without tiles
==========  ======  =========================================================  ========  ========  ===========

Setup and hold in ps from the flow's extraction after routing; base-bd's are the sign-off figures of spare-s1.

Tile groups before and after, in mW:

=========================================  =======  =====  =====
group                                      base-bd  lp-a   lp-b
=========================================  =======  =====  =====
clock network (buffers, gates and wires)   1.401    1.301  1.339
register clock pins                        1.490    1.500  1.489
register file                              1.053    1.052  0.192
window network                             0.138    0.135  0.147
multipliers                                2.771    2.786  2.773
accumulators                               0.820    0.818  0.818
round and saturate                         0.360    0.360  0.358
tap sequencer                              0.033    0.033  0.035
port buffers                               0.346    0.346  0.260
hold buffers                               0.222    0.276  0.323
repair buffers                             0.638    0.636  0.689
other logic, result registers, spares      0.065    0.064  0.059
leakage                                    0.030    0.029  0.031
total                                      9.367    9.338  8.514
=========================================  =======  =====  =====

lp-a. The clock tree was expected to give 0.2 to 0.3 mW. It built 377 buffers in place of 652, with a skew of
29.2 ps against 53.7 ps, and the aim set by ``set_max_transition -clock_path`` reached 38.5 ps, the tree builder's
bound of twice the libraries' pace (LPN-0154). The clock network fell by only 0.10 mW: the leaves' wires and the
registers' clock pins, not the buffers' own power, carry most of it, and the larger leaves took larger buffers (69
``BUFx16f`` against 61). The register clock pins rose by 0.01 mW with the slower edge, and the hold buffers by
0.05 mW. Of lp-a's 2,339 hold buffers, 2,064 lead into ``SI`` pins (1,621 at the pin, 443 in chains), and these
switch with the data of the flip-flop before them in the functional workload. The power recovery (``repair_timing -recover_power 100``) was taken back by the repair, "it saved
no area, or it cost slack" (RSZ-9930), and was dropped from the flow.

lp-b. The load word is held at 0 outside a load. The register file fell from 1.05 to 0.19 mW and the port buffers by
0.09 mW, since their nets now end at 128 AND gates in place of twelve entries' multiplexers. Setup after routing fell
from +51.0 to +30.3 ps, the AND gate being on the path from ``smp_data`` into the entries.

lp-d. A placement density of 0.72 against 0.65, for shorter wires on the busy nets, stopped in ``gplace``: the
first placement left one grid cell of the spare plan without a register, and the stage found 21 clusters against
the plan's 22. It was not pursued.

lp-a, top. The SRAM gates were expected to take 6 to 10 mW. Sign-off's power check of lp-a's top, which counted the
tiles at 0, gave 30.223 mW against the spare top's 40.754 mW on the same terms: the five gates took 10.5 mW.

Measures not taken, with the reason from the breakdown: the multipliers and accumulators (3.6 mW) do the work that
every result needs, every cycle, in the sustained workload. The tap sequencer's 167 always-clocked registers draw
0.22 mW at their clock pins, but a gate on them would be enabled in nearly every cycle of a stream of ops, and a
gate on its field registers by a comparison of their data would add control whose mutants no test can catch. The
hold buffers on the scan paths are what the shift mode needs at FF.

The top's rounds
----------------

The top was built four more times after lp-a, each on the tile of lp-b (whose layout lp-s1 and lp-s2 signed off):

* Builds between lp-a and lp-b (not kept as runs) clocked the input SRAMs 137 to 195 ps before the mean register
  arrival: the chains that hang each SRAM on the register tree (plan, Clocks) took the gate's delay for that of their
  stages and swung between too many and too few buffers. The gate now stands at the chain's end beside the SRAM's
  pin, and the chain aims at the mean arrival less the delay that the gate showed; the SRAM pins then came within
  -32.2 to +6.0 ps of the mean register arrival at FF. The spare stage stopped twice, with 39 and 42 clusters against
  the plan's 35: the base's rule gives a cluster to each grid cell that holds registers at the first placement, and
  the respin's first placements left registers in up to seven more cells. The respin keeps 27 grid clusters, in the
  cells that hold the most registers (``spare_grid_clusters``), so that count, mix and control clusters are the base's.
* lp-b. The views, on an output hold budget of 65 ps at the result port alone, were within 1 ps of flat timing on
  sign-off's parasitics at every port but five scan ports of tile 0, and ``op_ready`` and ``smp_ready`` fell short of
  hold at FF through them by 3.9 and 20.3 ps (view check with the 5% derate). The budget now covers every output on
  ``clk`` at 50 ps (plan, Output hold budget), and the tile's abstract is written from the same OpenROAD extraction
  as its views.
* lp-c. Sign-off (28 passed) failed electrical, 345.6 ps of slew against 320 ps on ``scan_en``'s net into the fourth
  spine stage where the flow's timer left 10.5 ps in hand, and levels, since the tile's GDS had been written again
  after its sign-off run (the GDS carries its write time). views-flat found every arc within 1 ps, but ``res_ready``'s
  input setup at SS fell short by 3.5 ps through the views (an SoC launching up to 41 ps later than sign-off's
  reference register) and ``scan_out[1]`` to ``scan_out[3]``'s hold at FF by 1.2 to 2.4 ps. Power 30.49 mW without
  the tiles.
* lp-d. The port paths aim at 50 ps of setup and hold repair keeps setup above 50 ps (``setup_margin``,
  ``hold_setup_floor``), the budget covers the scan outputs, and the eco repairs slew with 15% of each limit in hand
  (``eco_slew_margin``; it found nothing to change on lp-d: the least slew slack in the flow's timer was 10.6 ps).
  Setup after the eco +86.5 ps at SS, hold +7.6 ps at FF. lp-se (``--only slack,electrical``) and lp-s3 passed.
* lp-e. The spare check of lp-o1 failed on lp-d at the top (below), and lp-e chose the 27 grid cells by the farthest
  register in place of the register count. The placed layout had 25 registers beyond the 35 um bound (max 38.50 um)
  against lp-d's 8 (max 38.69 um), and the change was taken back without routing.

Sign-off of the respin
----------------------

lp-s2, ``signoff run signoff/vfu_tile_lp.toml -j 4 --record`` on the tile of lp-b as rebuilt from b20cecf's
sources (final DEF ``995fab3ba300937f...``, the same as lp-b's):

.. code-block:: text

   goals | power_mw | 8.5136 (at most 8.6)
   slack | setup/func/SS | 0.034611 ns (at least 0), g_lane[5].u_multiplier.low_carry$_DFF_P_/QN to g_lane[5].u_multiplier.product[31]$_DFF_P_/D
   slack | hold/func/FF | 0.00818 ns (at least 0), u_register_file.g_entry[10].value[15]$_DFF_P_/QN to u_register_file.g_entry[3].value[15]$_DFF_P_/SI
   ir | drop/VSS | 0.263 % (at most 0.6), 1.84 mV at clkbuf_leaf_15_clk (36.774, 25.92)
   clocks | port_skew/func/SS/clk | 0.026085 ns (at most 0.04715)
   SIGNOFF PASS vfu_tile_lp: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

lp-s3, ``signoff run signoff/vfu_lp.toml -j 8 --record`` on lp-d (final DEF ``57102488c388f852...``), 28 minutes:

.. code-block:: text

   goals | power_mw | 98.584 (at most 109.9)
   slack | setup/func/SS | 0.086313 ns (at least 0), res_ready to u_result_buffer.skid_data[102]$_DFFE_PP_/D
   slack | hold/func/FF | 0.00796 ns (at least 0), u_spine_1.beat_tile_out[0]$_DFF_P_/QN to u_spine_1.coef_out[46]$_DFF_P_/SI
   slack | output_hold/func/FF | 0.067862 ns (at least 0), u_result_buffer.out_data[106]$_DFFE_PP_/QN to res_data[106]
   electrical | slew/func/SS | 0 pins over; worst u_in_ram_0.u_gate.u_cell/GCLK 0.3106 ns (at most 0.32)
   ir | drop/VDD | 0.83071 % (at most 2.4), 5.81 mV at rebuffer2385 (20.736, 345.33)
   SIGNOFF PASS vfu_lp: 30 passed; not applicable: frozen, antenna, faults, record

Breakdown of the respin
-----------------------

lp-s2's tile (label lp-s1 in the script's output, on lp-s2's folder) gives the same groups as lp-b's, 8.514 mW
against sign-off's 8.514 mW (+0.00%). lp-s3's top, with each tile at 8.514 mW: 98.584 mW against sign-off's
98.584 mW (+0.00%).

==========================================  =======  =======  =======
group                                       base-bd  lp-s3    lp-s4
==========================================  =======  =======  =======
tiles                                       74.938   68.108   68.108
SRAMs, Liberty power without leakage        14.371   3.489    3.487
SRAMs, the specification's 3.5 mW each      17.500   17.500   17.500
clock network (buffers, gates and wires)    2.381    2.863    2.657
register clock pins                         2.119    2.119    2.118
spine                                       0.682    0.693    0.688
feeders                                     0.081    0.080    0.080
collector and output buffer                 0.045    0.043    0.042
op port, issue, ring, snapshot and resets   0.013    0.012    0.012
port buffers                                0.008    0.008    0.008
hold buffers                                0.514    0.561    0.491
repair buffers                              1.917    1.945    2.036
other logic                                 0.424    0.449    0.419
leakage                                     0.701    0.712    0.702
total                                       115.692  98.584   98.349
==========================================  =======  =======  =======

The SRAMs' clock gates took 10.9 mW of Liberty power and added 0.48 mW to the clock network (the five gates and the
SRAM chains' buffers). Against the goals: the tile 8.514 mW against at most 8.60 (-9.1% from 9.367), the macro
98.58 mW against at most 109.9 (-14.8% from 115.69).

The lp-s4 column (run lp-bd) is the top after lp-f (below), which placed the spare grid clusters again, from
lp-s4's folder with lp-s5's tile (8.514 mW, the same groups as lp-s2's): 98.349 mW against sign-off's 98.349 mW
(-0.00%). Its clock network is 0.21 mW below lp-s3's and its repair buffers 0.09 mW above; the other groups are
within 0.07 mW.

Own checks of the respin (lp-o1)
--------------------------------

``make own-checks-lp`` on lp-s2's and lp-s3's builds (8 minutes): scan shift, four-state, floorplan and cell targets
(SLVT, channels, the register file), flat timing of the top with its tiles in both modes, clock arrival and the
view check with the 5% delay derate passed (``own-checks-lp: all passed``), and so did views-flat (views-5: every
synchronous port's view within 1 ps of flat timing on sign-off's parasitics, ``doc/integration.rst`` gives the
margins). The spare check passed on the tile's placed and final layouts and failed on the top's:

.. code-block:: text

   FAIL  register distance  4551 registers, max 38.69 um (u_spine_0.coef_out[47]$_DFF_P_ to cluster 14), mean 11.18 um, bound 35 um; 8 beyond it
   check_spares: 1 failed

on the placed layout, with 9 beyond the bound on the final one. The 27 grid clusters kept in the cells with the most
registers leave the spine's first stage, beside the coefficient SRAM, more than 35 um from a cluster. This is open:
the plan's count (35 clusters) and its distance bound cannot both be kept by choosing among the grid cells, and
lp-e's other choice was worse. lp-f (below) then found the cause and closed it.

The respin tile's final layout, drawn from lp-b's final DEF by ``make LEVEL=vfu_tile VARIANT=lp STAGE=final picture``
and scaled down: ``runs/vfu_tile_lp_final.png``. The respin top's, from lp-f's final DEF by ``make LEVEL=vfu
VARIANT=lp STAGE=final picture``, scaled to 160 pixels wide: ``runs/vfu_lp_final.png``.

Spare distance at the top (lp-f)
--------------------------------

The spare report of lp-d's placement (``reports/spare_cells.txt``, which since lp-f also gives each grid cluster's
registers and aim) put cluster 14, the cluster of grid cell (8, 3), at the mean of that cell's 98 registers at the
first timing-driven placement, all of them then at y 446 to 452 um among the ring node's registers. The last
timing-driven placement, after the chains are stitched, moved four of the spine's first stage's coefficient
registers (``u_spine_0.coef_out[40,47,57,58]``) about 33 um south to y 416 um at x 130 um, 36 to 39 um from every
cluster. The cell count was not the cause: with the mean as centre, every choice of 27 to 32 grid cells, computed on
lp-d's placed registers, left the same four beyond 35 um, and with the centre of each cell's rectangle none.

lp-f (``flow/common/spare.tcl`` at 6370929, ``flow/vfu/settings_lp.tcl``): each grid cluster stands at the centre of
the rectangle around its cell's registers (``spare_grid_centre extent``), which leaves no register of the cell
further than the cell's half-diagonal, 30 um, and is placed again at that centre of its cell's registers after the
last timing-driven placement (``spare_grid_reseat 1``), as the clusters of the single registers already were. The
count stays 35 (27 grid and 8 control clusters). The defaults keep the mean and one placement, so the bases rebuild
unchanged: ``vfu_tile_spare`` and ``vfu_spare`` built with the new script gave final DEFs ``aa1425028e8f79b4...``
and ``b76a2a24dc1dd2bb...``, as recorded. Cluster 14 moved to an aim of (115.4, 433.7) um.

=====================================  ========================  =====================
figure                                 lp-d                      lp-f
=====================================  ========================  =====================
spare check, register distance, place  max 38.69 um, 8 beyond     max 29.75 um, pass
spare check, register distance, final  9 beyond                  max 29.75 um, pass
flow setup at SS after the eco         +86.5 ps                  +78.6 ps
flow hold at FF after the eco          +7.6 ps                   +9.7 ps
final DEF                              ``57102488c388f852``      ``2e19d4d886c98d27``
=====================================  ========================  =====================

The flow's worst setup paths after routing are the op buffer's read pointer into issue and the spine (78.6 ps) and
``res_ready`` into the result buffer (80.5 ps); the flow repairs port paths to 50 ps in its own timer, and above
that their slack follows placement. The tile is unchanged (final DEF ``995fab3ba300937f...``).

Sign-off after lp-f
-------------------

lp-s5, ``signoff run signoff/vfu_tile_lp.toml -j 4 --record`` on the tile as built from 39b4302's sources on this
machine (final DEF ``995fab3ba300937f...``, the same as lp-s2's): SIGNOFF PASS, 28 passed, the same figures as
lp-s2's (``runs/signoff.csv`` unchanged).

lp-s4, ``signoff run signoff/vfu_lp.toml -j 8 --record`` on lp-f (b822551's views), 24 minutes:

.. code-block:: text

   goals | power_mw | 98.349 (at most 109.9)
   slack | setup/func/SS | 0.076176 ns (at least 0), smp_valid to u_sample_buffer.u_head_gate.u_cell/ENA
   slack | hold/func/FF | 0.010198 ns (at least 0), u_spine_0.beat_data_out[49]$_DFF_P_/QN to u_spine_0.beat_data_out[63]$_DFF_P_/SI
   slack | output_hold/func/FF | 0.057781 ns (at least 0), u_sample_buffer.in_ready$_DFF_P_/QN to smp_ready
   electrical | slew/func/SS | 0 pins over; worst u_in_ram_0.u_gate.u_cell/GCLK 0.3098 ns (at most 0.32)
   clocks | port_skew/func/SS/clk | 0.010117 ns (at most 0.04715), u_spine_5.coef_valid_out$_DFF_P_/CLK at 0.5667, mean 0.5566; 0 of 639 port registers over
   ir | drop/VDD | 0.75614 % (at most 2.4), 5.29 mV at clkbuf_2_0_0_clk (20.52, 419.85)
   ir | drop/VSS | 0.80186 % (at most 2.4), 5.61 mV at clock_buffer_u_in_ram_0_u_macro_0 (20.52, 420.66)
   SIGNOFF PASS vfu_lp: 30 passed; not applicable: frozen, antenna, faults, record

Own checks after lp-f (lp-o2)
-----------------------------

``make own-checks-lp`` on lp-s5's and lp-s4's builds (9 minutes): ``own-checks-lp: all passed`` (scan shift,
four-state, floorplan and cell targets, flat timing of the top with its tiles in both modes, clock arrival, the view
check with the 5% delay derate), ``check-spares: all passed`` on both levels' placed and final layouts (the top's
register distance at most 29.75 um, the tile's 12.58 um against 13), and ``check_views_signoff: all passed``
(views-6: every synchronous port's view within 1 ps of flat timing on sign-off's parasitics; the most optimistic
differences are 0.2 ps, and the largest difference, 4.9 ps on ``res_ready``'s hold at SS, is pessimistic).

The view check's margins moved with the layout: op setup at SS from +97.7 ps (views-5) to +45.8 ps and sample setup
from +69.9 to +43.3 ps, where sign-off's own setup on those ports reads 79.3 and 76.2 ps, while result hold at FF
rose from +27.2 to +55.8 ps. Every synchronous port stays positive at SS and FF; ``doc/integration.rst`` gives the
table.

Release run
-----------

rel-14 (``runs/release-1.rst``), ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 552f879 with an empty
build folder, rebuilt the respin to lp-s5's and lp-f's final DEFs and gave SIGNOFF PASS on ``vfu_tile_lp`` and
``vfu_lp`` with lp-s5's and lp-s4's figures, beside the eight configurations of releases 1.1 to 1.4; every own check
of the respin passed (SLVT 2.2% in the tile and 2.5% at the top). 552f879 is tagged ``v1.5``.
