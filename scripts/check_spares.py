#!/usr/bin/env python3
"""Holds the spare cells of one level's placed or final layout to their plan."""

import argparse
import fnmatch
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")
MACROS = {"vfu_tile", "fakeram_256x128"}

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)")
REGISTERS = ("DFF", "SDF", "ASYNC_DFF")
TIE_LOW = "TIELO"
TIE_HIGH = "TIEHI"
TWO_INPUT = re.compile(r"(N?AND2|N?OR2|XN?OR2)x")
FILL = "FILLER"
NOT_COUNTED = ("FILLER", "TAPCELL", "DECAP")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)

# registers beyond the distance bound listed by name
LISTED = 20

CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN = re.compile(r"scan_in\[(\d+)\]")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")

# statuses that no later step moves; the database's FIRM and LOCKED are written as FIXED
KEPT_STATUSES = {"FIXED", "COVER"}
COMPONENT_OPTIONS = {"EEQMASTER", "GENERATE", "SOURCE", "FOREIGN", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY",
                     "MASKSHIFT"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "GROUPS", "BLOCKAGES", "SLOTS", "FILLS",
                    "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES", "BEGINEXT"}


class Unevaluated(str):
    pass


def tcl_value(text):
    text = text.strip()
    if text.startswith("{"):
        depth = 0
        for position, character in enumerate(text):
            depth += {"{": 1, "}": -1}.get(character, 0)
            if depth == 0:
                return text[1:position]
        raise ValueError(f"unbalanced braces in {text!r}")
    if text.startswith('"'):
        end = text.find('"', 1)
        if end < 0:
            raise ValueError(f"unclosed quote in {text!r}")
        return text[1:end]
    word = text.split()[0] if text.split() else ""
    if word.startswith(("[", "$")):
        return Unevaluated(text)
    return word.split(";")[0]


def read_settings(path):
    """`set name value` lines of a settings file, the value a word, a quoted string or a braced list."""
    settings = {}
    pending = ""
    for line in open(path):
        text = pending + line
        if text.count("{") > text.count("}"):
            pending = text
            continue
        pending = ""
        match = re.match(r"\s*set\s+(\w+)\s+(.*)", text, re.S)
        if match:
            settings[match.group(1)] = tcl_value(match.group(2))
    if pending:
        raise ValueError(f"{path} ends inside braces")
    return settings


def setting(settings, name, convert=str):
    if name not in settings:
        raise ValueError(f"the settings have no {name}")
    value = settings[name]
    if isinstance(value, Unevaluated):
        raise ValueError(f"{name} is {value.strip()!r}, which this check does not evaluate")
    try:
        return convert(value)
    except ValueError:
        raise ValueError(f"{name} is {value!r}, not a {convert.__name__}") from None


def read_plan(settings):
    words = setting(settings, "spare_mix").split()
    if not words or len(words) % 2 or any("{" in word or "}" in word for word in words):
        raise ValueError(f"spare_mix is not a list of master and count pairs: {' '.join(words)}")
    mix = Counter()
    for master, count in zip(words[0::2], words[1::2]):
        if not count.isdigit() or int(count) == 0:
            raise ValueError(f"spare_mix gives {master} the count {count}")
        mix[master] += int(count)
    clusters = setting(settings, "spare_clusters", int)
    distance = setting(settings, "spare_register_distance", float)
    anchor = None
    if "spare_anchor" in settings:
        parts = setting(settings, "spare_anchor").split()
        if len(parts) != 2:
            raise ValueError(f"spare_anchor is not a pattern and a distance: {' '.join(parts)}")
        anchor = (parts[0], float(parts[1]))
    return mix, clusters, distance, anchor


def read_masters(paths):
    """Size, class and signal pins of each LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "inputs": [], "outputs": [], "directions": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["directions"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                masters[name]["directions"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                masters[name]["directions"][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, name):
                if words[1] == name:
                    name = None
                pin = None
    for master in masters.values():
        for pin, direction in master["directions"].items():
            if direction == "INPUT":
                master["inputs"].append(pin)
            elif direction in ("OUTPUT", "INOUT"):
                master["outputs"].append(pin)
    return masters


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Components (all but fill), ports and net terms of a DEF, read as a stream."""

    def __init__(self, path):
        self.unit = None
        self.components = {}
        self.fill = 0
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.drivers = {}
        self.problems = []
        self.read(path)

    def read(self, path):
        section = None
        skipped = None
        statement = ""
        net = None
        terms = None
        in_terms = False
        declared = {}
        seen = Counter()
        with open(path, errors="replace") as stream:
            for line in stream:
                if skipped:
                    if line.startswith("END " + skipped):
                        skipped = None
                    continue
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.unit = float(words[3])
                    elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] in SKIPPED_SECTIONS:
                        skipped = words[0]
                    continue
                if line.startswith("END " + section):
                    if statement or net is not None:
                        self.problems.append(f"{section} ends inside a statement")
                    section = None
                    continue

                if section == "COMPONENTS":
                    if statement:
                        statement += " " + line.strip()
                    else:
                        stripped = line.strip()
                        if not stripped:
                            continue
                        parts = stripped.split(None, 3)
                        if len(parts) > 2 and parts[2].startswith(FILL) and stripped.endswith(";"):
                            self.fill += 1
                            seen[section] += 1
                            continue
                        statement = stripped
                    if statement.endswith(";"):
                        self.component(statement[:-1].split())
                        seen[section] += 1
                        statement = ""

                elif section == "PINS":
                    statement += " " + line.strip()
                    if statement.endswith(";"):
                        self.port(statement[:-1].split())
                        seen[section] += 1
                        statement = ""

                else:
                    if net is None:
                        words = line.split()
                        if not words:
                            continue
                        if words[0] != "-" or len(words) < 2:
                            self.problems.append(f"unparsed line in NETS: {line.strip()[:80]}")
                            continue
                        net = plain(words[1])
                        terms = []
                        in_terms = True
                        words = words[2:]
                    elif in_terms:
                        words = line.split()
                    else:
                        words = None
                    if words:
                        in_terms = self.net_terms(net, words, terms)
                    if line.rstrip().endswith(";"):
                        if net in self.nets:
                            self.problems.append(f"net {net} appears twice")
                        self.nets[net] = terms
                        for term in terms:
                            self.pin_net[term] = net
                        seen[section] += 1
                        net = None
        if section or skipped:
            self.problems.append(f"the DEF ends inside {section or skipped}")
        if self.unit is None:
            self.problems.append("the DEF has no UNITS")
        for name in ("COMPONENTS", "NETS"):
            if name not in declared:
                self.problems.append(f"the DEF has no {name} section")
        for name, count in declared.items():
            if seen[name] != count:
                self.problems.append(f"{name} declares {count} and holds {seen[name]}")

    def component(self, words):
        if len(words) < 3 or words[0] != "-":
            self.problems.append(f"unparsed component: {' '.join(words)[:80]}")
            return
        name = plain(words[1])
        status = None
        location = None
        orient = None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                self.problems.append(f"unparsed component {name}: {' '.join(words[index:])[:60]}")
                return
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if index + 6 >= len(words) or words[index + 2] != "(" or words[index + 5] != ")":
                    self.problems.append(f"unparsed placement of {name}")
                    return
                status = key
                location = (float(words[index + 3]), float(words[index + 4]))
                orient = words[index + 6]
                index += 7
            elif key == "UNPLACED":
                status = key
                index += 2
            elif key in COMPONENT_OPTIONS:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                self.problems.append(f"unparsed option {key} of component {name}")
                return
        if name in self.components:
            self.problems.append(f"component {name} appears twice")
        self.components[name] = (words[2], location, orient, status)

    def port(self, words):
        if len(words) < 2 or words[0] != "-":
            self.problems.append(f"unparsed pin: {' '.join(words)[:80]}")
            return
        direction = None
        if "DIRECTION" in words:
            direction = words[words.index("DIRECTION") + 1]
        self.ports[plain(words[1])] = direction

    def net_terms(self, net, words, terms):
        """Reads ( instance pin ) pairs up to the net's first option; false once the options start."""
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                try:
                    close = words.index(")", index)
                except ValueError:
                    close = -1
                if close < index + 3 or words[index + 1] == "*":
                    self.problems.append(f"unparsed connection of net {net}: {' '.join(words[index:index + 5])}")
                    return False
                terms.append((plain(words[index + 1]), words[index + 2]))
                index = close + 1
            elif word in ("+", ";"):
                return False
            else:
                self.problems.append(f"unparsed construct {word} in net {net}")
                return False
        return True


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def line(self, text=""):
        self.lines.append(text)
        print(text)

    def item(self, name, good, text, details=()):
        self.line(f"{'pass' if good else 'FAIL'}  {name:18s} {text}")
        for detail in details:
            self.line(f"      {detail}")
        if not good:
            self.failed += 1

    def skip(self, name, text):
        self.line(f"skip  {name:18s} {text}")


def kind(master):
    if master.startswith((TIE_LOW, TIE_HIGH)):
        return "tie"
    if master.startswith(REGISTERS):
        return "flop"
    return "gate"


def centre(layout, masters, name):
    master, location, orient, status = layout.components[name]
    if master not in masters or masters[master]["size"] is None:
        raise ValueError(f"no LEF gives the size of {master} ({name})")
    if location is None:
        return None
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0] / layout.unit + width / 2, location[1] / layout.unit + height / 2)


def find_spares(layout):
    spares = {}
    malformed = []
    for name, (master, location, orient, status) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match:
            spares[name] = int(match.group(1))
        else:
            malformed.append(name)
    return spares, sorted(malformed)


def check_count(report, layout, masters, spares, malformed, mix, planned_clusters, macros):
    found = Counter(layout.components[name][0] for name in spares)
    planned = Counter({master: count * planned_clusters for master, count in mix.items()})
    width = max(len(master) for master in list(planned) + list(found) + ["master"])
    report.line(f"{'master':{width}s}  planned    found")
    for master in sorted(set(planned) | set(found)):
        report.line(f"{master:{width}s}  {planned[master]:7d}  {found[master]:7d}")
    report.line(f"{'total':{width}s}  {sum(planned.values()):7d}  {sum(found.values()):7d}")
    report.line()

    unknown = sorted({master for master in planned if master not in masters})
    counted = sum(1 for name, (master, location, orient, status) in layout.components.items()
                  if name not in spares and master not in macros and not master.startswith(NOT_COUNTED))
    share = 100.0 * len(spares) / counted if counted else 0.0
    good = found == planned and not malformed and not unknown and bool(spares)
    details = [f"{name}: not spare_<cluster>_<index>" for name in malformed]
    details += [f"{master}: in no LEF" for master in unknown]
    text = (f"{len(spares)} spare cells, {sum(planned.values())} planned, {share:.2f}% of the level's "
            f"{counted} cells (fill, taps, decaps, macros and spares apart)")
    report.item("count", good, "no spares found" if not spares else text, details)

    members = defaultdict(Counter)
    for name, cluster in spares.items():
        members[cluster][layout.components[name][0]] += 1
    details = []
    for cluster in sorted(members):
        if members[cluster] != mix:
            missing = mix - members[cluster]
            extra = members[cluster] - mix
            details.append(f"cluster {cluster}: " + ", ".join(
                [f"{count} {master} missing" for master, count in sorted(missing.items())]
                + [f"{count} {master} extra" for master, count in sorted(extra.items())]))
    indices = sorted(members)
    if indices != list(range(planned_clusters)):
        details.append(f"clusters found {len(indices)} (indices {format_ranges(indices)}), planned {planned_clusters} "
                       f"(0 to {planned_clusters - 1})")
    report.item("cluster mix", bool(spares) and not details,
                f"{len(members)} clusters of {sum(mix.values())} cells each" if not details
                else "clusters off the plan", details)


def format_ranges(values):
    parts = []
    for value in values:
        if parts and parts[-1][1] == value - 1:
            parts[-1][1] = value
        else:
            parts.append([value, value])
    return " ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in parts) or "none"


def cluster_centres(layout, masters, spares):
    points = defaultdict(list)
    for name, cluster in spares.items():
        point = centre(layout, masters, name)
        if point is not None:
            points[cluster].append(point)
    return {cluster: (sum(p[0] for p in values) / len(values), sum(p[1] for p in values) / len(values))
            for cluster, values in points.items()}


def check_distance(report, layout, masters, spares, centres, bound):
    if not centres:
        report.item("register distance", False, "no placed cluster")
        return
    registers = [name for name, (master, location, orient, status) in layout.components.items()
                 if master.startswith(REGISTERS) and name not in spares]
    distances = []
    unplaced = []
    for name in registers:
        point = centre(layout, masters, name)
        if point is None:
            unplaced.append(name)
            continue
        nearest = min(centres.items(), key=lambda item: math.hypot(item[1][0] - point[0], item[1][1] - point[1]))
        distances.append((math.hypot(nearest[1][0] - point[0], nearest[1][1] - point[1]), name, nearest[0]))
    if not distances:
        report.item("register distance", False, f"no placed register among {len(registers)}")
        return
    worst = max(distances)
    mean = sum(distance for distance, name, cluster in distances) / len(distances)
    beyond = sorted((item for item in distances if item[0] > bound), reverse=True)
    details = [f"{name}: {distance:.2f} um from cluster {cluster}" for distance, name, cluster in beyond[:LISTED]]
    if len(beyond) > LISTED:
        details.append(f"and {len(beyond) - LISTED} more registers beyond the bound")
    details += [f"{name}: unplaced" for name in unplaced]
    report.item("register distance", not beyond and not unplaced,
                f"{len(distances)} registers, max {worst[0]:.2f} um ({worst[1]} to cluster {worst[2]}), mean {mean:.2f} um, "
                f"bound {bound:g} um" + (f"; {len(beyond)} beyond it" if beyond else ""), details)


def check_anchor(report, layout, masters, spares, anchor):
    if anchor is None:
        report.skip("anchor", "the settings set no spare_anchor")
        return
    pattern, bound = anchor
    found = [name for name in layout.components if fnmatch.fnmatchcase(name, pattern) and name not in spares]
    if len(found) != 1:
        report.item("anchor", False, f"{len(found)} instances match {pattern}, not one", found[:10])
        return
    point = centre(layout, masters, found[0])
    gates = [name for name in spares if TWO_INPUT.match(layout.components[name][0])]
    distances = []
    for name in gates:
        other = centre(layout, masters, name)
        if point is not None and other is not None:
            distances.append((math.hypot(other[0] - point[0], other[1] - point[1]), name))
    if not distances:
        report.item("anchor", False, f"{found[0]} {'unplaced' if point is None else 'has no placed two-input spare gate'}")
        return
    distance, name = min(distances)
    report.item("anchor", distance <= bound, f"{found[0]} to {name} ({layout.components[name][0]}) {distance:.2f} um, "
                f"bound {bound:g} um")


def driver(layout, masters, net):
    if net not in layout.drivers:
        layout.drivers[net] = None
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if layout.ports.get(pin) in ("INPUT", "INOUT"):
                    layout.drivers[net] = (inst, pin)
                    break
                continue
            master = masters.get(layout.components.get(inst, ("",))[0])
            if master and pin in master["outputs"]:
                layout.drivers[net] = (inst, pin)
                break
    return layout.drivers[net]


def trace_back(layout, masters, net, through_gates=False):
    """The port that drives a net through buffers and inverters, and clock gates if asked, with the count of
    inversions on the way, or why there is none."""
    inversions = 0
    for _ in range(100):
        source = driver(layout, masters, net)
        if source is None:
            return None, f"net {net} has no driver", inversions
        inst, pin = source
        if inst == "PIN":
            return pin, "", inversions
        master = layout.components[inst][0]
        if master.startswith(BUFFERS):
            net = layout.pin_net.get((inst, "A"))
        elif master.startswith(INVERTERS):
            inversions += 1
            net = layout.pin_net.get((inst, "A"))
        elif master.startswith(CLOCK_GATES) and through_gates:
            net = layout.pin_net.get((inst, "CLK"))
        else:
            return None, f"driven by {inst} ({master})", inversions
    return None, "more than 100 stages", inversions


def is_source(layout, masters, inst, pin):
    if inst == "PIN":
        return layout.ports.get(pin) in ("INPUT", "INOUT")
    master = layout.components.get(inst, ("",))[0]
    if master in masters:
        return pin in masters[master]["outputs"]
    return bool(SCAN_OUT.fullmatch(pin))


def forward(layout, masters, net, stops):
    """Loads that a net reaches through buffers and inverters: those on stops, and the others."""
    found = []
    others = []
    nets = [net]
    for net in nets:
        for inst, pin in layout.nets.get(net, []):
            if is_source(layout, masters, inst, pin):
                continue
            if (inst, pin) in stops or (inst == "PIN" and SCAN_OUT.fullmatch(pin)):
                found.append((inst, pin))
            elif pin == "A" and layout.components.get(inst, ("",))[0].startswith(BUFFERS + INVERTERS):
                following = layout.pin_net.get((inst, "Y"))
                if following and following not in nets:
                    nets.append(following)
            else:
                others.append((inst, pin))
    return found, others


def walk_chains(layout, masters):
    """Chains from each scan_in port; a macro's scan_in[k] pin continues at its scan_out[k] pin."""
    flops = {name for name, (master, location, orient, status) in layout.components.items()
             if master.startswith(REGISTERS) and "SI" in masters.get(master, {}).get("inputs", [])}
    stops = {(name, "SI") for name in flops}
    macro_pins = {(inst, pin) for inst, pin in layout.pin_net if SCAN_IN.fullmatch(pin) and inst in layout.components
                  and masters.get(layout.components[inst][0], {"class": "BLOCK"})["class"] == "BLOCK"}
    stops |= macro_pins
    chains = {}
    inputs = {int(SCAN_IN.fullmatch(port).group(1)): port for port, direction in layout.ports.items()
              if SCAN_IN.fullmatch(port) and direction == "INPUT"}
    for index, port in sorted(inputs.items()):
        members = []
        problem = None
        net = layout.pin_net.get(("PIN", port))
        visited = set()
        while True:
            found, others = forward(layout, masters, net, stops)
            if len(found) != 1:
                problem = f"{'forks' if found else 'stops'} after {members[-1] if members else port}"
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problem = f"ends on {pin}"
                break
            if (inst, pin) in visited:
                problem = f"meets {inst} again"
                break
            visited.add((inst, pin))
            members.append(inst)
            if pin == "SI":
                net = layout.pin_net.get((inst, "QN"))
            else:
                net = layout.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
        chains[index] = (members, problem)
    return chains, stops


def check_ties(report, layout, masters, spares):
    by_cluster = defaultdict(list)
    for name, cluster in spares.items():
        by_cluster[cluster].append(name)
    problems = []
    nets = 0
    for cluster, names in sorted(by_cluster.items()):
        allowed = {(name, pin) for name in names for pin in masters[layout.components[name][0]]["inputs"]}
        for suffix, prefix in (("low", TIE_LOW), ("high", TIE_HIGH)):
            net = f"spare_{cluster}_{suffix}"
            ties = [(name, masters[layout.components[name][0]]["outputs"][0]) for name in names
                    if layout.components[name][0].startswith(prefix)]
            for name, pin in ties:
                if layout.pin_net.get((name, pin)) != net:
                    problems.append(f"{name}/{pin}: on {layout.pin_net.get((name, pin)) or 'nothing'}, not on {net}")
            if net not in layout.nets:
                continue
            nets += 1
            terms = layout.nets[net]
            drivers = [term for term in terms if term[0] != "PIN" and term[0] in layout.components
                       and term[1] in masters.get(layout.components[term[0]][0], {}).get("outputs", [])]
            if len(drivers) != 1 or drivers[0] not in ties:
                problems.append(f"{net}: driven by {' '.join(f'{i}/{p}' for i, p in drivers) or 'nothing'}, "
                                f"not by one {prefix} cell of cluster {cluster}")
            strays = [f"{i}/{p}" for i, p in terms if (i, p) not in allowed and (i, p) not in drivers]
            if strays:
                problems.append(f"{net}: also on {' '.join(strays[:8])}" + (" ..." if len(strays) > 8 else ""))
    ties = sum(1 for name in spares if kind(layout.components[name][0]) == "tie")
    report.item("tie cells", not problems, f"{ties} tie cells drive {nets} tie nets, each only to its own cluster's spares",
                problems)


def check_connections(report, layout, masters, spares, clock_port, enable_port):
    check_ties(report, layout, masters, spares)
    scan_enable = layout.pin_net.get(("PIN", enable_port))
    clock = layout.pin_net.get(("PIN", clock_port))
    chains, stops = walk_chains(layout, masters)
    chain_of = {}
    for index, (members, problem) in chains.items():
        for inst in members:
            chain_of[inst] = index
    chain_clocks = {}

    tied = []
    opened = []
    chained = []
    off_chain = set()
    enabled = []
    clocked = []
    flops = 0
    gates = 0
    tree = 0
    for name in sorted(spares, key=lambda name: (spares[name], int(name.rsplit("_", 1)[1]))):
        cluster = spares[name]
        master = layout.components[name][0]
        pins = masters[master]
        role = kind(master)
        if role == "tie":
            continue
        gates += role == "gate"
        special = {"SE", "SI", "CLK"} if role == "flop" else set()
        for pin in pins["inputs"]:
            if pin in special:
                continue
            net = layout.pin_net.get((name, pin))
            if net is None:
                tied.append(f"{name}/{pin} ({master}): unconnected")
            elif net not in (f"spare_{cluster}_low", f"spare_{cluster}_high"):
                tied.append(f"{name}/{pin} ({master}): on {net}, not on spare_{cluster}_low or spare_{cluster}_high")
        for pin in pins["outputs"]:
            if role == "flop" and pin == "QN":
                continue
            net = layout.pin_net.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                loads = [f"{i}/{p}" for i, p in layout.nets[net] if (i, p) != (name, pin)]
                opened.append(f"{name}/{pin} ({master}): on {net} with {' '.join(loads[:6])}" + (" ..." if len(loads) > 6 else ""))
        if role != "flop":
            continue

        flops += 1
        if not {"SE", "SI", "CLK"} <= set(pins["inputs"]) or "QN" not in pins["outputs"]:
            chained.append(f"{name} ({master}): not a scan flip-flop with SE, SI, CLK and QN")
            off_chain.add(name)
            continue
        size = len(chained)
        if name not in chain_of:
            chained.append(f"{name}: on no chain from a scan_in port (SI on {layout.pin_net.get((name, 'SI')) or 'nothing'}, "
                           f"QN on {layout.pin_net.get((name, 'QN')) or 'nothing'})")
        else:
            index = chain_of[name]
            members, problem = chains[index]
            if problem:
                chained.append(f"{name}: on chain {index}, which {problem}")
            found, others = forward(layout, masters, layout.pin_net.get((name, "QN")), stops)
            if others:
                chained.append(f"{name}/QN: also drives {' '.join(f'{i}/{p}' for i, p in others[:6])}")
            if index not in chain_clocks:
                chain_clocks[index] = {trace_back(layout, masters, layout.pin_net.get((inst, "CLK")), through_gates=True)[0]
                                       for inst in members if inst not in spares and kind(layout.components[inst][0]) == "flop"}
            if chain_clocks[index] and chain_clocks[index] != {clock_port}:
                chained.append(f"{name}: on chain {index}, whose other flip-flops shift on "
                               f"{' '.join(sorted(str(root) for root in chain_clocks[index]))}")
        if len(chained) > size:
            off_chain.add(name)

        net = layout.pin_net.get((name, "SE"))
        root, why, inversions = trace_back(layout, masters, net) if net else (None, "unconnected", 0)
        if root != enable_port or inversions % 2:
            enabled.append(f"{name}/SE: on {net or 'nothing'}, " + (why or f"from port {root}" + (" inverted" if inversions % 2 else "")))

        net = layout.pin_net.get((name, "CLK"))
        root, why, inversions = trace_back(layout, masters, net) if net else (None, "unconnected", 0)
        if root != clock_port or inversions % 2:
            clocked.append(f"{name}/CLK: on {net or 'nothing'}, " + (why or f"from port {root}" + (" inverted" if inversions % 2 else "")))
        elif net != clock:
            tree += 1

    report.item("tied inputs", not tied, f"every input of {gates} gates and {flops} flip-flops (but SE, SI and CLK) on "
                "its cluster's tie nets" if not tied else f"{len(tied)} inputs off their cluster's tie nets", tied)
    report.item("open outputs", not opened, f"no output of {gates} gates and {flops} flip-flops (but QN) drives a load"
                if not opened else f"{len(opened)} outputs drive loads", opened)
    if not flops:
        report.skip("scan chains", "the spares hold no flip-flop")
        return
    on = sorted({chain_of[name] for name in spares if name in chain_of})
    report.item("scan chains", not chained, f"{flops - len(off_chain)} of {flops} spare flip-flops on chains from scan_in to "
                f"scan_out ({' '.join(map(str, on)) or 'none'}), each QN to the next scan input alone", chained)
    report.item("scan enable", not enabled, f"SE of {flops - len(enabled)} of {flops} flip-flops from port "
                f"{enable_port} (net {scan_enable}) through buffers and pairs of inverters", enabled)
    report.item("clock", not clocked, f"CLK of {flops - len(clocked)} of {flops} flip-flops from port {clock_port} through "
                f"buffers and pairs of inverters, no clock gate, {tree} behind tree buffers and "
                f"{flops - len(clocked) - tree} on the port's net {clock}", clocked)


def check_status(report, layout, spares):
    statuses = Counter(layout.components[name][3] or "none" for name in spares)
    moved = sorted(name for name in spares if layout.components[name][3] not in KEPT_STATUSES)
    report.item("status", bool(spares) and not moved,
                ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())) + (f"; {len(moved)} not fixed" if moved else ""),
                [f"{name}: {layout.components[name][3] or 'no status'}" for name in moved])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF of the level")
    parser.add_argument("--settings", required=True, action="append",
                        help="the level's settings, then its spare settings, which win")
    parser.add_argument("--lef", action="append", help="cell LEFs; the kit's three libraries if none is given")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", help="report file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    report = Report()
    report.line(f"spare cells of {arguments.level} in {arguments.layout}")
    report.line(f"settings {' '.join(arguments.settings)}")
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        mix, clusters, bound, anchor = read_plan(settings)
        lefs = arguments.lef or [os.path.join(arguments.platform, "lef", name) for name in KIT_LEFS]
        masters = read_masters(lefs)
        macros = MACROS | {settings.get(key) for key in ("tile_master", "sram_master") if settings.get(key)}
        macros |= {name for name, master in masters.items() if master["class"] == "BLOCK"}

        start = time.monotonic()
        layout = Layout(arguments.layout)
        report.line(f"read {len(layout.components) + layout.fill} components ({layout.fill} fill) and {len(layout.nets)} nets "
                    f"in {time.monotonic() - start:.1f} s")
        report.line()
        report.item("layout", not layout.problems, "every construct read" if not layout.problems
                    else f"{len(layout.problems)} constructs not read", layout.problems[:20])
        unknown = sorted({master for master, location, orient, status in layout.components.values()
                          if master not in masters and master not in macros})
        if unknown:
            report.item("masters", False, f"{len(unknown)} masters in no LEF and not macros", unknown)

        spares, malformed = find_spares(layout)
        strangers = sorted(name for name in spares if layout.components[name][0] not in masters)
        if strangers:
            raise ValueError(f"no LEF gives the master of {' '.join(strangers[:5])}")
        check_count(report, layout, masters, spares, malformed, mix, clusters, macros)
        if spares:
            centres = cluster_centres(layout, masters, spares)
            check_distance(report, layout, masters, spares, centres, bound)
            check_anchor(report, layout, masters, spares, anchor)
            check_connections(report, layout, masters, spares, settings.get("spare_clock_port", CLOCK_PORT),
                              settings.get("scan_enable_port", SCAN_ENABLE_PORT))
            check_status(report, layout, spares)
        else:
            report.skip("the rest", "distance, anchor, connections and status not checked without spares")
    except Exception as error:
        report.item("run", False, f"{type(error).__name__}: {error}")

    verdict = f"check_spares: {report.failed} failed" if report.failed else "check_spares: all passed"
    report.line(verdict)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
