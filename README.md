# Wattlebird-VFU

Wattlebird-VFU is the vector FIR window-and-tap unit of a DSP core, built as an ASAP7 hard macro for 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C, with a speed grade for 833 ps (1.2 GHz). Eight identical tiles, each a hardened
partition with a 12-entry vector register file, eight 16x16 multipliers and two banks of 40-bit accumulators, sit in
one column. The top holds the op and sample ports, five 256x128 SRAMs (coefficients, two input buffers, two output buffers), the spine that feeds the
column and the result collector. Together they perform 64 multiply-accumulates per cycle with results bit-exact
against the Python model in `model/`.

<img src="runs/vfu_final.png" alt="routed top: tile column, north SRAM row, output SRAMs on the east edge, M8 and M9 straps" width="120">

Releases 1.1 (the first signed off), 1.2 (a functional ECO of the top, `vfu_eco1`), 1.3 (the 1.2 GHz grade,
`vfu_tile_1200` and `vfu_1200`) and 1.4 (a base of both levels with spare cells, `vfu_tile_spare` and `vfu_spare`,
and a metal-only ECO of its top, `vfu_eco2`) are signed off: one `make signoff SIGNOFF_FLAGS=--release` from a fresh
clone of 5375711 (tag `v1.4`, run rel-12) gave SIGNOFF PASS on all eight configurations, and every own check passed.
Release 1.0 was not signed off. `doc/release.rst` gives each release, its runs and its known limitations;
`runs/runs.rst` lists every run.

## Targets and results

Releases 1.1 and 1.2 at 943 ps, the 1.2 GHz grade of release 1.3 at 833 ps, and release 1.4 at 943 ps: a base of
both levels with spare cells and a metal-only ECO of its top, which changes the top only. The 1.1 figures and the
picture come from rel-5 unless they name another run. Every later figure names its run, and rel-10 (1.1 to 1.3) and
rel-12 (1.1 to 1.4) repeated each one from a fresh clone (`runs/release-1.rst`).

| target | specification | release 1.1 at 943 ps (rel-5) | 1.2 GHz grade at 833 ps | spare base (vfu_tile_spare, vfu_spare) | metal ECO (vfu_eco2) | source |
|---|---|---|---|---|---|---|
| core clock, tile | 943 ps (grade 833 ps) at SS, 5% OCV | setup +48.1 ps at SS, hold +8.0 ps at FF | setup +41.8 ps, hold +6.5 ps (grade-s3) | setup +47.5 ps, hold +5.8 ps (spare-s1) | -- | sign-off |
| core clock, top | 943 ps (grade 833 ps) at SS, 5% OCV | setup +85.3 ps at SS, hold +7.7 ps at FF | setup +35.2 ps, hold +6.8 ps (grade-s4) | setup +75.5 ps, hold +7.7 ps (spare-s3) | setup +75.5 ps, hold +7.7 ps (eco2-s2) | sign-off |
| flat timing, whole macro | -- | setup +48.1 ps at SS, hold +7.7 ps at FF in both modes | setup +41.9 ps, hold +3.9 ps in both modes (grade-o1) | setup +47.5 ps, hold +7.7 ps in both modes (spare-o1) | the same (eco2-o1) | own checks |
| top's views inside SoC registers | -- | op setup +53.2 ps at SS, result hold +12.7 ps at FF | result setup +8.4 ps at SS, ring hold +13.3 ps at FF (grade-o1) | op setup +60.7 ps at SS, result hold +7.6 ps at FF (spare-o1) | op setup +60.4 ps, result hold +7.6 ps (eco2-o1) | own checks (`make check-views`, `make check-views-1200`) |
| the same on sign-off's parasitics | -- | result hold -1.9 ps at FF, a miss (views-3) | result hold -0.6 ps at FF, a miss (views-2) | result hold -6.4 ps at FF, a miss (views-4) | the same, a miss (views-4) | `make views-flat` |
| throughput | 64 MACs per cycle | 64.000 (top bench `workload`); after a 40-cycle stall 64.000 | 64 (grade-s4) | 64 (spare-s3) | 64 (eco2-s2) | sign-off bench check |
| rate with `res_ready` low one cycle in eight | the port's acceptance rate | 56.004 MACs per cycle (56.0 accepted) | 56.004 (grade-s4) | 56.004 (spare-s3) | 56.004 (eco2-s2) | top bench `stall_drain` |
| latency, top | at most T + 14 | T + 11 | T + 11 (grade-s4) | T + 11 (spare-s3) | T + 11 (eco2-s2) | top bench `workload` |
| latency, tile | at most T + 8 | T + 7 | T + 7 (grade-s3) | T + 7 (spare-s1) | -- | tile bench `workload` |
| tile outline | about 2:1, 52%; die at most 5,618.0 um2 | die 105.084 x 53.460 um (5,617.8 um2), core 102.924 x 51.300 um, 52.2% | the same; LEF equal to 1.1's (grade-s3) | the same; LEF equal to 1.1's (spare-s1) | -- | sign-off goal |
| top outline | about 1:4, 52%; die at most 107,426.0 um2 | die 169.452 x 633.960 um (107,425.8 um2), core 165.132 x 629.640 um (1:3.81), 52.1% | the same; LEF equal to 1.1's (grade-s4) | the same; LEF equal to 1.1's (spare-s3) | the same; LEF equal to 1.1's (eco2-s2) | sign-off goal |
| tile channels | at most 12 um | 11.34 um | 11.34 um (grade-o1) | 11.34 um (spare-o1) | 11.34 um (eco2-o1) | own checks |
| SLVT share | at most 28% of cells | tile 1.8%, top 3.3% | tile 1.8%, top 9.9% (grade-o1) | tile 2.0%, top 2.3% (spare-o1) | the same (eco2-o1) | own checks |
| register file | 90% of flops gated, box within 30% of the tile | 100% gated, 25.2%, 3.0 um from the multipliers | 100% gated, 25.2%, 5.8 um (grade-o1) | 100% gated, 25.2%, 3.0 um (spare-o1) | -- | own checks |
| cells | about 27,000 per tile | 17,635 at synthesis (E = 12) | 17,643 at synthesis, 21,642 routed (grade-s3) | 17,635 at synthesis, 21,865 routed and 396 spares (spare-s1) | -- | `runs/tile-entries.rst` |
| spare cells | -- | -- | -- | tile 396 (1.81%), top 630 (1.87%); registers at most 12.1 and 31.2 um from a cluster, bounds 13 and 35 um (spare-o1) | 14 of the top's 630 rewired (eco2-3) | own checks |
| static IR drop | 2.4% top, 0.6% tile | top 0.99%, tile 0.256% | top 1.19%, tile 0.297% (grade-s4, grade-s3) | top 0.97%, tile 0.265% (spare-s3, spare-s1) | top 0.97% (eco2-s2) | sign-off |
| DRC, LVS | clean | clean at both levels (DRC on the command's sampled windows) | clean at both levels (grade-s3, grade-s4) | clean at both levels (spare-s1, spare-s3) | clean (eco2-s2) | sign-off |
| power, workload | -- | top 115.4 mW (107.2 mW in tiles and SRAMs), tile 9.34 mW | top 128.65 mW (183.8 mA a rail at 0.70 V), tile 10.63 mW (grade-s4, grade-s3) | top 115.7 mW, tile 9.37 mW (spare-s3, spare-s1) | top 115.7 mW (eco2-s2) | sign-off |
| release 1.2 top (`vfu_eco1`) | 943 ps at SS, 5% OCV, same limits | setup +85.4 ps at SS, hold +7.7 ps at FF, drop 0.99%, 115.4 mW, DRC and LVS clean (rel-8) | -- | -- | -- | sign-off |
| release 1.2 ECO | frozen ports, pins, outline, clock tree, placement | 2 cells added, 1 removed, 0 resized, 0 moved, 9 nets rerouted, each within its goal (rel-8) | -- | -- | -- | sign-off frozen check and goals |
| metal-only ECO | frozen ports, pins, outline, clock tree, placement, base layers | -- | -- | -- | 0 cells added, removed, resized or moved, 34 nets rerouted, V7, M8, V8 and M9 unchanged (eco2-s2) | sign-off frozen check and goals |

The tile's layout is byte for byte that of tile-r3, and rel-5's final DEFs equal those of the build that made the
committed views. `runs/release-1.rst` gives every corner and mode, `runs/worst-paths.rst` and
`runs/worst-paths-1200.rst` the worst path of each level, `runs/grade-closure.rst` the grade's closure and
`runs/runs.rst` the commit of each run.

## Closed and open

| item | state |
|---|---|
| specification, interface, design review (R1 to R14, G1 to G4) | `doc/`; RTL frozen at eb9e477, changed once since for R14 (4512567); G1 to G4 each covered by a run |
| reference model, RTL, benches | model 342 tests (346 on the release 1.2 sources); tile 17.6k cells, far below the 27k estimate, neither padded nor cut; tile bench 11 runs, top bench 12, passing in Verilator and the simulator, with mutants and coverage in sign-off |
| releases 1.1, 1.2, 1.3 | closed: c147dea (rel-6), e0a9de1 (rel-8) and ab8f8bb (rel-10), each SIGNOFF PASS under `--release` with every own check passing; 1.1 and 1.2 rebuilt to the same final DEFs since (`doc/release.rst`) |
| release 1.0 | d477a96, not signed off (timing-view check) |
| hand-off views | closed: `make views`, `views/`, `[[rebuilt]]` in every configuration |
| own checks | all pass: scan shift, four-state, floorplan and cell targets, bench figures, flat timing, clock arrival, timing views |
| release 1.4 | closed: 5375711 (rel-12), SIGNOFF PASS on all eight configurations under `--release` with every own check and the spare check passing; 1.1 to 1.3 rebuilt to the same final DEFs |
| timing views on sign-off's parasitics | open, a miss in `signoff/pending`: result hold at FF falls short (views-2 to views-4); `make views-flat` is not among the own checks |

Open:

- The timing views' clock-to-output arcs carry no derate, and the view check adds none, so with the specification's
  5% derate on sign-off's parasitics result hold at FF falls short through the views: -0.6 ps at one output of the
  grade (views-2), -1.9 ps at 24 of 1.1 and -1.8 ps at 22 of 1.2 (views-3), -6.4 ps at 36 of the spare base and of
  the metal ECO (views-4). The inputs need up to 10.7 ps (SS) and
  7.1 ps (FF) more hold than the grade's views ask (1.1: 7.3 and 5.4 ps), `scan_in` up to 15.5 and 10.5 ps
  (`runs/views-flat.rst`, `doc/integration.rst`).
- The grade's margins are thinner than 1.1's: flat hold at FF is +3.9 ps inside the tile column (tile alone +6.5 ps),
  and through its views result setup has +8.4 ps and sample setup +14.2 ps at SS. It takes 11.5% more power and
  supply current (128.65 mW, 183.8 mA a rail), bounded at 10% over its 833 ps scaling of 1.1's.
- The metal ECO reroutes 34 nets, changing M1 to M7 and V1 to V6 on them, so only the grid's layers (V7, M8, V8, M9) are held; the spare top's
  worst setup is 10 ps below 1.2's (+75.5 ps, in the sample store), and a register of the top may be 35 um from a
  spare cluster.
- CI takes the grade's tile only through global placement and its early sign-off check; the grade's top, its
  routing, whole sign-off runs and own checks run only in `make signoff`.
- The DRC deck samples windows (36 or a fifth of them). The SRAM is a black box in LVS and has a typical-only timing
  view, so paths that touch it are estimates. The kit has no antenna rules.
- The top's input ports get 8 ps more hold repair than its other paths, which took the sample port's setup at SS from
  +108.4 to +95.4 ps (`runs/flat-hold.rst`).
- Known limitations of each release, the sign-off command's one "Text file busy" failure and the 1.2 bench's
  filler scenarios among them, are in `doc/release.rst`.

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
    make LEVEL=vfu VARIANT=spare final   # the spare base of a level, in build/vfu_spare
    make spare-views check-spares        # its hand-off views, and the spare check on both levels
    make eco2-bench          # the top bench on the metal revision's sources (eco/eco1 and eco/eco2 applied)
    make eco2 eco2-views     # release 1.4's metal-only ECO on the spare top's final database, and its views
    make signoff             # all eight configurations to GDS in three chains side by side, the views, the
                             # sign-off command on each and the own checks of every release
    make signoff SIGNOFF_FLAGS=--record    # the same, renewing runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release   # the same under the release bars, compared with runs/signoff.csv
    make views-flat VIEWS_FLAT_NAME=vfu_1200 VIEWS_FLAT_VIEWS=build/views/vfu_1200 \
      VIEWS_FLAT_TILE_VIEWS=build/views/vfu_tile_1200/vfu_tile VIEWS_FLAT_PERIOD=833
                             # a top's views against its sign-off run's parasitics (runs/views-flat.rst)
    make LEVEL=vfu STAGE=final picture
    make LEVEL=vfu congestion
    make worst-paths         # runs/worst-paths.rst from the last whole sign-off runs
    make worst-paths-1200    # runs/worst-paths-1200.rst, the same for the grade

`build/` may be a link to a cache folder; every result is rebuilt from committed files. The test command that CI runs
is `make ci`: the model tests, the sign-off command's function checks of the tile, the top and both ECOs, the 1.1 tile
through global placement and the top through placement, with their layout checks, the tile's equivalence proof and early sign-off check, and the
grade's tile through global placement with its layout checks and early sign-off check (12 minutes for 241d8d9 with an empty `HOME`, beside the release run rel-12 on this machine's 15 cores). CI leaves to `make signoff` the routed layouts, the ECO, the grade's top, the whole sign-off
runs and the own checks. `doc/integration.rst` describes each hand-off view and how the macro is placed, powered, clocked, tested
and timed.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's model of the SRAM macro |
| `tb/`, `tests/` | testbenches, generated cases and their generators, model tests |
| `model/` | reference model and op-stream schedule |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage, with the shared steps (the spare cells in `flow/common/spare.tcl`) in `flow/common`, the hand-off views in `flow/handoff.mk` and the ECOs in `flow/eco1.mk`, `flow/eco2.mk` and `flow/vfu/eco*.tcl` |
| `eco/` | the changes of releases 1.2 (`eco/eco1`) and 1.4 (`eco/eco2`) to the RTL, model and testbench, as patches applied to a copy under `build/` |
| `tools/` | everything that names a tool; see `tools/README.rst` |
| `scripts/` | the project's own checks of layout, scan, four-state behaviour, flat timing, views and figures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `views/` | the committed abstracts (LEF and Liberty) of both levels, generated by `make views commit-views`, and the timing views of each later configuration in a folder of its own (`views/vfu_eco1`, `views/vfu_1200`, `views/vfu_spare`, `views/vfu_eco2` and the tiles') |
| `doc/` | plan, interface, design review, integration notes, release notes |
| `runs/` | run table and run records |
