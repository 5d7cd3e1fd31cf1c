#!/usr/bin/env python3

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# sign-off's corner names and the kit's
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "SLVT", "RVT")
SRAM = "fakeram_256x128"
TILE = "vfu_tile"
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


class Miss(Exception):
    pass


def require(path, what):
    if not os.path.isfile(path):
        raise Miss(f"missing {what} ({path})")
    return path


def kit_libraries(corner, out, platform):
    """Each flavour's Liberty at one corner, the sequential ones as run-time copies, and the sram's view."""
    os.makedirs(os.path.join(out, "liberty"), exist_ok=True)
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")))
            if not found:
                raise Miss(f"the kit has no {group} {flavour} Liberty at {corner}")
            path = found[0]
            # the clock gates' arcs carry a when condition on ENA and SE, and OpenSTA passes no clock edge through
            # them once case analysis holds SE at 1 (shift mode): the copy drops the condition, as the arc always passes
            if group == "SEQ":
                text = open(path).read()
                if GATE_CONDITION not in text:
                    raise Miss(f"{path} has no clock gate condition to drop; the kit has changed")
                path = os.path.join(out, "liberty", os.path.basename(path))
                with open(path, "w") as copy:
                    copy.write(text.replace(GATE_CONDITION, ""))
            libraries.append(path)
    libraries.append(require(os.path.join(platform, "lib", "NLDM", f"{SRAM}.lib"), "sram view"))
    return libraries


def level_inputs(level, tile_out, top_out, corner):
    """Netlists, top module and SPEF files (instance path, file) of a level, each from its sign-off run."""
    tile_netlist = require(os.path.join(tile_out, "layout", "final.v"), "final netlist of the tile")
    tile_spef = require(os.path.join(tile_out, "parasitics", f"{corner}.spef"), f"{corner} SPEF of the tile")
    if level == TILE:
        return [tile_netlist], TILE, [("", tile_spef)]
    top_netlist = require(os.path.join(top_out, "layout", "final.v"), "final netlist of the top")
    top_spef = require(os.path.join(top_out, "parasitics", f"{corner}.spef"), f"{corner} SPEF of the top")
    tiles = re.findall(rf"^\s*{TILE}\s+\\?(\S+)\s*\(", open(top_netlist).read(), re.M)
    if not tiles:
        raise Miss(f"no {TILE} instance in {top_netlist}")
    return [tile_netlist, top_netlist], "vfu", [("", top_spef)] + [(tile, tile_spef) for tile in tiles]


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def run_session(timer, script, log):
    with open(log, "w") as output:
        finished = subprocess.run(shlex.split(timer) + [script], stdout=output, stderr=subprocess.STDOUT)
    return finished.returncode, open(log).read()


def main():
    parser = argparse.ArgumentParser(description="setup and hold of a level timed flat, at SS and FF, in every mode")
    parser.add_argument("--level", required=True, choices=("vfu", TILE))
    parser.add_argument("--tile-out", required=True, help="the tile's sign-off folder")
    parser.add_argument("--top-out", required=True, help="the top's sign-off folder")
    parser.add_argument("--timer", required=True, help="static timing command that runs a Tcl script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--constraints", default="constraints", help="folder of the levels' constraints by mode")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--clock-period", type=float, help="period of clk in ps that the functional constraints must give")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    sessions = []
    try:
        for corner in CORNERS:
            libraries = kit_libraries(corner, arguments.out, arguments.platform)
            netlists, top, spefs = level_inputs(arguments.level, arguments.tile_out, arguments.top_out, corner)
            for mode in MODES:
                sdc = require(os.path.join(arguments.constraints, f"{arguments.level}_{mode}.sdc"), f"{mode} constraints")
                name = os.path.join(arguments.out, f"{mode}_{corner}")
                with open(f"{name}.tcl", "w") as script:
                    script.write(f"set libraries {tcl_list(libraries)}\nset netlists {tcl_list(netlists)}\nset top {top}\n"
                                 f"set spefs {tcl_list(item for pair in spefs for item in pair)}\nset sdc {sdc}\n"
                                 f"set label {{{mode} {corner}}}\nset paths_file {name}.rpt\n"
                                 f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'flat_timing.tcl')}\n")
                sessions.append((mode, corner, f"{name}.tcl", f"{name}.log"))
    except (Miss, OSError) as error:
        print(f"FAIL  input          {error}")
        print(f"flat_timing {arguments.level}: failed")
        return 1

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda session: run_session(arguments.timer, session[2], session[3]), sessions))

    failed = 0
    for (mode, corner, script, log), (code, text) in zip(sessions, results):
        match = re.search(r"^flat \S+ \S+ setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) registers (\d+) clocked (\d+)$",
                          text, re.M)
        period = re.search(r"^period \S+ \S+ clk (\S+)$", text, re.M)
        if code != 0 or not match or not period:
            print(f"FAIL  {mode:5s} {corner}  the timer ended with {code} and no result; see {log}")
            failed += 1
            continue
        setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in match.groups()[:4])
        registers, clocked = int(match.group(5)), int(match.group(6))
        period = float(period.group(1))
        good = min(setup_wns, hold_wns) >= 0 and clocked == registers
        # without its variable in the environment the constraints fall back to the first release's period silently
        wrong_period = mode == "func" and arguments.clock_period is not None and abs(period - arguments.clock_period) > 0.05
        good = good and not wrong_period
        print(f"{'pass' if good else 'FAIL'}  {mode:5s} {corner}  setup WNS {setup_wns:.1f} TNS {setup_tns:.1f} ps, "
              f"hold WNS {hold_wns:.1f} TNS {hold_tns:.1f} ps, {clocked} of {registers} registers clocked, clk {period:g} ps"
              + (f", not the {arguments.clock_period:g} ps asked for" if wrong_period else ""))
        failed += not good
        for group, count, mean in re.findall(r"^arrival \S+ \S+ (\S+) registers (\d+) mean (\S+)$", text, re.M):
            print(f"note  {mode:5s} {corner}  clock arrival at {count} registers of {group}: mean {float(mean):.1f} ps")
    print(f"flat_timing {arguments.level}: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
