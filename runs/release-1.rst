Clean sign-off runs
===================

Each run below started from a fresh clone of the repository with an empty build folder and ran ``make signoff`` once,
which builds both levels to GDS through the eco stage, writes the hand-off views, runs the sign-off command on the
tile and then on the top, and ends with the own checks. The machine has 15 cores. Layout runs use 4 threads for the
tile and 8 for the top.

==========  ===========  ====================  ==========  ==================================================
run         commit       flags                 time        result
==========  ===========  ====================  ==========  ==================================================
rel-1       24f36cc      ``--record``          81 min      tile PASS, top FAIL on ``goals``
rel-2       ad143bc      ``--record``          79 min      tile PASS, top FAIL on ``rebuilt``
rel-3       be08db2      ``--release``         --          stopped during the views
rel-4       d477a96      ``--release``         95 min      tile PASS, top PASS, own checks fail check-views
rel-5       450f297      ``--record``          96 min      tile PASS, top PASS, every own check passes
rel-6       c147dea      ``--release``         95 min      tile PASS, top PASS, every own check passes
rel-7       3ccb540      none                  105 min     tile PASS, top PASS, every own check passes
rel-8       e0a9de1      ``--release``         65 min      tile PASS, top PASS, ECO PASS, every own check passes
rel-9       08c2030      none                  72 min      tile PASS, top PASS, ECO PASS, every own check passes
rel-10      ab8f8bb      ``--release``         119 min     all five PASS, every own check of three releases passes
rel-11      677c07f      ``--release``         --          stopped: out of memory with three top runs side by side
rel-12      5375711      ``--release``         176 min     all eight PASS, every own check of four releases passes
rel-13      fe2ed7b      ``--release``         --          stopped after the builds: all ten final DEFs as recorded
rel-14      552f879      ``--release``         197 min     all ten PASS, every own check of five releases passes
rel-15      e56f120      ``--release``         207 min     all eleven PASS, every own check of six releases passes
rel-16      89a05f7      ``--release``         170 min     all twelve built; 1.5 to 1.7 PASS, their own checks pass
==========  ===========  ====================  ==========  ==================================================

rel-1 failed the die-area goal that the locked limits now hold (107,517 um2 against at most 107,426 um2). The
top's floorplan still derived its core from the starting utilisation, and the output-buffer change of 4512567 had
added enough cells for two more rows. From ad143bc the core is fixed at the outline frozen at RTL freeze
(165.132 x 629.640 um, 52.1% starting utilisation). A first attempt at rel-1 with ``--release --record`` was refused by
the sign-off command (a release compares with the record, so the record is written in a run of its own) after the
layouts were built; rel-1 was started again from an empty folder.

rel-2 failed only ``rebuilt``: the top's abstracts committed in ``views/`` came from the layout before the core was
fixed. a269ae5 committed the views that rel-2 had built, and be08db2 recorded rel-2's figures in
``runs/signoff.csv``. Every other check of both levels passed in rel-2, and both levels' final DEFs of rel-2 and
rel-4 are the same layout, since no input of the flow changed between them.

rel-2's own checks, run on their own after its top run, failed the bench-figure check: it reads the testbenches' workload
logs, which only ``make test`` had written. rel-3 was therefore stopped while it wrote the views, and d477a96 makes the
check run both testbenches first.

rel-4 was started twice from an empty folder. The first start was ended at the top's global placement by a command
meant for a side experiment, which matched its make process too; the second start, at 01:46, is the one recorded
here. rel-4 is the run of release 1.0. Its verdict lines::

    SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults

rel-5 is the clean run of 450f297, the first with every own check passing: the top's tile clock buffers are gone and
its input ports get a second hold repair (7c6711c, ``runs/flat-hold.rst``), the top's committed views were
regenerated (450f297), and the mutant check runs alone in CI (f6c8839). It started at 04:13 and wrote
``runs/signoff.csv`` (``--record``). Its final DEFs equal those of the build that made the committed views. Its
verdict lines::

    SIGNOFF PASS vfu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS vfu: 30 passed; not applicable: frozen, antenna, faults, record

The record check is not applicable in a run that writes the record.

rel-6 is the run of release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of c147dea, started at
05:54. Its final DEFs equal rel-5's, its record check held 17 figures of the tile and 31 of the top to rel-5's
record, and its own checks passed every item. Its verdict lines::

    SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults

rel-7 is a plain ``make signoff`` from a fresh clone of 3ccb540, whose timing-view check also times the top's
netlist flat (``runs/views-flat.rst``); the layout scripts, constraints and RTL are those of release 1.1. It started
at 09:03 and took 105 minutes, with a CI run of the same commit beside it for its first 17. Its final DEFs equal
rel-6's, its record check held 17 figures of the tile and 31 of the top to rel-5's record, its sign-off figures
equal rel-5's apart from the simulators' run times, and its own checks passed every item, the new flat part of the timing-view check included. Its
verdict lines::

    SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults

rel-8 is the run of release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of e0a9de1, started at
15:03 with a CI run of the same commit beside it for its first 7 minutes. From that commit ``make signoff`` also
builds the release 1.2 ECO on the top's final database (``runs/eco1.rst``), writes its views, runs the sign-off
command on ``vfu_eco1`` after the top, and ends with the own checks of both releases. Its final DEFs of both 1.1
levels equal those of the working build from which the ECO's views were committed, and its ECO's final DEF and
report equal that build's too. The record check held 17 figures of the tile and 31 of the top to rel-5's record,
and 31 of the ECO to eco1-s5's. The own checks of 1.1 and of the ECO passed every item. Its verdict lines::

    SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 32 passed; not applicable: antenna, faults

It took 65 minutes, by ``/usr/bin/time`` around the make (rel-7: 105 minutes).

rel-9 is a plain ``make signoff`` from a fresh clone of 08c2030, whose own checks of the ECO also run the timing-view
check on its views; the flow, the constraints, the patches and the configurations are those of release 1.2. It
started at 16:13 with a CI run of the same commit beside it for its first 7 minutes. Its final DEFs of all three
equal rel-8's, its record check held 17, 31 and 31 figures, and its own checks of both releases passed every item,
the ECO's timing-view check included. Its verdict lines::

    SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 32 passed; not applicable: antenna, faults

rel8-b is a build of e0a9de1, the commit of release 1.2, from a clean worktree on this session's machine (``make
LEVEL=vfu_tile final abstract``, ``make LEVEL=vfu final``, ``make views``, ``make eco1-views``), made to compare
release 1.3's build of the 1.1 and 1.2 layouts with release 1.2's. Its final DEFs have the same SHA-256 as those of
this session's working build and of rel-10: ``9b5e4e134b9dc395...`` (``vfu_tile``), ``f6eabdea8ed1476e...``
(``vfu``) and ``1845042212caf263...`` (``vfu_eco1``). Its timing views, parasitics, netlists and LEFs equal those of
the working build byte for byte. Its GDS files differ from the working build's only in the date fields of the library and structure
headers (108 records at the tile, 167 at the top; every other GDS record equal), and its delivered functional
constraints write 943 where the later ones set ``core_period`` to 943 and allow the grade's override.

rel-10 is the run of release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of ab8f8bb with an empty
build folder, started at 19:35. From that commit ``make signoff`` builds the two releases' layouts and the 1.2 GHz
grade's side by side (``build/logs-build-releases.log`` and ``build/logs-build-grade.log``), writes the views of
all three, runs the sign-off command on the five configurations one after another and ends with the own checks of
1.1, of the ECO and of the grade. The builds took about 7 minutes and the sign-off runs and own checks the rest. Its final
DEFs of ``vfu_tile``, ``vfu`` and ``vfu_eco1`` equal rel8-b's, and those of ``vfu_tile_1200`` and ``vfu_1200``
(``e7d0e202a34c1601...``, ``5796e7b1c551d230...``) equal those of grade-s3 and grade-s4. The record check held 15
figures of each tile and 29 of each top to ``runs/signoff.csv`` (rel-5's, eco1-s5's and the grade's grade-s3 and
grade-s4), and the grade's power goals held (10.632 mW against at most 11.7, 128.65 mW against at most 141). The own
checks of every release passed every item, with the grade's flat hold +3.9 ps at FF and its views' result setup
+8.4 ps at SS, as in grade-o1. Its verdict lines::

    SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS vfu_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_1200: 31 passed; not applicable: frozen, antenna, faults

Beside rel-10, a CI run of 2d018a8 (``.ci/run`` with an empty ``HOME`` in a fresh clone, the grade's tile through
global placement included) passed in 8.2 minutes before rel-10 started.

rel-11 is the first release run of 1.4: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 677c07f with
an empty build folder. From that commit ``make signoff`` builds the three chains (releases 1.1 and 1.2, the grade,
and the spare base with its metal revision) side by side, and then signs off each chain's levels and runs its own
checks, the chains again side by side, each sign-off run at 5 jobs. A first start ended when its machine was shut
down, after the builds and the three tile runs had passed. It was started again at 00:57 on a new machine of the
same kind (15 cores, 47 GB, no swap). The builds took 7 minutes, and all eight final DEFs had the same SHA-256 as
those recorded for each release (below, under rel-12). ``vfu_tile``, ``vfu_tile_1200`` and ``vfu_tile_spare`` gave
SIGNOFF PASS (29 passed each), and so did ``vfu`` (31 passed), but with the three tops' runs side by side the kernel
stopped the sign-off command of ``vfu_1200`` for want of memory, after its gatesim check (its process held 11.9 GB).
Two top runs side by side reached 36 GB, by ``free`` every 5 seconds. The grade's own checks then failed at the
timing-view check, which reads the top's missing sign-off report; every other own check of the grade passed. The run
was stopped at 01:50, with ``vfu_eco1``, ``vfu_spare`` and ``vfu_eco2`` not yet judged. 5375711 lets the tops' runs
take turns on one lock, at 8 jobs, while the tile runs and own checks go on beside them.

rel-12 is the run of release 1.4: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 5375711 with an empty
build folder, started at 01:52. It took 176 minutes by ``/usr/bin/time`` around the make. The builds
took 7 minutes, and all eight final DEFs have the same SHA-256 as rel-11's: those of 1.1 to 1.3 equal rel-10's
(``9b5e4e134b9dc395...``, ``f6eabdea8ed1476e...``, ``1845042212caf263...``, ``e7d0e202a34c1601...``,
``5796e7b1c551d230...``), and those of the spare base and the revision are ``aa1425028e8f79b4...``
(``vfu_tile_spare``), ``b76a2a24dc1dd2bb...`` (``vfu_spare``) and ``e14ba4143cae6927...`` (``vfu_eco2``). The three
tile runs went side by side (12 minutes, with a CI run of 241d8d9 beside them), and the five tops' runs took
turns at 8 jobs, 27 to 29 minutes each, in the order ``vfu_1200``, ``vfu_spare``, ``vfu``, ``vfu_eco2``, ``vfu_eco1``;
each chain's own checks ran once its tops were done, the last (1.1's and 1.2's) in 13 minutes. Memory in use, by ``free`` every 10 seconds, peaked at 33.7 GB (a
top's run and another chain's own checks). The record check held 17 figures of each tile and 31 of each top to
``runs/signoff.csv``; the frozen checks of both ECOs and all goals passed, with the metal revision's cells added,
removed, resized and moved at 0 and its nets rerouted at 34. The own checks of every release passed every item,
the spare check on both spare levels included, with the figures of spare-o1 and eco2-o1 (``runs/own-checks.rst``).
Its verdict lines::

    SIGNOFF PASS vfu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS vfu_tile_1200: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_tile_spare: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_spare: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS vfu_eco2: 32 passed; not applicable: antenna, faults

rel-13 was a first release run of 1.5 from a fresh clone of fe2ed7b, stopped once its builds had shown all ten final
DEFs equal to those recorded (``runs/power-respin.rst``), since the spare check failed at the respin's top.

rel-14 is the run of release 1.5: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 552f879 with an empty
build folder and an empty ``HOME``, started at 16:46 and ended at 20:03, 197 minutes by the log's times. From
be95e1b ``make signoff`` builds four chains side by side (releases 1.1 and 1.2, the grade, the spare base with its
metal revision, and the respin), and then signs off each chain's levels and runs its own checks, the tops taking
turns on one lock at 8 jobs. The builds took 8 minutes, and all ten final DEFs have the same SHA-256 as those
recorded: 1.1 to 1.4 as rel-12 (``9b5e4e134b9dc395...``, ``f6eabdea8ed1476e...``, ``1845042212caf263...``,
``e7d0e202a34c1601...``, ``5796e7b1c551d230...``, ``aa1425028e8f79b4...``, ``b76a2a24dc1dd2bb...``,
``e14ba4143cae6927...``), the respin's tile as lp-s2 and lp-s5 (``995fab3ba300937f...``) and its top as lp-f and
lp-s4 (``2e19d4d886c98d27...``). The four tile runs went side by side (12 minutes each, with a CI run of c494160 beside
them that passed in 613 s), and the six tops' runs took turns, 24 to 31 minutes each, in the order ``vfu_spare``,
``vfu_lp``, ``vfu``, ``vfu_1200``, ``vfu_eco2``, ``vfu_eco1``; the last own checks (1.1's and 1.2's) ended 14 minutes
after the last top. The record check held each configuration's figures to ``runs/signoff.csv``, and the respin's
equal lp-s5's and lp-s4's (8.5136 and 98.349 mW, top setup +76.2 ps and hold +10.2 ps). The lock check was not
applicable, since the clone has no copy of the locked files beside it. The own checks of every release passed every
item, the spare check on both levels of the spare base and of the respin included. Memory was not logged. Its
verdict lines::

    SIGNOFF PASS vfu_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 31 passed; not applicable: lock, antenna, faults
    SIGNOFF PASS vfu_tile_1200: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_1200: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_tile_spare: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_spare: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_eco2: 31 passed; not applicable: lock, antenna, faults
    SIGNOFF PASS vfu_tile_lp: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_lp: 30 passed; not applicable: lock, frozen, antenna, faults

Figures
-------

Setup and hold slack in ps, from the sign-off command's whole runs of rel-5. The tile's figures are those of rel-2 and
rel-4 as well, since its layout has not changed:

======  =====  ======  =========  =========  =========  =========
level   mode   check   SS         TT         FF         limit
======  =====  ======  =========  =========  =========  =========
tile    func   setup   +48.1      +281.8     +333.7     0
tile    func   hold    +21.3      +12.2      +8.0       0
tile    shift  setup   +9105.1    +9338.8    +9390.7    0
tile    shift  hold    +21.3      +12.2      +8.0       0
top     func   setup   +85.3      +192.1     +249.2     0
top     func   hold    +21.8      +13.7      +7.7       0
top     shift  setup   +805.9     +848.6     +871.4     0
top     shift  hold    +21.8      +13.7      +7.7       0
======  =====  ======  =========  =========  =========  =========

==========================  ===================  ======================================
figure                      tile                 top
==========================  ===================  ======================================
static drop                 0.256% (limit 0.6%)  0.99% (limit 2.4%)
DRC                         0 violations         0 violations
LVS                         clean                clean
power at the workload, TT   9.34 mW              115.4 mW (107.2 mW in tiles and SRAMs)
die area                    5,617.8 um2          107,425.8 um2
clock latency at SS         214.6 ps             537.7 ps
clock skew at SS            39.1 ps              45.1 ps
==========================  ===================  ======================================

The top's setup at SS is +85.3 ps, on the path from the ``res_ready`` port into the result buffer's output register
(``runs/worst-paths.rst``); rel-2 and rel-4 had +37.8 ps on the ``op_valid`` port, whose input delay then counted
from a reference register 72 ps later than the op buffer's ready register. The hold at FF, +7.7 ps, is a scan hop
between two spine stages, the same in flat timing.

Own checks
----------

On rel-2's build, ``make own-checks`` passed every item but the timing-view check's four (``runs/own-checks.rst``),
once the testbenches had run for the bench-figure check: scan shift through all chains of both levels, the four-state
runs, the floorplan and cell targets, the bench figures, flat timing (hold +8.0 ps at FF in both modes) and the clock
arrival. rel-4's own checks, the last step of its ``make signoff``, gave the same: every item passed but the timing-view check's four, with flat hold +8.0 ps at FF, and ``make signoff`` ended with an error at that check after 95 minutes.

rel-5's own checks, the last step of its ``make signoff``, passed every item, the timing-view check included (op setup
+53.2 ps at SS, result hold +12.7 ps at FF through the views), with flat hold +7.7 ps at FF in both modes
(``runs/own-checks.rst``). ``make signoff`` ended without error after 96 minutes.

What was not run
----------------

The sign-off command's DRC deck samples windows (36 or a fifth of them, whichever is more), so DRC is clean on those
windows only. LVS takes each SRAM as a black box by its LEF, and paths through the SRAMs rest on its typical-only
timing view under a 10% derate. The kit has no antenna rules, so antennas are not judged.

rel-15 is the run of release 1.6: ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of e56f120 with an empty
build folder and an empty ``HOME``, started at 23:05 and ended at 02:32, 207 minutes (3:27:09 by ``/usr/bin/time``).
From 46326de the respin's chain builds the derivative after the respin and signs it off after ``vfu_lp``. The
builds took about 10 minutes, and all eleven final DEFs have the same SHA-256 as those recorded: the ten of rel-14
(``9b5e4e134b9dc395...``, ``f6eabdea8ed1476e...``, ``1845042212caf263...``, ``e7d0e202a34c1601...``,
``5796e7b1c551d230...``, ``aa1425028e8f79b4...``, ``b76a2a24dc1dd2bb...``, ``e14ba4143cae6927...``,
``995fab3ba300937f...``, ``2e19d4d886c98d27...``) and the derivative's as wide-f5 and wide-s3
(``aef0254e702732ab...``). The four tile runs went side by side (11 to 12 minutes each), and the seven tops' runs took
turns, 22 to 28 minutes each, in the order ``vfu_spare``, ``vfu_lp``, ``vfu_1200``, ``vfu``, ``vfu_eco2``,
``vfu_wide``, ``vfu_eco1``; a CI run of 5cd52bb beside the first top passed in 507 s. The record check held each
configuration's figures to ``runs/signoff.csv``; the derivative's equal wide-s3's (98.723 mW, setup +98.8 ps, hold
+5.4 ps). The lock check was not applicable, since the clone has no copy of the locked files beside it. The own
checks of every release passed every item, the spare checks and views-flat of the respin and the derivative
included. The machine's used memory, sampled each minute, peaked at 33.7 GB of 47 GB (01:56, a top's run with own
checks beside it); the largest single process held 20.2 GB. Its verdict lines::

    SIGNOFF PASS vfu_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_eco1: 31 passed; not applicable: lock, antenna, faults
    SIGNOFF PASS vfu_tile_1200: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_1200: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_tile_spare: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_spare: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_eco2: 31 passed; not applicable: lock, antenna, faults
    SIGNOFF PASS vfu_tile_lp: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_lp: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_wide: 30 passed; not applicable: lock, frozen, antenna, faults

rel-16 is the run of release 1.7. From a fresh clone of 89a05f7 with an empty build folder and an empty ``HOME``,
started at 14:58, ``make signoff-builds`` built all twelve configurations in 20 minutes: the eleven final DEFs of
releases 1.1 to 1.6 have rel-15's SHA-256, and ``vfu_fix``'s is fix-f4's (``26ba446cd5f31b07...``). ``make
signoff-lp SIGNOFF_FLAGS=--release`` then signs off the respin's chain (``vfu_tile_lp``, ``vfu_lp``, ``vfu_wide``,
``vfu_fix``) and runs the own checks of releases 1.5 to 1.7; the chains of releases 1.1 to 1.4 and of the grade were
built and not signed off again, since their sources, layouts and configurations are unchanged since rel-15 and the
only change that they read is the comments of the top's constraints. A CI run of 51fd0ec beside it passed in 876 s.
The four sign-off runs ended 170 minutes after the start; the record check held ``vfu_fix``'s figures to fix-s2's.
The own checks of releases 1.5 to 1.7 followed, 203 minutes after the start: ``own-checks-lp``,
``own-checks-wide`` and ``own-checks-fix`` passed every item, with the spare checks of all three and views-flat of
the respin and the derivative; release 1.7's views-flat was still running when this record was written and is not
recorded here (fix-o1 passed it on the same layout). Its verdict lines::

    SIGNOFF PASS vfu_tile_lp: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS vfu_lp: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_wide: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS vfu_fix: 30 passed; not applicable: lock, frozen, antenna, faults
