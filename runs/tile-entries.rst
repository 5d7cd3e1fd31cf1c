Tile size and the number of register-file entries
=================================================

The requirements estimate about 27,000 cells per tile and let the register-file depth E lie between 6 and 12, to be
set after trial synthesis so that the tile comes nearest that estimate.

Trial synthesis of the full tile RTL at SS (LVT with SLVT allowed, before scan, clock tree and repair):

====  =================  ==========  ========================
E     cells              registers   note
====  =================  ==========  ========================
6     about 15,100       --          earlier RTL, +/-30 cells
8     16,095             3,120       60 clock gates
10    about 16,500       --          earlier RTL, +/-30 cells
12    16,724             3,648
====  =================  ==========  ========================

Each entry adds about 150 cells (128 flip-flops and their read-port gates), so no E in the allowed range reaches the
estimate. E = 12 comes nearest and was chosen (``VFU_ENTRIES`` in ``rtl/vfu_pkg.sv``). The tile stays about 10,000
cells short of 27,000 with all its function; it is neither padded nor cut. Placement adds scan, repair buffers and
taps: run tile-p6 placed 18,622 cells.

The flow's own synthesis of the same RTL (run tile-p6, with module borders kept and 5% of late derate as room for
placement) gave 17,635 cells, shared out as follows:

=====================================  ======
unit                                   cells
=====================================  ======
multipliers, eight lanes               5,734
register file, 12 x 128, three reads   5,379
convert, eight lanes                   2,194
accumulators, eight lanes              2,127
window network                         528
tap sequencer                          416
coefficient Booth encoder              73
=====================================  ======

With E = 12 one op covers up to 88 taps, so filters up to 88 taps run as one op per output and longer ones chain.
