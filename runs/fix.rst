Release 1.7: mends at the ports of the derivative's top
=======================================================

Release 1.7 mends four faults of the top's own logic, found at its ports and crossings after release 1.6 and present
in every release since 1.1, and lays the derivative's top out again from the mended sources (``VARIANT=fix``). This
record gives each fault with the run that showed it and the run that closes it, the layout runs and the sign-off.
The runs before 786f1b0 used the working tree that 786f1b0 and 71d5eab then recorded, except where a row says
otherwise.

The faults
----------

P1, result port. A beat bypasses the output SRAMs only while ``push_ready`` is high, and ``push_ready`` is the
registered ``in_ready`` of the result port's skid buffer, low for one cycle after a stall fills the skid entry. The
next beat then went through an SRAM (written, read, pushed from the in-flight register, shown: two cycles later than
a bypassed beat), and the port holds only its skid entry to cover those cycles. A unit bench of the output buffer and
the result port with random stalls and the collector's groups of eight (outside the project, 300,000 beats a seed)
counted 748 to 1,479 cycles with ``res_valid`` low while a beat was owed on release 1.6's RTL and none with the mend,
with every beat in order. The mend lets a beat that cannot bypass wait in the held register, which otherwise holds
read data for the port, when no older beat is stored and the register is free at the next edge.

P2, sample store. The fill counts relative to the window are 9 bits, signed. Nine SWAPs with no vector sent put the
count at -288, which reads as +224, so the FIR of the case issued at once; fourteen put it at -448, which equals 64, so
the port stopped at the first vector of tile 0. The mend holds a SWAP while a tile's count, less a SWAP still on its
way to the counts, is below -192, so the counts stay above -225. A first cut held only on the count itself, which
allows two SWAPs in flight and a count of -256; it passed the bench (fix-f2), and the exact form replaced it so that
the hold table can say ``W - 192`` with ``W`` the window's start as issue sees it.

P3, ready outputs in a core reset. The ready registers are enabled by ``core_rst_n & spine_done``, which falls one
cycle after the internal reset itself, so both outputs were high in the cycle that ends at the fourth edge sampling
``rst_n`` low. The mend gates the enable with the synchroniser's output too. The bench had allowed a transfer at that
edge; its window of forbidden transfers now starts there, and a new check reads both ready outputs at that edge of
every core reset. The result port's registers take the internal reset at that edge, so ``res_valid`` may still be
high then, and the bench keeps its own window for it from the fifth edge.

P4, snapshot across a core reset. Each core-reset cycle cleared the acknowledge and loaded the holding register
with 0, so a reset between the acknowledge and the ring's copy changed the register inside the copy's window, for
which the constraints set a maximum delay of one core period and no hold check. The mend lets the acknowledge
follow the synchronised request in reset too and loads the register only when the acknowledge toggles.

Bench runs
----------

The bench patch (``eco/fix/05-bench-port-runs.patch``, cases in ``06``) folds the new scenarios into existing runs,
since the bench check takes twelve runs at most:

==========================  ======================================================================================
run and case                scenario
==========================  ======================================================================================
stall_drain, short stalls   a ``T = 8`` stream with 14 stalls of 1 to 10 cycles (``READY_STALL``, exactly so many
                            cycles), some followed by a second stall a few beats later, each pair after a gap that
                            empties the buffer; a port window that allows no starved cycle
sample_order, window 288    nine SWAPs, a FIR that loads vector 288 and a MOVE of its entry, the port held for 300
                            cycles in which no result may appear, then vectors 0 to 288 of every tile
sample_order, window 448    fourteen SWAPs, then 40 vectors of tile 0 that must be taken within 200 cycles, then
                            vectors 0 to 448 of every tile, a FIR that loads vector 448 and a MOVE
reset_core, snapshot reset  illegal ops to count, then a snapshot whose ``rst_n`` falls 0.4 to 28.4 ns (eight steps)
                            after the ring edge that takes the write; the ring must read the counts from before the
                            reset
every core reset            both ready outputs low at the fourth edge that samples ``rst_n`` low
==========================  ======================================================================================

fix-u1 is ``make fix-unmended`` on the patches that 786f1b0 recorded: each copy leaves out one mend and runs the top bench in the
simulator's two-state build.

::

    without 01-rtl-result-port-bypass.patch: failed: stall_drain
    without 02-rtl-sample-window-lag.patch: failed: sample_order
    without 03-rtl-ready-in-reset.patch: failed: rate_short rate_long sample_order ring reset_core stall_drain
    without 04-rtl-snapshot-in-reset.patch: failed: reset_core

The lines of the failing runs:

::

    ERROR [d short stalls] edge 17961: short: 3 cycles with res_ready high and a beat owed but none offered, the first at edge 15898 with 2 owed
    ERROR [window 288] edge 12466: result beat 0 (op 0, tile 0): seen tag 0 data 25266eb1..., expected tag 0 data 2ce8fa97...
    ERROR [window 288] edge 12466: result offered while none is due
    ERROR [window 448] edge 15365: time-out waiting for sample beat 40
    ERROR [T 56] edge 1744: ready outputs high at the fourth edge sampling rst_n low: op_ready 1, smp_ready 1
    ERROR [snapshot reset] edge 11335: ring read of OPS_LO (04): 00, expected 14 under mask ff

With a wrong list for one mend (``fix_unmended_runs_04=ring``) the target fails ("expected to fail: ring"). With
every mend (``make fix-bench``) all twelve runs pass. The locked bench of release 1.6, run on the mended RTL, gives
the same cycle counts in every run but ``stall_drain``, whose 7-of-8 window opens with 6 beats owed instead of 7 and
ends one cycle earlier: a bubble of P1 before that window is gone. Its rates are unchanged (56.004 and 56.008 MACs
per cycle).

Layout
------

The top is built with the derivative's settings and stage scripts (``flow/vfu/settings_fix.tcl`` sources
``settings_wide.tcl``) on release 1.5's tile. The spare plan's cluster count is a checked setting and follows the
registers of the first placement, so each RTL change moved it.

==========  ========================================================================  =======  ======  ========
run         change and what it showed                                                 setup    hold    DEF
==========  ========================================================================  =======  ======  ========
fix-f1      first build, the plan's 54 clusters: global placement stopped, 56         --       --      --
            clusters placed
fix-f2      56 clusters, first cut of the lag hold: GDS, 0 routing violations;        +89.9    +9.0    --
            superseded by the exact hold and the constraints' new comments
fix-f3      exact hold: global placement stopped, 61 clusters placed against 56       --       --      --
fix-f4      61 clusters (52 grid cells, 9 control): GDS, 0 routing violations;        +70.6    +8.5    26ba446c
            global route 13 to 17 tracks over before detailed routing, as the
            derivative's
==========  ========================================================================  =======  ======  ========

Setup and hold are the flow's after its eco stage, at SS and FF (release 1.6's wide-f5: +92.5 and +5.8 ps). The
LEF that fix-f4's views give equals ``views/vfu_wide/vfu.lef`` byte for byte.

Sign-off
--------

fix-s1, the whole run on fix-f4, failed two checks that lie outside the layout: ``levels``, because the tile's own
run beside it had been started before its views were written (its ``rebuilt`` check then failed), and ``record``,
since ``runs/signoff.csv`` had no row for ``vfu_fix``. The tile's run was repeated with its views in place (lp-s7,
SIGNOFF PASS, the same figures as lp-s6), and fix-s2 ran with ``--record``.

fix-s2 (``signoff run signoff/vfu_fix.toml -j 8 --record``, on fix-f4 and 89a05f7's configuration) passed, and
wrote the release's rows of ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS vfu_fix: 30 passed; not applicable: frozen, antenna, faults, record

Its figures match fix-s1's. Beside release 1.6's (wide-s3):

==================================  ==========================  ==========================
figure                              wide-s3 (release 1.6)       fix-s2 (release 1.7)
==================================  ==========================  ==========================
setup at SS, worst                  +98.8 ps                    +77.1 ps, ``res_ready`` to the
                                                                result port's head register
hold at FF, worst                   +5.4 ps                     +9.5 ps, a scan path in spine
                                                                stage 5
output hold at FF                   +42.2 ps (``ring_out[7]``)  +42.2 ps (``ring_out[5]``)
top's synthesized cells             14,486                      14,628
standard-cell area                  4,410.4 um2                 4,588.9 um2
power at the workload               98.723 mW                   99.100 mW (goal at most 99.5)
static drop, VDD and VSS            0.86% and 0.72%             0.86% and 0.71%
latency over taps, MACs per cycle   11, 64.000                  11, 64.000
40-cycle stall, 7 of 8              64.000, 56.004 and 56.008   64.000, 56.004 and 56.008
==================================  ==========================  ==========================

The worst setup path moved to ``res_ready``, which enables the result port's 131 head registers; it has +32.6 ps
through the views at SS. The power rises by 0.38 mW, which the sign-off run gives as a whole and which this record
does not break down by group.

Own checks
----------

fix-o1 is ``make own-checks-fix`` on fix-s2's and lp-s7's runs: scan shift through every chain of both levels,
four-state simulation of both levels, the floorplan targets (the derivative's), cell mix (SLVT 2.2% in the tile,
5.1% at the top), flat timing of both levels, clock arrival, the timing-view check, the spare check and views-flat all
passed. The spare check found 1,098 spare cells in 61 clusters, every register within 26.74 um of one (bound 35 um),
and views-flat found every port's view within 1 ps of flat timing on sign-off's parasitics.
