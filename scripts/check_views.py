#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import os
import re
import statistics
import sys

from flat_timing import Miss, kit_libraries, require, run_session

LEVELS = ("vfu_tile", "vfu")
VIEW_CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
TOP = "vfu"

# the corners checked in the timer, by sign-off's names
CORNERS = {"slow": "SS", "fast": "FF"}

INTERFACES = {
    "op": ("op_valid", "op_data", "op_ready"),
    "sample": ("smp_valid", "smp_tag", "smp_data", "smp_ready"),
    "result": ("res_valid", "res_tag", "res_data", "res_ready"),
    "ring": ("ring_in", "ring_out"),
    "scan": ("scan_in", "scan_out"),
    "reset": ("rst_n", "ring_rst_n"),
}
CLOCKS = ("clk", "ring_clk")

# interfaces whose slack is shown but not judged
UNJUDGED = {"reset": "asynchronous; each enters a two-flop synchroniser, and the constraints bound only its wire"}

# interfaces whose port budgets the specification gives
SPECIFIED = ("op", "sample", "result")

# ports that need no arc in the functional view
NO_ARC = {"scan_en": "held at 0 by case analysis in the functional constraints that the views are written from"}

SOC_FLOP = "DFFHQNx1_ASAP7_75t_L"


def view_files(folder, level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_physical.v"]
    names += [f"{level}_{corner}.{kind}" for corner in VIEW_CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return [os.path.join(folder, name) for name in names]


# Liberty, read completely: a statement that is not a group, an attribute or a closing brace stops the check
class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or child.name == name)]


WHITESPACE = re.compile(r"\s*")
LIBERTY_TOKENS = re.compile(r"""
    (?:
      (?P<close>\})
    | (?P<group>\w+)\s*\((?P<group_name>[^)]*)\)\s*\{
    | (?P<complex>\w+)\s*\((?P<complex_value>\s*(?:(?:"[^"]*"|[-\w.+]+)(?:\s*,\s*(?:"[^"]*"|[-\w.+]+))*)?\s*)\)\s*;
    | (?P<simple>\w+)\s*:\s*(?P<simple_value>"[^"]*"|[^;"\n]*?)\s*;
    )""", re.X)


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    root = Group("root", "", 0)
    stack = [root]
    position = 0
    line = 1
    while True:
        start = WHITESPACE.match(text, position).end()
        line += text.count("\n", position, start)
        if start >= len(text):
            break
        match = LIBERTY_TOKENS.match(text, start)
        if not match:
            raise Miss(f"unparsed line {line} of {path}: {text[start:].splitlines()[0][:80]}")
        position = match.end()
        line_of_statement = line
        line += text.count("\n", start, position)
        if match.group("close"):
            if len(stack) == 1:
                raise Miss(f"unbalanced brace at line {line_of_statement} of {path}")
            stack.pop()
        elif match.group("group"):
            group = Group(match.group("group"), match.group("group_name").strip().strip('"'), line_of_statement)
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1].attributes.setdefault(match.group("complex"), []).append(match.group("complex_value"))
        else:
            stack[-1].attributes[match.group("simple")] = match.group("simple_value").strip('"')
    if len(stack) != 1:
        raise Miss(f"{path} ends inside group {stack[-1].kind}({stack[-1].name})")
    return root


def numbers(value):
    return [float(item) for item in re.findall(r"[-0-9.eE+]+", value.replace('"', " ").replace(",", " "))]


def liberty_cell(path, cell_name):
    """Pins of the macro: direction, arcs as (related pin, type), and each clock's tree delays at slew 0."""
    root = read_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Miss(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    cells = library.find("cell", cell_name)
    if len(cells) != 1:
        raise Miss(f"{path} has no cell {cell_name}")
    templates = {group.name: group for group in library.find("lu_table_template")}

    pins = {}

    def add_pin(group, direction):
        direction = group.attributes.get("direction", direction)
        arcs = []
        trees = {}
        hold = None
        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", group.name)
            if kind is None:
                raise Miss(f"timing group without timing_type at line {timing.line} of {path}")
            arcs.append((related, kind))
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("cell_rise", "cell_fall"):
                    tables = timing.find(edge)
                    if len(tables) != 1 or "values" not in tables[0].attributes:
                        raise Miss(f"{kind} of {group.name} has no {edge} at line {timing.line} of {path}")
                    template = templates.get(tables[0].name)
                    if template is None or numbers(template.attributes["index_1"][0])[0] != 0:
                        raise Miss(f"{kind} of {group.name} does not start at slew 0 (line {timing.line} of {path})")
                    trees[(kind, edge)] = numbers(tables[0].attributes["values"][0])[0]
            # the hold time at zero slew on both pins, the later of the two data edges
            if kind == "hold_rising":
                for edge in ("rise_constraint", "fall_constraint"):
                    for table in timing.find(edge):
                        template = templates.get(table.name)
                        if template is None or any(numbers(template.attributes[index][0])[0] != 0 for index in ("index_1", "index_2")):
                            raise Miss(f"{kind} of {group.name} does not start at slew 0 (line {timing.line} of {path})")
                        value = numbers(table.attributes["values"][0])[0]
                        hold = max(hold, value) if hold is not None else value
        pins[group.name] = {"direction": direction, "arcs": arcs, "trees": trees, "hold": hold}

    for group in cells[0].children:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind == "bus":
            for bit in group.find("pin"):
                add_pin(bit, group.attributes.get("direction"))
    return pins


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pattern_regex(pattern):
    return re.compile("^" + "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")


NUMBER = r"[0-9]+(?:\.[0-9]*)?"


def sdc_number(token, scalars, where):
    """A number in the constraints, written out or held in a variable set before."""
    if re.fullmatch(NUMBER, token):
        return float(token)
    if match := re.fullmatch(r"\$(\w+)", token):
        if match.group(1) not in scalars:
            raise Miss(f"{where}: ${match.group(1)} is not set to a number before it is used")
        return scalars[match.group(1)]
    raise Miss(f"{where}: {token} is neither a number nor a variable")


def read_budgets(path, ports, environment=os.environ):
    """Input and output delays of the functional constraints, in ps, by port: {port: {(direction, bound): value}}."""
    variables = {}
    scalars = {}
    clocks = {}
    budgets = {}
    period = {}
    uncertainty = {}
    derate = {}
    guard = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        where = f"line {number} of {path}"
        if not line or line.startswith("#"):
            continue

        # a number that the environment overrides, in the one form that the timer is also given:
        # if {[info exists ::env(NAME)]} { set variable $::env(NAME) }
        if match := re.fullmatch(r"if \{\[info exists ::env\((\w+)\)\]\} \{", line):
            if guard:
                raise Miss(f"unparsed line {number} of {path}: {line}")
            guard = match.group(1)
            continue
        if guard:
            if line == "}":
                guard = None
            elif (match := re.fullmatch(r"set (\w+) \$::env\((\w+)\)", line)) and match.group(2) == guard:
                if guard in environment:
                    value = environment[guard].strip()
                    if not re.fullmatch(NUMBER, value):
                        raise Miss(f"{where}: {guard} is {environment[guard]!r} in the environment, not a number")
                    scalars[match.group(1)] = float(value)
            else:
                raise Miss(f"unparsed line {number} of {path}: {line}")
            continue
        if re.match(r"(if|else|elseif)\b", line) or "::env" in line:
            raise Miss(f"unparsed line {number} of {path}: {line}")
        if match := re.fullmatch(rf"set (\w+) ({NUMBER})", line):
            scalars[match.group(1)] = float(match.group(2))
            continue

        if match := re.fullmatch(r"set (\w+) \[get_ports \{([^}]*)\}\]", line):
            variables[match.group(1)] = match.group(2).split()
            continue
        if match := re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line):
            clocks[match.group(1)] = match.group(2)
            continue
        if re.match(r"create_clock\b", line):
            match = re.fullmatch(r"create_clock -name (\w+) -period (\S+) \[get_ports \w+\]", line)
            if not match:
                raise Miss(f"unparsed line {number} of {path}: {line}")
            value = sdc_number(match.group(2), scalars, where)
            if value <= 0:
                raise Miss(f"{where}: clock {match.group(1)} has a period of {value:g} ps")
            period[match.group(1)] = value
            continue
        if match := re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks \{[\w ]+\}\]", line):
            uncertainty[match.group(1)] = float(match.group(2))
            continue
        if match := re.fullmatch(r"set_timing_derate -(early|late) ([0-9.]+) -cell_delay", line):
            derate[match.group(1)] = float(match.group(2))
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        # a delay is a number, or the negated value of a variable set before (an output hold budget)
        if match := re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([0-9.]+|\[expr \{-\$\w+\}\]) "
                                 r"(?:\$(\w+)|\[get_ports \{([^}]*)\}\]|\[get_ports (\w+)\])", line):
            direction, clock_variable, bound, value, variable, listed, single = match.groups()
            if negated := re.fullmatch(r"\[expr \{-\$(\w+)\}\]", value):
                value = -sdc_number(f"${negated.group(1)}", scalars, where)
            listed = listed or single
            if clock_variable not in clocks:
                raise Miss(f"line {number} of {path}: no clock for ${clock_variable}")
            clock = clocks[clock_variable]
            if variable and variable not in variables:
                raise Miss(f"line {number} of {path}: ${variable} names no ports")
            patterns = variables[variable] if variable else listed.split()
        elif match := re.fullmatch(r"set_(input|output)_delay ([0-9.]+) -clock (\w+) \[get_ports (\w+)\]", line):
            direction, value, clock, name = match.groups()
            bound = "max"
            patterns = [name]
        else:
            raise Miss(f"unparsed line {number} of {path}: {line}")
        for pattern in patterns:
            matched = [port for port in ports if pattern_regex(pattern).match(port)]
            if not matched:
                raise Miss(f"line {number} of {path}: {pattern} matches no port of the view")
            for port in matched:
                budgets.setdefault(port, {"clock": clock})[(direction, bound)] = float(value)
                budgets[port].setdefault((direction, "min"), 0.0)
    if guard:
        raise Miss(f"{path} ends inside the block on {guard}")
    for name in CLOCKS:
        if name not in period:
            raise Miss(f"{path} creates no clock {name}")
    for kind in ("setup", "hold"):
        if kind not in uncertainty:
            raise Miss(f"{path} sets no {kind} uncertainty")
    if set(derate) != {"early", "late"} or abs(derate["late"] - 1 - (1 - derate["early"])) > 1e-9:
        raise Miss(f"{path} sets no even early and late cell derate")
    uncertainty["variation"] = derate["late"] - 1
    return budgets, period, uncertainty


def verilog_name(pin):
    return re.sub(r"\W", "_", pin).strip("_")


def write_wrapper(path, pins, clock_of):
    """The macro between a register on each side of every port, all on the port's own clock."""
    buses = {}
    for pin in pins:
        if match := re.fullmatch(r"(\w+)\[(\d+)\]", pin):
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    lines = ["module soc_wrapper (clk, ring_clk);", "  input clk;", "  input ring_clk;"]
    for name, bits in sorted(buses.items()):
        if sorted(bits) != list(range(max(bits) + 1)):
            raise Miss(f"bus {name} of the view is not contiguous from bit 0")
        lines.append(f"  wire [{max(bits)}:0] {name};")
    for pin in sorted(pins):
        if pin not in CLOCKS and not re.fullmatch(r"\w+\[\d+\]", pin):
            lines.append(f"  wire {pin};")
    launch = []
    capture = []
    for pin, data in sorted(pins.items()):
        if pin in CLOCKS:
            continue
        clock = clock_of[pin]
        if data["direction"] == "input":
            flop = f"launch_{verilog_name(pin)}"
            lines.append(f"  {SOC_FLOP} {flop} (.CLK({clock}), .QN({pin}));")
            launch.append((flop, pin))
        else:
            flop = f"capture_{verilog_name(pin)}"
            lines.append(f"  {SOC_FLOP} {flop} (.CLK({clock}), .D({pin}));")
            capture.append((flop, pin))
    connections = [f".{clock}({clock})" for clock in CLOCKS]
    connections += [f".{name}({name})" for name in sorted(buses)]
    connections += [f".{pin}({pin})" for pin in sorted(pins) if pin not in CLOCKS and not re.fullmatch(r"\w+\[\d+\]", pin)]
    lines.append(f"  {TOP} u_vfu ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    return launch, capture


RESULT_LINES = {
    "check": re.compile(r"check (\S+) (setup|hold) (-?[0-9.]+) (-?[0-9.]+)"),
    "output": re.compile(r"output (\S+) (late|early) (-?[0-9.]+) (-?[0-9.]+)"),
    "missing": re.compile(r"missing (\S+) (setup|hold|late|early)"),
    "done": re.compile(r"done"),
}

# lines of the timer's log that say nothing about the views; any other line fails the check
LOG_LINES = (
    re.compile(r"^$"),
    re.compile(r"^Warning: \S+asap7sc7p5t_SEQ_\S+ line \d+, .*$"),
)


def read_results(path):
    results = []
    finished = False
    for number, raw in enumerate(open(path), 1):
        line = raw.rstrip("\n")
        for kind, pattern in RESULT_LINES.items():
            if match := pattern.fullmatch(line):
                if kind == "done":
                    finished = True
                else:
                    results.append((kind, *match.groups()))
                break
        else:
            raise Miss(f"unparsed line {number} of {path}: {line}")
    if not finished:
        raise Miss(f"{path} ends before the timer finished")
    return results


def signoff_port_slack(tsv):
    """Worst slack of each port in one of sign-off's timing runs: {port: {'setup' or 'hold': ns}}."""
    slack = {}
    for number, raw in enumerate(open(tsv), 1):
        fields = raw.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Miss(f"unparsed slack line {number} of {tsv}")
        kind, value, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
        if kind in ("setup", "hold") and "/" not in startpoint:
            port, check = startpoint, kind
        elif kind in ("output setup", "output hold"):
            port, check = endpoint, kind.split()[1]
        else:
            continue
        slack.setdefault(port, {})
        slack[port][check] = min(value, slack[port].get(check, value))
    if not slack:
        raise Miss(f"{tsv} lists no port slack")
    return slack


# a view's hold arc may ask less than flat timing of its own netlist and parasitics by table rounding alone
ARC_TOLERANCE = 1.0

FLAT_LINES = {
    "flat": re.compile(r"flat (\S+) (-?[0-9.]+)"),
    "missing": re.compile(r"missing (\S+)"),
    "done": re.compile(r"done"),
}

# lines of the flat session's log that say nothing about the design: the kit's cells with an arc from an output
FLAT_LOG_LINES = (
    re.compile(r"^$"),
    re.compile(r"^Warning 1212: \S+asap7sc7p5t_\S+ line \d+, timing group from output port\.$"),
)


def flat_hold(arguments, corner, signoff_corner, inputs, clock_of, period, failed):
    """Hold time that each input needs against the clock pin, in ps, timed flat on the top's netlist and parasitics."""
    out = os.path.join(arguments.out, f"flat_{corner}")
    try:
        libraries = kit_libraries(signoff_corner, out, arguments.platform)
        libraries.append(require(os.path.join(arguments.folders["vfu_tile"], f"vfu_tile_{corner}.lib"), "tile view"))
        netlist = require(os.path.join(arguments.folders[TOP], f"{TOP}.v"), "top netlist")
        spef = require(os.path.join(arguments.folders[TOP], f"{TOP}_{corner}.spef"), "top parasitics")
        derates = [line for line in open(arguments.constraints) if re.match(r"\s*set_timing_derate\s", line)]
    except (Miss, OSError) as error:
        failed.append(f"{corner:5s} flat    {error}")
        return {}
    if not derates:
        failed.append(f"{corner:5s} flat    {arguments.constraints} sets no derate")
        return {}
    derate_file = os.path.join(out, "derates.sdc")
    with open(derate_file, "w") as text:
        text.writelines(derates)
    results = os.path.join(out, "results.txt")
    script = os.path.join(out, "flat.tcl")
    with open(script, "w") as text:
        text.write(f"set libraries {{{' '.join(libraries)}}}\nset netlist {netlist}\nset spef {spef}\n"
                   f"set periods {{clk {period['clk']} ring_clk {period['ring_clk']}}}\nset derates {derate_file}\n"
                   f"set inputs {{{' '.join(f'{{{pin}}} {clock_of[pin]}' for pin in inputs)}}}\nset results {results}\n"
                   f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'check_views_flat.tcl')}\n")
    if os.path.exists(results):
        os.remove(results)
    log = os.path.join(out, "flat.log")
    code, text = run_session(arguments.timer, script, log)
    if code != 0:
        failed.append(f"{corner:5s} flat    the timer exited with {code}; see {log}")
        return {}
    unknown = [line for line in text.splitlines() if not any(pattern.match(line) for pattern in FLAT_LOG_LINES)]
    if unknown:
        failed.append(f"{corner:5s} flat    unparsed line in {log}: {unknown[0][:100]}")
        return {}
    requirement = {}
    missing = set()
    finished = False
    try:
        for number, raw in enumerate(open(results), 1):
            line = raw.rstrip("\n")
            for kind, pattern in FLAT_LINES.items():
                if match := pattern.fullmatch(line):
                    break
            else:
                raise Miss(f"unparsed line {number} of {results}: {line}")
            if kind == "done":
                finished = True
            elif kind == "missing":
                missing.add(match.group(1))
                failed.append(f"{corner:5s} flat    no hold path from {match.group(1)} in flat timing")
            else:
                requirement[match.group(1)] = float(match.group(2))
    except (Miss, OSError) as error:
        failed.append(f"{corner:5s} flat    {error}")
        return {}
    if not finished:
        failed.append(f"{corner:5s} flat    {results} ends before the timer finished")
        return {}
    for pin in inputs:
        if pin not in requirement and pin not in missing:
            failed.append(f"{corner:5s} flat    {results} gives no hold time for {pin}")
    return requirement


def file_sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def worst(values):
    return min(values) if values else None


def show(value, digits=1):
    return "--" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="the top's hand-off timing views in a wrapper of soc registers, beside sign-off")
    parser.add_argument("--views", required=True, help="folder of the hand-off views, one folder a level")
    parser.add_argument("--tile-views", help="folder of the tile's views, if not the tile's folder in --views")
    parser.add_argument("--constraints", required=True, help="the top's functional constraints")
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--layout", required=True, help="the top's final DEF, which the sign-off run must have read")
    parser.add_argument("--timer", required=True, help="static timing command that runs a Tcl script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-period", type=float, help="period of clk in ps that the constraints must give")
    parser.add_argument("--delay-derate", type=float, help="percent by which the soc derates the macro's delay arcs, "
                                                          "early and late, as it derates its own cells")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failed = []
    arguments.folders = {level: os.path.join(arguments.views, level) for level in LEVELS}
    if arguments.tile_views:
        arguments.folders["vfu_tile"] = arguments.tile_views

    # every view of both levels
    for level in LEVELS:
        for path in view_files(arguments.folders[level], level):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                failed.append(f"view    missing or empty: {path}")
    if failed:
        for line in failed:
            print(f"FAIL  {line}")
        print("check_views: failed")
        return 1

    try:
        report_path = require(os.path.join(arguments.signoff, "report.json"), "sign-off report of the top")
        report = json.load(open(report_path))
        figures = report["figures"]
        if report["inputs"].get(arguments.layout) != file_sha(require(arguments.layout, "final DEF of the top")):
            raise Miss(f"{report_path} was not run on the current {arguments.layout}")
        setup_slack = figures["setup_slack_func_SS_ns"] * 1000
        hold_slack = figures["hold_slack_func_FF_ns"] * 1000

        sessions = []
        for corner, signoff_corner in CORNERS.items():
            liberty = os.path.join(arguments.folders[TOP], f"{TOP}_{corner}.lib")
            pins = liberty_cell(liberty, TOP)
            budgets, period, uncertainty = read_budgets(arguments.constraints, pins)
            if arguments.clock_period is not None and period["clk"] != arguments.clock_period:
                raise Miss(f"{arguments.constraints} gives clk a period of {period['clk']:g} ps, not {arguments.clock_period:g}")
            seq = sorted(glob.glob(os.path.join(arguments.platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_LVT_{signoff_corner}_nldm_*.lib")))
            if not seq:
                raise Miss(f"the kit has no sequential LVT Liberty at {signoff_corner}")
            tsv = require(os.path.join(arguments.signoff, "timing", "func", signoff_corner, "sta.tsv"),
                          f"sign-off timing at {signoff_corner}")
            sessions.append((corner, signoff_corner, liberty, pins, budgets, period, uncertainty, seq[0], tsv))

        # the soc reads the delivered constraints without the variable that a grade's build sets
        delivered = os.path.join(arguments.folders[TOP], f"{TOP}_func.sdc")
        delivered_period = read_budgets(delivered, sessions[0][3], environment={})[1]["clk"]
        if delivered_period != sessions[0][5]["clk"]:
            failed.append(f"sdc     {delivered} clocks clk at {delivered_period:g} ps without the environment, "
                          f"this check at {sessions[0][5]['clk']:g} ps")
    except (Miss, OSError, KeyError, ValueError) as error:
        print(f"FAIL  input   {type(error).__name__}: {error}")
        print("check_views: failed")
        return 1

    table = []
    clock_rows = []
    differences = {}
    arc_differences = {}
    for corner, signoff_corner, liberty, pins, budgets, period, uncertainty, seq, tsv in sessions:
        # arcs in the view itself
        ports = {}
        for interface, names in INTERFACES.items():
            for pin in pins:
                if base_name(pin) in names:
                    ports[pin] = interface
        for name in [name for names in INTERFACES.values() for name in names]:
            if not any(base_name(pin) == name for pin in pins):
                failed.append(f"{corner:5s} arc     {name}: no such port in {liberty}")
        clock_of = {}
        for pin, data in pins.items():
            if pin in CLOCKS:
                continue
            if pin not in ports and pin not in NO_ARC:
                failed.append(f"{corner:5s} arc     {pin} belongs to no interface")
                clock_of[pin] = "clk"
                continue
            related = {clock for clock, kind in data["arcs"]}
            kinds = {kind for clock, kind in data["arcs"]}
            need = {"setup_rising", "hold_rising"} if data["direction"] == "input" else {"rising_edge"}
            if pin in NO_ARC:
                clock_of[pin] = "clk"
                if data["arcs"]:
                    failed.append(f"{corner:5s} arc     {pin} has arcs, though {NO_ARC[pin]}")
                continue
            if not need <= kinds or len(related) != 1 or not related <= set(CLOCKS):
                failed.append(f"{corner:5s} arc     {pin} lacks {', '.join(sorted(need - kinds)) or 'one clock'} in {liberty}")
                clock_of[pin] = "clk"
                continue
            clock_of[pin] = related.pop()
            if pin not in budgets:
                failed.append(f"{corner:5s} budget  {pin} has no delay in {arguments.constraints}")
            elif budgets[pin]["clock"] != clock_of[pin]:
                failed.append(f"{corner:5s} budget  {pin} is timed on {clock_of[pin]} in the view, on {budgets[pin]['clock']} in the constraints")

        # insertion that the soc's tree balances to: the mean of the latest register's rise and fall at slew 0
        latency = {}
        for clock in CLOCKS:
            trees = pins.get(clock, {}).get("trees", {})
            if len(trees) != 4:
                failed.append(f"{corner:5s} clock   {clock} has no clock tree delays in {liberty}")
                latency[clock] = 0.0
                continue
            latency[clock] = (trees[("max_clock_tree_path", "cell_rise")] + trees[("max_clock_tree_path", "cell_fall")]) / 2
            arrival = figures.get(f"clock_arrival_{clock}_func_{signoff_corner}_ns")
            clock_rows.append((corner, clock, trees[("min_clock_tree_path", "cell_rise")], trees[("max_clock_tree_path", "cell_rise")],
                               latency[clock], None if arrival is None else arrival * 1000))
            if arrival is None:
                failed.append(f"{corner:5s} clock   sign-off gives no clock arrival of {clock} at {signoff_corner}")

        # the wrapper and one timer session
        wrapper = os.path.join(arguments.out, f"soc_wrapper_{corner}.v")
        launch, capture = write_wrapper(wrapper, pins, clock_of)
        annotations = []
        for flop, pin in launch:
            budget = budgets.get(pin, {}).get(("input", "max"), 0.0)
            annotations.append(f"{{{flop} launch {budget} {clock_of[pin]}}}")
        for flop, pin in capture:
            budget = budgets.get(pin, {}).get(("output", "max"), 0.0)
            annotations.append(f"{{{flop} capture {budget} {clock_of[pin]}}}")
        results = os.path.join(arguments.out, f"results_{corner}.txt")
        script = os.path.join(arguments.out, f"{corner}.tcl")
        with open(script, "w") as text:
            text.write(f"set libraries {{{seq} {liberty}}}\nset wrapper {wrapper}\nset results {results}\n"
                       f"set periods {{clk {period['clk']} ring_clk {period['ring_clk']}}}\n"
                       f"set uncertainty {{setup {uncertainty['setup']} hold {uncertainty['hold']}}}\n"
                       f"set variation {uncertainty['variation']:.4f}\n"
                       f"set latency {{{' '.join(f'{clock} {value:.2f}' for clock, value in latency.items())}}}\n"
                       f"set annotations {{{' '.join(annotations)}}}\n"
                       + (f"set delay_derate {arguments.delay_derate / 100:.4f}\n" if arguments.delay_derate is not None else "") +
                       f"set inputs {{{' '.join(flop_pin for flop, flop_pin in launch if flop_pin not in NO_ARC)}}}\n"
                       f"set outputs {{{' '.join(flop_pin for flop, flop_pin in capture)}}}\n"
                       f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'check_views.tcl')}\n")
        log = os.path.join(arguments.out, f"{corner}.log")
        if os.path.exists(results):
            os.remove(results)
        code, text = run_session(arguments.timer, script, log)
        if code != 0:
            failed.append(f"{corner:5s} timer   exited with {code}; see {log}")
            continue
        unknown = [line for line in text.splitlines() if not any(pattern.match(line) for pattern in LOG_LINES)]
        if unknown:
            failed.append(f"{corner:5s} timer   unparsed line in {log}: {unknown[0][:100]}")
            continue
        try:
            found = read_results(results)
            signoff_slack = signoff_port_slack(tsv)
        except (Miss, OSError) as error:
            failed.append(f"{corner:5s} timer   {error}")
            continue

        measured = {}
        for kind, pin, check, value, slack in [entry for entry in found if entry[0] != "missing"]:
            measured.setdefault(pin, {})[check] = (float(value), float(slack))
        for kind, pin, check in [entry for entry in found if entry[0] == "missing"]:
            failed.append(f"{corner:5s} arc     {pin}: the timer finds no {check} path through the view")

        # port by port, view slack less sign-off slack on the interfaces with budgets of the specification
        for pin, owner in ports.items():
            if owner not in SPECIFIED:
                continue
            for check, signoff_check, label in (("setup", "setup", "input setup"), ("hold", "hold", "input hold"),
                                                ("late", "setup", "output setup"), ("early", "hold", "output hold")):
                if check in measured.get(pin, {}) and signoff_check in signoff_slack.get(pin, {}):
                    difference = measured[pin][check][1] - signoff_slack[pin][signoff_check] * 1000
                    differences.setdefault((corner, label), []).append((difference, pin))

        # the view's hold arcs against flat timing of the delivered netlist and parasitics, from the same ports
        flat_inputs = sorted(pin for pin, data in pins.items()
                             if data["direction"] == "input" and data["hold"] is not None and pin in clock_of)
        flat_requirement = flat_hold(arguments, corner, signoff_corner, flat_inputs, clock_of, period, failed)
        for pin in flat_inputs:
            if pin in flat_requirement:
                excess = flat_requirement[pin] - pins[pin]["hold"]
                arc_differences.setdefault(corner, []).append((excess, pin))
                if excess > ARC_TOLERANCE:
                    failed.append(f"{corner:5s} arc     {pin}: flat timing needs {flat_requirement[pin]:.1f} ps of hold, "
                                  f"the view asks {pins[pin]['hold']:.1f}")

        for interface, names in INTERFACES.items():
            members = [pin for pin, owner in ports.items() if owner == interface]
            inputs = [pin for pin in members if pins[pin]["direction"] == "input"]
            outputs = [pin for pin in members if pins[pin]["direction"] == "output"]
            row = {
                "setup_arc": max((measured[pin]["setup"][0] for pin in inputs if "setup" in measured.get(pin, {})), default=None),
                "hold_arc": max((measured[pin]["hold"][0] for pin in inputs if "hold" in measured.get(pin, {})), default=None),
                "late": max((measured[pin]["late"][0] for pin in outputs if "late" in measured.get(pin, {})), default=None),
                "early": worst([measured[pin]["early"][0] for pin in outputs if "early" in measured.get(pin, {})]),
                "setup": worst([measured[pin][check][1] for pin in members for check in ("setup", "late") if check in measured.get(pin, {})]),
                "hold": worst([measured[pin][check][1] for pin in members for check in ("hold", "early") if check in measured.get(pin, {})]),
                "signoff_setup": worst([signoff_slack[pin]["setup"] * 1000 for pin in members if "setup" in signoff_slack.get(pin, {})]),
                "signoff_hold": worst([signoff_slack[pin]["hold"] * 1000 for pin in members if "hold" in signoff_slack.get(pin, {})]),
                "budget": max((value for pin in members for key, value in budgets.get(pin, {}).items() if key != "clock"), default=None),
            }
            table.append((corner, interface, len(inputs), len(outputs), row))
            if interface in UNJUDGED:
                continue
            for check in ("setup", "hold"):
                if row[check] is None:
                    failed.append(f"{corner:5s} {interface:7s} no {check} slack measured")
                elif row[check] < 0:
                    failed.append(f"{corner:5s} {interface:7s} {check} slack {row[check]:.1f} ps with the budgets and a balanced tree")
            if row["signoff_setup"] is None or row["signoff_hold"] is None:
                failed.append(f"{corner:5s} {interface:7s} sign-off lists no port slack in {tsv}")

    tile_views = f" (tile {arguments.tile_views})" if arguments.tile_views else ""
    print(f"views: {arguments.views}{tile_views}; sign-off {report['verdict']} in {arguments.signoff}: setup {setup_slack:+.1f} ps "
          f"at SS, hold {hold_slack:+.1f} ps at FF")
    print(f"arcs and slack in ps; soc registers at the view's insertion with {sessions[0][6]['variation'] * 100:.0f}% early and late, "
          f"budgets and the clk period of {sessions[0][5]['clk']:g} ps from {arguments.constraints}")
    print(f"delivered constraints {delivered}: clk {delivered_period:g} ps without the environment")
    if arguments.delay_derate is not None:
        print(f"the macro's delay arcs derated by {arguments.delay_derate:g}% early and late, as the soc derates its own cells")
    print(f"{'corner':6s} {'interface':9s} {'in':>3s} {'out':>3s} {'budget':>6s} {'setup':>7s} {'hold':>7s} {'clk-q':>7s} "
          f"{'clk-q':>7s} {'slack':>7s} {'slack':>7s} {'signoff':>8s} {'signoff':>8s}")
    print(f"{'':6s} {'':9s} {'':>3s} {'':>3s} {'':>6s} {'arc':>7s} {'arc':>7s} {'late':>7s} {'early':>7s} {'setup':>7s} "
          f"{'hold':>7s} {'setup':>8s} {'hold':>8s}")
    for corner, interface, inputs, outputs, row in table:
        print(f"{corner:6s} {interface:9s} {inputs:3d} {outputs:3d} {show(row['budget'], 0):>6s} {show(row['setup_arc']):>7s} "
              f"{show(row['hold_arc']):>7s} {show(row['late']):>7s} {show(row['early']):>7s} {show(row['setup']):>7s} "
              f"{show(row['hold']):>7s} {show(row['signoff_setup']):>8s} {show(row['signoff_hold']):>8s}")
    print(f"{'corner':6s} {'clock':9s} {'tree min':>9s} {'tree max':>9s} {'insertion':>10s} {'sign-off mean arrival':>22s}")
    for corner, clock, low, high, insertion, arrival in clock_rows:
        print(f"{corner:6s} {clock:9s} {low:9.1f} {high:9.1f} {insertion:10.1f} {show(arrival):>22s}")
    print(f"view slack less sign-off slack, port by port on the {', '.join(SPECIFIED)} interfaces, in ps "
          f"(positive where the views read looser)")
    print(f"{'corner':6s} {'check':13s} {'ports':>5s} {'least':>7s} {'median':>7s} {'most':>7s}  port of the most")
    for (corner, label), values in differences.items():
        values.sort()
        print(f"{corner:6s} {label:13s} {len(values):5d} {values[0][0]:7.1f} {statistics.median(value for value, pin in values):7.1f} "
              f"{values[-1][0]:7.1f}  {values[-1][1]}")
    print("flat hold time at each input less the view's hold arc, both at zero slew, in ps "
          "(positive where the view asks less than flat timing)")
    print(f"{'corner':6s} {'ports':>5s} {'least':>7s} {'median':>7s} {'most':>7s}  port of the most")
    for corner, values in arc_differences.items():
        values.sort()
        print(f"{corner:6s} {len(values):5d} {values[0][0]:7.1f} {statistics.median(value for value, pin in values):7.1f} "
              f"{values[-1][0]:7.1f}  {values[-1][1]}")
    for interface, reason in UNJUDGED.items():
        print(f"note  {interface} slack is shown, not judged: {reason}")
    for pin, reason in NO_ARC.items():
        print(f"note  {pin} has no arc: {reason}")
    for line in failed:
        print(f"FAIL  {line}")
    print(f"check_views: {'all passed' if not failed else f'{len(failed)} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
