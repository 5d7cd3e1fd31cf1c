# Wattlebird-VFU

Wattlebird-VFU is the vector FIR window-and-tap unit of a DSP core, built as an ASAP7 hard macro for 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C, with a speed grade for 833 ps (1.2 GHz). Eight identical tiles, each a hardened
partition with a 12-entry vector register file, eight 16x16 multipliers and two banks of 40-bit accumulators, sit in
one column. The top holds the op and sample ports, five 256x128 SRAMs (coefficients, two input buffers, two output buffers), the spine that feeds the
column and the result collector. Together they perform 64 multiply-accumulates per cycle with results bit-exact
against the Python model in `model/`.

<img src="runs/vfu_final.png" alt="routed top: tile column, north SRAM row, output SRAMs on the east edge, M8 and M9 straps" width="120"> <img src="runs/vfu_tile_final.png" alt="routed tile: register file on the west, multipliers and accumulators to the east" width="320">

The 1.2 GHz grade, top and tile: <img src="runs/vfu_1200_final.png" alt="routed grade top, the same floorplan as 1.1" width="120"> <img src="runs/vfu_tile_1200_final.png" alt="routed grade tile, the same floorplan as 1.1" width="320">

Release 1.3 (commit ab8f8bb, tag `v1.3`) adds a 1.2 GHz speed grade of the same macro: both levels implemented
again from RTL with release 1.2's function, closed at 833 ps, and dropped into the 1.1 top's outline, pins and power
grid (`vfu_tile_1200`, `vfu_1200`). One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty build
folder (run rel-10, 119 minutes) built all five configurations, gave SIGNOFF PASS on `vfu_tile`, `vfu`,
`vfu_eco1`, `vfu_tile_1200` and `vfu_1200`, and every own check of the three releases passed. The grade needed no RTL
change and one closure round at the top (`runs/grade-closure.rst`, `doc/release.rst`); the 1.1 and 1.2 layouts are
rebuilt byte for byte.

Release 1.2 (commit e0a9de1, tag `v1.2`) adds filler beats to the sample port as a functional ECO on the final
database of the release 1.1 top, and is signed off: one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone
with an empty build folder (run rel-8, 65 minutes) gave SIGNOFF PASS on `vfu_tile`, on `vfu` (the 1.1 top, rebuilt
unchanged) and on `vfu_eco1` (the 1.2 top), and every own check of both releases passed. The ECO added two gates,
removed one and rerouted nine nets (`runs/eco1.rst`, `doc/release.rst`). rel-9, a plain `make signoff` of 08c2030
(72 minutes), rebuilt the same three layouts and passed again, with the ECO's timing-view check added.

The design was first signed off at commit 450f297. One `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an
empty build folder (run rel-5, 96 minutes) built both levels to GDS through the eco stage, wrote the hand-off views, ran
the sign-off command on each level and then the project's own checks: SIGNOFF PASS on `vfu_tile` and on `vfu`, and
every own check passed. Release 1.1 is commit c147dea (tag `v1.1`): its own clean run under the release bars (rel-6,
`make signoff SIGNOFF_FLAGS=--release`, 95 minutes) rebuilt the same layouts and gave SIGNOFF PASS on both levels with
every own check passing. rel-7, a plain `make signoff` of 3ccb540 with the timing-view check's new flat part, rebuilt
the same layouts and gave SIGNOFF PASS on both levels and every own check passing again (105 minutes,
`runs/release-1.rst`). Release 1.0 (d477a96, tag `v1.0`) came before and was not signed off: its timing-view check
failed (`doc/release.rst`). The figures below and the pictures come from rel-5 unless they name another run.

## Targets and results

Release 1.1 and 1.2 at 943 ps, and the 1.2 GHz grade of release 1.3 at 833 ps. Every grade figure names its run;
rel-10 repeated each one from a fresh clone (`runs/release-1.rst`).

| target | specification | release 1.1 at 943 ps (rel-5) | 1.2 GHz grade at 833 ps | source |
|---|---|---|---|---|
| core clock, tile | 943 ps (grade 833 ps) at SS, 5% OCV | setup +48.1 ps at SS, hold +8.0 ps at FF | setup +41.8 ps, hold +6.5 ps (grade-s3) | sign-off |
| core clock, top | 943 ps (grade 833 ps) at SS, 5% OCV | setup +85.3 ps at SS, hold +7.7 ps at FF | setup +35.2 ps, hold +6.8 ps (grade-s4) | sign-off |
| flat timing, whole macro | -- | setup +48.1 ps at SS, hold +7.7 ps at FF in both modes | setup +41.9 ps, hold +3.9 ps in both modes (grade-o1) | own checks |
| top's views inside SoC registers | -- | op setup +53.2 ps at SS, result hold +12.7 ps at FF | result setup +8.4 ps at SS, ring hold +13.3 ps at FF (grade-o1) | own checks (`make check-views`, `make check-views-1200`) |
| throughput | 64 MACs per cycle | 64.000 (top bench `workload`); after a 40-cycle stall 64.000 | 64 (grade-s4) | sign-off bench check |
| rate with `res_ready` low one cycle in eight | the port's acceptance rate | 56.004 MACs per cycle (56.0 accepted) | 56.004 (grade-s4) | top bench `stall_drain` |
| latency, top | at most T + 14 | T + 11 | T + 11 (grade-s4) | top bench `workload` |
| latency, tile | at most T + 8 | T + 7 | T + 7 (grade-s3) | tile bench `workload` |
| tile outline | about 2:1, 52%; die at most 5,618.0 um2 | die 105.084 x 53.460 um (5,617.8 um2), core 102.924 x 51.300 um, 52.2% | the same; LEF equal to 1.1's (grade-s3) | sign-off goal |
| top outline | about 1:4, 52%; die at most 107,426.0 um2 | die 169.452 x 633.960 um (107,425.8 um2), core 165.132 x 629.640 um (1:3.81), 52.1% | the same; LEF equal to 1.1's (grade-s4) | sign-off goal |
| tile channels | at most 12 um | 11.34 um | 11.34 um (grade-o1) | own checks |
| SLVT share | at most 28% of cells | tile 1.8%, top 3.3% | tile 1.8%, top 9.9% (grade-o1) | own checks |
| register file | 90% of flops gated, box within 30% of the tile | 100% gated, 25.2%, 3.0 um from the multipliers | 100% gated, 25.2%, 5.8 um (grade-o1) | own checks |
| cells | about 27,000 per tile | 17,635 at synthesis (E = 12) | 17,643 at synthesis, 21,642 routed (grade-s3) | `runs/tile-entries.rst` |
| static IR drop | 2.4% top, 0.6% tile | top 0.99%, tile 0.256% | top 1.19%, tile 0.297% (grade-s4, grade-s3) | sign-off |
| DRC, LVS | clean | clean at both levels (DRC on the command's sampled windows) | clean at both levels (grade-s3, grade-s4) | sign-off |
| power, workload | -- | top 115.4 mW (107.2 mW in tiles and SRAMs), tile 9.34 mW | top 128.65 mW (183.8 mA a rail at 0.70 V), tile 10.63 mW (grade-s4, grade-s3) | sign-off |
| release 1.2 top (`vfu_eco1`) | 943 ps at SS, 5% OCV, same limits | setup +85.4 ps at SS, hold +7.7 ps at FF, drop 0.99%, 115.4 mW, DRC and LVS clean (rel-8) | -- | sign-off |
| release 1.2 ECO | frozen ports, pins, outline, clock tree, placement | 2 cells added, 1 removed, 0 resized, 0 moved, 9 nets rerouted, each within its goal (rel-8) | -- | sign-off frozen check and goals |

The tile's layout is byte for byte that of tile-r3, and rel-5's final DEFs equal those of the build that
made the committed views. `runs/release-1.rst` gives every corner and mode,
`runs/worst-paths.rst` and `runs/worst-paths-1200.rst` the worst path of each level, `runs/grade-closure.rst` the
grade's closure and `runs/runs.rst` the commit of each run.


## Closed and open

Figures from rel-5 at 450f297, from rel-8 at e0a9de1 for release 1.2, and for release 1.3 from grade-s3, grade-s4 and grade-o1 (working tree of 4d79a59, the layout flow of 0d8b472) and rel-10 at ab8f8bb.

| item | state |
|---|---|
| specification, interface, design review (R1 to R14) | `doc/`; RTL frozen at eb9e477, changed once since for R14 (4512567) |
| reference model and op-stream schedule, 342 tests | closed |
| tile and top RTL, full size | closed; tile 17.6k cells, far below the 27k estimate, neither padded nor cut |
| benches: tile 11 runs, top 12 runs | pass in Verilator and the simulator; mutants and coverage pass at both levels in sign-off |
| both levels to GDS, eco stage, whole sign-off | closed: rel-5, SIGNOFF PASS on both levels |
| `make signoff` from a clean checkout in one go | closed: rel-5, 96 minutes, both levels PASS and every own check passes (`runs/release-1.rst`) |
| hand-off views, `make views`, committed abstracts | closed; `views/`, `[[rebuilt]]` in both configurations |
| timing views inside SoC registers | closed: every item passes (was 4 misses in release 1.0; `runs/flat-hold.rst`); hold arcs equal flat timing of their own netlist and parasitics (views-1) |
| flat hold at FF | +7.7 ps in both modes, on the top's own worst path (+1.7 ps on top-t7; `runs/flat-hold.rst`) |
| own checks | all pass: scan shift, four-state, floorplan and cell targets, bench figures, flat timing, clock arrival, timing views |
| release 1.3, 1.2 GHz grade | ab8f8bb, tag `v1.3`; rel-10 under `--release`: SIGNOFF PASS on `vfu_tile`, `vfu`, `vfu_eco1`, `vfu_tile_1200` and `vfu_1200`, every own check of the three releases passes (`doc/release.rst`) |
| grade closure at 833 ps | closed without RTL change: trial grade-t1 with path classes from every 1.1 endpoint under 110 ps (grade-c1), one round at the top (grade-r1: 40 ps setup margin, hold repair bounded by it); tile +41.8 / +6.5 ps, top +35.2 / +6.8 ps at sign-off (`runs/grade-trial.rst`, `runs/grade-closure.rst`) |
| grade review G1 to G4 | each covered by a run (`doc/design_review.rst`): view check passes on the grade (G1), class tables (G2), placed against routed per round (G3), power, current and drop in `doc/integration.rst` (G4) |
| 1.1 and 1.2 unchanged | final DEFs of `vfu_tile`, `vfu` and `vfu_eco1` equal those of a build of e0a9de1 (rel8-b) and of rel-10 (`runs/release-1.rst`) |
| release 1.2, filler beats | e0a9de1, tag `v1.2`; rel-8 under `--release`: SIGNOFF PASS on `vfu_tile`, `vfu` and `vfu_eco1`, every own check of both releases passes (`doc/release.rst`) |
| functional ECO flow | closed: patches in `eco/eco1`, resynthesis, `flow/common/functional_patch.py`, placement on fill, incremental routing; specification in `doc/interface.rst`, model 346 tests, the twelve top-bench runs carry the filler scenarios (`runs/eco1.rst`) |
| release 1.1 | c147dea, tag `v1.1`; rel-6 under `--release`: SIGNOFF PASS on both levels, every own check passes (`doc/release.rst`) |
| release 1.0 | d477a96, `doc/release.rst`; not signed off (timing-view check) |

Open:

- The 1.2 GHz grade closes with thinner margins than 1.1: flat hold at FF is +3.9 ps inside the tile column (tile
  alone +6.5 ps), and through the grade's timing views result setup has +8.4 ps and sample setup +14.2 ps at SS. The
  views' margins against sign-off's own parasitics (`runs/views-flat.rst`) were measured on 1.1 only, so the grade's
  inputs may need up to the 7.3 ps (SS) and 5.4 ps (FF) more hold that 1.1's did.
- The grade takes 11.5% more power and supply current than 1.1 at the workload (128.65 mW, 183.8 mA a rail); there
  is no power target, and each grade level's configuration bounds it at 10% over its 833 ps scaling of 1.1's.
- CI takes the grade's tile only through global placement and its early sign-off check; the grade's top, its
  routing, whole sign-off runs and own checks run only in `make signoff`.

- The DRC deck samples windows (36 or a fifth of them). The SRAM is a black box in LVS and has a typical-only timing
  view, so paths that touch it are estimates. The kit has no antenna rules.
- The timing views rest on the layout flow's extraction. Their hold arcs equal flat timing on it, but on sign-off's
  own parasitics the op, sample and result inputs need up to 7.3 ps (SS) and 5.4 ps (FF) more hold than the views
  ask, and `scan_in` up to 11.2 and 8.6 ps (views-1, `runs/views-flat.rst`). The SoC keeps that margin or times the
  ports flat (`doc/integration.rst`).
- The top's input ports get 8 ps more hold repair than its other paths, for flat timing's port reference; the sample
  port's setup margin at SS fell from +108.4 to +95.4 ps for it (`runs/flat-hold.rst`).
- The sign-off command's mutant check once failed to start its first bench ("Text file busy") while the coverage
  check built its own bench beside it, in the CI run of bd0ae6f. CI now runs the mutant check in a sign-off run of its
  own; `make signoff` still runs every check of a level together, and a repeat of that failure there would show as a
  mutant check error, not as a pass.
- An RTL run of release 1.1 from a random start can trip the output buffer's assertion before the reset acts
  (netlists carry no assertions, so gate simulation is not affected). Release 1.2's RTL gates the assertions on a
  reset having acted (`eco/eco1/01a-rtl-assertion-reset.patch`); `rtl/` stays 1.1's.
- Release 1.2: the timing-view check on the ECO's views joined its own checks after rel-8; it passed on rel-8's
  build and in rel-9, a whole `make signoff` of 08c2030 (op setup +53.2 ps at SS, result hold +12.7 ps at FF, as
  for 1.1). The views-against-sign-off margins of `doc/integration.rst` were not measured again, and the ECO's arcs
  differ from 1.1's by at most 0.38 ps. The bench's filler scenarios start after a core reset, not from
  power-on, and it does not check the cycle at which a LOADC writes a word behind fillers or how many beats the port
  takes behind a stopped head, which the specification leaves free (`runs/eco1.rst`).


## Building, views and sign-off

The tools needed are the `signoff` command, the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD (pictures and the congestion map), KLayout, ImageMagick (the small pictures
in `runs/`) and Python 3.11 with pytest. `.ci/run` installs pytest.

    make test                # model tests, tile bench, top bench
    make ci                  # what CI runs, 8 to 15 minutes
    make LEVEL=vfu_tile final
    make LEVEL=vfu final     # builds the tile to GDS and its abstract first
    make views               # hand-off views of both levels in build/views/LEVEL
    make views commit-views  # the same, and the abstracts copied to views/
    make eco1-bench          # the top bench on the release 1.2 sources (eco/eco1 applied to a copy)
    make eco1                # release 1.2: the functional ECO on the 1.1 top's final database
    make eco1-views          # its hand-off views in build/views/vfu_eco1/vfu
    make LEVEL=vfu GRADE=1200 final   # the 1.2 GHz grade (833 ps) of a level, in build/vfu_1200
    make grade-views         # the grade's hand-off views in build/views/vfu_tile_1200 and build/views/vfu_1200
    make signoff             # both levels, the ECO and the grade to GDS, the views, the sign-off command on vfu_tile,
                             # vfu, vfu_eco1, vfu_tile_1200 and vfu_1200, and the own checks of every release
    make signoff SIGNOFF_FLAGS=--record    # the same, renewing runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release   # the same under the release bars, compared with runs/signoff.csv
    make LEVEL=vfu STAGE=final picture
    make LEVEL=vfu congestion
    make worst-paths         # runs/worst-paths.rst from the last whole sign-off runs
    make worst-paths-1200    # runs/worst-paths-1200.rst, the same for the grade

`build/` may be a link to a cache folder; every result is rebuilt from committed files. The test command that CI runs
is `make ci`: the model tests, the sign-off command's function checks of the tile, the top and the ECO, the 1.1 tile
through global placement and the top through placement, with their layout checks, the tile's equivalence proof and early sign-off check, and the
grade's tile through global placement with its layout checks and early sign-off check (8.2 minutes for 2d018a8 on
this machine's 15 cores). CI leaves to `make signoff` the routed layouts, the ECO, the grade's top, the whole sign-off
runs and the own checks. `doc/integration.rst` describes each hand-off view and how the macro is placed, powered, clocked, tested
and timed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's model of the SRAM macro |
| `tb/`, `tests/` | testbenches, generated cases and their generators, model tests |
| `model/` | reference model and op-stream schedule |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage, with the shared steps in `flow/common`, the hand-off views in `flow/handoff.mk` and release 1.2's ECO in `flow/eco1.mk` and `flow/vfu/eco1.tcl` |
| `eco/` | release 1.2's changes to the RTL, model and testbench, as patches applied to a copy under `build/` |
| `tools/` | everything that names a tool; see `tools/README.rst` |
| `scripts/` | the project's own checks of layout, scan, four-state behaviour, flat timing, views and figures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `views/` | the committed abstracts (LEF and Liberty) of both levels, generated by `make views commit-views`, and release 1.2's timing views of the top in `views/vfu_eco1` (`make eco1-commit-views`) |
| `doc/` | plan, interface, design review, integration notes, release notes |
| `runs/` | run table and run records |
