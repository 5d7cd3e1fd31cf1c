# Wattlebird-VFU

Wattlebird-VFU is the vector FIR window-and-tap unit of a DSP core, built as an ASAP7 hard macro for 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C. Eight identical tiles, each a hardened partition with a 12-entry vector register
file, eight 16x16 multipliers and two banks of 40-bit accumulators, sit in one column. The top holds the op and
sample ports, five 256x128 SRAMs, the spine that feeds the column and the result collector: 64 multiply-accumulates
per cycle, bit-exact against the Python model in `model/`.

<img src="runs/vfu_final.png" alt="routed top: tile column, north SRAM row, output SRAMs on the east edge" width="100">

Releases 1.1 to 1.4 are signed off: one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of 5375711 (tag
`v1.4`, run rel-12) gave SIGNOFF PASS on all eight configurations, with every own check passing. Release 1.5, a respin
of both levels for power (`vfu_tile_lp`, `vfu_lp`), passes sign-off at both levels but is not yet released (below).
`doc/release.rst` gives every release, its figures and its limitations; `runs/runs.rst` lists every run.

## Targets against the latest signed-off figures

Release 1.4 (spare base `vfu_tile_spare`, `vfu_spare`; metal revision `vfu_eco2`) at 943 ps, with the respin's
figures beside it. Each figure names its run.

| target | specification | release 1.4 | respin (1.5, not released) |
|---|---|---|---|
| core clock, tile | 943 ps at SS, 5% OCV | setup +47.5 ps, hold +5.8 ps at FF (spare-s1) | +34.6, +8.2 ps (lp-s2) |
| core clock, top | 943 ps at SS, 5% OCV | setup +75.5 ps, hold +7.7 ps (spare-s3, eco2-s2) | +86.3, +8.0 ps (lp-s3) |
| throughput, latency | 64 MACs a cycle; top T+14, tile T+8 | 64, T+11, T+7 (spare-s3, spare-s1) | the same (lp-s3, lp-s2) |
| outlines | die at most 107,426 / 5,618 um2 | 107,425.8 / 5,617.8 um2; LEFs equal 1.1's (spare-s3) | the same (lp-s3) |
| static IR drop | top 2.4%, tile 0.6% | 0.97%, 0.265% (spare-s3, spare-s1) | 0.83%, 0.263% (lp-s3, lp-s2) |
| DRC, LVS | clean | clean (spare-s1, spare-s3, eco2-s2) | clean (lp-s2, lp-s3) |
| SLVT share | at most 28% | tile 2.0%, top 2.3% (spare-o1) | passes (lp-o1) |
| power, workload | goal: tile 8.60, macro 109.9 mW | tile 9.37, macro 115.7 mW (spare-s1, spare-s3) | 8.51, 98.58 mW (lp-s2, lp-s3) |
| views through a derating SoC | -- | result hold -6.4 ps at FF, a miss (views-4) | least +27.2 ps, within 1 ps of flat (views-5) |
| spare cells | 35 um from a cluster at the top | 630 at the top, 396 a tile (spare-o1) | top fails: 38.69 um (lp-o1) |

## Closed and open

- Closed: releases 1.1 (c147dea), 1.2 (e0a9de1), 1.3 (ab8f8bb) and 1.4 (5375711), each signed off under
  `--release`; hand-off views in `views/`; the own checks of each release.
- Open: release 1.5 is not released. The spare check fails at the respin's top (8 spine registers beyond the 35 um
  bound with the plan's 35 clusters), and its release run has not been made.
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
    make build-lp                      # the respin, both levels and their views
    make own-checks-lp                 # the respin's own checks, spare check and views-flat
    make lp-breakdown BREAKDOWN_NAME=lp  # power by group from the respin's sign-off runs
    make signoff                       # all ten configurations in four chains, sign-off and own checks
    make signoff SIGNOFF_FLAGS=--release

`build/` may be a link to a cache folder; every result is rebuilt from committed files. The test command that CI runs
is `make ci`: the model tests, the sign-off command's function checks of every source set (1.1, both ECOs and the
respin), the tile and top through placement with their layout checks, the tile's equivalence proof and early
sign-off check, and the grade's tile through global placement (646 s for e6caccf with an empty `HOME`). Routed
layouts, whole sign-off runs and own checks run in `make signoff`. `doc/integration.rst` describes the views and how
the macro is placed, powered, clocked, tested and timed.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's model of the SRAM macro |
| `tb/`, `tests/` | testbenches, generated cases and their generators, model tests |
| `model/` | reference model and op-stream schedule |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage, with the shared steps (the spare cells in `flow/common/spare.tcl`) in `flow/common`, the hand-off views in `flow/handoff.mk` and the ECOs in `flow/eco1.mk`, `flow/eco2.mk` and `flow/vfu/eco*.tcl` |
| `eco/` | the changes of releases 1.2 (`eco/eco1`), 1.4 (`eco/eco2`) and the respin (`eco/lp`) to the RTL, model and testbench, as patches applied to a copy under `build/` |
| `tools/` | everything that names a tool; see `tools/README.rst` |
| `scripts/` | the project's own checks of layout, scan, four-state behaviour, flat timing, views and figures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `views/` | the committed abstracts (LEF and Liberty) of both levels, generated by `make views commit-views`, and the timing views of each later configuration in a folder of its own (`views/vfu_eco1`, `views/vfu_1200`, `views/vfu_spare`, `views/vfu_eco2` and the tiles') |
| `doc/` | plan, interface, design review, integration notes, release notes |
| `runs/` | run table and run records |
