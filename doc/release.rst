Release 1.7
===========

Release 1.7 of the Wattlebird-VFU hard macro is commit 89a05f7, tagged ``v1.7``. It is release 1.6's derivative
(``vfu_fix``) with four faults of the top's own logic mended: the same outline, pins and LEF, release 1.5's tile as
signed off, and the top laid out again from the mended sources with the derivative's settings. Its sign-off run fix-s2 gave SIGNOFF
PASS, and its own checks passed (fix-o1). Run rel-16, from a fresh clone of this commit with an empty build folder,
built all twelve configurations, with the final DEFs of releases 1.1 to 1.6 as rel-15's and ``vfu_fix``'s as
fix-f4's, and gave SIGNOFF PASS under ``--release`` on the respin's chain: ``vfu_tile_lp``, ``vfu_lp``, ``vfu_wide``
and ``vfu_fix`` (``runs/release-1.rst``), and the own checks of releases 1.5 to 1.7 that it ran passed.

Mends
-----

Each mend is an RTL patch in ``eco/fix`` after the respin's patches, and the bench patch there adds a run of the top
testbench for each. ``make fix-unmended`` applies every patch but one mend and requires the runs named for that mend
to fail; all four did (fix-u1), and with every mend the twelve runs pass on the RTL, on the netlist and under
mutation (fix-s2).

======  ===================================================  ================================================
fault   case in releases 1.1 to 1.6                          mend and test
======  ===================================================  ================================================
P1      After a short stall of ``res_ready`` with beats      A beat that cannot bypass the output SRAMs waits
        flowing, ``res_valid`` is low for a cycle while a    in the held register when no older beat is
        beat is owed, and later beats come one more cycle    stored. ``stall_drain``, case ``d short stalls``:
        late; each such event costs one cycle of port rate.  14 stalls of 1 to 10 cycles, no starved cycle.
P2      When SWAPs run 256 or more vectors ahead of a tile,  A SWAP waits while a tile has fewer than
        the 9-bit fill counts wrap: an op can issue without  ``W - 192`` vectors in the store (hold ``lag``).
        its vectors and return stale data, and from a lead   ``sample_order``, cases ``window 288`` and
        of 448 the sample port stops for good.               ``window 448``.
P3      Both ready outputs are high in the cycle that ends   The ports' enable also takes the synchroniser's
        at the fourth edge sampling ``rst_n`` low, so a      output, so the ready outputs fall at edge 3.
        transfer is taken there and dropped.                 Every core reset of the bench checks edge 4.
P4      A core reset between the snapshot's acknowledge and  The acknowledge follows the request in reset, and
        the ring's copy clears the acknowledge and rewrites  the holding register is loaded only with it.
        the holding register inside the copy's window, with  ``reset_core``, case ``snapshot reset``: eight
        no hold check, so a snapshot can read a value of no  resets 0.4 to 28.4 ns after the write.
        core cycle.
======  ===================================================  ================================================

The release
-----------

* Sources: the respin's patched copy with ``eco/fix`` applied (``make fix-source``); the design description is
  ``designs/vfu_fix.json``. ``PARAM`` still reads ``0x1C``.
* Tiles: ``vfu_tile_lp`` as signed off (final DEF ``995fab3ba300937f...``).
* Layout: the derivative's floorplan, pins, grid and feed points; the LEF equals ``views/vfu_wide/vfu.lef`` byte for
  byte, so the release drops into release 1.6's slot. The spare plan counts 61 clusters (52 grid cells that hold
  registers at the first placement, 9 beside control registers) against 1.6's 54. Final DEF ``26ba446cd5f31b07...`` (fix-f4).
* Figures beside release 1.6's, from their sign-off runs (fix-s2 and wide-s3):

  ==================================  ======================  ======================
  figure                              release 1.6             release 1.7
  ==================================  ======================  ======================
  setup at SS, 943 ps                 +98.8 ps                +77.1 ps
  hold at FF                          +5.4 ps                 +9.5 ps
  output hold at FF (50 ps budget)    +42.2 ps                +42.2 ps
  latency of a FIR's first beat       T + 11                  T + 11
  workload                            64.000 MACs per cycle   64.000 MACs per cycle
  after a 40-cycle stall at T = 8     64.000                  64.000
  ``res_ready`` low 1 cycle in 8      56.004 and 56.008       56.004 and 56.008
  short stalls, starved cycles        3 without the mend      0
  power at the workload               98.723 mW               99.100 mW
  static drop, VDD and VSS            0.86% and 0.72%         0.86% and 0.71%
  ==================================  ======================  ======================

  Every other run of the bench gives the same cycle counts as on release 1.6's sources. In ``stall_drain`` the
  7-of-8 window opens with 6 beats owed instead of 7 and ends with 262 instead of 263: a bubble of P1 before the
  window is gone, and the rates are unchanged.
* Views: ``views/vfu_fix/``. Every synchronous port keeps a positive margin through the views with the 5% derate at
  SS and FF (least: ring input hold +14.8 ps at FF; result setup at SS +32.6 ps), and every port's view is within 1 ps
  of flat timing on sign-off's parasitics (fix-o1; margins by interface in ``doc/integration.rst``).
* Spare cells to release 1.4's plan on the derivative's outline: 61 clusters, 1,098 cells, every register within
  26.74 um of a cluster (fix-o1). SLVT takes 5.1% of the top's cells.

Releases 1.1 to 1.6 are unchanged in their sources, layouts and configurations; the only change that they read is
the comments of the top's constraints. rel-16 rebuilt their eleven final DEFs with rel-15's SHA-256; rel-15 is the
last run that signed them all off.

Verdicts
--------

The verdict line of fix-s2 (``runs/fix.rst``)::

    SIGNOFF PASS vfu_fix: 30 passed; not applicable: frozen, antenna, faults, record

and those of rel-16 under ``--release`` (``runs/release-1.rst``)::

    SIGNOFF PASS vfu_tile_lp: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_lp: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_wide: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_fix: 30 passed; not applicable: lock, frozen, antenna, faults


Known limitations
-----------------

* A SWAP now waits for a tile whose vectors lag the window by more than 192, so a beat at the sample port's head
  that waits for that SWAP, or for an op after it, stops both ports for good while those vectors stand behind it. The
  order rule that a producer must keep is in the interface specification (Sample port).
* The clock tree is the tree builder's, as in release 1.6, not the plan's two trunks.
* The limitations of release 1.6 apply otherwise: the DRC deck samples windows, the SRAM is a black box in LVS with
  a typical-only view, the kit has no antenna rules, and the derivative's floorplan and global placement scripts
  repeat much of the top's own.

Release 1.6
===========

Release 1.6 of the Wattlebird-VFU hard macro is commit e56f120, tagged ``v1.6``. It is a derivative of release 1.5
with a wider outline (``vfu_wide``) for an SoC whose slot is shorter and wider than release 1.1's: the same function
(``PARAM`` reads ``0x1C``), release 1.5's tile as signed off, and the top laid out again in a rectangle of 0.731
width to height. One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder (run
rel-15, 207 minutes) built all eleven configurations of releases 1.1 to 1.6, ran the sign-off command with its
release bars on each and then the own checks of every release. Every configuration gave SIGNOFF PASS, and every own
check passed.

The derivative
--------------

* Sources: the respin's patched copy (``rtl/`` with ``eco/eco1``, ``eco/eco2`` and ``eco/lp``); no RTL change. The
  design description equals the respin's (``make build-wide`` compares them), so the locked benches with release
  1.4's bench patches run on it unchanged (sign-off's bench, gate-level and equivalence checks of ``vfu_wide``).
* Tiles: ``vfu_tile_lp`` as signed off; its final DEF stays ``995fab3ba300937f...``, and the top reads its abstract,
  views and GDS.
* Outline: die 279.558 x 382.590 um, 106,956 um2 against the specification's 107,426 um2, width to height 0.731, 52.0%
  starting utilization; two columns of four tiles (tiles 0 to 3 west, north to south; 4 to 7 east, south to north),
  a west strip of 17 um, a middle channel of 20 um, an east strip of 28 um and row channels of 11.34 um. The spine's
  hop and the west column's results cross the columns in row channels of their own (plan, Derivative with a wider
  outline; ``runs/wide.rst``).
* Timing: top setup +98.8 ps at SS and hold +5.4 ps at FF, output hold at FF +42.2 ps (``ring_out[7]``), with the
  derivative's 50 ps output hold budget on the outputs on ``clk``; flat timing of the top with its tiles passes in both modes. Static drop 0.86% (VDD) and 0.72%
  (VSS) at 35 feed points a rail.
* Power at the workload: 98.723 mW for the macro against the goal of at most 99.5 mW (release 1.5: 98.349 mW); the
  top's own cells take 9.62 mW against 9.25 mW, most of the difference in the clock network (``runs/wide.rst``).
* Spare cells to release 1.4's plan on the new outline: 54 clusters (45 on a grid of 30 x 50 um, 9 beside control
  registers), 972 cells, every register within 28.01 um of a cluster.
* Views: the derivative's own LEF and timing views in ``views/vfu_wide/``; every synchronous port keeps a positive
  margin through the views with the 5% derate at SS and FF (least: ring input hold +13.5 ps at FF), and every port's
  view is within 1 ps of flat timing on sign-off's parasitics (views-7; margins by interface and the pin map in
  ``doc/integration.rst``).

Releases 1.1 to 1.5 are unchanged: rel-15 rebuilt the final DEFs of ``vfu_tile``, ``vfu``, ``vfu_eco1``,
``vfu_tile_1200``, ``vfu_1200``, ``vfu_tile_spare``, ``vfu_spare``, ``vfu_eco2``, ``vfu_tile_lp`` and ``vfu_lp`` with
the same SHA-256 as rel-14 (``9b5e4e134b9dc395...``, ``f6eabdea8ed1476e...``, ``1845042212caf263...``,
``e7d0e202a34c1601...``, ``5796e7b1c551d230...``, ``aa1425028e8f79b4...``, ``b76a2a24dc1dd2bb...``,
``e14ba4143cae6927...``, ``995fab3ba300937f...``, ``2e19d4d886c98d27...``), and the derivative's as wide-f5
(``aef0254e702732ab...``). The shared flow gained a variant's own stage scripts and a tile variant for a top, with
the old behaviour as default.

Verdicts
--------

The verdict lines of rel-15 (``runs/release-1.rst``)::

    SIGNOFF PASS vfu_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 31 passed; not applicable: lock, antenna, faults
    SIGNOFF PASS vfu_tile_1200: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_1200: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_tile_spare: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_spare: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_eco2: 31 passed; not applicable: lock, antenna, faults
    SIGNOFF PASS vfu_tile_lp: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_lp: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_wide: 30 passed; not applicable: lock, frozen, antenna, faults

The lock check is not applicable in a clone that has no copy of the locked files beside it; wide-s3 compared the
locked files and passed it.

Known limitations
-----------------

* It keeps the four faults that release 1.7 mends (Release 1.7, Mends): the result port's cycle with ``res_valid``
  low after a short stall (P1), the sample store's counts that wrap when SWAPs run 256 vectors ahead of a tile (P2),
  a transfer taken and dropped at the fourth edge of a core reset (P3), and a core reset that rewrites the snapshot's
  holding register while the ring copies it (P4).
* The clock tree is the tree builder's: one trunk over the west column with branches into the west strip and the
  middle channel, not the plan's two trunks; the clock arrival check and flat timing pass on it.
* Hold at FF is +5.4 ps at sign-off, on a scan path between two spine stages in the middle channel.
* The derivative's floorplan and global placement scripts (``flow/vfu/floorplan_wide.tcl``,
  ``flow/vfu/gplace_wide.tcl``) repeat much of the top's own (the duplicates check lists 60 and 20 lines); they were
  left so that the released configurations' stage scripts did not change.
* The limitations of release 1.5 apply: the DRC deck samples windows (219 of 1,092 at the derivative's top), the SRAM
  is a black box in LVS with a typical-only view, and the kit has no antenna rules.

Release 1.5
===========

Release 1.5 of the Wattlebird-VFU hard macro is commit 552f879, tagged ``v1.5``. It is a respin of both levels for
power at 943 ps (``vfu_tile_lp``, ``vfu_lp``) with release 1.4's function at metal revision 1, so that ``PARAM`` reads
``0x1C`` and software sees no difference from the metal revision. One ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone with an empty build folder (run rel-14, 197 minutes) built all ten configurations of releases 1.1 to
1.5 in four chains side by side, ran the sign-off command with its release bars on each (the tiles side by side, the
tops one at a time) and then the own checks of every release. Every configuration gave SIGNOFF PASS, and every own
check passed.

The respin
----------

* Sources: ``rtl/`` with ``eco/eco1`` and ``eco/eco2``, then two RTL patches in ``eco/lp``: the register file's load
  word held at 0 outside a load, and each SRAM's clock gated by its chip enable. The locked benches, with release
  1.4's bench patches, pass on the patched copy and on both netlists unchanged (``make lp-function``, in CI).
* Drop-in: outlines, pins, pin order and power grid are 1.1's; both LEFs equal ``views/vfu_tile.lef`` and
  ``views/vfu.lef``, the top uses the respin's tile, and the timing views are ``views/vfu_tile_lp/`` and
  ``views/vfu_lp/``.
* Power at the workload: 8.514 mW a tile against the goal of at most 8.60 mW (-9.1% from 1.4's 9.367 mW) and
  98.349 mW for the macro against at most 109.9 mW (-15.0% from 115.692 mW). The breakdown by group, before and
  after, and each round of measures are in ``runs/power-respin.rst``; the largest savings are the SRAMs' clock power
  (14.37 to 3.49 mW of Liberty power at the top) and the register file's data power (1.05 to 0.19 mW a tile).
* Timing: tile setup +34.6 ps at SS and hold +8.2 ps at FF; top setup +76.2 ps and hold +10.2 ps, output hold at FF
  +57.8 ps with the respin's 50 ps output hold budget. Static drop 0.263% (tile) and 0.80% (top).
* Spare cells to release 1.4's plan: 22 clusters a tile and 35 at the top, every register within 12.58 um of a
  cluster in the tile and 29.75 um at the top; the top's grid clusters stand at the centre of their cells' registers'
  rectangle and are placed again after the last timing-driven placement (plan, Spare cells).
* Views: the view check derates the macro's delay arcs by 5% as an SoC does, and every synchronous port keeps a
  positive margin at SS and FF (least: sample hold +32.6 ps at FF); every port's view is within 1 ps of flat timing on
  sign-off's parasitics (views-6; margins by interface in ``doc/integration.rst``).

Releases 1.1 to 1.4 are unchanged: rel-14 rebuilt the final DEFs of ``vfu_tile``, ``vfu``, ``vfu_eco1``,
``vfu_tile_1200``, ``vfu_1200``, ``vfu_tile_spare``, ``vfu_spare`` and ``vfu_eco2`` with the same SHA-256 as rel-12
(``9b5e4e134b9dc395...``, ``f6eabdea8ed1476e...``, ``1845042212caf263...``, ``e7d0e202a34c1601...``,
``5796e7b1c551d230...``, ``aa1425028e8f79b4...``, ``b76a2a24dc1dd2bb...``, ``e14ba4143cae6927...``), and the respin's
as lp-s5 and lp-s4 (``995fab3ba300937f...``, ``2e19d4d886c98d27...``). The shared flow scripts gained variables for
the respin with the old behaviour as default.

Verdicts
--------

The verdict lines of rel-14 (``runs/release-1.rst``)::

    SIGNOFF PASS vfu_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 31 passed; not applicable: lock, antenna, faults
    SIGNOFF PASS vfu_tile_1200: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_1200: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_tile_spare: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_spare: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_eco2: 31 passed; not applicable: lock, antenna, faults
    SIGNOFF PASS vfu_tile_lp: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_lp: 30 passed; not applicable: lock, frozen, antenna, faults

The lock check is not applicable in a clone that has no copy of the locked files beside it; lp-s5 and lp-s4
compared the respin's locked files and passed it.

Known limitations
-----------------

* It keeps the four faults that release 1.7 mends (Release 1.7, Mends): the result port's cycle with ``res_valid``
  low after a short stall (P1), the sample store's counts that wrap when SWAPs run 256 vectors ahead of a tile (P2),
  a transfer taken and dropped at the fourth edge of a core reset (P3), and a core reset that rewrites the snapshot's
  holding register while the ring copies it (P4).
* Releases 1.1 to 1.4 keep their views and the view check they were signed off with; through the views with the
  SoC's derate on sign-off's parasitics their result outputs fall short of hold at FF by 0.6 to 6.4 ps, listed in
  ``signoff/pending`` with the hold to add in ``doc/integration.rst``.
* The respin's op and sample setup margins through the views at SS (+45.8 and +43.3 ps) are below lp-s3's layout's
  (+97.7 and +69.9 ps): the flow repairs port paths to 50 ps in its own timer, and above that they follow placement.
* The respin's SRAM clock gates make its supply current follow the traffic: with every SRAM accessed in every cycle
  the macro draws up to 2.85 mW more than at the workload (``doc/integration.rst``).
* CI runs the respin's function checks; its layout, sign-off and own checks run only in ``make signoff``.

Release 1.4
===========

Release 1.4 of the Wattlebird-VFU hard macro is commit 5375711, tagged ``v1.4``. It adds a base of both levels at
943 ps with spare cells designed in (``vfu_tile_spare``, ``vfu_spare``), so that a late fix can be made in the metal
and via masks alone, and a metal-only revision of its top (``vfu_eco2``) that uses them. One ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder (run rel-12, 176 minutes) built all eight
configurations in three chains side by side, ran the sign-off command with its release bars on each (the tiles side
by side, the tops one at a time, since three top runs together ran the machine out of memory in rel-11) and then the
own checks of every release. Every configuration gave SIGNOFF PASS, and every own check passed.

The spare base
--------------

* The tile is built from ``rtl/`` and the top from the release 1.2 sources; the function is release 1.2's, and the
  locked testbench passes on both levels unchanged. No RTL was changed.
* Clock and limits are 1.1's: 943 ps, every bar of the specification. The outlines, pins, pin order and power grid are
  1.1's; both LEFs equal ``views/vfu_tile.lef`` and ``views/vfu.lef``, and the top uses the spare tile.
* Spare cells, planned in the plan (Spare cells) and placed by ``flow/common/spare.tcl`` in the ``gplace`` stage:
  clusters of 18 cells (inverters, buffers, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, two scan flip-flops and a
  tie-low and tie-high cell) on a grid over each core and beside the control logic. The tile has 22 clusters (396
  cells, 1.81% of its 21,865 cells), the top 35 (630 cells, 1.87% of its 33,626). Every register lies within 13 um
  (tile) or 35 um (top) of a cluster, and a two-input spare stands 0.29 um from ``op_ready``'s register. The gates'
  inputs are tied and their outputs open, and the spare flip-flops are on the chains and the clock tree of ``clk``.
* Against releases 1.1 and 1.2: the tile's setup at SS goes from +48.1 to +47.5 ps and its hold at FF from +8.0 to
  +5.8 ps; the top's setup from +85.4 to +75.5 ps, hold +7.7 ps; power 9.37 mW a tile and 115.7 mW at the top
  (+0.2%); SLVT 2.0% and 2.3% (``runs/spare-base.rst``).

The metal revision
------------------

* The change, specified in the interface (Op port under pause, Ring): ``op_ready`` is low from the cycle after the
  first one in which the core sees ``CTRL.pause`` until the cycle after the last one, and ``PARAM`` bits 7:4 read the
  metal revision, 1. Its RTL, bench and case changes are patches in ``eco/eco2``, applied after ``eco/eco1`` to a
  copy (``make eco2-source``); the bench's new scenarios are folded into its twelve runs.
* ``flow/vfu/eco2.tcl`` rewires 14 spare gates on the spare top's final database, found by query: an AND2 beside
  ``op_ready`` gates the op buffer's enable with ``~pause``, and twelve gates and an OR2 beside the ring node add the
  revision to ``ring_out[4]``'s next state. No cell is added, removed, resized or moved, the fill is kept, and 34 nets
  are routed again, changing M1 to M7 and V1 to V6 on them; V7, M8, V8 and M9 are held (``runs/eco2.rst``).
* ``signoff/vfu_eco2.toml`` freezes ports, pins, pin order, outline, clock tree, placement, base layers and those four
  layers, bounds cells added, removed, resized and moved at 0 and nets rerouted at 34, and proves the rewired netlist
  against the resynthesized revision RTL. Setup +75.5 ps at SS and hold +7.7 ps at FF, as on the base; the new paths
  into ``op_ready`` have +294.1 ps of setup.

Releases 1.1 to 1.3 are unchanged: ``make signoff`` rebuilds the final DEFs of ``vfu_tile``, ``vfu``, ``vfu_eco1``,
``vfu_tile_1200`` and ``vfu_1200`` with the same SHA-256 as rel-10
(``9b5e4e134b9dc395...``, ``f6eabdea8ed1476e...``, ``1845042212caf263...``, ``e7d0e202a34c1601...`` and
``5796e7b1c551d230...``). The spare base's and the revision's final DEFs (``aa1425028e8f79b4...``,
``b76a2a24dc1dd2bb...``, ``e14ba4143cae6927...``) were the same in rel-11 and rel-12, and their rebuilt LEFs and
Liberty views equal the committed ones (``[[rebuilt]]``). The flow's scripts gained the variant and the spare stage
with the old behaviour as default.

Verdicts
--------

The verdict lines of rel-12 (``runs/release-1.rst``)::

    SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS vfu_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_tile_spare: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_spare: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_eco2: 32 passed; not applicable: antenna, faults

Known limitations
-----------------

* It keeps the four faults that release 1.7 mends (Release 1.7, Mends): the result port's cycle with ``res_valid``
  low after a short stall (P1), the sample store's counts that wrap when SWAPs run 256 vectors ahead of a tile (P2),
  a transfer taken and dropped at the fourth edge of a core reset (P3), and a core reset that rewrites the snapshot's
  holding register while the ring copies it (P4).
* Through the timing views on sign-off's parasitics, result hold at FF falls short by up to 6.4 ps at 36 outputs of
  the spare base and of the revision (views-4), as by up to 1.9 ps in the earlier releases; the views' clock-to-output
  arcs carry no derate. It stands in ``signoff/pending`` as a miss (``runs/views-flat.rst``).
* Only the grid's layers are held by the revision: M1 to M7 change on the 34 rerouted nets, since the router does not
  keep a rerouted net's old wires.
* The spare top's worst setup (+75.5 ps, in the sample store) is 10 ps below 1.2's, and its view check's result hold
  (+7.6 ps at FF) 5 ps below 1.1's.
* The spares' bounds are measured on this layout only; a register of the top may stand up to 35 um from a cluster.
* CI adds the revision's function checks; the spare builds, the revision's layout and their sign-off run only in
  ``make signoff``.

Release 1.3
===========

Release 1.3 of the Wattlebird-VFU hard macro is commit ab8f8bb, tagged ``v1.3``. It adds a 1.2 GHz speed grade of
the macro: both levels implemented again from RTL with release 1.2's function and closed at 833 ps, as a drop-in
replacement for the 1.1 and 1.2 top. One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty
build folder (run rel-10, 119 minutes) built the 1.1 levels, the release 1.2 ECO and the grade's two
levels, wrote the views of all three releases, ran the sign-off command with its release bars on all five
configurations and then the project's own checks of each release. Every configuration gave SIGNOFF PASS, and every
own check of the three releases passed.

The grade
---------

* Core clock ``clk`` at 833 ps at SS, 0.63 V, 100 C, with 5% OCV, 28 ps of setup and 8 ps of hold uncertainty, hold
  at FF; scan shift and ``ring_clk`` stay at 100 MHz. Every other target of the specification holds as for 1.1, the
  port budgets included, in absolute time.
* The tile is built from ``rtl/`` and the top from the release 1.2 sources (``eco/eco1`` applied to a copy), so the
  grade has release 1.2's function. No RTL was changed for it.
* The constraints are 1.1's with the functional period in one variable, ``core_period``, which the grade's build
  sets to 833 ps from ``VFU_CLOCK_PERIOD_PS``; no exception was added.
* The grade keeps the 1.1 floorplans. Its top LEF equals ``views/vfu.lef`` and its tile LEF ``views/vfu_tile.lef``
  byte for byte; the tile's outline, place in the column and pins are unchanged.
* The closure started from a trial at 833 ps (grade-t1) whose path classes were built from every 1.1 endpoint under
  110 ps of slack (grade-c1, ``runs/grade-trial.rst``), and took one round at the top, grade-r1
  (``runs/grade-closure.rst``): its repairs aim at 40 ps of setup, and hold repair may not take a setup path below
  40 ps, so that the port paths keep the room that the timing views need (``flow/vfu/settings_1200.tcl``). The tile
  needed none after its trial. The grade review's findings G1 to G4 are each covered by a run
  (``doc/design_review.rst``).
* ``signoff/vfu_tile_1200.toml`` and ``signoff/vfu_1200.toml`` include the levels' locked limits, give ``clk`` 833 ps
  in their design descriptions, hold the LEFs and the grade's committed timing views equal to the built ones, and
  bound each level's power at the workload to 10% over its 833 ps scaling of 1.1's.

Releases 1.1 and 1.2 are unchanged: ``make signoff`` rebuilds their final DEFs byte for byte (the same SHA-256 as a
build of e0a9de1, the commit of release 1.2, run rel8-b), and their timing views, LEFs, netlists and parasitics equal
those of e0a9de1. Their GDS files differ only in the date records, and their delivered functional constraints now set
the period in the variable (943 ps) where 1.2 wrote the number.

Verdicts
--------

=============  ==========================================================================================
configuration  verdict of ``signoff run --release`` (rel-10)
=============  ==========================================================================================
vfu_tile       SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
vfu            SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
vfu_eco1       SIGNOFF PASS vfu_eco1: 32 passed; not applicable: antenna, faults
vfu_tile_1200  SIGNOFF PASS vfu_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
vfu_1200       SIGNOFF PASS vfu_1200: 31 passed; not applicable: frozen, antenna, faults
=============  ==========================================================================================

``vfu`` is the release 1.1 top and ``vfu_eco1`` the release 1.2 top, both rebuilt unchanged; ``vfu_tile_1200`` and
``vfu_1200`` are the grade.

Figures of the grade
--------------------

From the whole sign-off runs grade-s3 and grade-s4, to whose recorded figures rel-10's record check held its own, and
the own checks of grade-o1 and rel-10:

==================================  ===============================  ===============================
figure                              vfu_tile_1200                    vfu_1200
==================================  ===============================  ===============================
setup at SS, 833 ps, 5% OCV         +41.8 ps                         +35.2 ps
hold at FF                          +6.5 ps                          +6.8 ps
flat setup at SS, hold at FF        --                               +41.9 ps, +3.9 ps
views inside SoC registers          --                               result setup +8.4 ps at SS,
                                                                     ring hold +13.3 ps at FF
static drop                         0.297% (limit 0.6%)              1.19% (limit 2.4%)
DRC, LVS                            clean                            clean
power at the workload, TT           10.63 mW (1.1: 9.34 mW)          128.65 mW (1.1: 115.4 mW)
supply current, each rail           15.2 mA (1.1: 13.3 mA)           183.8 mA (1.1: 164.9 mA)
SLVT share of cells                 1.8%                             9.9%
cells (routed, without fill)        21,642                           32,670
throughput, latency                 8 MACs per cycle, T + 7          64 MACs per cycle, T + 11
==================================  ===============================  ===============================

The worst paths at 833 ps are the tile multiplier's final adder (lane 7, ``partial_carry[6]`` to ``product[30]``)
and, at the top, ``smp_valid`` into the sample buffer's head gate, with ``res_ready`` into the result buffer at
+35.3 ps (``runs/worst-paths-1200.rst``).

Views
-----

The grade delivers its own timing views, GDS, netlists and parasitics, and 1.1's LEFs (``doc/integration.rst``,
Views of the 1.2 GHz grade). The committed timing views are ``views/vfu_1200/`` and ``views/vfu_tile_1200/``;
``make grade-views`` writes every view into ``build/views/vfu_1200/vfu/`` and ``build/views/vfu_tile_1200/vfu_tile/``.

Known limitations
-----------------

* It keeps the four faults that release 1.7 mends (Release 1.7, Mends): the result port's cycle with ``res_valid``
  low after a short stall (P1), the sample store's counts that wrap when SWAPs run 256 vectors ahead of a tile (P2),
  a transfer taken and dropped at the fourth edge of a core reset (P3), and a core reset that rewrites the snapshot's
  holding register while the ring copies it (P4).

Those of release 1.2 stand for the grade too. In addition:

* The grade's margins are thinner than 1.1's: flat hold at FF is +3.9 ps inside the tile column (1.1: +7.7 ps), and
  the timing-view check passes result setup with +8.4 ps and sample setup with +14.2 ps at SS (1.1: +53.2 ps on its
  worst port).
* The views' margins against sign-off's own parasitics (``runs/views-flat.rst``) were measured on 1.1 only at the
  release. Measured since on the grade (views-2), every synchronous input keeps a positive margin, but result hold at
  FF falls short by 0.6 ps at ``res_data[90]``, because the views' clock-to-output arcs carry no derate. Releases 1.1
  and 1.2 fall short the same way, by 1.9 ps and 1.8 ps (views-3). This is a miss of the timing views
  (``doc/integration.rst``, Timing view check).
* The grade takes 11.5% more power and supply current than 1.1 at the workload (``doc/integration.rst``, Power).

Release 1.2
===========

Release 1.2 of the Wattlebird-VFU hard macro is commit e0a9de1, tagged ``v1.2``. It adds the filler beat to the
sample port as a functional ECO on the final database of the release 1.1 top. One ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder (run rel-8, 65 minutes) rebuilt both
1.1 levels, applied the ECO to the top's final database, wrote the views of both releases, ran the sign-off command
with its release bars on ``vfu_tile``, ``vfu`` and ``vfu_eco1`` and then the project's own checks of both releases.
Every level gave SIGNOFF PASS, and every own check of both releases passed. rel-9, a plain ``make signoff`` from a
fresh clone of 08c2030 (72 minutes), rebuilt the same three layouts and passed again, with the ECO's timing-view
check among its own checks (``runs/release-1.rst``).

The change
----------

A sample-port beat tagged 15 is a filler: it is accepted, takes the head of the port for one cycle and is dropped
with no effect. In release 1.1 it was an illegal tag, counted in ``ERRORS``. Tags 9 to 14 stay illegal and counted
(``doc/interface.rst``, Sample port). The rate at which the port accepts beats and the ring registers are unchanged.
The output buffer's assertions also wait for a reset to have acted, which changes no gate.

The RTL, model and testbench of 1.1 stay in the repository as they are, and ``make`` still rebuilds the 1.1 databases
of both levels unchanged. The change is held as patches in ``eco/eco1``, applied to a copy under ``build/``. The
patched top is synthesized by the project's synthesis script, and ``flow/vfu/eco1.tcl`` patches the 1.1 top's final
database to that netlist with ``flow/common/functional_patch.py``, placing on fill and routing incrementally: two
gates added, one removed, nine nets rerouted, no repair (``runs/eco1.rst``). The model has 346 tests on the release
1.2 sources, and the twelve runs of the top bench carry the filler scenarios.

Verdicts
--------

=========  ==========================================================================================
level      verdict of ``signoff run --release`` (rel-8)
=========  ==========================================================================================
vfu_tile   SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
vfu        SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
vfu_eco1   SIGNOFF PASS vfu_eco1: 32 passed; not applicable: antenna, faults
=========  ==========================================================================================

``vfu`` is the release 1.1 top, rebuilt unchanged, and ``vfu_eco1`` the release 1.2 top. The ECO's configuration
includes the top's locked limits, and its frozen check held ports, pins, pin order, outline, clock tree and placement
to the 1.1 top's final DEF.

Figures of the release
----------------------

From rel-8's sign-off run of ``vfu_eco1`` and its own checks:

==================================  ===============================  ===============================
figure                              vfu (1.1)                        vfu_eco1 (1.2)
==================================  ===============================  ===============================
setup at SS, 943 ps, 5% OCV         +85.3 ps                         +85.4 ps
hold at FF                          +7.7 ps                          +7.7 ps
flat setup at SS, hold at FF        +48.1 ps, +7.7 ps                +48.1 ps, +7.7 ps
static drop                         0.99% (limit 2.4%)               0.99% (limit 2.4%)
DRC, LVS                            clean                            clean
power at the workload, TT           115.4 mW                         115.4 mW
throughput, latency                 64 MACs per cycle, T + 11        64 MACs per cycle, T + 11
cells added, removed, resized       --                               2, 1, 0
cells moved, nets rerouted          --                               0, 9
==================================  ===============================  ===============================

The ECO's goals bound the frozen figures by the patch's own estimate (at most 2 added, 1 removed, none resized or
moved, 9 nets rerouted), and every one was met exactly.

Views
-----

Release 1.2 delivers the tile's views and the top's LEF of release 1.1 (the ECO's LEF equals 1.1's byte for byte),
and the top's new timing views, GDS, netlists, parasitics and constraints from ``make eco1-views``
(``doc/integration.rst``, Views of release 1.2). The committed timing views of 1.2 are ``views/vfu_eco1/``; those in
``views/vfu_*.lib`` stay release 1.1's.

Known limitations
-----------------

* It keeps the four faults that release 1.7 mends (Release 1.7, Mends): the result port's cycle with ``res_valid``
  low after a short stall (P1), the sample store's counts that wrap when SWAPs run 256 vectors ahead of a tile (P2),
  a transfer taken and dropped at the fourth edge of a core reset (P3), and a core reset that rewrites the snapshot's
  holding register while the ring copies it (P4).

Those of release 1.1 stand, but for the random-start assertion: an RTL run of release 1.1 from a random start can trip
the output buffer's assertion before the reset acts, and release 1.2's RTL gates the assertions on a reset having
acted (``eco/eco1/01a-rtl-assertion-reset.patch``). The 1.1 RTL in ``rtl/`` keeps it, and netlists carry no
assertions, so gate simulation is not affected. The timing-view check was not among the own checks of rel-8; run
afterwards on rel-8's build (``make check-views-eco1``) and in rel-9, it passed with 1.1's figures (op setup +53.2 ps
at SS, result hold +12.7 ps at FF). The other margins of ``doc/integration.rst`` were measured on 1.1 only at the
release; the margins against sign-off's own parasitics, measured since (views-3), are 1.1's within 0.1 ps, result hold
at FF falling short by 1.8 ps. The bench's filler scenarios start after a core reset, not from power-on, and the bench
does not check the cycle at which a LOADC writes a word behind fillers or how many beats the port takes behind a
stopped head.

Release 1.1
===========

Release 1.1 of the Wattlebird-VFU hard macro is commit c147dea, tagged ``v1.1``. It is the first signed-off release:
one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder (run rel-6, 95
minutes) built both levels to GDS through the eco stage, wrote the hand-off views, ran the sign-off command with its
release bars on both levels and then the project's own checks, every one of which passed.

The design was first signed off at commit 450f297 by run rel-5, a ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone with an empty build folder (96 minutes). It built both levels to GDS through the eco stage, wrote the
hand-off views, ran the sign-off command on each level and then the own checks: SIGNOFF PASS on both levels, and every
own check passed. rel-7, a plain ``make signoff`` of 3ccb540 with the timing-view check's new flat part, rebuilt the
same layouts and gave SIGNOFF PASS on both levels with every own check passing again (105 minutes,
``runs/release-1.rst``).

Changes from 1.0
----------------

* The top's tile clock pins have no buffer of their own any more, and the top's input ports get a second hold repair
  with their earliest arrival 8 ps earlier (7c6711c). The top's timing views now pass the timing-view check, which
  failed four items in 1.0, and flat hold at FF is +7.7 ps in both modes (``runs/flat-hold.rst``).
* The committed timing views of the top were regenerated (450f297); its LEF and the tile's views are unchanged.
* CI runs the sign-off command's mutant check in a run of its own (f6c8839).

The RTL and the tile's layout are those of 1.0.

Verdicts
--------

=========  ==========================================================================================
level      verdict of ``signoff run --release`` (rel-6)
=========  ==========================================================================================
vfu_tile   SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
vfu        SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
=========  ==========================================================================================

Figures of the release
----------------------

From the whole sign-off runs of rel-5 (``runs/release-1.rst``), whose final DEFs rel-6 rebuilt byte for byte
(final DEFs equal), and the own checks of rel-6:

==================================  ==============================  ==============================
figure                              vfu_tile                        vfu
==================================  ==============================  ==============================
setup at SS, 943 ps, 5% OCV         +48.1 ps                        +85.3 ps
hold at FF                          +8.0 ps                         +7.7 ps
flat hold at FF, both modes         --                              +7.7 ps
views inside SoC registers          --                              op setup +53.2 ps at SS,
                                                                    result hold +12.7 ps at FF
static drop                         0.256% (limit 0.6%)             0.99% (limit 2.4%)
DRC, LVS                            clean                           clean
throughput, top bench workload      8 MACs per cycle                64 MACs per cycle
latency                             T + 7 (at most T + 8)           T + 11 (at most T + 14)
die                                 105.084 x 53.460 um             169.452 x 633.960 um
power at the workload, TT           9.34 mW                         115.4 mW
==================================  ==============================  ==============================

The views delivered are those listed under release 1.0, built from the layouts of 1.1 by ``make views``.

Known limitations
-----------------

* It keeps the four faults that release 1.7 mends (Release 1.7, Mends): the result port's cycle with ``res_valid``
  low after a short stall (P1), the sample store's counts that wrap when SWAPs run 256 vectors ahead of a tile (P2),
  a transfer taken and dropped at the fourth edge of a core reset (P3), and a core reset that rewrites the snapshot's
  holding register while the ring copies it (P4).

Those of release 1.0 below stand, with these figures renewed: the views' hold arcs at the input ports read a median of
36.8 ps (FF) looser than the sign-off run of the same layout, and output hold through the views reads 54.7 ps tighter
(rel-5, ``doc/integration.rst``). The top's input ports carry 8 ps of hold repair beyond its other paths, which took
13 ps of the sample port's setup margin at SS (+95.4 ps). The sign-off command's mutant check once failed to start its
first bench while the coverage check built beside it ("Text file busy"), in the CI run of bd0ae6f. CI now runs it in a
sign-off run of its own, while ``make signoff`` still runs every check of a level together, so a repeat there would
show as an error of that check, not as a pass. Measured since on rel-10's build of the same layouts (views-3), result
hold at FF through the views falls short by up to 1.9 ps at 24 outputs, with the specification's derate on sign-off's
parasitics, because the views' clock-to-output arcs carry no derate (``doc/integration.rst``, Timing view check).

Release 1.0
===========

Release 1.0 of the Wattlebird-VFU hard macro is commit d477a96, tagged ``v1.0``. Its layouts were built from a fresh
clone with an empty build folder by one ``make signoff SIGNOFF_FLAGS=--release`` (run rel-4), which ran the sign-off
command with its release bars on both levels and then the project's own checks.

Verdicts
--------

=========  ==========================================================================================
level      verdict of ``signoff run --release`` (rel-4)
=========  ==========================================================================================
vfu_tile   SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
vfu        SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
=========  ==========================================================================================

Own checks were run on the identical layouts of rel-2: every item passed but the four of the timing-view check
(``runs/own-checks.rst``), so the release is not signed off. rel-4's own checks, the last step of its ``make signoff``, gave the same
result.

Views delivered
---------------

``make views`` writes the views of both levels into ``build/views/vfu/`` and ``build/views/vfu_tile/``:

* GDS, with the kit's cells and the tiles merged under the top's routed layout,
* LEF abstract, also committed as ``views/vfu.lef`` and ``views/vfu_tile.lef``,
* Liberty timing views at slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C), each
  written in a session of its own and committed under ``views/``,
* the final netlist with and without the physical-only cells,
* SPEF at each corner,
* the SDC of the functional and the shift mode, as delivered.

``doc/integration.rst`` describes each view, what it rests on and what it leaves out, and how the macro is placed,
powered, clocked, tested and timed.

Figures of the release
----------------------

The figures are those of the whole sign-off runs of the same layouts (``runs/release-1.rst``):

==================================  ==============================  ==============================
figure                              vfu_tile                        vfu
==================================  ==============================  ==============================
setup at SS, 943 ps, 5% OCV         +48.1 ps                        +37.8 ps
hold at FF                          +8.0 ps                         +8.3 ps
flat hold at FF, both modes         --                              +8.0 ps
static drop                         0.256% (limit 0.6%)             1.06% (limit 2.4%)
DRC, LVS                            clean                           clean
throughput, top bench workload      8 MACs per cycle                64 MACs per cycle
latency                             T + 7 (at most T + 8)           T + 11 (at most T + 14)
die                                 105.084 x 53.460 um             169.452 x 633.960 um
power at the workload, TT           9.34 mW                         115.5 mW
==================================  ==============================  ==============================

Known limitations
-----------------

* It keeps the four faults that release 1.7 mends (Release 1.7, Mends): the result port's cycle with ``res_valid``
  low after a short stall (P1), the sample store's counts that wrap when SWAPs run 256 vectors ahead of a tile (P2),
  a transfer taken and dropped at the fourth edge of a core reset (P3), and a core reset that rewrites the snapshot's
  holding register while the ring copies it (P4).
* The sign-off command's DRC deck checks the ASAP7 rules on sampled windows of 10 um, 36 or a fifth of them, whichever
  is more, so DRC is clean on those windows only.
* The kit has no SRAM layout or transistor netlist. LVS takes each 256x128 SRAM as a black box by its LEF pins, and the
  integrator's LVS needs the SRAM's own views.
* The SRAM has a typical-only timing view, which every corner derates by 10%. Paths that touch the SRAMs are
  estimates.
* The timing views come from ``write_timing_model``. Their hold arcs at the ports read 29 ps (median, FF) looser than
  the sign-off run of the same layout, so the SoC keeps that margin at the macro's pins or times them flat
  (``doc/integration.rst``).
* The views keep setup and hold arcs on the asynchronous resets, which the SoC excludes.
* The kit has no antenna rules, so antennas are not judged.
* The tile holds 17,635 cells at synthesis, far below the 27,000 that were first estimated. It is neither padded nor
  cut.

Targets across releases 1.1 to 1.4
-----------------------------------

The targets of releases 1.1 to 1.4 against their signed-off figures, as the README gave them until release 1.5.
The 1.1 figures come from rel-5 unless they name another run; every later figure names its run, and rel-10 (1.1
to 1.3) and rel-12 (1.1 to 1.4) repeated each one from a fresh clone (``runs/release-1.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1 at 943 ps (rel-5)
     - 1.2 GHz grade at 833 ps
     - spare base (vfu_tile_spare, vfu_spare)
     - metal ECO (vfu_eco2)
     - source
   * - core clock, tile
     - 943 ps (grade 833 ps) at SS, 5% OCV
     - setup +48.1 ps at SS, hold +8.0 ps at FF
     - setup +41.8 ps, hold +6.5 ps (grade-s3)
     - setup +47.5 ps, hold +5.8 ps (spare-s1)
     - --
     - sign-off
   * - core clock, top
     - 943 ps (grade 833 ps) at SS, 5% OCV
     - setup +85.3 ps at SS, hold +7.7 ps at FF
     - setup +35.2 ps, hold +6.8 ps (grade-s4)
     - setup +75.5 ps, hold +7.7 ps (spare-s3)
     - setup +75.5 ps, hold +7.7 ps (eco2-s2)
     - sign-off
   * - flat timing, whole macro
     - --
     - setup +48.1 ps at SS, hold +7.7 ps at FF in both modes
     - setup +41.9 ps, hold +3.9 ps in both modes (grade-o1)
     - setup +47.5 ps, hold +7.7 ps in both modes (spare-o1)
     - the same (eco2-o1)
     - own checks
   * - top's views inside SoC registers
     - --
     - op setup +53.2 ps at SS, result hold +12.7 ps at FF
     - result setup +8.4 ps at SS, ring hold +13.3 ps at FF (grade-o1)
     - op setup +60.7 ps at SS, result hold +7.6 ps at FF (spare-o1)
     - op setup +60.4 ps, result hold +7.6 ps (eco2-o1)
     - own checks (``make check-views``, ``make check-views-1200``)
   * - the same on sign-off's parasitics
     - --
     - result hold -1.9 ps at FF, a miss (views-3)
     - result hold -0.6 ps at FF, a miss (views-2)
     - result hold -6.4 ps at FF, a miss (views-4)
     - the same, a miss (views-4)
     - ``make views-flat``
   * - throughput
     - 64 MACs per cycle
     - 64.000 (top bench ``workload``); after a 40-cycle stall 64.000
     - 64 (grade-s4)
     - 64 (spare-s3)
     - 64 (eco2-s2)
     - sign-off bench check
   * - rate with ``res_ready`` low one cycle in eight
     - the port's acceptance rate
     - 56.004 MACs per cycle (56.0 accepted)
     - 56.004 (grade-s4)
     - 56.004 (spare-s3)
     - 56.004 (eco2-s2)
     - top bench ``stall_drain``
   * - latency, top
     - at most T + 14
     - T + 11
     - T + 11 (grade-s4)
     - T + 11 (spare-s3)
     - T + 11 (eco2-s2)
     - top bench ``workload``
   * - latency, tile
     - at most T + 8
     - T + 7
     - T + 7 (grade-s3)
     - T + 7 (spare-s1)
     - --
     - tile bench ``workload``
   * - tile outline
     - about 2:1, 52%; die at most 5,618.0 um2
     - die 105.084 x 53.460 um (5,617.8 um2), core 102.924 x 51.300 um, 52.2%
     - the same; LEF equal to 1.1's (grade-s3)
     - the same; LEF equal to 1.1's (spare-s1)
     - --
     - sign-off goal
   * - top outline
     - about 1:4, 52%; die at most 107,426.0 um2
     - die 169.452 x 633.960 um (107,425.8 um2), core 165.132 x 629.640 um (1:3.81), 52.1%
     - the same; LEF equal to 1.1's (grade-s4)
     - the same; LEF equal to 1.1's (spare-s3)
     - the same; LEF equal to 1.1's (eco2-s2)
     - sign-off goal
   * - tile channels
     - at most 12 um
     - 11.34 um
     - 11.34 um (grade-o1)
     - 11.34 um (spare-o1)
     - 11.34 um (eco2-o1)
     - own checks
   * - SLVT share
     - at most 28% of cells
     - tile 1.8%, top 3.3%
     - tile 1.8%, top 9.9% (grade-o1)
     - tile 2.0%, top 2.3% (spare-o1)
     - the same (eco2-o1)
     - own checks
   * - register file
     - 90% of flops gated, box within 30% of the tile
     - 100% gated, 25.2%, 3.0 um from the multipliers
     - 100% gated, 25.2%, 5.8 um (grade-o1)
     - 100% gated, 25.2%, 3.0 um (spare-o1)
     - --
     - own checks
   * - cells
     - about 27,000 per tile
     - 17,635 at synthesis (E = 12)
     - 17,643 at synthesis, 21,642 routed (grade-s3)
     - 17,635 at synthesis, 21,865 routed and 396 spares (spare-s1)
     - --
     - ``runs/tile-entries.rst``
   * - spare cells
     - --
     - --
     - --
     - tile 396 (1.81%), top 630 (1.87%); registers at most 12.1 and 31.2 um from a cluster, bounds 13 and 35 um (spare-o1)
     - 14 of the top's 630 rewired (eco2-3)
     - own checks
   * - static IR drop
     - 2.4% top, 0.6% tile
     - top 0.99%, tile 0.256%
     - top 1.19%, tile 0.297% (grade-s4, grade-s3)
     - top 0.97%, tile 0.265% (spare-s3, spare-s1)
     - top 0.97% (eco2-s2)
     - sign-off
   * - DRC, LVS
     - clean
     - clean at both levels (DRC on the command's sampled windows)
     - clean at both levels (grade-s3, grade-s4)
     - clean at both levels (spare-s1, spare-s3)
     - clean (eco2-s2)
     - sign-off
   * - power, workload
     - --
     - top 115.4 mW (107.2 mW in tiles and SRAMs), tile 9.34 mW
     - top 128.65 mW (183.8 mA a rail at 0.70 V), tile 10.63 mW (grade-s4, grade-s3)
     - top 115.7 mW, tile 9.37 mW (spare-s3, spare-s1)
     - top 115.7 mW (eco2-s2)
     - sign-off
   * - release 1.2 top (``vfu_eco1``)
     - 943 ps at SS, 5% OCV, same limits
     - setup +85.4 ps at SS, hold +7.7 ps at FF, drop 0.99%, 115.4 mW, DRC and LVS clean (rel-8)
     - --
     - --
     - --
     - sign-off
   * - release 1.2 ECO
     - frozen ports, pins, outline, clock tree, placement
     - 2 cells added, 1 removed, 0 resized, 0 moved, 9 nets rerouted, each within its goal (rel-8)
     - --
     - --
     - --
     - sign-off frozen check and goals
   * - metal-only ECO
     - frozen ports, pins, outline, clock tree, placement, base layers
     - --
     - --
     - --
     - 0 cells added, removed, resized or moved, 34 nets rerouted, V7, M8, V8 and M9 unchanged (eco2-s2)
     - sign-off frozen check and goals
