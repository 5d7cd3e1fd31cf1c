#!/usr/bin/env python3

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from check_views import (CLOCKS, CORNERS, FLAT_LOG_LINES, INTERFACES, NO_ARC, SOC_FLOP, TOP, UNJUDGED, base_name,
                         file_sha, liberty_cell, numbers, read_budgets, read_liberty, read_results)
from flat_timing import Miss, kit_libraries, require, run_session

PARASITICS = ("views", "signoff")
CHECKS = (("input", "setup"), ("input", "hold"), ("output", "late"), ("output", "early"))

RESULT_LINES = {
    "load": re.compile(r"load ([0-9.eE+-]+)"),
    "input": re.compile(r"input (\S+) (setup|hold) (-?[0-9.]+) (\w+) (\S+)"),
    "output": re.compile(r"output (\S+) (late|early) (-?[0-9.]+)"),
    "missing": re.compile(r"missing (\S+) (setup|hold|late|early)"),
    "done": re.compile(r"done"),
}


def setup_arcs(path, cell_name):
    """Setup time of each input at zero slew on both pins, the later of the two data edges."""
    root = read_liberty(path)
    library = root.find("library")[0]
    templates = {group.name: group for group in library.find("lu_table_template")}
    cells = library.find("cell", cell_name)
    if len(cells) != 1:
        raise Miss(f"{path} has no cell {cell_name}")
    pins = [group for group in cells[0].children if group.kind == "pin"]
    pins += [bit for group in cells[0].children if group.kind == "bus" for bit in group.find("pin")]
    arcs = {}
    for pin in pins:
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != "setup_rising":
                continue
            for edge in ("rise_constraint", "fall_constraint"):
                for table in timing.find(edge):
                    template = templates.get(table.name)
                    if template is None or any(numbers(template.attributes[index][0])[0] != 0 for index in ("index_1", "index_2")):
                        raise Miss(f"setup_rising of {pin.name} does not start at slew 0 (line {timing.line} of {path})")
                    value = numbers(table.attributes["values"][0])[0]
                    arcs[pin.name] = max(arcs.get(pin.name, value), value)
    return arcs


def flat_session(arguments, corner, signoff_corner, parasitics, spef, inputs, outputs, period):
    """Setup and hold time of each input and clock to output of each output, timed flat on one extraction."""
    out = os.path.join(arguments.out, f"flat_{corner}_{parasitics}")
    os.makedirs(out, exist_ok=True)
    libraries = kit_libraries(signoff_corner, out, arguments.platform)
    libraries.append(require(os.path.join(arguments.tile_views, f"vfu_tile_{corner}.lib"), "tile view"))
    netlist = require(os.path.join(arguments.views, TOP, f"{TOP}.v"), "top netlist")
    derates = [line for line in open(arguments.constraints) if re.match(r"\s*set_timing_derate\s", line)]
    if not derates:
        raise Miss(f"{arguments.constraints} sets no derate")
    derate_file = os.path.join(out, "derates.sdc")
    with open(derate_file, "w") as text:
        text.writelines(derates)
    results = os.path.join(out, "results.txt")
    script = os.path.join(out, "margins.tcl")
    with open(script, "w") as text:
        text.write(f"set libraries {{{' '.join(libraries)}}}\nset netlist {netlist}\nset spef {spef}\n"
                   f"set periods {{clk {period['clk']} ring_clk {period['ring_clk']}}}\nset derates {derate_file}\n"
                   f"set inputs {{{' '.join(f'{{{pin}}} {clock}' for pin, clock in inputs)}}}\n"
                   f"set outputs {{{' '.join(f'{{{pin}}} {clock}' for pin, clock in outputs)}}}\n"
                   f"set load_cell {SOC_FLOP}/D\nset results {results}\n"
                   f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'check_views_margins.tcl')}\n")
    if os.path.exists(results):
        os.remove(results)
    log = os.path.join(out, "margins.log")
    code, text = run_session(arguments.timer, script, log)
    if code != 0:
        raise Miss(f"the timer exited with {code}; see {log}")
    unknown = [line for line in text.splitlines() if not any(pattern.match(line) for pattern in FLAT_LOG_LINES)]
    if unknown:
        raise Miss(f"unparsed line in {log}: {unknown[0][:100]}")

    clock_of = dict(inputs + outputs)
    found = {}
    finished = False
    for number, raw in enumerate(open(results), 1):
        line = raw.rstrip("\n")
        for kind, pattern in RESULT_LINES.items():
            if match := pattern.fullmatch(line):
                break
        else:
            raise Miss(f"unparsed line {number} of {results}: {line}")
        if kind == "done":
            finished = True
        elif kind == "missing":
            found[(match.group(1), match.group(2))] = None
        elif kind == "input":
            pin, check, slack, clock, endpoint = match.groups()
            if clock != clock_of[pin]:
                raise Miss(f"{results}: the worst {check} path of {pin} ends on {clock} at {endpoint}, not on {clock_of[pin]}")
            slack = float(slack)
            found[(pin, check)] = period[clock] - slack if check == "setup" else -slack
        elif kind == "output":
            found[(match.group(1), match.group(2))] = float(match.group(3))
    if not finished:
        raise Miss(f"{results} ends before the timer finished")
    for pin, clock in inputs:
        for check in ("setup", "hold"):
            if (pin, check) not in found:
                raise Miss(f"{results} gives no {check} time for {pin}")
    for pin, clock in outputs:
        for check in ("late", "early"):
            if (pin, check) not in found:
                raise Miss(f"{results} gives no {check} arrival for {pin}")
    return found


def view_check(arguments):
    """The timing-view check on the same views, sign-off run and layout, in a folder of its own."""
    out = os.path.join(arguments.out, "view_check")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.py"),
               "--views", arguments.views, "--tile-views", arguments.tile_views, "--constraints", arguments.constraints,
               "--signoff", arguments.signoff, "--layout", arguments.layout, "--timer", arguments.timer,
               "--out", out, "--platform", arguments.platform]
    if arguments.clock_period is not None:
        command += ["--clock-period", f"{arguments.clock_period:g}"]
    if arguments.delay_derate is not None:
        command += ["--delay-derate", f"{arguments.delay_derate:g}"]
    log = os.path.join(arguments.out, "view_check.log")
    with open(log, "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    return code, log, out


def main():
    parser = argparse.ArgumentParser(description="the top's timing views against flat timing on sign-off's own parasitics")
    parser.add_argument("--views", required=True, help="folder of the hand-off views that holds the top's folder")
    parser.add_argument("--tile-views", required=True, help="folder of the tile's views")
    parser.add_argument("--constraints", required=True, help="the top's functional constraints")
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder, whose parasitics are used")
    parser.add_argument("--layout", required=True, help="the top's final DEF, which the sign-off run must have read")
    parser.add_argument("--timer", required=True, help="static timing command that runs a Tcl script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-period", type=float, help="period of clk in ps that the constraints must give")
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions at a time")
    parser.add_argument("--delay-derate", type=float, help="percent by which the view check derates the macro's delay arcs")
    parser.add_argument("--arc-tolerance", type=float, help="most in ps by which a view may ask or give less than flat "
                                                           "timing on sign-off's parasitics, at every synchronous port")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failed = []

    try:
        report = json.load(open(require(os.path.join(arguments.signoff, "report.json"), "sign-off report of the top")))
        if report["inputs"].get(arguments.layout) != file_sha(require(arguments.layout, "final DEF of the top")):
            raise Miss(f"{arguments.signoff} was not run on the current {arguments.layout}")
        corners = []
        for corner, signoff_corner in CORNERS.items():
            liberty = require(os.path.join(arguments.views, TOP, f"{TOP}_{corner}.lib"), f"{corner} view of the top")
            pins = liberty_cell(liberty, TOP)
            setup = setup_arcs(liberty, TOP)
            period = read_budgets(arguments.constraints, pins)[1]
            if arguments.clock_period is not None and period["clk"] != arguments.clock_period:
                raise Miss(f"{arguments.constraints} gives clk a period of {period['clk']:g} ps, not {arguments.clock_period:g}")
            spefs = {"views": require(os.path.join(arguments.views, TOP, f"{TOP}_{corner}.spef"), f"{corner} parasitics of the views"),
                     "signoff": require(os.path.join(arguments.signoff, "parasitics", f"{signoff_corner}.spef"),
                                        f"sign-off's {signoff_corner} parasitics")}
            corners.append((corner, signoff_corner, liberty, pins, setup, period, spefs))
    except (Miss, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  input   {type(error).__name__}: {error}")
        print("check_views_signoff: failed")
        return 1

    # the ports of the interfaces, each on the one clock of its arcs
    sessions = []
    ports = {}
    for corner, signoff_corner, liberty, pins, setup, period, spefs in corners:
        interface_of = {pin: interface for interface, names in INTERFACES.items() for pin in pins if base_name(pin) in names}
        inputs = []
        outputs = []
        for pin, data in sorted(pins.items()):
            if pin in CLOCKS or pin in NO_ARC:
                continue
            related = {clock for clock, kind in data["arcs"]}
            if pin not in interface_of or len(related) != 1 or not related <= set(CLOCKS):
                failed.append(f"{corner:5s} arc     {pin}: no interface or no single clock in {liberty}")
                continue
            clock = related.pop()
            if data["direction"] == "input":
                if data["hold"] is None or pin not in setup:
                    failed.append(f"{corner:5s} arc     {pin} lacks a setup or hold arc at zero slew in {liberty}")
                    continue
                inputs.append((pin, clock))
            else:
                outputs.append((pin, clock))
        ports[corner] = (interface_of, inputs, outputs)
        for parasitics in PARASITICS:
            sessions.append((corner, signoff_corner, parasitics, spefs[parasitics], inputs, outputs, period))

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        checking = pool.submit(view_check, arguments)
        timing = [(session[0], session[2], pool.submit(flat_session, arguments, *session)) for session in sessions]
        flat = {}
        for corner, parasitics, future in timing:
            try:
                flat[(corner, parasitics)] = future.result()
            except (Miss, OSError) as error:
                failed.append(f"{corner:5s} flat    {parasitics} parasitics: {error}")
        check_code, check_log, check_out = checking.result()
    if check_code != 0:
        failed.append(f"view    the timing-view check failed on the same inputs; see {check_log}")

    rows = []
    for corner, signoff_corner, liberty, pins, setup, period, spefs in corners:
        interface_of, inputs, outputs = ports[corner]
        try:
            view = {}
            for kind, pin, check, value, slack in read_results(os.path.join(check_out, f"results_{corner}.txt")):
                if kind != "missing":
                    view[(pin, check)] = (float(value), float(slack))
            check_flat = {}
            for raw in open(os.path.join(check_out, f"flat_{corner}", "results.txt")):
                if match := re.fullmatch(r"flat (\S+) (-?[0-9.]+)", raw.rstrip("\n")):
                    check_flat[match.group(1)] = float(match.group(2))
        except (Miss, OSError) as error:
            failed.append(f"{corner:5s} view    {error}")
            continue
        if any((corner, parasitics) not in flat for parasitics in PARASITICS):
            continue

        # the hold times of this session on the views' own parasitics are those of the view check's flat session
        for pin, clock in inputs:
            own = flat[(corner, "views")][(pin, "hold")]
            if pin not in check_flat or abs(check_flat[pin] - own) > 0.01:
                failed.append(f"{corner:5s} flat    {pin}: {own:.2f} ps of hold here, {check_flat.get(pin)} in the view check's session")

        # what flat timing needs beyond what the view gives, and the view check's slack less that, port by port
        for direction, check in CHECKS:
            members = inputs if direction == "input" else outputs
            for pin, clock in members:
                if (pin, check) not in view or any(flat[(corner, parasitics)][(pin, check)] is None for parasitics in PARASITICS):
                    failed.append(f"{corner:5s} {check:7s} {pin}: no path in the view check or in flat timing")
                    continue
                value, slack = view[(pin, check)]
                excess = {}
                for parasitics in PARASITICS:
                    measured = flat[(corner, parasitics)][(pin, check)]
                    if direction == "input":
                        arc = setup[pin] if check == "setup" else pins[pin]["hold"]
                        excess[parasitics] = measured - arc
                    elif check == "late":
                        excess[parasitics] = measured - value
                    else:
                        excess[parasitics] = value - measured
                rows.append((corner, interface_of[pin], direction, check, pin, excess["views"], excess["signoff"], slack,
                             slack - excess["signoff"]))

    with open(os.path.join(arguments.out, "ports.tsv"), "w") as table:
        table.write("corner\tinterface\tcheck\tport\tviews_own\tsignoff\tview_slack\tmargin\n")
        for corner, interface, direction, check, pin, own, signoff, slack, margin in rows:
            table.write(f"{corner}\t{interface}\t{direction} {check}\t{pin}\t{own:.2f}\t{signoff:.2f}\t{slack:.2f}\t{margin:.2f}\n")

    print(f"views: {arguments.views}/{TOP} (tile {arguments.tile_views}); sign-off {report['verdict']} in {arguments.signoff}, "
          f"its parasitics in {os.path.join(arguments.signoff, 'parasitics')}")
    print(f"the timing-view check on the same inputs: {'passed' if check_code == 0 else 'failed'} ({check_log})")
    print("need beyond the view: input setup and hold time less the view's arc at zero slew; clock to output late less the "
          "view's, and the view's early less flat timing's; flat timing with the constraints' derates, in ps (positive where "
          "the view asks or gives less than flat timing)")
    print("margin: the view check's slack less the need beyond the view on sign-off's parasitics")
    print(f"{'corner':6s} {'interface':9s} {'check':13s} {'ports':>5s} {'views own':>9s} {'sign-off':>8s} {'sign-off':>8s} "
          f"{'view':>7s} {'margin':>7s}  port of the least margin")
    print(f"{'':6s} {'':9s} {'':13s} {'':>5s} {'most':>9s} {'median':>8s} {'most':>8s} {'slack':>7s} {'least':>7s}")
    for corner in CORNERS:
        for interface in INTERFACES:
            for direction, check in CHECKS:
                group = [row for row in rows if row[0] == corner and row[1] == interface and row[3] == check]
                if not group:
                    continue
                least = min(group, key=lambda row: row[8])
                print(f"{corner:6s} {interface:9s} {direction + ' ' + check:13s} {len(group):5d} "
                      f"{max(row[5] for row in group):9.1f} {statistics.median(row[6] for row in group):8.1f} "
                      f"{max(row[6] for row in group):8.1f} {min(row[7] for row in group):7.1f} {least[8]:7.1f}  {least[4]}")
    for corner, interface, direction, check, pin, own, signoff, slack, margin in rows:
        if margin < 0 and interface not in UNJUDGED:
            failed.append(f"{corner:5s} {direction} {check} {pin}: needs {signoff:.1f} ps beyond its view on sign-off's "
                          f"parasitics, against {slack:.1f} ps of slack in the view check")
        if (arguments.arc_tolerance is not None and signoff > arguments.arc_tolerance and interface not in UNJUDGED):
            failed.append(f"{corner:5s} {direction} {check} {pin}: the view is {signoff:.1f} ps optimistic against flat "
                          f"timing on sign-off's parasitics, more than {arguments.arc_tolerance:g} ps")
    if arguments.arc_tolerance is not None:
        print(f"every synchronous port's view within {arguments.arc_tolerance:g} ps of flat timing on sign-off's parasitics")
    for interface, reason in UNJUDGED.items():
        print(f"note  {interface} is shown, not judged: {reason}")
    for line in failed:
        print(f"FAIL  {line}")
    print(f"check_views_signoff: {'all passed' if not failed else f'{len(failed)} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
