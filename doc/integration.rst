Integration notes
=================

Wattlebird-VFU is delivered as one hard macro, ``vfu``, for each vector DSP core. This document covers what chip
integration needs beyond the interface specification: the views, the clocks and resets, the pins, the power and the
test access.

Views
-----

``make`` builds every view from a clean checkout and the installed tools. Paths are under ``build/``, which is not kept
in the repository.

==========================  ===============================================================================
view                        file
==========================  ===============================================================================
netlist                     ``build/vfu/final.v`` (tiles as macros), ``build/vfu_tile/final.v``
layout                      ``build/vfu/final.gds``, with the tile's layout merged
abstract                    ``build/vfu/abstract/vfu.lef``
timing                      ``build/vfu/abstract/vfu_{slow,typical,fast}.lib``
parasitics                  ``build/signoff/vfu/parasitics/*.spef`` from the sign-off run
constraints                 ``constraints/vfu_func.sdc``, ``constraints/vfu_shift.sdc``
==========================  ===============================================================================

Until the top is routed, only the tile's views and the top's placed database exist; the README's status table says
which views the current release has.

Clocks and resets
-----------------

``clk`` (943 ps) and ``ring_clk`` (10 ns) are asynchronous. Both enter on the north edge. The core clock tree inside
the macro is balanced against the tiles' insertion delay; the SoC sees one clock pin per domain and the latency that
the timing views give. ``rst_n`` and ``ring_rst_n`` may be driven asynchronously: each enters a two-flop
synchroniser, and the ports stay closed until the core is out of reset, as the interface specification states.

Pins
----

=========================  ==========  ===============================================================
interface                  edge        notes
=========================  ==========  ===============================================================
op, sample, ``scan_in``    west        north half, above the tile column; M4
result, ``scan_out``       east        result at mid-height of the column; M6, over the output SRAMs
ring, clocks, resets       north       M5
=========================  ==========  ===============================================================

Every data port is registered at the macro's edge, and the port budgets of the specification (380 ps on ``op_*``,
470 ps on ``smp_*``, 425 ps on ``res_*``, 4 ns on the ring) are the delays outside the macro.

Power
-----

VDD and VSS are supplied on M9 straps. The SoC is expected to feed them from bumps every 50 um on each rail; the static
drop inside the macro is held to 2.4% for the top and 0.6% inside a tile, with 3.5 mW taken for each SRAM.

Test
----

Eight scan chains run between ``scan_in[7:0]`` and ``scan_out[7:0]`` with ``scan_en`` high and both clocks at
100 MHz. Chains 0 to 3 pass through the eight tiles in order, 4 to 6 hold the top's core-clock flip-flops and 7 the
ring's. The kit's scan flip-flops have only an inverted output, so a chain inverts every bit it passes. Clock gates
open while ``scan_en`` is high.
