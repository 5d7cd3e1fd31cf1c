# Wattlebird-VFU

Wattlebird-VFU is the vector FIR window-and-tap unit of a DSP core, built as an ASAP7 hard macro for 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C. Eight identical tiles, each a hardened partition with a 12-entry vector register
file, eight 16x16 multipliers and two banks of 40-bit accumulators, sit in one column. The top holds the op and
sample ports, five 256x128 SRAMs, the spine that feeds the column and the result collector: 64 multiply-accumulates
per cycle, bit-exact against the Python model in `model/`.

<img src="runs/vfu_lp_final.png" alt="routed top of release 1.5: tile column, north SRAM row, output SRAMs east" width="80">
<img src="runs/vfu_fix_final.png" alt="routed top of release 1.7: two tile columns, SRAMs north-east and east" width="140">

Releases 1.1 to 1.7 are signed off. Release 1.5 is a respin of both levels for power (`vfu_tile_lp`, `vfu_lp`);
release 1.6 is a derivative of it with a wider outline (`vfu_wide`): the same function and tiles, the top laid out
again in two tile columns. Release 1.7 (`vfu_fix`, right, tag `v1.7`) is that derivative with four faults of the
top's own logic mended, at the result port, the sample store, the ready outputs in a core reset and the counter
snapshot, which releases 1.1 to 1.6 keep. Its sign-off run fix-s2 gave SIGNOFF PASS, with its own checks passing;
rel-16, from a fresh clone of 89a05f7, rebuilt all twelve configurations with the recorded final DEFs and gave
SIGNOFF PASS under `--release` on releases 1.5 to 1.7.
`doc/release.rst` gives every release, its figures and its limitations; `runs/runs.rst` lists every run.

## Targets against the latest signed-off figures

Releases 1.5 to 1.7 at 943 ps, from their sign-off runs: lp-s5 and lp-s4 (rel-15's figures are the same), wide-s3 and
fix-s2 (commit 89a05f7). Releases 1.6 and 1.7 use release 1.5's tile.

| target | specification | release 1.5 (`vfu_tile_lp`, `vfu_lp`) | release 1.6 (`vfu_wide`) | release 1.7 (`vfu_fix`) |
|---|---|---|---|---|
| core clock, tile | 943 ps at SS, 5% OCV | setup +34.6 ps, hold +8.2 ps at FF | the same tile | the same tile |
| core clock, top | 943 ps at SS, 5% OCV | setup +76.2 ps, hold +10.2 ps at FF | setup +98.8 ps, hold +5.4 ps | setup +77.1 ps, hold +9.5 ps |
| throughput, latency | 64 MACs a cycle; top T+14, tile T+8 | 64, T+11, T+7 | 64, T+11 | 64, T+11 |
| result port after a stall | a beat in every ready cycle while one is owed | a cycle missed after short stalls | the same | no cycle missed (`stall_drain`) |
| outline | die at most 107,426 um2 | 169.5 x 634.0 um, LEF equal 1.1's | 279.6 x 382.6 um (0.731), 106,956 um2 | LEF equal 1.6's |
| static IR drop | top 2.4%, tile 0.6% | 0.80%, 0.263% | 0.86%, the same tile | 0.86%, the same tile |
| DRC, LVS | clean | clean | clean | clean |
| SLVT share | at most 28% | tile 2.2%, top 2.5% | top 4.5% (wide-o1) | top 5.1% (fix-o1) |
| power, workload | goal: tile 8.60, macro 109.9 / 99.5 mW | 8.51, 98.35 mW (1.4: 9.37, 115.7) | 98.72 mW | 99.10 mW |
| views through a derating SoC | every synchronous port positive | least +32.6 ps, within 1 ps of flat (views-6) | least +13.5 ps, within 1 ps (views-7) | least +14.8 ps, within 1 ps (fix-o1) |
| spare cells | 35 um from a cluster at the top | 630, max 29.75 um (lp-o2) | 972, max 28.01 um (wide-o1) | 1,098, max 26.74 um (fix-o1) |

## Closed and open

- Closed: releases 1.1 (c147dea), 1.2 (e0a9de1), 1.3 (ab8f8bb), 1.4 (5375711), 1.5 (552f879) and 1.6 (e56f120),
  each signed off under `--release`, and 1.7 (89a05f7), signed off under `--release` in rel-16; hand-off views in
  `views/`; the own checks of each release (1.7's in fix-o1).
- Closed in release 1.7 only: four faults of the top at the result port, the sample store, the ready outputs in a
  core reset and the counter snapshot (`runs/fix.rst`); releases 1.1 to 1.6 keep them, as their limitations say.
- Open: the derivative's clock tree (releases 1.6 and 1.7) is the tree builder's single trunk, not the plan's two
  trunks (`runs/wide.rst`).
- Open: a SWAP waits while a tile's vectors lag the window by more than 192, which adds an order rule for the
  producer at the sample port; the interface specification gives it (Sample port).
- Open: the views of 1.1 to 1.4 leave out the SoC's derate on the macro's delay arcs; the hold an SoC must add at
  their result outputs (0.6 to 6.4 ps) is in `doc/integration.rst` and in `signoff/pending`.
- Open: the DRC deck samples windows; the SRAM is a black box in LVS with a typical-only view; the kit has no antenna
  rules. Each release's limitations are in `doc/release.rst`.

## Building and sign-off

Needed: the `signoff` command, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions, Verilator, OpenROAD (extraction for the respin's views, pictures), KLayout, ImageMagick and
Python 3.11 with pytest, which `.ci/run` installs.

    make test                          # model tests, tile bench, top bench
    make ci                            # what CI runs, about 11 minutes
    make LEVEL=vfu final               # the 1.1 top to GDS, the tile first
    make LEVEL=vfu VARIANT=spare final # the 1.4 spare base; VARIANT=lp for the respin
    make build-lp build-wide build-fix # the respin, the derivative and release 1.7, and their views
    make own-checks-lp own-checks-wide own-checks-fix  # their own checks, spare checks and views-flat
    make fix-unmended                  # the top bench without each of release 1.7's mends in turn, which must fail
    make signoff                       # all twelve configurations in four chains, sign-off and own checks
    make signoff SIGNOFF_FLAGS=--release

`build/` may be a link to a cache folder; every result is rebuilt from committed files. The test command that CI runs
is `make ci`: the model tests, the sign-off command's function checks of every source set (1.1, both ECOs, the
respin and release 1.7), the tile and top through placement with their layout checks, the tile's equivalence proof and
early sign-off check, and the grade's tile through global placement (876 s for 51fd0ec with an empty `HOME`, beside
a release run). Routed layouts, whole sign-off runs and own checks run in `make signoff`. `doc/integration.rst`
describes the views and how the macro is placed, powered, clocked, tested and timed.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's model of the SRAM macro |
| `tb/`, `tests/` | testbenches, generated cases and their generators, model tests |
| `model/` | reference model and op-stream schedule |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage, with the shared steps (the spare cells in `flow/common/spare.tcl`) in `flow/common`, the hand-off views in `flow/handoff.mk` and the ECOs in `flow/eco1.mk`, `flow/eco2.mk` and `flow/vfu/eco*.tcl` |
| `eco/` | the changes of releases 1.2 (`eco/eco1`), 1.4 (`eco/eco2`), the respin (`eco/lp`) and release 1.7 (`eco/fix`) to the RTL, model and testbench, as patches applied to a copy under `build/` |
| `tools/` | everything that names a tool; see `tools/README.rst` |
| `scripts/` | the project's own checks of layout, scan, four-state behaviour, flat timing, views and figures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `views/` | the committed abstracts (LEF and Liberty) of both levels, generated by `make views commit-views`, and the views of each later configuration in a folder of its own (`views/vfu_eco1`, `views/vfu_1200`, `views/vfu_spare`, `views/vfu_eco2`, `views/vfu_lp`, `views/vfu_wide`, `views/vfu_fix` and the tiles') |
| `doc/` | plan, interface, design review, integration notes, release notes |
| `runs/` | run table and run records |
