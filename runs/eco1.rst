ECO 1: filler beats on the release 1.1 top
==========================================

Release 1.2 adds the filler beat (sample-port tag 15, ``doc/interface.rst``, Sample port) as a functional ECO on the
final database of the release 1.1 top as ``make`` rebuilds it. The tiles, the floorplan, the pins, the clock tree and
all but nine of the top's nets are 1.1's. This record covers the ECO runs eco1-1 to eco1-3 and their sign-off.

The patch
---------

``eco/eco1`` holds the change as patches, which ``make eco1-source`` applies to a copy under ``build/vfu_eco1/source``:

=========================================  ===========================================================================
patch                                      change
=========================================  ===========================================================================
``01-rtl-filler-beats.patch``              ``FILLER_TAG`` in the top package; the sample store pops a filler at the
                                           head like an illegal tag and leaves it out of the tag-error event
``01a-rtl-assertion-reset.patch``          the output buffer's assertions wait for a reset to have acted
``02-model-filler-beats.patch``            the reference model drops tag 15 uncounted; model tests
``03-bench-filler-runs.patch``             filler scenarios after ``sample_order``, ``reset_core`` and ``ring``;
                                           fillers in ``random_a`` and ``random_b``; the bench counts tags 9 to 14 and
                                           reads its cases from ``+cases``
``04-bench-filler-cases.patch``            the cases that the patched generator writes
=========================================  ===========================================================================

Only the tag-error event changes at the netlist's ends. A filler already left the head in one cycle in 1.1, as an
illegal tag, so the pop and every register behind it keep their function. ``flow/common/functional_patch.py``
simulates the 1.1 top's final netlist and the resynthesized one on 8,192 shared random patterns (leaves matched by
name, ``scan_en`` low, the scan ends left out) and compared 7,066 ends:

.. code-block:: text

   changed ends: 1
     changed u_snapshot.tag_error_event$_DFF_P_ D
   rectified at old net _15935_ (covers 1 ends) by new net _15850_
   cells added: 2
   cells removed: 1
   nets whose pins change: 9
   check: every one of 7066 ends equals the new netlist after patching

The new gates are an AND5 and an inverter copied from the new netlist (``eco1_cell_0``, ``eco1_cell_1``). They drive
the register's data net ``_15935_`` in place of the NOR2 ``_25866_``, which the sweep removed. The output buffer's
assertion patch changes no gate: the patched top synthesizes to the same netlist, byte for byte, with and without it.

Layout
------

``flow/vfu/eco1.tcl`` reads ``build/vfu/final.odb`` and applies the edits. Each new gate takes the run of fill nearest
the centre of the pins it connects to whose two edges fall on fill edges, so only the six fill cells under the two
gates go. Every other cell is locked around legalisation, only the nine nets whose pins changed lose their wires, and
the router runs incrementally (global route, then detailed route). Fill goes back into the swept gate's place (three
fill cells). No check failed after the patch, so no repair step ran. The layout step takes about two minutes.

.. image:: vfu_eco1_area.png
   :width: 300
   :alt: changed area: the two new gates in red frames, the swept gate in a dashed frame, the rerouted nets by layer

The picture (``make eco1-picture``) shows the area around the patch: cells in grey, the two new gates in red frames,
the swept NOR2 in a dashed frame at its 1.1 place, and the nine rerouted nets by layer (M2 red, M3 green, M4 purple,
M5 orange, M6 cyan, M7 brown).

The flow's own timing before and after, on its extraction (``build/vfu_eco1/reports/eco1.rpt``):

===============================  ========  ========
figure                           before    after
===============================  ========  ========
setup at SS, worst (ps)          +84.5     +84.4
setup at FF, worst (ps)          +255.1    +255.0
hold at FF, worst (ps)           +7.6      +7.6
hold at SS, worst (ps)           +19.1     +19.1
failing ends, both corners       0         0
slew, capacitance, fanout        0         0
routing and antenna violations   --        0
===============================  ========  ========

Sign-off
--------

``signoff/vfu_eco1.toml`` holds the ECO to the top's locked limits. Its ``[frozen]`` table compares the final DEF with
the 1.1 top's (the sign-off command cannot read the layout tool's database) and keeps ports, pins, pin order, outline,
clock tree and placement, with the swept gate as the one exception. Its goals bound the frozen figures by the patch's
own estimate, set before the first sign-off run.

The sign-off runs of the ECO before the release run, at 7d80912 and its working tree (``runs/runs.rst``):

==========  =================================  ============================================================
run         checks                             result
==========  =================================  ============================================================
eco1-s1     lock, frozen, equiv                equiv passed (4,551 registers, 2,335 macro inputs proved);
                                               frozen could not read its start database
eco1-s2     function and rtl, 17 bench runs    design failed (17 runs, at most 12), every filler run failed
                                               (no case data); rtl passed; the twelve runs of 1.1 passed
                                               gatesim on both netlists
eco1-s3     layout, decks, timing, goals       every check passed but goals, which lacked the bench's figures
eco1-s4     function, folded bench             lock, design, bench, coverage, gatesim, mutants passed
eco1-s5     every check but levels, --record   30 passed, antenna not applicable; figures recorded
==========  =================================  ============================================================

eco1-s5's frozen figures and goals:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 314 s
           note: placement: frozen.except allows 1 changes
   PASS  goals        8 of 8 items passed, 0 s
   cells_added 2, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 9

Its main figures against those of the 1.1 top in rel-5:

=====================================  ==============  ==============
figure                                 vfu (rel-5)     vfu_eco1 (s5)
=====================================  ==============  ==============
setup at SS, func                      +85.3 ps        +85.4 ps
hold at FF                             +7.7 ps         +7.7 ps
static drop                            0.99%           0.99%
power at the workload, TT              115.4 mW        115.4 mW
cells at synthesis                     14,524          14,442
bench (12 runs), coverage, mutants     pass            pass
=====================================  ==============  ==============

The resynthesized netlist differs from 1.1's in most of its gates, because synthesis maps the whole top again, but
only the tag-error event register's next state differs, and the ECO's netlist is proved equal to it.

The release run rel-8 (``runs/release-1.rst``) built the ECO again from a fresh clone of e0a9de1, to the same final
DEF, and gave these verdicts under ``--release``::

    SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 32 passed; not applicable: antenna, faults

In the ECO's run the levels check passed on the tile's run, and the record check held 31 figures to eco1-s5's.
Its figures equal eco1-s5's: setup +85.4 ps at SS, hold +7.7 ps at FF, 0.99% static drop, 115.4 mW, the frozen figures above. The own
checks of the ECO passed every item in rel-8:

.. code-block:: text

   scan_shift vfu: all passed             (8 chains, 128 bits each, 0 wrong, 0 unknown)
   four_state vfu: all passed
   check_top_floorplan: all passed, check_cells: all passed
   flat_timing vfu_tile: all passed, flat_timing vfu: all passed
   pass  func  FF  setup WNS 257.7 TNS 0.0 ps, hold WNS 7.7 TNS 0.0 ps, 33740 of 33740 registers clocked
   clock_skew vfu: all passed

Failed or unchecked on the way
------------------------------

* The first sign-off run of the ECO's bench failed: the patched bench had seventeen runs, and the sign-off command
  allows twelve. The filler scenarios were then folded into three of the twelve runs of 1.1, after a core reset each.
  The same run showed that the bench read its cases from ``tests/cases/top`` under the project root, which holds
  1.1's cases, so the bench now takes ``+cases``.
* The first ``[frozen]`` start was the 1.1 top's ``final.odb``, which the sign-off command's OpenROAD could not read
  (a newer database schema); it now starts from ``final.def``.
* The first layout run cleared fill in a window of five rows around each new gate (517 fill cells) and let
  legalisation place the gates. The frozen check ignores fill, but the run now removes only the fill under each gate.
* A first synthesis of the patched copy passed the build folder to the make that builds the tile's views, which then
  ran the tile's layout in the ECO's folder. The rule now names the tile's folder, and that output was removed.
* The scenarios now start after a two-cycle core reset, not from power-on, and the bench does not check at which cycle
  a LOADC writes a word or how many beats the port takes behind a stopped head (``doc/interface.rst`` leaves both
  free). The bench counts an illegal tag when it is accepted and the design when it reaches the head, and every
  ``ERRORS`` read comes after the stream has passed the head, so a tag waiting behind a stopped head at a snapshot is
  not checked.
* The timing-view check was not part of the ECO's own checks in rel-8. It was added after the release
  (``make check-views-eco1``, in ``own-checks-eco1`` from 08c2030) and run on rel-8's build: every item passed, with
  the same figures as 1.1's views (op setup +53.2 ps at SS and result hold +12.7 ps at FF inside SoC registers,
  each view's input hold arc within 8.0 ps of flat timing). rel-9, a whole ``make signoff`` of 08c2030, ran it
  too, and it passed.
