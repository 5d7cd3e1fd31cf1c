# Wattlebird-VFU

Wattlebird-VFU is the vector FIR window-and-tap unit of a DSP core, built as an ASAP7 hard macro for 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C. Eight identical tiles, each a hardened partition with a 12-entry vector register
file, eight 16x16 multipliers and two banks of 40-bit accumulators, sit in one column. The top holds the op and
sample ports, five 256x128 SRAMs (coefficients, two input buffers, two output buffers), the spine that feeds the
column and the result collector. Together they perform 64 multiply-accumulates per cycle with results bit-exact
against the Python model in `model/`.

<img src="runs/vfu_final.png" alt="routed top: tile column, north SRAM row, output SRAMs on the east edge, M8 and M9 straps" width="120">

Both levels are routed to GDS and each whole sign-off run gives **SIGNOFF PASS** (runs tile-r3 and top-t7, recorded
in `runs/signoff.csv`), and the project's own checks pass (`runs/own-checks.rst`). A clean checkout rebuilds both
final layouts byte for byte (run clean-1), but `make signoff` has not yet run from end to end in one go, so the
release is not yet declared signed off.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock, tile | 943 ps at SS, 5% OCV | setup +48.1 ps, hold +8.0 ps at FF | sign-off, run tile-r3 |
| core clock, top | 943 ps at SS, 5% OCV | setup +101.4 ps, hold +9.2 ps at FF | sign-off, run top-t7 |
| throughput | 64 MACs per cycle | 64.000 (top bench `workload`) | sign-off bench check |
| latency, top | at most T + 14 | T + 11 | top bench `workload` |
| latency, tile | at most T + 8 | T + 7 | tile bench `workload` |
| tile outline | about 2:1, 52% | die 105.08 x 53.46 um, core 102.92 x 51.30 um, 52.2% | run tile-r3 |
| top outline | about 1:4, 52% | die 169.45 x 633.96 um, core 165.13 x 629.64 um (1:3.81), 52.0% | run top-t7 |
| tile channels | at most 12 um | 11.34 um | run top-t7 |
| SLVT share | at most 28% of cells | tile 1.8%, top 2.2% | own checks |
| register file | 90% of flops gated, box within 30% of the tile | 100% gated, 25.2%, 3.0 um from the multipliers | own checks |
| cells | about 27,000 per tile | 17,635 at synthesis (E = 12) | `runs/tile-entries.rst` |
| static IR drop | 2.4% top, 0.6% tile | top 0.97%, tile 0.256% | runs top-t7, tile-r3 |
| DRC, LVS | clean | clean at both levels (DRC on the command's sampled windows) | runs top-t7, tile-r3 |
| power, workload | -- | top 115.4 mW (107.2 mW in tiles and SRAMs), tile 9.34 mW | runs top-t7, tile-r3 |

Each figure names its run; `runs/runs.rst` gives the commit of each run.

## Status

| item | state |
|---|---|
| specification, interface, design review (R1 to R13) | `doc/`; RTL frozen at eb9e477 |
| reference model and op-stream schedule, 342 tests | closed |
| tile and top RTL, full size | closed; tile 17.6k cells, far below the 27k estimate, neither padded nor cut |
| benches: tile 11 runs, top 11 runs | pass in Verilator and the simulator; mutants 30/30 and 20/20, coverage 100% at both levels |
| tile to GDS, whole sign-off | SIGNOFF PASS (tile-r3) |
| top to GDS with hardened tiles, whole sign-off | SIGNOFF PASS (top-t7) |
| own checks: scan shift, four-state, floorplan and cell targets, bench figures, flat timing, clock arrival | 70 of 70 items pass |
| `make signoff` from a clean checkout | layouts rebuilt identically (clean-1); the whole target not yet run in one go |
| hand-off views (top LEF and Liberty, SPEF, SDC) | built by the flow and the sign-off run; no `[[rebuilt]]` entry yet |
| weaknesses | flat hold at FF has 1.7 ps; the DRC deck samples windows (218 of 1,088 at the top); the SRAM is a black box in LVS and has a typical-only timing view, so paths touching it are estimates; an RTL run from a random start can trip the output buffer's assertion before reset |

## Building and testing

The tools needed are the `signoff` command, the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, OpenROAD (pictures), KLayout and Python 3.11 with pytest. `.ci/run` installs pytest.

    make test                # model tests, tile bench, top bench
    make ci                  # what CI runs, about 12 minutes
    make LEVEL=vfu_tile final
    make LEVEL=vfu final     # builds the tile to GDS and its abstract first
    make LEVEL=vfu STAGE=final picture
    make signoff             # both levels, the sign-off command on each, and the own checks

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
| `scripts/` | the project's own checks of layout, scan, four-state behaviour, flat timing and figures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table and run records |
