Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements
and the plan. Each finding below is a concrete case that failed in the plan. The plan was corrected before the RTL
was written, and each fix is covered by the bench run or layout run named in the last column. A second set of cases,
found later by reading the plan and requirements, follows as R10 to R13. R14 was worked through after RTL freeze and
decided by a bench run, which found a different cause from the one first assumed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - E = 8, T = 64: reloading every vector of an output needs 72 spine beats in 64 cycles (56.9 MACs per cycle),
       and at T = 256 it needs 264 beats in 256 cycles.
     - high
     - Resident vectors are reused. Chained filters alternate FIRU and FIRD outputs, so at most
       ``ceil((T + 7) / 8) - E + 1`` loads per tile per output remain (26, or 208 beats in 256 cycles, at T = 256).
     - top bench ``workload`` (T = 64), ``rate_short`` (T = 8, 56) and ``rate_long`` (T = 57, 89, 256), each at
       64 MACs per cycle; ``tests/test_model.py`` rate checks for every T from 8 to 256
   * - R2
     - T = 256 needs 33 vectors per tile, but one input SRAM holds 32 and the feeder could read only one of them.
     - high
     - Both input SRAMs form one store of 64 vectors per tile, and the feeder reads either.
     - top bench ``rate_long`` at T = 256, whose windows span both SRAMs
   * - R3
     - Two FIRs with drain and T = 4, accepted 4 cycles apart, drive the OR collector in the same cycles; so do two
       MOVEs back to back, and a MOVE can overtake a drain.
     - high
     - Issue keeps the collector cycle of the last result op and holds the next until its first beat lands at least 8
       cycles later.
     - top bench ``hazards``: back-to-back MOVEs, back-to-back FIRs of T = 1 to 7, MOVE right after a long FIR
   * - R4
     - Credit reserved by a non-draining op of a chain is never returned, so issue stops for good after 64 outputs;
       counting drains only by parity sends every drain to one output SRAM.
     - medium
     - Credit and the output-SRAM choice count only ops that return results.
     - top bench ``backpressure``: chained T = 89 filter with ``res_ready`` low until every buffer fills, then past
       512 results
   * - R5
     - FIR A (drain, write-back to entry 5) followed by FIR B reading pair (4, 5): B reads entry 5 before the
       write-back lands. A MOVE of entry 5 or a load into it races the same way.
     - high
     - Issue holds an op that reads or loads the entry of a write-back in flight until it has landed.
     - top bench ``hazards``: write-back followed at once by a FIR reading it, a MOVE of it and a load into it, at
       the exact hold count
   * - R6
     - The kit's SRAM model ORs a write into the old word, so a refilled sample store or a second LOADC gives wrong
       sums.
     - high
     - The project has its own model of the macro (plain write, read data unknown on a cycle without a read), used by
       the testbench and by sign-off. Read data that must be held is registered.
     - top bench ``workload`` (800 beats, two SWAPs) and ``arithmetic`` (two LOADCs to the same words)
   * - R7
     - The core reset reaches tile 7 up to 9 cycles after the top; after a short reset in mid-traffic, tiles 1 to 7
       drive stale beats into the restarted collector and the credit count ends above 512.
     - medium
     - The core reset is held for 12 cycles after its synchroniser, and the ready outputs rise only when a done bit
       returns from the last spine stage.
     - top bench ``reset_core``: core reset alone in mid-traffic (one-cycle and long pulse), op and sample beat in
       the first cycle after reset
   * - R8
     - A register-file region a third of the tile wide is 33% of the tile area, over the 30% bound.
     - medium
     - The region is about 26 um wide (about 22% of the area) and abuts the multipliers.
     - ``scripts/check_layout.py`` in CI on the tile after global placement (bounding box 25.2% of the tile)
   * - R9
     - Three rotated SRAMs (252 um) exceed the 180 um die width, and a 30 um east strip leaves 13 um for 534 pins.
     - medium
     - North SRAMs unrotated with pins facing west, each behind its own pin channel of at least 10 um; east strip of
       about 40 um; result pins on M6 over the output SRAMs.
     - ``scripts/check_top_floorplan.py`` in CI on the top after global placement (macros, pin channels, keep-outs,
       pin sides); the routed top's congestion map (``make congestion``, ``runs/top-route.rst``) shows no overflow
   * - R10
     - Input buffers filled by halves: at T = 8 the feeder reads one half for 256 cycles while the port can refill only
       the other, and once both want the same single-port SRAM every cycle the rate halves to 32 MACs per cycle.
     - high
     - Successive vectors of a tile alternate between the two SRAMs (SRAM ``(n + t) mod 2``), port writes wait in a
       four-entry buffer that drains into the SRAM the feeder does not use, and SWAP frees the oldest 32 vectors by
       count.
     - top bench ``rate_short``: T = 8 with port and feeder each moving one vector per cycle across two SWAPs
   * - R11
     - After reset, op A loads vectors 0 and 1 and op B (T = 8) reads them at once; no hold covered loads in flight, so
       B returned old register contents, and a MOVE during a load returned new data from northern tiles and old from
       southern ones.
     - high
     - Issue gives each load target a countdown of ``16 + 8i`` cycles and holds an op that reads such an entry until
       the load has landed in every tile.
     - top bench ``hazards``: ops reading the target of load ``i`` issue exactly ``16 + 8i`` cycles after the loading
       op, with the new data in every tile; MOVE during a load
   * - R12
     - Samples and coefficients share one in-order port. A coefficient word sent ahead of a vector that an earlier FIR
       needs, or a sample needing space from a SWAP behind a LOADC, hangs the unit until reset.
     - medium
     - The interface specification states the producer's order around LOADC and SWAP; no hardware change.
     - top bench ``sample_order`` at both boundaries of the ordering rule
   * - R13
     - A downward op with T = 16 paired window 8 with coefficient 15, and reversing the offsets broke T = 60, whose
       highest pair has only four taps.
     - high
     - Offsets always ascend. FIRD's first pair runs ``T - 8(K - 1)`` offsets, and its coefficient address is
       ``cbase + 8(K - 1 - k) + o``, so FIRD equals FIRU with base ``base - K + 1``.
     - tile bench ``fird``, top bench ``arithmetic`` (FIRD at T = 16 and 60 against FIRU); ``tests/test_model.py``
   * - R14
     - At T = 8 the tiles produce one beat per cycle. It was assumed that a short drop of ``res_ready`` ends the
       bypass and that a read holding a place in the port buffer for three cycles drains it at two beats in three
       (43 MACs per cycle). The bench found a 40-cycle stall cost one cycle, but with ``res_ready`` low one cycle in
       eight the port took 28.3 MACs per cycle against 56.0 accepted. Each op's beats went to one output SRAM and
       the collector's writes won it for eight cycles at a time, so once a read ran one beat late it waited out the
       next eight.
     - high
     - Beats alternate between the output SRAMs one by one, which replaces the choice by op of R4. A read wins its
       SRAM, and a collector beat that meets it waits one cycle in a register and is written in the next, when the
       read and the next beat both use the other SRAM.
     - top bench ``stall_drain``: T = 8 with a 40-cycle stall (64.000 MACs per cycle over the next 2,048 cycles),
       ``res_ready`` low one cycle in eight (56.004 before and 56.008 after the 512 credits are spent), and stalls
       of 14 to 29 cycles, one of which leaves exactly two ops stored

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade (833 ps, release 1.3) was reviewed against the requirements and the plan before its
trial, with the budgets worked at 833 ps. Each finding is a case that failed in the plan as first written, and each
is covered by a run of the grade.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Port budgets pass sign-off but fail the timing-view check. In 1.1 the views' port slack at SS sat 30 to 34 ps
       below sign-off's (op +53.2 against +86.8, sample +65.6 against +95.4, result +54.3 against +85.3 ps), so at
       833 ps sign-off needs 23, 15 and 25 ps back and the views 57, 44 and 56 ps. Skewing a port register later
       than the latest register moves the views' reference later still (1.1's rel-2 lost 18.4 ps on op so).
     - high
     - Every round is judged on the views' port figures too. Port paths aim at about +35 ps at sign-off: the
       grade's top repairs to a 40 ps setup margin, and hold repair may not take a path below 40 ps (grade-r1).
       No clock skew is used: no port or tile register is clocked later than the latest register.
     - the timing-view check on the grade's views (``make check-views-1200``) in the release run rel-10, and the
       clock-arrival check at the grade's port registers and tile pins (``runs/grade-closure.rst``)
   * - G2
     - The trial's fixed path classes miss the worst ones: the tile multiplier's final adder (+45.6 ps routed in
       1.1, about -64 ps at 833 ps) is in no listed class, nor are the top's sample store (+62.2 placed) and the op
       buffer's read pointer to ``op_ready`` (+70.8).
     - medium
     - Classes are built from every 1.1 endpoint under 110 ps of setup slack, grouped by start and end, with an
       ``other`` class that must stay empty.
     - run grade-c1, the class tables of ``runs/grade-trial.rst`` (154 tile and 206 top endpoints, ``other`` empty)
   * - G3
     - Routing entry at -5% wastes attempts: 1.1's tile went from +52.8 ps placed to +42.9 routed and +48.1 at
       sign-off, so a tile admitted at -40 ps would end near -50 ps.
     - medium
     - Detailed routing only with no overflow, a placed worst slack of at least +10 ps at the tile and the views'
       offset on the top's port paths.
     - the closure rounds' records with placed against routed figures (grade-t1, grade-r1,
       ``runs/grade-closure.rst``)
   * - G4
     - The drop-in note hides the higher current: 115.4 mW at 943 ps scales to about 128 mW (183 mA, +11%) at
       833 ps before SLVT and sizing, on the same 39 feed points per rail.
     - low
     - The integration notes give the grade's power, supply current and static drop beside 1.1's
       (``doc/integration.rst``, Power), and the grade's configurations bound its power at the workload.
     - the grade's power and IR checks in the release run rel-10

Review of the spare base and the metal-only change
--------------------------------------------------

The plan of release 1.4 (spare cells in both levels at 943 ps, and a metal-only change of the top: ``op_ready`` low
under pause, and the metal revision in ``PARAM`` bits 7:4) was reviewed against the requirements, the plan and the
built design's RTL, scripts and sign-off figures. Each finding is a case that failed in the plan as first written,
and each is covered by a run or test of the release. F1 and F2 are findings of the review of release 1.3 that this
release takes up.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flip-flops off the chains or with a tied clock fail the release 1.1 own checks. The chains are stitched
       right after the first global placement, so eight spare flip-flops added after it leave "3648 of 3656 scan
       flip-flops on chains", and a tied clock fails flat timing's every-register-clocked item and the clock
       arrival check.
     - high
     - Spare flip-flops are scan flip-flops clocked by ``clk``, with scan enable on ``scan_en``, D tied and no
       dont_touch, created before the chains are stitched; the spare check confirms chain and clock.
     - ``make own-checks-spare``: the release 1.1 checks and the spare check on both levels' placed and final
       layouts
   * - S2
     - The pause term at the late end of ``op_ready``'s cone takes the op port's view margin: +86.8 ps at sign-off
       and +53.2 ps through the views (release 1.1), and a spare AND2 (about 30 ps at SS) plus the detour to it
       leaves about 20 ps unless the spare sits within about 10 um. A Vt swap or resize is a base-layer change.
     - medium
     - The term enters at the op buffer's enable, off the ``op_valid`` path; a two-input spare gate stands within
       10 um of the ``op_ready`` register (plan, Spare cells).
     - the metal revision's sign-off timing and timing-view check (``make own-checks-eco2``), and the spare check's
       anchor item
   * - S3
     - "No op accepted under pause" cannot hold with ``op_ready`` from a flip-flop: the synchronised pause rises at
       edge k and issue holds from cycle k, but ``op_ready`` was registered at k from pause 0, so an op offered
       then is accepted.
     - medium
     - ``op_ready`` is low from the first edge after the synchronised pause rises; one op can be accepted in the
       first paused cycle, waits and counts (interface, Op port under pause).
     - the top bench's ``ring`` run, cases of an op offered in the cycle before, in and after the first paused
       cycle
   * - S4
     - A ring reset that cuts a ``CTRL`` write now closes the op port: the data byte is taken as the node leaves its
       synchronised reset, ``CTRL.pause`` is set for one ring cycle and then cleared, and ``op_ready`` falls for
       about 11 to 13 cycles in mid-traffic.
     - medium
     - Specified (interface, Op port under pause), and checked with a bound.
     - the ``ring`` run's mid-frame ring reset: the core sees pause for 10 cycles, ``op_ready`` low in exactly
       those cycles shifted by one
   * - S5
     - New bench runs fail the bench check, which takes at most twelve runs within 40 s; release 1.2's bench
       already has twelve.
     - low
     - The new scenarios are folded into the existing runs.
     - the metal revision's sign-off bench check (12 runs)
   * - F1
     - The timing views' margins against sign-off's own parasitics were measured on release 1.1 only, while the
       grade's result setup through its views is +8.4 ps.
     - medium
     - Measured on the grade, the spare base and the metal revision (``make views-flat``); the views'
       clock-to-output arcs carry no derate, so result hold at FF falls short by up to 1.9 ps when the SoC applies
       none to them. The shortfall stands in signoff/pending as a miss.
     - runs views-2, views-3 and views-4 (``runs/views-flat.rst``)
   * - F2
     - The README had grown into a release history.
     - low
     - The README keeps the design, one picture, the targets table and how to build; the history is in the release
       notes.
     - ``README.md``, ``doc/release.rst``
   * - F3
     - The README was still long, with a targets table of seven columns that carried every release.
     - low
     - The README keeps the design, one small picture, one table of the targets against the latest signed-off
       release's figures, closed and open items in a few lines, and how to build and sign off; the other releases'
       figures are in the release notes.
     - ``README.md``, ``doc/release.rst``

Review of the power respin and its timing views
-----------------------------------------------

The plan of release 1.5 (a respin of both levels at 943 ps for power with release 1.4's function, and timing views
that an SoC can derate as it derates its own cells) was read by one reviewer with no part in it, against the
requirements, the built design's constraints, make rules and view records and the locked benches. It found five
faults, and the plan was corrected before the work started.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - finding and failing case
     - severity
     - fix
     - covered by
   * - L1
     - Derated clock-to-output arcs would be derated twice. The top derates every cell delay by 5%, the tile
       instances included; with the derate built into the tile's fast view, ``scan_out[0]``'s early clock to output
       goes from 154.5 to 146.8 ps, and the top times it at 139.4 ps, 7.3 ps too early against the top's +7.7 ps
       hold at FF. An SoC that derates globally does the same to the top's views.
     - high
     - The views keep their form (checks derated, delay arcs not), and the consumer derates the delay arcs, as the
       top does with the tile's views. The respin's view check derates the macro's delay arcs by 5%
       (``--delay-derate 5``), and the integration notes state the convention.
     - the respin's view check and ``make views-flat-lp`` (views-6, and again in rel-14; ``runs/power-respin.rst``)
   * - L2
     - The corrected check would fail every released top: with the output derate, result hold at FF is -1.9 ps on
       1.1, -1.8 ps on 1.2, -0.6 ps on the grade and -6.4 ps on the spare top and its revision, and the view check
       is an own check of every release.
     - high
     - Released tops keep the view check that they were signed off with. Their margins with the derate stay
       measured by ``make views-flat`` outside the own checks, listed as misses in signoff/pending, and the
       integration notes give the hold that the SoC must add at those ports.
     - the release run of 1.5 (rel-14: every earlier configuration PASS, every own check passes) and
       signoff/pending
   * - L3
     - An output hold budget in the shared constraints breaks the released tops: ``set_output_delay -min -60`` on
       the result outputs would take 1.1's result hold from +58.3 to about -2 ps and the grade's from +36.8 to about
       -23 ps, and every top would rebuild.
     - medium
     - The budget is set by the respin's own variable (``VFU_OUTPUT_HOLD_PS``), and the constraints' default of 0
       leaves the 943 ps releases and the grade as they were.
     - final DEFs of 1.1 to 1.4 equal to rel-12's in the release run (rel-14)
   * - L4
     - A register that tells the respin apart fails the locked bench or goes untested: the locked ring case reads
       ``ID`` as 0x57, ``PARAM`` as 0x1C and unused addresses as 0.
     - medium
     - The respin's function is exactly release 1.4's at metal revision 1 (``PARAM`` reads 0x1C), and its patches
       touch RTL only.
     - the locked benches with the release 1.4 bench patches on the respin's sources and netlists (sign-off bench
       and gate-level checks of ``vfu_tile_lp`` and ``vfu_lp``)
   * - L5
     - "Every port" takes in the asynchronous resets, whose hold arcs leave -12.5 ps at SS and FF on rel-5 and which
       an SoC excludes from hold.
     - low
     - The respin's target is a positive margin at every synchronous port.
     - the respin's view check, which shows the resets unjudged

Review of the derivative with a wider outline
---------------------------------------------

The plan of release 1.6 (a top of about 2:3 with two columns of four tiles on release 1.5's signed-off tile) was
reviewed against the requirements and the plan by one reviewer, who worked cases through it and found four faults.
The plan was corrected for each before the layout started.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - finding and failing case
     - severity
     - fix
     - covered by
   * - W1
     - No horizontal layer crosses a tile: the tile's abstract blocks M1 to M6, M7 is vertical with a VDD and VSS
       strap every 5.4 um, and M8 and M9 are power. The west column's results (132 wires) could not cross the east
       column on M7, and the stage 3 to 4 hop (251 wires) had no south end, since a south channel would exceed the
       die-area goal.
     - high
     - East-west buses in row channels on M4 and M6 (about 290 tracks in 11.34 um), one bus a channel: the hop in
       row channel 1, the results in row channel 2.
     - the congestion map and global-route overflow at placement (wide-p1 to wide-p4, wide-f5: 5 tracks), the row
       channels' use (``runs/wide.rst``) and the routed sign-off (wide-s3)
   * - W2
     - A 25 um east strip cannot hold the output SRAMs: an SRAM and its pin channel need 26.72 um; moved north they
       stand at least 135 um from a mid-height collector (about 80 ps) against 120.5 and 130.4 ps of slack on the
       adjacent paths in release 1.1, and a collector moved north lengthens tile 3's result route from about 250
       to 378 um.
     - medium
     - West strip 17 um, east strip 28 um, output SRAMs stacked at mid-height beside the collector.
     - the floorplan check (own checks of wide-s3) and sign-off setup on those paths (``runs/wide.rst``, path
       classes)
   * - W3
     - The clock tree cannot be symmetric about the middle channel: every tile's clock pin is on its west edge; the
       west column's are about 115 um from the middle channel and a branch to them would cross a row channel.
     - low
     - Two trunks from the north region, each balanced against the tile's 211.3 ps insertion.
     - the clock arrival check and flat timing (own checks of wide-s3). The tree builder built its own tree rather
       than the two trunks; ``runs/wide.rst`` gives its structure and the plan records the difference
   * - W4
     - The power goal's baseline was the whole macro: 98.35 mW is ``vfu_lp``'s power with eight tiles
       (68.11 mW) and the SRAMs (21.0 mW); the top's own cells take about 9.25 mW.
     - low
     - Goal on the macro at most 99.5 mW, the top's share stated.
     - the sign-off power goal (wide-s3) and the derivative's breakdown (wide-bd, ``runs/wide.rst``)

Faults at the ports of the released top
---------------------------------------

Four faults of the top's own logic were found at its ports and crossings after release 1.6, each with a case that
fails in every release from 1.1 to 1.6. Release 1.7 mends them (``eco/fix``), and each is covered by a run of the top
testbench that fails on release 1.7's sources without that mend (``make fix-unmended``) and passes with it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Two FIRU ops of ``T = 8`` back to back behind an empty result buffer, ``res_ready`` low in the one cycle in
       which beat 0 is first offered: the port shows ``a01.234567...``, ``res_valid`` low in the cycle after beat 1
       is taken while beat 2 is owed, and every later beat comes two cycles after the latency instead of one. A
       beat bypasses the SRAMs only while the port's registered ``in_ready`` is high, and it is low for one cycle
       after a stall fills the skid entry; through an SRAM the next beat reaches the port two cycles later than the
       port's two entries cover. The same bubble follows any backlog of one or two beats (R14 closed long stalls and
       a standing backlog only).
     - medium
     - A beat that cannot bypass waits in the output buffer's held register when no older beat is stored and the
       register is free at the next edge.
     - top bench ``stall_drain``, case ``d short stalls``: 14 stalls of 1 to 10 cycles in a ``T = 8`` stream, some
       with a second stall a few beats later, with no starved cycle allowed
   * - P2
     - Nine SWAPs, then a FIR that loads vector 288 and a MOVE of its entry, with no vector sent: the FIR issues at
       once and the MOVE returns stale SRAM words. Fourteen SWAPs, then 40 vectors of tile 0: the port takes one and
       stops for good. The 9-bit signed fill counts wrap at a lag of 256 vectors.
     - high
     - A SWAP waits while some tile has fewer than ``W - 192`` vectors in the sample store (a new row, lag, in the
       hold table), so the counts stay above -225.
     - top bench ``sample_order``, cases ``window 288`` (results checked, port quiet for 300 cycles while the
       vectors are held back) and ``window 448`` (the 40 vectors taken within 200 cycles)
   * - P3
     - Illegal ops and fillers offered in every cycle while ``rst_n`` falls: both ready outputs are high in the cycle
       that ends at the fourth edge sampling ``rst_n`` low, so a transfer is taken at that edge, with the internal
       reset already asserted, and dropped. The ready registers' enable did not see the synchroniser's output.
     - medium
     - The ports' enable is gated by the synchroniser's output too, so both ready outputs fall at edge 3.
     - every core reset of the top bench: the ready outputs must be low at the fourth edge, and a transfer there
       is an error (``rate_short``, ``rate_long``, ``sample_order``, ``ring``, ``reset_core``, ``stall_drain``)
   * - P4
     - A snapshot, then a core reset whose internal reset falls after the acknowledge and before the ring's copy:
       each reset cycle clears the acknowledge and reloads the holding register with 0, inside the 943 ps window
       that the constraints allow for the copy with no hold check, so a snapshot can read a value of no core cycle.
       In simulation the ring reads 0 for ``OPS`` and ``ERRORS``.
     - medium
     - The acknowledge follows the synchronised request in reset too, and the holding register is loaded only
       when the acknowledge toggles.
     - top bench ``reset_core``, case ``snapshot reset``: rst_n falling 0.4 to 28.4 ns after the ring edge that
       takes the write, the ring reading the counts from before the reset
