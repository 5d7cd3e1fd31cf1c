Bench of the metal revision
===========================

The metal revision of release 1.4 (``vfu_eco2``) changes two things at the top's ports and ring registers, as the
interface specification gives them (Op port under pause, Ring): ``op_ready`` is low from the cycle after the first one
in which the core sees ``CTRL.pause`` until the first cycle after the last one, and ``PARAM`` bits 7:4 read the metal
revision, 1. This record covers the function side: the patches, the bench runs on the patched copy and the bad
inputs that the new checks fail on. The runs were made on the working tree based on 3fb6acf.

The patches
-----------

``make eco2-source`` copies the sources, applies ``eco/eco1`` and then ``eco/eco2``, and writes the design description
``build/vfu_eco2/vfu_eco2.json``.

=====================================  ================================================================================
patch                                  change
=====================================  ================================================================================
``01-rtl-pause-op-port.patch``         the op buffer takes ``pause`` (the output of ``u_snapshot.u_pause_sync``) and
                                       its ``op_ready`` register's next state becomes
                                       ``enable & ~pause & (count_next != 2'd2)``; ``PARAM`` reads
                                       ``{METAL_REVISION, E}``
``02-bench-pause-runs.patch``          the bench follows ``CTRL.pause`` from the bytes on ``ring_in`` and the ring
                                       reset and checks ``op_ready`` against the cycles in which the core sees it; new
                                       scenarios in the generator
``03-bench-pause-cases.patch``         the cases that the patched generator writes
=====================================  ================================================================================

The reference model needs no patch, since it has neither ring registers nor timing.

The bench derives the cycles in which the core sees pause from the specification alone: the node's ``CTRL.pause`` from
every byte it drives on ``ring_in`` (frame rules, hop counts and the ring reset's third edge), and the core's view from
the second ``clk`` edge after the ``ring_clk`` edge that changes it. In every cycle ``op_ready`` must be low when the
core saw pause in the cycle before. A pause command in the cases arms three more checks of the next pause: an op
accepted (or none) in its first cycle, ``op_ready`` high in the first cycle after it, and its length. After a core
reset, ``op_ready`` may stay low past the 24 cycles while the core sees pause, and must then rise in the first cycle
after. An op can be offered first at a set offset from the start or end of a pause. Only ports are read.

The scenarios are folded into the twelve runs of release 1.2:

==============  ======================  ===========================================================================
run             case                    what it checks
==============  ======================  ===========================================================================
``ring``        ``registers``           ``PARAM`` reads ``0x1C`` (also in ``ring frames`` and ``pause traffic``)
``ring``        ``pause``               no op accepted once the core sees pause (release 1.2 took two)
``ring``        ``ring reset``          the reset cuts a ``CTRL`` write in mid-traffic: the core sees pause for 10
                                        cycles (at most 11 allowed), ``op_ready`` is low in exactly those cycles
                                        and high in the first after
``ring``        ``pause reset``         a ring reset while paused ends the pause, and the ops offered go on from the
                                        first cycle after it
``ring``        ``pause traffic``       ``op_valid`` held high: exactly one op accepted in the first paused cycle,
                                        none until the pause ends, both waiting ops counted in ``OPS``, results
                                        bit-exact afterwards
``ring``        ``pause edges``         an op first offered in the cycle before, in and after the first paused
                                        cycle: two, one and no op accepted
``ring``        ``pause falls``         an op first offered in the last paused cycle, the first unpaused one and the
                                        one after: each accepted in the first cycle after the pause
``reset_core``  ``paused 1``            a one-cycle core reset while paused, ops offered from the first cycle after
                                        it, ``op_ready`` rising 170 cycles after ``rst_n``, when the pause ends
``reset_core``  ``paused 300``          a 300-cycle core reset in which the pause ends: the ports open as after any
                                        reset, with an op offered in the first cycle
``random_*``    ``random pause``        a pause in random traffic, with ops offered while it lasts (``random_a``
                                        and ``random_b``)
==============  ======================  ===========================================================================

Runs
----

``make eco2-bench`` (the bench's own build, Verilator) passed all twelve runs in 1.7 s together (1.7 s for release
1.2's bench on the same machine)::

    ring           pass     132 ms  FIGURE cycles 12289
    reset_core     pass     159 ms  FIGURE cycles 11122
    random_a       pass     163 ms  FIGURE cycles 11981
    random_b       pass     250 ms  FIGURE cycles 12013
    12 passed, 0 failed, 1724 ms

The eight other runs give the same cycle counts and figures as release 1.2. ``make eco2-function SIGNOFF_JOBS=4`` (the
sign-off command's lock, design and bench checks) passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 26 s

The bench check's 26 s include its Verilator build; its twelve runs took 4.1 s of wall time together (6.9 s in an
earlier run on a busier machine), against the 40 s allowed. ``make eco2-synth THREADS=4`` then synthesized the patched top, and
``signoff run signoff/vfu_eco2.toml --only gatesim -j 4`` passed every run on that netlist from three random starts
and from all ones (12 of 13 items). The thirteenth item, the final netlist, failed because there is no rewired
database yet.

Bad inputs
----------

Each variant changes the patched copy's RTL alone and runs the same bench and cases
(``make -C COPY -I . -f tests/bench_top.mk bench-top``):

==================  ===================================================  =======================================
variant             change                                               runs failing
==================  ===================================================  =======================================
no pause term       the release 1.2 op buffer, ``PARAM`` patched          ring, reset_core, random_a, random_b
one cycle late      ``pause`` through one more flip-flop in the buffer   ring, reset_core, random_a, random_b
early               the buffer reads ``CTRL.pause`` before the            ring, reset_core, random_a, random_b
                    synchroniser
no ``PARAM`` field  ``PARAM`` reads E alone                               ring
release 1.2 RTL     the RTL of ``make eco1-source``                       ring, reset_core, random_a, random_b
==================  ===================================================  =======================================

The first messages of each::

    no pause term   ERROR [pause] op port stopped after 30 ops accepted, expected 28
                    ERROR [pause edges] op_ready high in the cycle after one in which the core saw pause
                    ERROR [paused 1] op_ready high in the cycle after one in which the core saw pause
    one cycle late  ERROR [ring reset] op_ready low in cycle 4433, the first after the core stopped seeing pause
                    ERROR [after pause 1] op_ready low in cycle 9163, the first after the core stopped seeing pause
                    ERROR [pause edges] op port stopped after 221 ops accepted, expected 220
    early           ERROR [pause traffic] no op accepted in the first cycle in which the core saw pause, expected one
                    ERROR [pause edges] op port stopped after 216 ops accepted, expected 218
    no PARAM field  ERROR [registers] ring read of 01: 0c, expected 1c under mask ff
                    ERROR [ring frames] ring byte 5 of 12 sent back to back: 0c came out, expected 1c

The length bound was seen to fail once with the ring run's cases written for a bound of 9 cycles: ``the core saw
pause in 10 cycles, expected at most 9``.

Not run, and weaknesses
-----------------------

* The bench has not run on the final netlist, which the layout step has not made yet. Coverage and mutants were not
  run on the patched copy.
* ``make eco2-synth`` maps the tile by the slow view in ``build/vfu_tile``, since ``build/vfu_tile_spare`` had no
  abstract yet, and ran at 4 threads where the level pins 8.
* The bench takes the synchroniser as ideal, so the core sees a change at the second ``clk`` edge. A change of
  ``CTRL.pause`` at the same instant as a ``clk`` edge is reported as a note and the cycles around it are left
  unchecked; no run met one.
* In ``pause traffic`` the op buffer already holds one op when the pause starts, so release 1.2 also stops after one
  more op there; the ``pause edges`` and ``pause falls`` cases and the core reset while paused are the ones that tell
  the two apart.
