Top bench against the first top RTL
===================================

The first run of the top testbench (eleven runs, written from the interface specification) on the top RTL of commit
406de35 passed six runs and failed five, on two faults. Both were fixed in the RTL (commit bc330ef); the bench and its
cases were not changed.

Result tag after a stall
------------------------

At the first cycle with ``res_ready`` low, the output buffer's own assertion fired in Verilator, and in the simulator
the run went on with ``res_tag`` restarting at 0 while the data stayed right::

    reset_core, case traffic, edge 629, beat 3 of op 0: seen tag 0, expected 3
    backpressure, edge 6729, beat 2: seen tag 0, expected 2

A stored beat's tag is rebuilt from its position in the result stream, but a beat that bypassed the SRAMs while the
buffer was empty took no position, so the first stored beat was counted as beat 0 of its op. Every beat now takes a
stream position, bypassed or stored, which also keeps each op's eight beats in one output SRAM.

Sample port at T = 8
--------------------

In ``rate_short`` (case "T 8 port rate") the bench offered a sample beat every cycle while the feeder read one, yet
``smp_ready`` was low on 42 cycles, about once in eight beats: 29 outputs took 259 cycles instead of 232
(57.3 MACs per cycle), and the first-beat latency rose to 25, 28, 31 cycles against the bound of 22.

Vector ``n`` of tile ``t`` goes to SRAM ``(n + t) mod 2``, so reads and writes alternate SRAMs except at a vector
boundary. The write buffer drained only its oldest entry, which met the feeder on its SRAM at every boundary where
the port and the feeder were out of step, and a lost write cycle cannot be made up while the feeder reads every
cycle. Each SRAM now takes the oldest vector waiting for it, and a vector still waits for older vectors of its own
tile so that the fill counts stay exact.

==============================  ==========  =========
figure                          406de35     bc330ef
==============================  ==========  =========
runs passing, Verilator         6 of 11     11 of 11
T = 8 rate, ``rate_short``      57.3        64.000
first-beat latency at T = 8     up to 36    19
==============================  ==========  =========

A quick synthesis of the top (tiles and SRAMs as macros) kept the layout estimate met with 4 ps to spare, against 6
before. The new write-select signal drives about 131 loads and needs the buffer tree that placement gives it.
