Wattlebird-VFU plan
===================

Wattlebird-VFU is the FIR window-and-tap unit of one vector DSP core, built as an ASAP7 hard macro that closes at
943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with 5% on-chip variation. Eight identical tiles, each a hardened partition,
sit in one column. The top holds the op and sample feeders, five 256x128 single-port SRAMs, the spine that carries
ops, coefficients and load beats down the column, the result collector and the control ring. What is seen at the
ports and registers is in the interface specification (``doc/interface.rst``); this document covers how it is built.

The tap sequencer follows the older reprogrammable SIMD filter engine described in the reference document on that
engine (sections 3 and 4.1). There, each basic computing element holds its coefficients in registers beside an 8-bit
pipelined multiplier and a 24-bit accumulating adder, and the repeat register RD1 reissues one command a counted
number of times without loop overhead. Here one op likewise runs ``T`` multiply-accumulates, the coefficients stream
beside the datapath, and the 40-bit accumulators are wider than the 32-bit products.

Levels and names
----------------

=================  =========================================================================
item               name
=================  =========================================================================
levels             ``vfu`` (top), ``vfu_tile`` (tile)
clocks             ``clk`` (core), ``ring_clk`` (ring)
resets             ``rst_n``, ``ring_rst_n`` (active low)
modes              ``func``, ``shift``
tile instances     ``u_tile_0`` (north) to ``u_tile_7`` (south)
SRAM               ``fakeram_256x128`` behind ``vfu_sram_256x128``
clock gate         ICG cell behind ``vfu_clock_gate``
synchroniser       ``vfu_sync``
=================  =========================================================================

Op timing
---------

Cycle 0 is the cycle in which an op is accepted at the west port. Without contention:

=====  ==================================================================================
cycle  event
=====  ==================================================================================
0      op accepted into the op buffer
1      issue checks the holds, writes spine stage 0, starts the coefficient read of tap 0
2      op at tile 0's pins (tile cycle 0)
3      coefficient of tap 0 at tile 0's pins (tile cycle 1)
T+9    tile 0's result at its east pins (tile cycle T+7)
T+10   collector register
T+11   output stage, first beat on the result port
=====  ==================================================================================

Tile ``k`` runs ``k`` cycles behind tile 0, so its beat follows in cycle ``T + 11 + k``. The bound is ``T + 14``, so
three cycles are spare for an extra spine register if placement needs one.

Tile (``vfu_tile``)
-------------------

=================  ===============================================================================================
unit               content
=================  ===============================================================================================
register file      E entries of 128 bits in flip-flops, read ports A and B (window pair) and C (MOVE), write
                   ports W0 (load) and W1 (write-back); one clock gate per entry, enabled by a write to that entry
window network     joins A and B into 16 elements and selects the eight at offset 0 to 8
multipliers        eight 16x16 signed, two stages: partial products and compression, then the final adder
accumulators       two banks of eight 40-bit registers; bank select and clear sit inside the one-cycle add
convert            per lane: arithmetic shift right 0 to 31 with the rounding bit, then round half up and
                   saturate into the result register
tap sequencer      op register, tap counter, pair, offset, bank state, write-back timing
=================  ===============================================================================================

Pipeline in tile cycles (op at the west pins in cycle 0):

============  =====================================================================================
cycle         stage
============  =====================================================================================
0             op at the pins, captured into the op register
1 + j         sequencer presents tap ``j``: entry numbers of the pair and the offset, from registers;
              coefficient ``j`` at the pins, captured
2 + j         read ports A and B, window, into the operand register
3 + j         partial products and compression
4 + j         final adder into the product register
5 + j         accumulate (first tap of a ``clear`` op: the product alone)
T + 5         shift of the drained bank
T + 6         round and saturate into the result register
T + 7         result at the east pins, write-back W1
============  =====================================================================================

The read path (entry select, 16-element window, operand register) is the longest path of the tile. It has one cycle,
no multicycle exception and no added stage, because the latency bound leaves none. Entry numbers and the offset
therefore come straight from sequencer flip-flops, decoded one cycle early into one-hot selects.

The sequencer takes the next op in the cycle after the last tap is presented, so ops follow with no bubble. With two
banks, an op that clears starts in the bank that is not being drained.

Top (``vfu``)
-------------

=================  ===============================================================================================
unit               content
=================  ===============================================================================================
op buffer          two-entry skid buffer at the west edge, ``op_ready`` from a flip-flop
issue              decode, the holds of the interface specification, op counters for the ring
coefficient read   one coefficient-SRAM read per tap cycle of an issued FIR, address rule of the FIR section
sample store       two SRAMs holding 64 vectors per tile, with a write buffer in front
feeder             reads the sample store for the load beats of issued ops
spine              eight stages beside the tiles' west edges: op, coefficient slices of its own and later
                   tiles, one load beat (tile, entry, vector), the core reset and the done bit
collector          registered OR of the eight tiles' registered results, tag from the valid bits
output buffer      two SRAMs as a 512-entry FIFO with a bypass to the output stage
result port        two-entry skid buffer at the east edge
ring node          byte-serial node on ``ring_clk`` with the register map of the interface specification
crossings          ``vfu_sync`` two-flop synchronisers; toggle request and acknowledge for the counter snapshot
resets             one synchroniser each; the core reset is held for 12 cycles and piped down the spine
=================  ===============================================================================================

Issue keeps small counters instead of scoreboards. An op issued in cycle ``I`` reaches tile ``t`` in cycle
``I + 1 + t``. Load ``i`` for tile ``t`` is in spine stage 0 in cycle ``I + 11 + 8i + t``, so it lands at the tile in
its cycle ``10 + 8i + t``. The holds therefore reduce to:

* load in flight: at issue, entry ``e`` targeted by load ``i`` gets a countdown of ``16 + 8i``. A later op waits
  while any entry it reads has a count above 0 (its earliest read in tile 7 is 2 cycles after arrival).
* write-back: at issue of a ``drain`` op with ``wb`` below E, entry ``wb`` gets a countdown of ``T + 6``.
* load slot: an op with loads waits until the previous op's ``8 * lcount`` beats have left issue.
* result slot: issue keeps the cycle at which the last result op's first beat reaches the collector (``I + T + 9``
  for a FIR, ``I + 6`` for a MOVE) and waits until the new op's is at least 8 cycles later.
* result credit: a 10-bit counter, less 8 at issue of a result op, plus 1 at each beat taken at the result port.
* write after load: a ``drain`` op whose ``wb`` entry still counts down from an earlier load waits, so that the
  write-back lands last.
* swap: each half of the window (32 positions) keeps a countdown of ``8 + 8 * lcount`` from the issue of the last op
  that loads from it; a SWAP waits until the half it frees reaches 0.
* lag: the sample store keeps each tile's count of written vectors less the window's start in 9 signed bits, and a
  SWAP waits while a count, less a SWAP still on its way to it, is below -192. The counts then stay above -225, where
  without the hold they would wrap at a lag of 256 vectors and read a tile far behind the window as one far ahead of
  it.
* tile busy: the next FIR or MOVE waits ``T`` cycles after a FIR, and a LOADC waits the same count for the last
  coefficient read.

Sample store. Vector ``n`` of tile ``t`` lies in SRAM ``(n + t) mod 2`` at word ``32t + (n mod 64) div 2``. The
feeder reads tiles 0 to 7 of one vector on successive cycles, and the port usually writes the same way, so reads and
writes alternate between the SRAMs except at vector boundaries. The feeder always wins an SRAM. Port writes wait in
a four-entry buffer, and each SRAM that the feeder does not read in a cycle takes the oldest vector waiting for it
(both SRAMs when the feeder is idle). A vector also waits for any older vector of its own tile, so each tile's
vectors are written, and counted as accepted for the sample hold, in order. Drained strictly in order, the buffer
would lose a write at every vector boundary where the port and the feeder meet on one SRAM, which held the port to
57 MACs per cycle at ``T = 8``; filled by halves, as first planned, the store would drop to half rate.

Output buffer. Every result beat, bypassed or stored, takes the next stream position. Bit 0 of the position gives
the beat's SRAM and the bits above its word, so successive beats alternate between the two SRAMs (256 beats each),
and the low three bits give the tag of a stored beat. A read wins its SRAM. A collector beat that meets a read there
waits one cycle in a pending register and is written in the next cycle, when the read and the next collector beat
both use the other SRAM. When the FIFO is empty and the result port has room, a beat bypasses the SRAMs. A beat
that finds no older beat stored but the port's two entries full waits in the held register, which otherwise holds
read data for the port: through an SRAM it would reach the port two cycles later (written, read, pushed), and with
only one or two beats waiting the port would then offer nothing for a cycle while a beat is owed.

Resets. ``rst_n`` passes a two-flop synchroniser and then a counter that holds the internal reset for 12 more cycles.
The reset travels down the spine beside the op, one stage per tile, and a done bit returns from the last stage; only
then do ``op_ready`` and ``smp_ready`` rise. They fall at the edge after the synchroniser's output falls, one edge
ahead of the internal reset, so that no transfer is taken at an edge at which the registers behind the ports are
already in reset. ``ring_rst_n`` passes its own synchroniser on ``ring_clk``. Both are
synchronous resets inside, because the kit's scan flip-flops have no asynchronous reset.

Crossings. ``CTRL.pause`` and the status bits cross through ``vfu_sync``. A counter snapshot is requested by a toggle
from the ring side; the core copies its counters into a holding register at the edge at which it returns the toggle;
the ring side copies the holding register, which no longer changes, into its registers. The acknowledge follows the
synchronised request in a core reset too, and the register is loaded only with it, so a core reset between the
acknowledge and the ring's copy changes neither.

Floorplan
---------

The tile is about 120 x 60 um (2:1, wider than tall) at 52% starting utilisation, bit-sliced in eight lane bands
from north to south. From west to east: pins and sequencer, register file, window and multipliers, accumulators,
convert, result pins. The register file sits in a region about 26 um wide over the tile's height, about 22% of the
area and abutting the multipliers. Inputs are on the west edge and outputs on the east edge, lane ``k`` ordered north
to south on both.

The top is about 180 x 720 um (1:4) at 52% starting utilisation, counting tiles and SRAMs as placed instances. The tile
column fills the south and middle with channels of at most 12 um; a west strip holds the spine and an east strip the
collector, the output SRAMs (stacked, pins facing the column) and the result port. The north region holds the op and
sample registers by the west edge, issue and feeder logic, and the coefficient SRAM and both input SRAMs in a row,
unrotated with pins facing west, each behind a pin channel of at least 10 um. The exact outline follows the trial
synthesis and is fixed at RTL freeze.

Sizes and margins
-----------------

============================  ==============================================================================
item                          derivation
============================  ==============================================================================
tile core                     2,755 um2 of synthesized cells at 52% gives 5,298 um2; at 2:1 on the row and
                              site grid this is 102.92 x 51.30 um, and 1.08 um of margin makes the die
                              105.08 x 53.46 um
register-file region          26 um of the 102.92 um core width, 25% of the tile, under the 30% bound; the
                              file's 706 um2 fill about half of it
top width                     west strip 20 um, tile 105.08 um, east strip 40 um, so a core 165.13 um wide
top height                    eight tiles (5,618 um2 each), five SRAMs (16.72 x 84 um each) and the top's
                              cells at 52% need a core 629.64 um high (1:3.81)
tile channels                 10 um planned, raised to 11.34 um so that the tile pitch lies on the 2.16 um
                              grid that rows and M4 tracks share
latency                       T + 11 against the bound of T + 14, three cycles spare
port budgets                  the specification's delays outside the macro leave 943 - 380 = 563 ps for the
                              op port's first register, 473 ps for the sample port and 518 ps for the result
                              port before the 28 ps of uncertainty, all from registers at the edge
static drop                   3% shared as 2.4% for the top and 0.6% inside each tile
============================  ==============================================================================

Clocks
------

``clk`` enters at the north edge and drives the top's flip-flops, the five SRAMs and the eight tile clock pins. The top's
tree is balanced against each tile's insertion delay from the tile's timing views, and the SRAM clock pins hang on the
register tree. ``ring_clk`` reaches only the ring node. In ``shift`` mode both clocks run at 100 MHz with ``scan_en``
at 1.

The top's tree is built after placement. The SRAM clock pins are first taken off the clock net, because the tree
builder would otherwise put the SRAMs and the tiles on a macro tree of their own, clocked far from the registers that
feed the SRAMs. One tree is then built from the north clock pin, with a BUFx16f root, BUFx4 to BUFx12f buffers, a
skew limit of 25 ps and leaf clusters of at most 24 sinks within 12 um, its wires estimated as M5. Each tile clock pin
is a sink whose own insertion delay the tree builder reads from the tile's slow timing view (211.3 ps, the mean of
the latest rising and falling arrival at zero slew) and counts as already spent, so the tile pins are reached that
much earlier than the top's registers. Once the tree is built, each SRAM clock pin is fed by a chain of BUFx12f
repeaters, one every 25 um, from the tree buffer whose arrival plus the chain (about 22 ps a stage at SS) comes
nearest the mean register arrival. A chain that lands more than 10 ps from that mean is built again with the stage
delay it showed, in up to four rounds. The tile view's insertion is that of the tile's latest register, so the
mean of each tile's registers runs up to 20 ps ahead of the top's registers at FF (rel-5), as the top's own registers run ahead of an
SoC tree balanced to the top's views. The tile pins get no delay of their own: one buffer a pin, chosen at FF, took
2.6 times its FF delay at SS and moved the top views' insertion 44 ps after the mean register arrival
(``runs/flat-hold.rst``). Flat timing counts the input ports from that earlier mean, so after each hold repair of the
tree and global-route stages the core clock's input ports are repaired once more with their earliest arrival 8 ps
earlier.

The insertion is set by the deepest sinks. The clock pin is at the north edge and the column reaches 630 um to the
south, and the registers behind clock gates add the gate and a local tree below it. The tree builder delays every
other branch to match: in the top-t7 layout the op buffer's registers by the west pins, about 170 um from the clock
pin, are reached through 14 cells, and paths through the tree take 7 to 15 levels. The top's registers are clocked
507.2 to 541.6 ps after the pin at SS and 316.8 to 337.6 ps at FF, the SRAMs within that range, and the tile pins
304.4 to 316.7 ps at SS (top-t7). With the tile's own 214.6 ps (tile-r3), the tiles' registers sit -0.7 to +11.6 ps
from the mean of the top's registers at SS.

Test
----

Full scan on the kit's SDFH flip-flops. The tile has four chains; the top joins them through the column on its
``scan_in[3:0]`` and ``scan_out[3:0]``, puts its own core-clock flip-flops on chains 4 to 6 and the ring flip-flops on
chain 7. No chain mixes clocks, and the reset synchronisers stay out of the chains. Clock gates are the kit's ICG with
the test enable on ``scan_en``.

Power
-----

Tile: M1 and M2 rails, M5 and M6 straps, supply pins on M6. Top: the same lower grid in its own areas, and M8 and M9
straps over the whole macro, joined through M7. The static drop limit of 3% is shared: 2.4% for the top, with 3.5 mW
for each SRAM, and 0.6% inside a tile.

Spare cells
-----------

Release 1.4 builds both levels again at 943 ps as a base that carries spare cells (``vfu_tile_spare``,
``vfu_spare``), so that a late fix can be made in the metal and via masks alone. The function is release 1.2's, and
the flow adds the spares, not the RTL.

Each cluster holds the same 18 cells. Inverters, buffers and two-input NAND, NOR, AND and OR gates make any small
function, AOI21 and OAI21 give a select or a gated term in one stage, and XOR a compare or parity bit. The kit has no
multiplexer, so an AOI21 or OAI21 with an inverter stands in for one. Two scan flip-flops take a new register or a
retimed one, and a tie-low and a tie-high cell hold the gates' inputs and give a constant to a fix that needs one.

==========================  ======  ============================================================================
cell                        count   use
==========================  ======  ============================================================================
``INVx2``                   2       inversion, a multiplexer's select
``BUFx2``                   2       a repeater on a long new wire
``NAND2x1``, ``NOR2x1``     2 each  any two-input function, decode trees
``AND2x2``                  2       a gated enable
``OR2x2``                   1       a merged term
``AOI21x1``, ``OAI21x1``    1 each  a select or a gated term in one stage
``XOR2xp5``                 1       a compare or parity bit
``SDFHx1``                  2       a new register, on the scan chains
``TIELOx1``, ``TIEHIx1``    1 each  the cluster's tied inputs, a constant
==========================  ======  ============================================================================

The count is of the order of 1 to 2% of each level's cells. The tile's clusters stand on a 6 x 3 grid over its core,
whose cells are 17.15 x 17.10 um, so that no register is more than a cell's half-diagonal (12.1 um) from a cluster,
and two more each stand beside the sequencer and the accumulators' control: 22 clusters, 396 cells, 1.8% of the
tile's 21,900 cells. The top's grid has cells of 33 x 50 um, whose five columns fall on the west strip, the tile
column and the east strip. Only a cell that holds registers gets a cluster, 27 of them, and eight more stand beside
issue, the ring node (two), the snapshot, the sample port's head buffer, the collector, the output buffer's
``beat_taken`` register and the op buffer's ``op_ready`` register: 35 clusters, 630 cells, 1.9% of the top's 33,600
cells. The spares are counted apart from the function's cells in every cell figure.

A cluster stands at the centre of its grid cell's registers, or of its control group's cells, in two abutting rows,
fixed. The bound on the distance from any register to the centre of its nearest cluster is 13 um in the tile and
35 um in the top, a cell's half-diagonal with room for a cluster that is not at its cell's centre. The flow stage
(``flow/common/spare.tcl``) places the clusters after a first timing-driven global placement and before the chains
are stitched, since registers move by up to 45 um between the first placement and the timing-driven one. A group
of one register has its cluster placed again beside it after the last timing-driven placement.

The respin's top (release 1.5) keeps the count. Its first placement leaves a few registers in more grid cells than
the base's, so the 27 grid clusters go to the 27 cells that hold the most registers then. Each stands at the centre
of the rectangle around its cell's registers rather than at their mean, and is placed there again after the last
timing-driven placement (``spare_grid_centre``, ``spare_grid_reseat``; the bases keep the mean and one placement). At
the mean, the cluster of the cell that holds the spine's first stage stood among the ring node's registers, and the
last placement moved four of the stage's coefficient registers 33 um south, 38.7 um from it (lp-o1). At the
rectangle's centre no register of a cell is further than the cell's half-diagonal, 30 um, and the registers of the
cells without a cluster lie within the bound of a neighbour's (lp-f: at most 29.75 um on the placed and the final
layout).

Every gate input is on the cluster's tie-low net, and every output is open. The gates, tie cells and tie nets are
marked dont_touch, so that no repair or removal step sizes, buffers or removes them. The spare flip-flops are scan
flip-flops clocked by ``clk``, with their scan enable on ``scan_en`` and D on the tie-low net. They exist before the
chains are stitched, so that stitching puts them on the chains of ``clk``, and the tree builder reaches them. They
carry no dont_touch, since that would stop the tree builder.

The op port's next change was expected to touch ``op_ready``'s register, whose port path has 86.8 ps at sign-off and
53.2 ps through the timing views (release 1.1). A two-input gate on that path takes about 30 ps at SS, and keeping
10 ps of the view margin leaves 13 ps for the detour to the gate and back. Its 2d um of wire cost about 0.6 ps an um
at SS (0.2 fF an um on a small driver, and the wire's resistance), which allows d of about 10 um. A two-input spare gate must therefore stand within 10 um of the
``op_ready`` register, and the op buffer's cluster is placed beside it for that.

Power respin
------------

Release 1.5 builds both levels again at 943 ps with release 1.4's function at metal revision 1 (``vfu_tile_lp``,
``vfu_lp``), for less power at the workload. Outline, pins, grid and the spare plan are the spare base's. The goals
are 8.60 mW a tile (8% below the base's 9.37 mW) and 109.9 mW for the macro (5% below its 115.7 mW). Eight tiles at
8.60 mW, the top's own cells (8.24 mW in the base) and the five SRAMs (32.5 mW, 17.5 mW of it the specification's
3.5 mW each) come to 109.5 mW, so the tile's goal alone almost gives the macro's.

The measures follow the breakdown of the base at the workload (``scripts/power_breakdown.py`` on sign-off's
activity and parasitics, ``runs/power-respin.rst``). In the tile, clocking takes 2.9 mW (clock network 1.40 mW,
register clock pins 1.49 mW), the multipliers 2.77 mW and the register file 1.05 mW. The register file's flip-flops
are gated and written about once in sixteen cycles, but the tile bench and the spine change each bit of ``smp_data`` in
about half of all cycles whether or not a load is for the tile, and each change reached the write multiplexer and
flip-flop of every entry (1,536 of each). The load word is therefore held at 0 outside a load, which was expected to
take most of the register file's 1.05 mW. The clock tree's leaves drive clusters of up to 40 sinks at a 50 ps aim, for
fewer buffers (the base has 652 for 3,692 sinks), expected to take 0.2 to 0.3 mW of the clock network's 1.40 mW.
Sizing cells down where setup keeps its margin was tried as well. In the top, the SRAMs' 15.0 mW of Liberty power is
almost all the clock pin's energy (2.85 mW a macro at 1.06 GHz, enabled or not), and the output SRAMs are idle in
nearly every cycle, since results bypass an empty buffer. Each SRAM's clock is therefore gated by its chip enable
in the wrapper, expected to take 6 to 10 mW. The multipliers, the accumulators and the register clock pins carry the
work that the results need and are left as they are.

Both RTL changes are patches after those of ``eco/eco1`` and ``eco/eco2`` (``eco/lp``). Neither changes what is seen
at a port: a load writes the word as before, and SRAM read data is used only in the cycle after a read, in which the
gate is open.

Output hold budget
^^^^^^^^^^^^^^^^^^

An SoC that times the macro by its views clocks its capture register at the views' insertion I (the latest
register of the top's tree), with 5% late variation, and takes the macro's early clock to output with 5% early
variation, with no credit for clock paths inside the macro. Sign-off counts an output's hold from the reference
register at the mean arrival M, with the same variation and with the credit for the tree that the launching register
shares with the reference register, at most the variation on the whole tree to the port registers, 0.10 M. At FF
(run lp-b) I is 361.2 ps and M is 335.5 ps, so the SoC asks up to 1.05 (I - M) + 0.10 M = 60.6 ps more hold than
sign-off. Hold repair keeps 10 ps beyond every requirement, so the outputs on ``clk`` (``op_ready``, ``smp_ready``,
the result port and ``scan_out[6:0]``) keep a budget of 50 ps beyond the reference register: ``set_output_delay -min -50``, set by
``VFU_OUTPUT_HOLD_PS`` in the respin's build, sign-off configuration and delivered constraints. Without it the
constraints keep a minimum output delay of 0, as in releases 1.1 to 1.4. The budget costs setup at the same ports,
about 1.6 ps at SS for each ps of hold at FF, against view setup margins of 61 to 70 ps at SS on those ports (lp-b).

Derivative with a wider outline
-------------------------------

Release 1.6 (``vfu_wide``) is the macro for an SoC slot that is shorter and wider than release 1.1's 169.5 x 634 um.
Its function is release 1.5's (the same patched copy of the sources, ``PARAM`` 0x1C) and its tiles are release 1.5's
``vfu_tile_lp`` as signed off: the top reads that tile's abstract, timing views and GDS, and only the top is laid out
again (``VARIANT=wide``: ``flow/vfu/settings_wide.tcl`` after the respin's settings, and the derivative's own
floorplan and global placement stages).

Outline
^^^^^^^

No east-west wire crosses a tile: its abstract blocks M1 to M6 over the whole outline, M7 is vertical with a supply
strap pair every 5.4 um, and M8 and M9 carry the supply. Two columns of four tiles therefore stand in the south of
the core with the tile's orientation (inputs west, results east), and east-west connections run in the north region
or in the row channels between the rows.

============================  ==============================================================================
item                          derivation
============================  ==============================================================================
west strip                    17 um: spine stages 0 to 3 beside tiles 0 to 3 (release 1.1's 20 um strip held
                              eight stages beside eight tiles)
middle channel                20 um: stages 4 to 7 beside the east column's input pins, and the west column's
                              result pins (129 a tile) with the OR that joins them; the stages carry fewer
                              coefficient slices than stages 0 to 3, and the OR and the results' way south
                              to the row channel at mid-height take the rest
east strip                    28 um: an output SRAM (16.72 um) and its pin channel of at least 10 um, which the
                              columns' east edge leaves at 11.29 um
core width                    17.01 + 105.084 + 20.034 + 105.084 + 28.026 = 275.238 um, each edge on the site
                              grid
rows                          four rows of 53.46 um and three row channels of 11.34 um (10 um planned, raised
                              onto the 2.16 um grid of rows and M4 tracks, as in release 1.1): 247.86 um
core height                   54,137 um2 of tiles, SRAMs and cells at 52% need 378.27 um (1,401 rows), which
                              leaves a north region of 130.41 um
die                           279.558 x 382.590 um with the 2.16 um margin, 106,956 um2 against the
                              specification's 107,426 um2; width to height 0.731
============================  ==============================================================================

Floorplan
^^^^^^^^^

Tiles ``u_tile_0`` to ``u_tile_3`` stand in the west column from north to south and ``u_tile_4`` to ``u_tile_7`` in
the east column from south to north, so the spine runs as a U: stages 0 to 3 down the west strip and stages 4 to 7 up
the middle channel. The hop from stage 3 to stage 4 (op, the coefficient slices of tiles 4 to 7, the load beat and
the reset, about 251 wires) crosses the west column through row channel 1, the channel above the south row. The west
column's results are ORed in the middle channel and cross the east column to the collector through row channel 2,
at the columns' mid-height (129 wires). No bus shares a row channel with another. Each row channel offers about 236
M4 and 177 M6 tracks in its 11.34 um, three quarters of them after the global router's adjustment of 0.25.

The three north SRAMs stand in a row at the east end of the north region, unrotated with their pins facing west
towards the logic that they serve, midway between the columns and the north edge, with pin channels of 16 um. The op
and sample ports are on the west edge in the north region, beside issue and the op buffer; the ring pins are on the
north edge over the SRAMs, and ``clk`` and ``rst_n`` on the north edge over the west column. The output SRAMs stack
in the east strip at the columns' mid-height, pins facing the east column, the southern one mirrored, with the
result port on M6 on the east edge between them, as in release 1.1.

Three changes came from global placement and its global route (``make wide-channels``, ``runs/wide.rst``). With the
output SRAMs one row channel apart and the top's placement density of 0.6, the placer packed the collector and the
output side into the east end of row channel 2, and the global router left 2,397 tracks of overflow, all within 30 um
of the point where that channel meets the east strip (wide-p1). The output SRAMs now stand 30 um apart
(``east_sram_gap``), the bus channels are held at a density of 0.2 during global placement (``bus_channels``), and the
top's cells, which take about 3,300 um2 of the 43,400 um2 free, are placed at a density of 0.35: the overflow fell to
1 track (wide-p4), and to 5 on the layout that was signed off (wide-f5).

Clock
^^^^^

The clock follows release 1.5's plan: the SRAM clock pins are taken off the net, one tree is built from the north
clock pin with the tiles' clock pins balanced against the insertion delay of the tile's slow view, and each SRAM
hangs on the register tree behind a chain of repeaters. Every tile clock pin is on the tile's west edge, so the west
column's pins face the west strip and the east column's the middle channel. The plan asked for two trunks from the
north region, one down each of those. The tree builder was left to build its own tree, and built one trunk: from the
root buffer by the clock pin it descends over the west column through the row channels (buffers at y = 257, 195, 130
and 66 um, x = 73 to 100 um), and in each row channel it branches west into the west strip and east into the middle
channel (wide-f5, ``runs/wide.rst``). Its clock arrival and flat timing are judged by the own checks; explicit
trunks were not built.

Spare cells
^^^^^^^^^^^

Release 1.4's plan is laid out again on the new outline: the same 18-cell clusters, a grid over the core with a
cluster in each cell that holds registers at the first placement, the control clusters beside the same registers,
each grid cluster at the centre of its cell's registers and placed again after the last timing-driven placement, and
the 35 um bound. The grid counts scan flip-flops only, and the core reset's synchroniser (two plain flip-flops by the
``rst_n`` pin) stood alone in a cell of the north region, 64 and 69 um from the nearest cluster (wide-f1), so it gets
a control cluster of its own. On cells of 33 x 50 um the last timing-driven placement left 12 registers in cells that
had held none, up to 40.6 um from a cluster (wide-f4); on cells of 30 x 50 um (half-diagonal 29.2 um) none was beyond
the bound (wide-g2, wide-f5: at most 28.01 um). The derivative has 45 grid clusters and 9 control clusters, 54 in
all, 972 cells.

Power
^^^^^

The grid is the top's (M1 and M2 rails, M5 to M7 in the top's own areas, M8 and M9 over the whole macro). The SoC's
bumps stand 50 um apart on a grid centred on the die, which on the new outline gives 5 columns and 7 rows, 35 feed
points a rail against release 1.5's 39 (``scripts/feed_points.py``). The macro's power goal at the workload is
99.5 mW: release 1.5's macro takes 98.35 mW, of which the eight tiles take 68.11 mW, the five SRAMs 21.0 mW and the
top's own cells about 9.25 mW, and the same tiles and SRAMs in a new outline leave about 1.2 mW for longer wires.

Output hold budget
^^^^^^^^^^^^^^^^^^

The derivative takes release 1.5's rule for its own outputs on ``clk``, with its own variable (``output_hold_wide``
in the Makefile, ``VFU_OUTPUT_HOLD_PS`` in its sign-off configuration), so that a later change of the derivative's
budget leaves the respin's alone. On the derivative's tree at FF (wide-o1) the views' insertion I is 313.6 ps and the
mean register arrival M is 290.0 ps, so an SoC that times the macro by its views asks up to 1.05 (I - M) + 0.10 M =
53.8 ps more hold than sign-off. A budget of 50 ps with the 10 ps that hold repair keeps beyond every requirement
covers it, so the derivative keeps 50 ps.

RTL freeze
----------

The RTL is frozen at commit eb9e477, after both levels had been taken to GDS once. From then on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, named in its commit message. The outlines below
are now held by sign-off as goals on the die area: at most 5,618.0 um2 for the tile and 107,426.0 um2 for the top.

=====  =========================  =========================  ==============
level  die (um)                   core (um)                  die area (um2)
=====  =========================  =========================  ==============
tile   105.084 x 53.460           102.924 x 51.300           5,617.79
top    169.452 x 633.960          165.132 x 629.640          107,426
=====  =========================  =========================  ==============
