#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "SLVT", "RVT")
SRAM = "fakeram_256x128"
TILE = "vfu_tile"
AGREEMENT_PCT = 2.0

# groups by instance name, first match wins; clock network cells and register clock pins are taken out first
GROUPS = {
    TILE: [
        ("register file", ["u_register_file.*"]),
        ("window network", ["u_window.*"]),
        ("multipliers", ["g_lane*.u_multiplier.*", "u_booth_encoder.*"]),
        ("accumulators", ["g_lane*.u_accumulator.*"]),
        ("round and saturate", ["g_lane*.u_convert.*"]),
        ("tap sequencer", ["u_sequencer.*"]),
        ("result and move registers", ["res_*", "u_move_gate.*", "u_result_gate.*", "move_*"]),
        ("port buffers", ["input*", "output*"]),
        ("hold buffers", ["hold*"]),
        ("repair buffers", ["load_slew*", "rebuffer*", "split*", "remap*", "max_length*", "wire*", "clone*"]),
        ("spare cells", ["spare_*"]),
    ],
    "vfu": [
        ("tiles", ["u_tile_*"]),
        ("SRAMs", ["u_coef_ram.*", "u_in_ram_*", "u_out_ram_*"]),
        ("spine", ["u_spine*"]),
        ("feeders", ["u_feeder.*", "u_sample_store.*", "u_sample_buffer.*", "u_coef_read.*"]),
        ("collector and output buffer", ["u_collector.*", "u_output_buffer.*", "u_result_buffer.*"]),
        ("op port and issue", ["u_op_buffer.*", "u_op_decode.*", "u_issue.*"]),
        ("ring, snapshot and resets", ["u_ring_node.*", "u_snapshot.*", "u_reset_control.*"]),
        ("port buffers", ["input*", "output*"]),
        ("hold buffers", ["hold*"]),
        ("repair buffers", ["load_slew*", "rebuffer*", "split*", "remap*", "max_length*", "wire*", "clone*"]),
        ("spare cells", ["spare_*"]),
    ],
}


class Miss(Exception):
    pass


def require(path, what):
    if not os.path.isfile(path):
        raise Miss(f"missing {what} ({path})")
    return path


def kit_libraries(platform):
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise Miss(f"the kit has no {group} {flavour} Liberty at TT")
            libraries.append(found[0])
    return libraries


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def group_of(level, name):
    for label, patterns in GROUPS[level]:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="power of a level at the workload by group, from a sign-off run's "
                                                 "activity and parasitics")
    parser.add_argument("--level", required=True, choices=("vfu", TILE))
    parser.add_argument("--run", required=True, help="the level's sign-off folder, with its power check")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for power.macro_mw")
    parser.add_argument("--tile-run", help="the tile's sign-off folder, whose power each tile instance takes (top only)")
    parser.add_argument("--timer", required=True, help="static timing command that runs a Tcl script")
    parser.add_argument("--label", required=True, help="name of the run, for the table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    table = os.path.join(arguments.out, "instances.tsv")
    script = os.path.join(arguments.out, "breakdown.tcl")
    log = os.path.join(arguments.out, "breakdown.log")
    try:
        libraries = kit_libraries(arguments.platform)
        if arguments.level == "vfu":
            # the macros' views as sign-off's power check read them; with the kit's own SRAM view the timer leaves the
            # nets behind the SRAM's read data without activity
            macros = sorted(glob.glob(os.path.join(arguments.run, "power", "macro*.lib")))
            if not macros:
                raise Miss(f"no macro view in {arguments.run}/power")
            libraries += macros
            if not arguments.tile_run:
                raise Miss("the top needs --tile-run for the tiles' power")
        database = require(os.path.join(arguments.run, "layout", "final.odb"), "final database")
        spef = require(os.path.join(arguments.run, "parasitics", "TT.spef"), "TT parasitics")
        loads = require(os.path.join(arguments.run, "power", "ports.sdc"), "port loads of the power check")
        activity = require(os.path.join(arguments.run, "activity", "activity.tcl"), "workload activity")
        report = json.load(open(require(os.path.join(arguments.run, "report.json"), "sign-off report")))
        signoff_mw = report.get("figures", {}).get("power_mw")
        if signoff_mw is None:
            raise Miss(f"{arguments.run}/report.json has no power_mw")
        tile_mw = 0.0
        if arguments.level == "vfu":
            tile_report = json.load(open(require(os.path.join(arguments.tile_run, "report.json"), "tile sign-off report")))
            tile_mw = tile_report.get("figures", {}).get("power_mw")
            if tile_mw is None:
                raise Miss(f"{arguments.tile_run}/report.json has no power_mw")
        macro_mw = configured_macro_power(arguments.config)
        clocks = ["clk", "ring_clk"] if arguments.level == "vfu" else ["clk"]
        with open(script, "w") as channel:
            channel.write(f"set libraries {tcl_list(libraries)}\nset database {database}\n"
                          f"set spef {spef}\nset loads {loads}\nset activity {activity}\nset clocks {tcl_list(clocks)}\n"
                          f"set table {table}\n"
                          f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'power_breakdown.tcl')}\n")
    except (Miss, OSError, ValueError) as error:
        print(f"FAIL  input  {error}")
        print(f"power_breakdown {arguments.level}: failed")
        return 1

    with open(log, "w") as output:
        code = subprocess.run(shlex.split(arguments.timer) + [script], stdout=output, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if code != 0 or not re.search(r"^breakdown instances \d+", text, re.M) or not os.path.isfile(table):
        print(f"FAIL  timer  ended with {code} and no table; see {log}")
        print(f"power_breakdown {arguments.level}: failed")
        return 1

    groups = {}
    clock_network = 0.0
    clock_pins = 0.0
    leakage = 0.0
    tiles = 0
    rows = 0
    with open(table) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "clock_pin_w"]:
            print(f"FAIL  table  unexpected header in {table}")
            return 1
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                print(f"FAIL  table  unparsed line in {table}: {line.strip()}")
                print(f"power_breakdown {arguments.level}: failed")
                return 1
            name, cell, kind = fields[:3]
            internal, switching, leak, clock_pin = (float(value) * 1e3 for value in fields[3:])
            rows += 1
            if cell in macro_mw:
                label = f"{cell}, the specification's {macro_mw[cell]:g} mW each"
                fixed = groups.get(label, 0.0)
                groups[label] = fixed + macro_mw[cell]
            if cell == TILE:
                tiles += 1
                groups["tiles"] = groups.get("tiles", 0.0) + tile_mw
                continue
            leakage += leak
            if kind == "clock":
                clock_network += internal + switching
                continue
            clock_pins += clock_pin
            label = group_of(arguments.level, name)
            groups[label] = groups.get(label, 0.0) + internal + switching - clock_pin

    total = clock_network + clock_pins + leakage + sum(groups.values())
    difference = 100.0 * (total - signoff_mw) / signoff_mw
    ordered = [("clock network (buffers, gates and wires)", clock_network), ("register clock pins", clock_pins)]
    ordered += [(label, groups.pop(label)) for label, _ in GROUPS[arguments.level] if label in groups]
    ordered += sorted(groups.items())
    ordered.append(("leakage", leakage))

    summary = os.path.join(arguments.out, "breakdown.txt")
    with open(summary, "w") as channel:
        channel.write(f"run {arguments.label} level {arguments.level} instances {rows}\n")
        for label, value in ordered:
            channel.write(f"group\t{label}\t{value:.4f}\t{100.0 * value / total:.1f}\n")
        channel.write(f"total\t{total:.4f}\tsignoff\t{signoff_mw:.4f}\tdifference_pct\t{difference:.2f}\n")
        if tiles:
            channel.write(f"tiles\t{tiles}\teach\t{tile_mw:.4f}\n")
    width = max(len(label) for label, _ in ordered)
    print(f"power at the workload, {arguments.level}, run {arguments.label}")
    for label, value in ordered:
        print(f"  {label:{width}s}  {value:8.3f} mW  {100.0 * value / total:5.1f} %")
    good = abs(difference) <= AGREEMENT_PCT
    print(f"{'pass' if good else 'FAIL'}  total {total:.3f} mW against sign-off's power_mw {signoff_mw:.3f} mW "
          f"({difference:+.2f} %, at most {AGREEMENT_PCT:g} %)")
    print(f"power_breakdown {arguments.level}: {'passed' if good else 'failed'}")
    return 0 if good else 1


def configured_macro_power(config):
    """power.macro_mw of a configuration and the files that it includes, which sign-off adds to each macro instance."""
    found = {}
    pending = [config]
    while pending:
        path = pending.pop()
        with open(require(path, "sign-off configuration"), "rb") as channel:
            data = tomllib.load(channel)
        found.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return found


if __name__ == "__main__":
    sys.exit(main())
