Wattlebird-VFU interface
========================

This document specifies what is seen at the ports and registers of both levels, the top ``vfu`` and the tile
``vfu_tile``, in release 1.7. A testbench can be written from it alone. Release 1.2 differs from release 1.1 only in
the filler beat of the sample port (tag 15, see Sample port), which release 1.1 treated as an illegal tag. The base of
release 1.4, with spare cells, has the function of release 1.2. Its metal revision (``vfu_eco2``, metal revision 1)
differs from it only in the op port, which closes while the core sees ``CTRL.pause`` (see Op port under pause), and
in ``PARAM`` bits 7:4 (see Ring). Releases 1.5, 1.6 and 1.7 have the function of that metal revision, except that
releases 1.1 to 1.6 keep four faults of the top that release 1.7 mends, each listed with its case under the release's
known limitations in the release notes. ``E`` is the number of register-file entries (``VFU_ENTRIES`` in
``rtl/vfu_pkg.sv``, 12 in this release, chosen from the allowed 6 to 12 after trial synthesis). Cycles are cycles of
``clk`` unless the ring is named.

Arithmetic
----------

Samples and coefficients are 16-bit two's complement. Each tile computes eight outputs, one per lane, for its own
channel. For a filter of ``T`` taps whose window starts at sample ``s``::

    acc[lane] = sum over j = 0 .. T-1 of coef[j] * x[s + j + lane]

Every product is the exact 32-bit value. The sum is kept in 40 bits without saturation and wraps modulo 2^40 (a
filter of up to 256 taps cannot wrap). On drain each lane is converted with the op's shift ``sh`` (0 to 31)::

    y = saturate16( floor( (acc + half) / 2^sh ) ),   half = 2^(sh-1) for sh > 0, else 0

which is an arithmetic shift right with rounding half up, followed by saturation to -32768 .. 32767.
Lane ``k`` of a 128-bit vector is bits ``16k+15 .. 16k``.

Op encoding
-----------

Every op is 48 bits. Bits 47 to 45 hold the opcode.

=========  ==========  ===================================================================
opcode     name        action
=========  ==========  ===================================================================
``000``    FIRU        FIR, register pairs stepping upwards
``001``    FIRD        FIR, register pairs stepping downwards
``010``    MOVE        return one register-file entry of every tile
``011``    LOADC       write coefficient words from the sample port
``100``    SWAP        free the oldest 32 vectors of every tile's sample store
``101``..  illegal     accepted, dropped and counted in the ring register ``ERRORS``
``111``
=========  ==========  ===================================================================

FIRU and FIRD fields:

=========  ============  =========================================================================
bits       field         meaning
=========  ============  =========================================================================
44:37      ``taps``      tap count minus one (``T`` = 1 .. 256)
36:29      ``cbase``     coefficient word address of tap 0
28:25      ``base``      entry ``A`` of the first register pair
24         ``clear``     the first tap starts a new sum in a fresh accumulator bank
23         ``drain``     after the last tap the sum is converted and returned
22:18      ``shift``     ``sh`` of the conversion (used only with ``drain``)
17:14      ``lcount``    number of loads, 0 .. E-1
13:10      ``lentry``    register-file entry of load 0
9:4        ``lvec``      sample-store position (0 .. 63) of load 0
3:0        ``wb``        write-back entry for the drained result, 15 for none
=========  ============  =========================================================================

MOVE uses ``entry`` in bits 28:25. LOADC uses ``count`` (words minus one, 1 .. 256) in bits 44:37 and the first word
address in bits 36:29. SWAP has no fields. Bits that an op does not use are ignored.

An op is illegal, and is dropped and counted, when its opcode is 101 to 111, when a MOVE's ``entry`` is E or more,
or when a FIR has ``base`` or ``lcount`` of E or more, ``lentry`` of E or more with ``lcount`` above 0, or ``wb`` from E
to 14 (with or without ``drain``).

FIR
---

A FIR op runs ``T`` taps, one per cycle, through ``K = ceil(T / 8)`` register pairs. Pair ``k`` of FIRU is the entries
``(base + k, base + k + 1)`` and of FIRD ``(base - k, base - k + 1)``, all modulo E. The window of a pair joins entry A
(elements 0 to 7) and entry B (elements 8 to 15); at offset ``o`` it gives ``w[lane] = element[o + lane]``.

* FIRU: tap ``j`` uses pair ``j / 8`` at offset ``j mod 8`` and coefficient word ``cbase + j``.
* FIRD: pair 0 runs offsets 0 to ``r - 1``, where ``r = T - 8(K - 1)``, and every later pair offsets 0 to 7. Pair ``k``
  at offset ``o`` uses coefficient word ``cbase + 8(K - 1 - k) + o``.

Offsets always ascend. Coefficient word addresses wrap modulo 256. A FIRD op therefore gives exactly the sum of the FIRU op
whose base is ``base - K + 1`` with the same ``T`` and ``cbase``; the tap order does not change the exact sum.

Accumulation. Each tile has two banks of eight 40-bit accumulators. An op with ``clear`` switches to the other bank
and starts its sum with the first product. An op without ``clear`` adds to the bank that the previous FIR left open,
even when that FIR drained it.
After reset the first FIR must have ``clear``; otherwise its result is undefined. An op with ``drain`` returns the eight
converted lanes of every tile, and with ``wb`` below E also writes them into entry ``wb`` of its tile.

Loads. Load ``i`` (0 .. ``lcount``-1) copies the tile's stored vector at position ``lvec + i`` (FIRU) or
``lvec - i`` (FIRD), modulo 64, into entry ``lentry + i`` (FIRU) or ``lentry - i`` (FIRD), modulo E, in every tile.
Load ``i`` lands after the op's pair ``i`` has been read and before its pair ``i + 2`` is read, or before pair
``i + 3`` in a FIRD op whose first pair is partial (``r < 8``); a load with ``i >= K`` lands after the op's last pair.
The op must not read the target of load ``i`` before that: the data seen there is undefined, and may differ between
tiles. Later ops always see the landed value, because issue waits for it. An op must not both load and write back
the same entry. Reading a pair counts as reading both of its entries, even where a one-tap pair never uses entry B.

MOVE returns entry ``entry`` of every tile, tile 0 first. It reads the register file after every earlier op's loads
and write-backs into that entry have landed.

Register-file access order. Within one op, reads and loads follow the rule above. Between ops, every op sees the
effect of all earlier ops. When a load and a write-back target the same entry in the same cycle, the write-back wins
(this needs both in one op, since issue otherwise orders them).

Sample store
------------

Each tile has a circular store of 64 sample vectors. The ``n``-th vector accepted for tile ``t`` since reset
(``n`` from 0) has position ``n mod 64``. A position named by an op's load means the vector ``n`` with that position
inside the current window, which starts at ``32 * (SWAPs issued since reset)`` and is 64 vectors long. A vector for tile
``t`` is accepted only while tile ``t`` holds fewer than 64 vectors of the window, and an op whose loads name a vector
not yet accepted waits. Vectors below the window are accepted and never used. SWAP moves the window on by 32, freeing
its oldest 32 positions, once no earlier op still has loads to read from those positions and every tile has at least
``W - 192`` vectors in the store, ``W`` being the window's start, so a tile's vectors lag the window by at most 224.
An op stream that keeps the rate places each SWAP with at least two ops between it and the last op that loads from
the positions it frees.

Coefficient store
-----------------

One word of 128 bits for each of 256 tap addresses; bits ``16t+15 .. 16t`` hold the coefficient of tile ``t``. LOADC
writes ``count`` words from address ``first`` upwards (modulo 256), taking the next ``count`` sample-port beats tagged
``coef`` in port order. LOADC waits until no earlier FIR still reads coefficients, and every later op waits until the
LOADC has written its last word. The coefficient store is not cleared by reset.

Top ports (``vfu``)
-------------------

==================  =====  ====  ===========================================================================
port                dir    bits  meaning
==================  =====  ====  ===========================================================================
``clk``             in     1     core clock, 943 ps
``rst_n``           in     1     core reset, active low, asynchronous to ``clk``
``ring_clk``        in     1     ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``      in     1     ring reset, active low, asynchronous to ``ring_clk``
``op_valid``        in     1     op transfer request
``op_data``         in     48    op
``op_ready``        out    1     op accepted when high with ``op_valid``
``smp_valid``       in     1     sample-port transfer request
``smp_tag``         in     4     0 .. 7 a sample vector of that tile, 8 ``coef`` a coefficient word, 9 .. 14
                                 illegal, 15 a filler
``smp_data``        in     128   vector or coefficient word
``smp_ready``       out    1     beat accepted when high with ``smp_valid``
``res_valid``       out    1     result beat offered
``res_tag``         out    3     tile number of the beat
``res_data``        out    128   eight lanes of one tile
``res_ready``       in     1     beat taken when high with ``res_valid``
``ring_in``         in     8     ring bytes, on ``ring_clk``
``ring_out``        out    8     ring bytes, on ``ring_clk``
``scan_en``         in     1     scan shift enable, 0 in functional mode
``scan_in``         in     8     scan chain inputs
``scan_out``        out    8     scan chain outputs
==================  =====  ====  ===========================================================================

Every transfer port follows the valid/ready rule: a beat is transferred in a cycle where both are high, and a source
keeps its beat and valid stable until it is taken. ``op_ready`` and ``smp_ready`` come straight from flip-flops, and
``res_ready`` reaches flip-flops only.

Results. Each op that returns results (FIR with ``drain``, or MOVE) gives eight beats, ``res_tag`` 0 to 7 in order,
and ops return in the order they were accepted. From reset until the first beat is offered, ``res_tag`` and
``res_data`` read 0; afterwards they hold the last beat while ``res_valid`` is low. Illegal ops, LOADC, SWAP and FIR ops without ``drain`` return nothing.
Up to 512 beats are buffered; when ``res_ready`` stays low the buffer fills and then the op port stops.

Latency. With no hold in force, the first beat of a FIR with ``drain`` is offered ``T + 11`` cycles after the op is
accepted, and the beat of tile ``k`` in cycle ``T + 11 + k``. A MOVE's first beat comes 8 cycles after acceptance. The
bound of the specification is ``T + 14``.

Rate. For filters of 8 or more taps, the op stream below returns one vector for every tile every ``T`` cycles with
every multiplier busy (64 MACs per cycle), provided the sample port keeps up and ``res_ready`` is high. The port
keeps up when it carries on average at most one beat per cycle, fillers and illegal tags included. A filter that
loads one vector per output needs eight beats every ``T`` cycles, which leaves ``T - 8`` cycles in every ``T`` for
fillers. A SWAP costs no cycle when at least two ops lie between it and the last op that loads from the positions it
frees.

Back-pressure. A beat is owed from the cycle that the latency above gives it (counted from issue where a hold
delays the op) until it is taken. While any beat is owed, ``res_valid`` is high in every cycle, so the port takes a
beat in every cycle with ``res_ready`` high and delivers exactly the rate that ``res_ready`` accepts. A stall
therefore lowers no later rate. At ``T = 8`` the tiles produce one beat per cycle, so a backlog of ``n`` beats left
by a stall stays for as long as the stream goes on at that rate, each beat ``n`` cycles later than the latency above,
while the port still takes one beat per cycle (64 MACs per cycle). With ``res_ready`` low in one cycle of every
``N``, the port delivers ``(N - 1) / N`` of a beat per cycle, the backlog grows by one beat every ``N`` cycles until
the 512 entries are reserved, and issue then holds result ops for credit, so that the tiles produce at the port's
rate. A backlog drains only while the ops return fewer beats than ``res_ready`` accepts.

When issue holds an op
----------------------

Ops issue in order, at most one op per cycle and one FIR every ``T`` cycles. An op issues in the cycle it leaves the
two-entry op buffer; without a hold that is the cycle after acceptance, and a FIR's first beat follows ``T + 10``
cycles after its issue (a MOVE's 7). An accepted op waits in the buffer, and ``op_ready`` falls once both entries are
full, in these cases only. In the metal revision ``op_ready`` also falls under pause, whatever the buffer holds (see
Op port under pause). Counts are in cycles from the issue of the earlier op.

====================  =======================================================================================
hold                  the op waits while
====================  =======================================================================================
result credit         it returns results and fewer than 8 of the 512 buffer entries are free; an entry counts as
                      free from the second cycle after the one in which its beat is taken
result slot           it returns results and its first beat would reach the collector less than 8 cycles after
                      the previous result op's first beat
write-back            it reads (a pair or MOVE) or loads entry ``wb`` of an earlier FIR with ``drain``, and fewer
                      than ``T + 6`` cycles have passed
load in flight        it reads (a pair or MOVE) or writes back to the target entry of an earlier op's load ``i``,
                      and fewer than ``16 + 8i`` cycles have passed
load slot             it has loads and the spine is still carrying an earlier op's loads (``8 * lcount`` cycles)
tile busy             it is a FIR or MOVE and fewer than ``T`` cycles have passed since the previous FIR
coefficients          it is a LOADC and fewer than ``T`` cycles have passed since the previous FIR, or it
                      follows a LOADC that has not written its last word (2 or more cycles after the port
                      accepts that word)
swap                  it is a SWAP and fewer than ``8 + 8 * lcount`` cycles have passed since the last op that
                      loads from the positions it frees
lag                   it is a SWAP and some tile has fewer than ``W - 192`` vectors in the sample store, ``W``
                      being the window's start (a vector counts 3 or more cycles after the port accepts it)
sample                a vector that its loads name is not yet in the sample store (3 or more cycles after the
                      port accepts it)
pause                 the core sees the ring register ``CTRL.pause`` at 1 (cycles ``P`` to ``R - 1`` below)
====================  =======================================================================================

The counts are the latest cycles at which a load or write-back lands in tile 7 against the earliest read of a new
op there, so an op never sees an old value, whichever of its pairs reads the entry.

Issue drops an illegal op when it leaves the op buffer. It waits only for pause, for an unfinished LOADC and, when it
is a FIR with ``base`` below E, for the write-back and load-in-flight holds of the entries its pairs name.

Op port under pause
-------------------

The core sees ``CTRL.pause`` through a two-flop synchroniser on ``clk``. A change that the ring node makes at a
``ring_clk`` edge is seen from the second rising edge of ``clk`` after that edge. The node makes it at the edge that
takes the data byte of a write of ``CTRL``, or at the edge at which a ring reset clears ``CTRL`` (see Resets). In
silicon the first flop may resolve one ``clk`` edge later, so the core can see the change one cycle later; a
simulation without delays sees it at the second edge. Cycle ``n`` is the cycle that starts at rising edge ``n`` of
``clk``. ``P`` is the first cycle in which the core sees pause, and ``R`` the first cycle after it in which the core
no longer does. Issue holds every op in cycles ``P`` to ``R - 1``.

In the metal revision ``op_ready`` also falls under pause. It comes from a flip-flop, so it follows what the core saw
one cycle earlier.

=========================  ===============  ===========================================================================
cycle                      core sees pause  ``op_ready``
=========================  ===============  ===========================================================================
``P - 1``                  no               as without pause
``P``                      yes              as without pause: high unless both buffer entries are full
``P + 1`` to ``R - 1``     yes              low
``R``                      no               low
``R + 1``                  no               high, unless both entries are full and the op at the head waits for a hold
                                            other than pause
=========================  ===============  ===========================================================================

``op_ready`` is therefore low in exactly as many cycles as the core sees pause, one cycle later. An op accepted in
cycle ``P`` waits in the op buffer behind the ops accepted before it, is counted in ``OPS`` at once and issues in
order after the pause. Ops issued before cycle ``P`` run to completion and return their results as usual.

=============================================  ========================================================================
a transfer or event meets the pause            outcome
=============================================  ========================================================================
an op offered in cycle ``P``                   Accepted in cycle ``P`` when ``op_ready`` is high then. With
                                               ``op_valid`` held high through a pause in steady traffic, exactly one op
                                               is accepted in cycle ``P`` and none from ``P + 1`` to ``R``.
an op first offered in cycle ``P - 1``         Accepted in cycle ``P - 1`` when ``op_ready`` is high then, and an op
                                               offered right behind it is accepted in cycle ``P`` when the buffer still
                                               has room, so that two ops wait.
an op first offered after cycle ``P``          Not accepted before cycle ``R + 1``.
the pause ends while an op is offered          An op offered in cycle ``R - 1``, ``R`` or ``R + 1`` is accepted in
                                               cycle ``R + 1``, never in cycle ``R``.
a snapshot during the pause                    A write of ``0x03`` to ``CTRL`` requests the snapshot and keeps pause
                                               set; ``OPS`` then counts the ops that wait. A write of ``0x02`` ends the
                                               pause.
a core reset while the core sees pause         The synchroniser is not reset, so the core goes on seeing pause. The
                                               reset discards the waiting ops as usual. After it ``op_ready`` stays low
                                               while the core sees pause and rises in cycle ``R + 1`` where that is
                                               later than the rise after a plain reset (see Resets). ``smp_ready``
                                               rises as after any reset. An op offered from the first cycle after the
                                               reset is accepted in cycle ``R + 1``. If the pause ends while the core is
                                               still in reset, both ports open as after any reset.
a ring reset while the core sees pause         ``CTRL`` returns to 0 at the third ``ring_clk`` edge after
                                               ``ring_rst_n`` falls, which starts cycle ``R`` two ``clk`` edges later,
                                               and ``op_ready`` rises in cycle ``R + 1``. The waiting ops and those
                                               offered go on in order. The core is not reset.
a ring reset that cuts a write of ``CTRL``     The node still takes bytes at the first and second ``ring_clk`` edge
                                               after ``ring_rst_n`` falls. A write of ``CTRL`` with ``pause`` set whose
                                               data byte it takes at one of them sets pause until the third edge clears
                                               it, for one or two ``ring_clk`` cycles. One ``ring_clk`` cycle (10 ns)
                                               is seen by the core in 10 or 11 cycles of 943 ps, so the op port closes
                                               for 10 or 11 cycles in mid-traffic, up to 12 in silicon. No op is lost.
=============================================  ========================================================================

In release 1.2 and in the base of release 1.4, ``op_ready`` does not depend on pause: under pause the buffer takes up
to two more ops and ``op_ready`` falls only once both entries are full. The cut write of ``CTRL`` then holds issue
for the same cycles but leaves the op port open.

Sample port
-----------

The sample port is in order. Its head takes at most one beat per cycle, fillers and illegal tags included, and what
it does with the beat depends on the tag.

===========  =============  ===================================================================================
``smp_tag``  beat           at the head
===========  =============  ===================================================================================
0 .. 7       sample vector  becomes the tile's next vector in the sample store; waits while the tile is full
8            ``coef``       written to the coefficient store by a LOADC; waits until a LOADC takes it
9 .. 14      illegal        dropped and counted in ``ERRORS``
15           filler         dropped with no effect, counted nowhere
===========  =============  ===================================================================================

A beat reaches the head in the cycle after it is accepted, or after the beat ahead of it leaves. The port takes at
most one more beat behind a head that waits, and then stops (``smp_ready`` low) until the head moves. It can also
stop for a cycle while its
four-entry write buffer is full, which does not happen when vectors arrive in tile order at one beat per cycle
against a feeder reading one per cycle. Because the port is in order, the producer must keep this order to avoid a
deadlock: the coefficient words of a LOADC follow every sample vector that ops issued before the LOADC need, and
sample vectors that need space freed by a SWAP issued after the LOADC follow its coefficient words. Likewise the
vectors that a SWAP waits for under the lag hold must come before any beat that waits for that SWAP or for an op after
it: a vector for a full tile, or a coefficient word of a LOADC that follows the SWAP (see Sample store).

Illegal tags are accepted like any beat, take the head for one cycle, and are then dropped and counted in
``ERRORS``.

Filler beats. A filler (tag 15) lets the producer pad a burst or fill a cycle in which it has nothing to send. It is
accepted like any beat and takes the head for exactly one cycle, as an illegal tag does, and is then dropped. It never
waits at the head, writes nothing, takes no sample-store position, is not one of a LOADC's words and changes no ring
register. Its only cost is that cycle of the head: while beats queue behind it, each filler delays them by one cycle,
and a filler sent in a cycle in which the head would otherwise be empty costs nothing. The rules of port order above
do not apply to fillers, which can stand anywhere in the stream. In release 1.1 tag 15 was an illegal tag like 9 to
14: its cost at the head was the same, and it was counted in ``ERRORS``.

==============================================  ===================================================================
a filler meets                                  outcome
==============================================  ===================================================================
the coefficient words of a LOADC                The LOADC skips it and takes the next ``count`` beats tagged
                                                ``coef``, so every word goes to the address it would have without
                                                fillers. The LOADC ends only after every filler between its first
                                                and last word has passed the head, one cycle each, and the ops
                                                behind it wait for that.
a coefficient word that no LOADC takes yet      A filler ahead of the word is dropped at once. A filler behind it
                                                waits in port order until a LOADC has taken the word.
a full tile                                     A filler at the head is dropped at once, since it needs no space, so
                                                fillers are accepted while every tile is full. A filler behind a
                                                vector for a full tile waits in port order until a SWAP frees space
                                                and the vector has been taken.
a core reset                                    Fillers in flight are discarded with every other beat. A filler
                                                accepted in the first cycle after the reset is dropped at the head
                                                like any other, the first vector of a tile after it is still that
                                                tile's vector 0, and ``ERRORS`` reads 0 at the next snapshot until an
                                                illegal op or tag arrives.
==============================================  ===================================================================

Op stream for a filter
----------------------

The op stream, chosen by the core's issue stage, decides the loads and directions. For one channel per tile, output
``m`` uses stored vectors ``m`` to ``m + V - 1``, where ``V = ceil((T + 7) / 8)``. The stream first loads vectors 0 to
E-1 into entries 0 to E-1 (ops with ``T = 1`` and no ``drain``). Then:

* ``T <= 8(E - 1)``: output ``m`` is one FIRU op with ``base = m mod E``, ``clear`` and ``drain``, and one load of
  vector ``m + E`` into entry ``m mod E``. Each output costs one vector per tile.
* ``T > 8(E - 1)``: outputs alternate between FIRU and FIRD chains of ops of at most ``8(E - 1)`` taps, the first op
  with ``clear`` and the last with ``drain``. Each op loads, after each pair, the vector that a later pair or the next
  output needs into the entry that pair has freed, so that the ``E - 1`` vectors left in the register file start the
  next output. The outputs cost ``V - E + 1`` vectors per tile on average (22 at ``T = 256`` with E = 12): a FIRU
  output loads one more, because it also brings in the first vector of the FIRD output after it, and a FIRD output one
  fewer. Each chained output is split into ops, and its loads placed, as the reference schedule gives them; an op
  leaves to a later op every load that the op after it would otherwise wait for.

``model/vfu_schedule.py`` generates this stream for every ``T`` from 1 to 256 and checks it against the model.

Resets
------

``rst_n`` resets the core domain. It is sampled by a two-flop synchroniser and must be low at one rising edge of
``clk`` at least. Counting the first rising edge of ``clk`` that samples ``rst_n`` low as edge 1, ``op_ready`` and
``smp_ready`` fall at edge 3 and ``res_valid`` at edge 4, so the op and sample ports can take a transfer at edges 1 to
3 only, and discard it; the result port can still hand over a beat at edges 1 to 4. While the core is in reset, and
for at least 12 cycles after the synchronised reset rises, nothing is accepted: ``op_ready`` and ``smp_ready`` are low
and ``res_valid`` is low. Both ready outputs rise within 24 cycles after ``rst_n`` rises, except that in the metal
revision ``op_ready`` stays low while the core sees pause (see Op port under pause). A core reset discards every op,
sample beat and result in flight, empties the result buffer and the sample store (the window returns to vector 0),
returns all 512 credits, leaves the accumulator banks and register file undefined and keeps the coefficient store. The
ring keeps running, and its counters read 0 at the next snapshot. A snapshot that the core has copied before the reset
keeps the counts that it copied.

``ring_rst_n`` resets the ring domain alone: from the third ``ring_clk`` edge after it falls ``ring_out`` is 0, a
frame in progress is lost and ``CTRL`` returns to 0 (so a pause ends). The node still takes the bytes at the first two
edges, so a write cut by the reset can take effect until then (see Op port under pause). The first byte that the
node takes after ``ring_rst_n`` rises is the one at the third ``ring_clk`` edge. The core keeps running.

Ring
----

The ring is a chain of nodes, each passing ``ring_in`` to ``ring_out`` one ``ring_clk`` cycle later. Idle bytes are 0.
A frame is three bytes on consecutive cycles: header, address, data.

=========  ======================================================================
header     meaning
=========  ======================================================================
bit 7      1: first byte of a frame
bit 6      1: write, 0: read
bit 5      done: set by the target node
bits 4:0   hop count: the node that sees 0 with ``done`` clear is the target
=========  ======================================================================

A node that sees a header with ``done`` clear and a hop count above 0 passes it with the count less one. The target
passes the header with ``done`` set, passes the address, and for a read replaces the data byte with the register's
value; for a write it writes the data byte into the register and passes it on. Headers with ``done`` set pass
unchanged. Between frames a node takes a byte as a header only when bit 7 is set.

==========  ========  ======  ======  ==================================================================
address     name      access  reset   content
==========  ========  ======  ======  ==================================================================
``0x00``    ID        R       0x57    identity
``0x01``    PARAM     R       0x1C    bits 3:0 E, the register-file entries. Bits 7:4 the metal revision.
``0x02``    CTRL      R/W     0x00    bit 0 ``pause``: issue holds every op while set, and in the metal
                                      revision the op port closes. Bit 1 ``snap``:
                                      writing 1 requests a snapshot of the core counters; it reads 1 until
                                      the snapshot has been copied. Other bits read 0.
``0x03``    STATUS    R       --      bit 0 ``paused``: the core has seen ``pause``. Bit 1 ``active``: 1
                                      from the rise of the ready outputs after a core reset until the
                                      internal reset is asserted again, seen a synchroniser's delay later.
                                      Other bits read 0.
``0x04``    OPS_LO    R       0       snapshot of ops accepted since core reset (illegal ones too), bits 7:0.
                                      OPS and BEATS count modulo 2^16.
``0x05``    OPS_HI    R       0       bits 15:8
``0x06``    BEATS_LO  R       0       snapshot of result beats taken since core reset, bits 7:0
``0x07``    BEATS_HI  R       0       bits 15:8
``0x08``    ERRORS    R       0       snapshot of illegal ops plus illegal sample tags (9 to 14), saturating
                                      at 255. Fillers are not counted.
others      --        R       0       writes ignored
==========  ========  ======  ======  ==================================================================

``PARAM`` reads ``0x1C`` in the metal revision of release 1.4 (metal revision 1, E = 12). Releases 1.1 to 1.3 and
the base of release 1.4 read ``0x0C``, with metal revision 0.

Writing ``snap`` as 1 while a snapshot is pending has no further effect. Writing 0 does not cancel a pending
snapshot. The core copies ``OPS``, ``BEATS`` and ``ERRORS`` in the cycle in which it sees the request, a
synchroniser's delay after the write, and the ring reads that copy. A core reset does not change a copy once made; a
request that the core sees while its internal reset is asserted copies the counts as the reset leaves them, which
are 0 after its first cycle. ``ERRORS`` counts an illegal op
when issue drops it and an illegal tag when it reaches the head of the sample port, a few cycles after acceptance. A
tag behind a stopped head is counted only once it reaches the head. STATUS bits follow the core with a synchroniser's
delay (a few ``ring_clk`` cycles).

Tile ports (``vfu_tile``)
-------------------------

The tile sees ops, coefficients and load beats from the spine stage beside it and has no flow control. Cycle 0 is the
cycle in which ``op_valid`` is high at the tile's pins.

================  =====  ====  =========================================================================
port              dir    bits  meaning
================  =====  ====  =========================================================================
``clk``           in     1     core clock
``rst_n``         in     1     synchronous reset, active low, already synchronised
``op_valid``      in     1     an op (FIRU, FIRD or MOVE) is at the pins; other opcodes are ignored and take no slot
``op_data``       in     48    op
``coef_data``     in     16    coefficient of tap ``j`` in cycle ``1 + j``
``smp_valid``     in     1     load beat
``smp_entry``     in     4     entry written by the load beat
``smp_data``      in     128   vector written by the load beat
``res_valid``     out    1     result at the pins
``res_data``      out    128   eight lanes
``scan_en``       in     1     scan shift enable
``scan_in``       in     4     scan chain inputs
``scan_out``      out    4     scan chain outputs
================  =====  ====  =========================================================================

======================================  =====================================================
event                                   cycle
======================================  =====================================================
op at the pins                          0
coefficient of tap ``j`` at the pins    ``1 + j``
register-file read of tap ``j``         ``2 + j`` (sees writes made up to cycle ``1 + j``)
FIR result (``drain``) at the pins      ``T + 7``
write-back into entry ``wb``            written in cycle ``T + 7``, readable from ``T + 8``
MOVE read of port C                     2
MOVE result at the pins                 4
next op accepted                        ``T`` after a FIR, 1 after a MOVE
======================================  =====================================================

A load beat writes ``smp_data`` into entry ``smp_entry`` in the cycle it is at the pins; reads from the next cycle see
it. The top sends load ``i`` of an op to tile ``t`` in the tile's cycle ``10 + 8i + t``, which meets the rule in the
FIR section. The driver of a tile must never make two results fall in the same cycle, and must send the next op no earlier than
the table allows; the top's holds do both.
``res_valid`` is low in every other cycle, and ``res_data`` is then 0.

The tile's reset is synchronous and may last any number of cycles from one. A result due after the first reset cycle
is dropped (``res_valid`` stays low), an op
in progress is abandoned, and the register file and accumulators are undefined afterwards. The top holds a tile's
reset for at least 13 cycles.
