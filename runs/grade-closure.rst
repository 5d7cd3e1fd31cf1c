1.2 GHz grade closure
=====================

The grade's trial (grade-t1, ``runs/grade-trial.rst``) placed both levels at 833 ps on the 1.1 floorplans with
scan, clock gates, OCV and uncertainty in, and ran them on to routing. This record gives each closure round after it:
what changed, why, and the figures before and after, placed against routed as item G3 of the design review asks, with
the sign-off command's slack and the timing-view check's port figures beside them (item G1). No RTL was changed:
the tile is built from ``rtl/`` and the top from the release 1.2 sources (``make eco1-source``), both by the
project's synthesis script at 833 ps.

Times in ps at SS (setup) and FF (hold), functional mode. Flow figures are the layout flow's own (``notes.txt``),
with ideal clocks at placement; sign-off figures are the sign-off command's, on its own extraction.

Entry to routing
----------------

Item G3 admits a level to detailed routing only with no overflow, a placed worst slack of at least +10 ps at the
tile (the flow's setup margin) and, on the top's port paths, the offset by which the timing views read below
sign-off (30 to 34 ps in 1.1, so about +35 ps at placement).

=====  =========  ==============  ===============================  ========================================
level  run        placed (flow)   port paths placed                admitted
=====  =========  ==============  ===============================  ========================================
tile   grade-t1   +18.2           inputs over +120, ideal clocks   yes: +8.2 over the margin, no overflow
top    grade-t1   +55.7 (scan)    op and sample over +120          yes: every class over +55, no overflow
top    grade-r1   +55.7 (scan)    op and sample over +120          yes: placement unchanged by the round
=====  =========  ==============  ===============================  ========================================

The tile
--------

The tile needed no round after the trial. Its placement at 833 ps met the entry bar with +18.2 ps, and the steps
after placement gained rather than lost, unlike 1.1's (+52.8 placed, +42.9 routed, +48.1 at sign-off):

=========================  =======  ======  ======  ======  =======  =========  =======
run                        place    cts     groute  route   hold     sign-off   SLVT
=========================  =======  ======  ======  ======  =======  =========  =======
tile 1.1 at 943 (rel-5)    +52.8    +31.4   +38.0   +42.9   +8.8     +48.1      1.8%
grade-t1 tile at 833       +18.2    +29.5   +32.2   +36.1   +6.2     see below  1.8%
=========================  =======  ======  ======  ======  =======  =========  =======

Synthesis at 833 ps maps the accumulate and the multiplier's final adder with faster cells than at 943 ps (17,643
cells against 17,635), and the post-placement repairs took the accumulate from +18.2 to +36.1 ps. The grade tile's
layout of grade-t1 is the one signed off: the round below changed only the top's settings, and the tile's final DEF
is the same (SHA-256 ``e7d0e202a34c1601...``) in every later build.

The top
-------

Round grade-r1
^^^^^^^^^^^^^^

Cause. On grade-t1's routed top the sign-off command's slack run (grade-s1, ``--only slack``) gave setup +12.1 ps,
from ``res_ready`` into ``u_result_buffer.in_ready``. That path had +75.7 ps placed. Its setup went to hold repair:
the input ports' hold slack at FF came out far over the flow's hold margin (``res_ready`` 41 to 62 ps, ``smp_data``
20 to 45 ps, ``op_data`` over 42 ps, against the 18 ps that the margin and the port reference ask for), and the
flow's top took 7,071 hold buffers against 6,083 in 1.1. Hold repair at the ports had used the setup slack that
repair at 943 ps leaves and 833 ps does not. At +12.1 ps the result port would also fail the timing-view check,
which reads the port paths 30 to 34 ps below sign-off (item G1).

Fix (0d8b472). ``flow/vfu/settings_1200.tcl`` sets the top's setup margin to 40 ps, so that repair aims the port
paths above the views' offset, and a floor of 40 ps of setup slack that hold repair may not take a path below
(``repair_timing -hold -setup_margin``, from ``hold_repair_options`` in ``flow/common/setup.tcl``). The floor is
unset for 1.1, whose repair calls are unchanged, and 1.1's final DEFs stayed the same.

=========================  =======  ======  ======  ======  ======  =============  ===========  =====
run                        place    cts     groute  route   hold    hold buffers   sign-off     SLVT
=========================  =======  ======  ======  ======  ======  =============  ===========  =====
top 1.1 at 943 (rel-5)     +99.4    +2.4    +76.2   +84.5   +7.6    6,082          +85.3        2.8%
grade-t1 top at 833        +55.7    +0.6    +28.2   +8.2    +4.8    7,071          +12.1        6.0%
grade-r1 top at 833        +55.7    +27.2   +33.4   +32.3   +6.9    6,930          +35.2        8.2%
=========================  =======  ======  ======  ======  ======  =============  ===========  =====

The flow's ``cts`` figure is its report before the post-tree repair. grade-r1's sign-off slack run (grade-s2) gave
setup +35.2 ps, from ``smp_valid`` into the sample buffer's head gate, with ``res_ready`` at +35.3 ps and hold
+6.8 ps at FF; the top's inner paths have at least +48 ps (the sample store into ``u_in_ram``). The SLVT share rose
from 6.0% to 8.2% of the routed top's cells (9.9% of its cells without fill), far under the 28% limit.

Sign-off of the grade
---------------------

grade-s3 and grade-s4 are whole sign-off runs with ``--record`` of the grade's tile and top, on the build of this
session's working tree at 4d79a59 (the layout flow of 0d8b472; the tile's layout is grade-t1's, the top's grade-r1's).
Each gave SIGNOFF PASS (``vfu_tile_1200``: 28 passed; ``vfu_1200``: 30 passed; the record check is not applicable in
a run that writes the record) and wrote the figures of ``runs/signoff.csv`` that the release run compares with. The
power goals of the grade's configurations (ab8f8bb) were added after these runs had read theirs, so their goals
checks held only the locked limits; the release run holds both.

=============================  ===================================  ===================================
figure (sign-off, 833 ps)      tile (grade-s3)                      top (grade-s4)
=============================  ===================================  ===================================
setup at SS                    +41.8 ps, multiplier final adder     +35.2 ps, ``smp_valid`` to the
                               (``partial_carry[6]`` to             sample buffer's head gate
                               ``product[30]``, lane 7)
hold at FF                     +6.5 ps, register file scan hop      +6.8 ps, spine scan hop
hold at SS                     +20.6 ps                             +21.7 ps
static drop                    0.297% VDD, 0.286% VSS (limit 0.6%)  1.188% VDD, 1.029% VSS (limit 2.4%)
power at the workload, TT      10.63 mW                             128.65 mW
cell area                      3,410.5 um2                          4,103.8 um2 (standard cells)
=============================  ===================================  ===================================

The own checks of the grade (``make own-checks-1200``, run grade-o1, on the same build and sign-off folders) all
passed: flat timing of the top with its eight tiles gave setup +41.9 ps at SS and hold +3.9 ps at FF in the
functional mode, the tile alone +41.8 and +6.5 ps; the timing-view check's worst port figures are sample setup
+14.2 ps and result setup +8.4 ps at SS, against +35.2 and +35.3 ps at sign-off (``runs/own-checks.rst``). The views
put the SoC's reference (the insertion of ``clk``) 8.9 ps after the mean register arrival at SS, against 20.9 ps in
1.1, and no tile register is clocked later than the top's latest register (item G1).

The worst paths of each grade level are in ``runs/worst-paths-1200.rst``, and the layout pictures in
``runs/vfu_1200_final.png`` and ``runs/vfu_tile_1200_final.png``.

Time spent
----------

A round was judged at global route and at the sign-off command's slack check before any other step; grade-r1 was
the only round that the top needed, and the tile none. Item 5 of the grade's plan (three well-founded attempts
before the grade stays open) was not reached.
