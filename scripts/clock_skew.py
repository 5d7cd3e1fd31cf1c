#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

from flat_timing import SRAM, TILE, Miss, kit_libraries, require, run_session

# sign-off's corner names and the tile's timing views
CORNERS = {"SS": "slow", "FF": "fast"}
GROUPS = ("registers", "srams", "tiles")


def main():
    parser = argparse.ArgumentParser(description="clock latency and skew at the routed top's registers, sram and tile clock pins")
    parser.add_argument("--top-out", required=True, help="the top's sign-off folder")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run, for its own latency")
    parser.add_argument("--tile-views", required=True, help="folder of the tile's timing views")
    parser.add_argument("--timer", required=True, help="static timing command that runs a Tcl script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failed = 0
    try:
        netlist = require(os.path.join(arguments.top_out, "layout", "final.v"), "routed netlist of the top")
        tile_figures = json.load(open(require(arguments.tile_report, "sign-off report of the tile")))["figures"]
        runs = []
        for corner, view in CORNERS.items():
            spef = require(os.path.join(arguments.top_out, "parasitics", f"{corner}.spef"), f"{corner} SPEF of the top")
            libraries = kit_libraries(corner, arguments.out, arguments.platform)
            libraries.append(require(os.path.join(arguments.tile_views, f"{TILE}_{view}.lib"), f"{view} view of the tile"))
            inner = tile_figures[f"clock_arrival_clk_func_{corner}_ns"] * 1000
            script = os.path.join(arguments.out, f"{corner}.tcl")
            with open(script, "w") as text:
                text.write(f"set libraries {{{' '.join(libraries)}}}\nset netlist {netlist}\nset spef {spef}\n"
                           f"set sdc constraints/vfu_func.sdc\nset sram {SRAM}\nset tile {TILE}\n"
                           f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_skew.tcl')}\n")
            runs.append((corner, inner, script, os.path.join(arguments.out, f"{corner}.log")))
    except (Miss, OSError, KeyError, ValueError) as error:
        print(f"FAIL  input          {type(error).__name__}: {error}")
        print("clock_skew vfu: failed")
        return 1

    for corner, inner, script, log in runs:
        code, text = run_session(arguments.timer, script, log)
        groups = {match.group(1): match.groups()[1:] for match in
                  re.finditer(r"^group (\S+) count (\d+) unclocked (\d+)(?: min (\S+) mean (\S+) max (\S+))?$", text, re.M)}
        for name in GROUPS:
            if code != 0 or name not in groups or int(groups[name][0]) == 0:
                print(f"FAIL  {corner} {name:9s} no clock latency measured; see {log}")
                failed += 1
                continue
            count, unclocked, low, mean, high = groups[name]
            good = int(unclocked) == 0
            print(f"{'pass' if good else 'FAIL'}  {corner} {name:9s} {count} clock pins, {unclocked} without clk, latency "
                  f"{float(low):.1f} to {float(high):.1f} ps (mean {float(mean):.1f}), skew {float(high) - float(low):.1f} ps")
            failed += not good
        if {"registers", "tiles"} <= groups.keys() and groups["tiles"][2] is not None and groups["registers"][2] is not None:
            tiles = [float(groups["tiles"][index]) + inner for index in (2, 4)]
            print(f"note  {corner} tile registers at {tiles[0]:.1f} to {tiles[1]:.1f} ps (pin and the tile's own {inner:.1f} ps), "
                  f"{min(tiles) - float(groups['registers'][3]):+.1f} to {max(tiles) - float(groups['registers'][3]):+.1f} ps "
                  f"from the mean of the top's registers")
    print(f"clock_skew vfu: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
