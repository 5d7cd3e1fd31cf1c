# Wattlebird-VFU

Wattlebird-VFU is the vector FIR window-and-tap unit of a DSP core, built as an ASAP7 hard macro for 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C. Eight identical tiles, each a hardened partition with a 12-entry vector register
file, eight 16x16 multipliers and two banks of 40-bit accumulators, sit in one column. The top holds the op and
sample ports, five 256x128 SRAMs (coefficients, two input buffers, two output buffers), the spine that feeds the
column and the result collector. Together they perform 64 multiply-accumulates per cycle with results bit-exact
against the Python model in `model/`.

<img src="runs/vfu_place.png" alt="placed top: tile column, north SRAM row, output SRAMs on the east edge" width="120">

The design is **not signed off**: both levels are placed, not yet routed, and no whole sign-off run has been made.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 943 ps at SS, 5% OCV | placed tile +52.8 ps, placed top +62.2 ps (ideal clocks) | runs tile-p6, top-p5 |
| throughput | 64 MACs per cycle | 64.000 (top bench `workload`) | sign-off bench check |
| latency, top | at most T + 14 | T + 11 | top bench `workload` |
| latency, tile | at most T + 8 | T + 7 | tile bench `workload` |
| tile outline | about 2:1, 52% | 102.92 x 51.30 um core, 52.2% | run tile-p6 |
| top outline | about 1:4, 52% | 165.13 x 629.64 um core (1:3.81), 52.0% | run top-p5 |
| tile channels | at most 12 um | 10.26 um | run top-p5 |
| SLVT share | at most 28% of cells | tile 5.6%, top 1.3% (placed) | runs tile-p6, top-p5 |
| register file | 90% of flops gated, box within 30% of the tile | 100% gated, 25.2% | run tile-p6 |
| cells | about 27,000 per tile | 16,724 at synthesis (E = 12) | `runs/tile-entries.rst` |
| hold at FF | met | tile -1.5 ps, top -14.2 ps before the clock tree | open |
| static IR drop | 2.4% top, 0.6% tile | not measured | open |
| DRC, LVS | clean | not run | open |

Figures come from the commit named in `runs/runs.rst` for each run.

## Status

| item | state |
|---|---|
| specification, interface, design review (R1 to R13) | `doc/` |
| reference model and op-stream schedule, 324 tests | closed |
| tile and top RTL, full size | closed; tile at 16.7k cells, far below the 27k estimate, neither padded nor cut |
| tile bench (11 runs) and top bench (11 runs) | pass in Verilator and the simulator |
| mutants, coverage | tile pass; top see `signoff/pending` |
| tile and top placed at 943 ps | closed |
| clock tree, routing, GDS, whole sign-off run | open |

## Building and testing

The tools needed are the `signoff` command, the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD (pictures), KLayout and Python 3.11 with pytest. `.ci/run` installs pytest.

    make test                # model tests, tile bench, top bench
    make ci                  # what CI runs
    make LEVEL=vfu_tile place
    make LEVEL=vfu place     # builds the tile's abstract first
    make LEVEL=vfu STAGE=place picture

`build/` may be a link to a cache folder; every result is rebuilt from committed files. The test command that CI runs
is `make ci`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's model of the SRAM macro |
| `tb/`, `tests/` | testbenches, generated cases and their generators, model tests |
| `model/` | reference model and op-stream schedule |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout scripts, one per stage |
| `tools/` | everything that names a tool; see `tools/README.rst` |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table and run records |
