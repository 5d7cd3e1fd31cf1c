#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# targets of the specification
UTILISATION = (0.50, 0.54)
ASPECT = (1.8, 2.2)
TOP_LAYER = 6
GRID_LAYERS = {"M1", "M2", "M5", "M6"}
SUPPLY_PIN_LAYER = "M6"
CHAINS = 4
REGFILE_SHARE = 0.30
# the window's column, about 6 um wide, lies between the register file and the multipliers
ABUTMENT_UM = 8.0
MULTIPLIER_EDGE = 2
LANE_BUSES = ("op_data", "smp_data", "res_data")

KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes(platform):
    sizes = {}
    for name in KIT_LEFS:
        macro = None
        for line in open(os.path.join(platform, "lef", name)):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def plain(name):
    return name.replace("\\", "")


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        if not rows:
            raise ValueError(f"{path} has no rows")
        heights = sorted({float(y) for x, y, count, step in rows})
        self.core = [min(float(x) for x, y, count, step in rows) / self.unit, heights[0] / self.unit,
                     max(float(x) + int(count) * float(step) for x, y, count, step in rows) / self.unit,
                     (2 * heights[-1] - heights[-2]) / self.unit]
        self.components = {}
        for name, master, rest in re.findall(r"^\s+- (\S+) (\S+)([^;]*);", self.section(text, "COMPONENTS"), re.M):
            place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", rest)
            location = (float(place.group(1)) / self.unit, float(place.group(2)) / self.unit) if place else (None, None)
            self.components[plain(name)] = (master, *location)
        self.pins = {}
        for block in self.section(text, "PINS").split("\n    - ")[1:]:
            name = plain(block.split()[0])
            direction = re.search(r"DIRECTION (\w+)", block).group(1)
            use = re.search(r"USE (\w+)", block).group(1)
            layers = set(re.findall(r"LAYER (\w+)", block))
            place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
            location = (float(place.group(1)) / self.unit, float(place.group(2)) / self.unit) if place else None
            self.pins[name] = (direction, use, layers, location)
        self.special_layers = {layer for layer, width in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN)",
                                                                     self.section(text, "SPECIALNETS")) if int(width) > 0}
        self.nets = {}
        for block in self.section(text, "NETS").split(";"):
            match = re.match(r"\s*- (\S+)(.*)", block, re.S)
            if match:
                self.nets[plain(match.group(1))] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        self.pin_net = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'pass' if good else 'FAIL'}  {name:22s} {text}")
        if not good:
            self.failed += 1


def cell_area(layout, sizes, skip_taps=True):
    area = 0.0
    for master, x, y in layout.components.values():
        if skip_taps and master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    return area


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())


def bounding_box(layout, sizes, patterns):
    boxes = [(x, y, x + sizes[master][0], y + sizes[master][1])
             for name, (master, x, y) in layout.components.items() if x is not None and matches(name, patterns)]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_floorplan(report, layout, sizes):
    width = layout.core[2] - layout.core[0]
    height = layout.core[3] - layout.core[1]
    utilisation = cell_area(layout, sizes) / (width * height)
    report.item("utilisation", UTILISATION[0] <= utilisation <= UTILISATION[1],
                f"{100 * utilisation:.1f}% of the core at the floorplan, target 52%")
    report.item("aspect", ASPECT[0] <= width / height <= ASPECT[1],
                f"core {width:.2f} x {height:.2f} um, {width / height:.2f}:1, target 2:1 wider than tall")


def check_pins(report, layout):
    west, east = layout.die[0], layout.die[2]
    wrong = []
    for name, (direction, use, layers, location) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            wrong.append(f"{name} unplaced")
        elif direction == "INPUT" and abs(location[0] - west) > 0.5:
            wrong.append(f"{name} off the west edge")
        elif direction == "OUTPUT" and abs(location[0] - east) > 0.5:
            wrong.append(f"{name} off the east edge")
    report.item("pin sides", not wrong, "inputs west, outputs east" if not wrong else "; ".join(wrong[:5]))

    misordered = []
    for bus in LANE_BUSES:
        lanes = defaultdict(list)
        for name, (direction, use, layers, location) in layout.pins.items():
            match = re.fullmatch(rf"{bus}\[(\d+)\]", name)
            if match and location:
                lanes[int(match.group(1)) // 16].append(location[1])
        for lane in sorted(lanes)[:-1]:
            if lane + 1 in lanes and min(lanes[lane]) <= max(lanes[lane + 1]):
                misordered.append(f"{bus} lane {lane} not north of lane {lane + 1}")
    report.item("lane order", not misordered, "lane k north of lane k+1 on both edges" if not misordered else "; ".join(misordered))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def check_layers(report, layout, settings):
    low, high = settings["signal_layers"].split("-")
    report.item("signal layers", layer_number(high) <= TOP_LAYER and layer_number(low) >= 1,
                f"the flow routes signals on {low} to {high}, limit M{TOP_LAYER}")
    pin_layers = set()
    supply_layers = set()
    for name, (direction, use, layers, location) in layout.pins.items():
        (supply_layers if use in ("POWER", "GROUND") else pin_layers).update(layers)
    report.item("pin layers", all(layer_number(layer) <= TOP_LAYER for layer in pin_layers),
                f"signal pins on {' '.join(sorted(pin_layers))}")
    report.item("supply pins", supply_layers == {SUPPLY_PIN_LAYER},
                f"supply pins on {' '.join(sorted(supply_layers)) or 'nothing'}, target {SUPPLY_PIN_LAYER}")
    report.item("grid layers", bool(layout.special_layers) and layout.special_layers <= GRID_LAYERS,
                f"grid on {' '.join(sorted(layout.special_layers)) or 'nothing'}, target M1 M2 rails and M5 M6 straps")


def clock_root(layout, inst, pin, masters):
    for _ in range(64):
        net = layout.pin_net.get((inst, pin))
        if net is None:
            return None
        driver = next(((i, p) for i, p in layout.nets[net] if i == "PIN" or p in OUTPUT_PINS), None)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        inst = driver[0]
        master = masters[inst]
        pin = "CLK" if master.startswith("ICG") else "A"
    return None


def chain_successor(layout, net, masters, flops, out_pin):
    """The one scan input or scan output that a net reaches, also behind buffers and inverters."""
    found = []
    nets = [net]
    for net in nets:
        for inst, pin in layout.nets.get(net, []):
            if (inst, pin) == ("PIN", out_pin) or (inst in flops and pin == "SI"):
                found.append(inst if inst != "PIN" else None)
            elif pin == "A" and masters.get(inst, "").startswith(("BUF", "INV", "HB")):
                following = layout.pin_net.get((inst, "Y"))
                if following and following not in nets:
                    nets.append(following)
    return found


def check_chains(report, layout, settings):
    masters = {name: master for name, (master, x, y) in layout.components.items()}
    flops = {name for name, master in masters.items() if master.startswith("SDF")}
    plain_flops = [name for name, master in masters.items() if master.startswith("DFF")]
    chains = []
    seen = set()
    problems = []
    for index in range(int(settings["scan_chains"])):
        out_pin = f"scan_out[{index}]"
        net = layout.pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            found = chain_successor(layout, net, masters, flops, out_pin)
            if len(found) != 1:
                problems.append(f"chain {index} {'forks' if found else 'stops'} at net {net}")
                break
            if found[0] is None:
                break
            inst = found[0]
            if inst in seen:
                problems.append(f"chain {index} meets {inst} again")
                break
            seen.add(inst)
            chain.append(inst)
            net = layout.pin_net.get((inst, "QN"))
        else:
            problems.append(f"chain {index} does not reach {out_pin}")
        chains.append(chain)
    report.item("scan chains", len(chains) == CHAINS and not problems and all(chains),
                f"{len(chains)} chains of {' '.join(str(len(chain)) for chain in chains)} flip-flops, target {CHAINS}"
                + ("; " + "; ".join(problems[:4]) if problems else ""))
    report.item("scan coverage", seen == flops and not plain_flops,
                f"{len(seen)} of {len(flops)} scan flip-flops on chains, {len(plain_flops)} flip-flops without scan")
    mixed = []
    for index, chain in enumerate(chains):
        roots = {clock_root(layout, inst, "CLK", masters) for inst in chain}
        if len(roots) != 1 or None in roots:
            mixed.append(f"chain {index}: {' '.join(sorted(str(root) for root in roots))}")
    report.item("chain clocks", not mixed, "each chain on one clock" if not mixed else "; ".join(mixed))


def check_regfile(report, layout, sizes, settings):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    regfile = bounding_box(layout, sizes, settings["regfile_cells"])
    multipliers = bounding_box(layout, sizes, settings["multiplier_cells"])
    if regfile is None or multipliers is None:
        report.item("register file", False, f"no cell matches {settings['regfile_cells']} or {settings['multiplier_cells']}")
        return
    share = (regfile[2] - regfile[0]) * (regfile[3] - regfile[1]) / core_area
    report.item("register file share", share <= REGFILE_SHARE,
                f"box x {regfile[0]:.1f} to {regfile[2]:.1f}, y {regfile[1]:.1f} to {regfile[3]:.1f} um, "
                f"{100 * share:.1f}% of the tile, limit {100 * REGFILE_SHARE:.0f}%")
    # the multipliers' west edge, past the few of their cells that placement strews further west
    columns = sorted(x for name, (master, x, y) in layout.components.items()
                     if x is not None and matches(name, settings["multiplier_cells"]))
    west = columns[len(columns) * MULTIPLIER_EDGE // 100]
    strays = sum(1 for x in columns if x < regfile[0])
    gap = west - regfile[2]
    report.item("register file abuts", abs(gap) <= ABUTMENT_UM and strays <= len(columns) * MULTIPLIER_EDGE // 100,
                f"multipliers from x {west:.1f} um, {gap:+.1f} um from the register file's east edge, limit "
                f"{ABUTMENT_UM:.0f} um; {strays} of {len(columns)} multiplier cells west of the register file")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on the tile's layout and flow settings")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings of the level, then any of its grade, which win")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed stage")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        sizes = read_sizes(arguments.platform)
        floorplan = Layout(arguments.floorplan)
        placed = Layout(arguments.placed)
        check_floorplan(report, floorplan, sizes)
        check_pins(report, placed)
        check_layers(report, placed, settings)
        check_chains(report, placed, settings)
        check_regfile(report, placed, sizes, settings)
        width = placed.core[2] - placed.core[0]
        height = placed.core[3] - placed.core[1]
        print(f"note  placed utilisation  {100 * cell_area(placed, sizes, skip_taps=False) / (width * height):.1f}% with taps")
    except (OSError, KeyError, ValueError, AttributeError) as error:
        report.item("input", False, f"{type(error).__name__}: {error}")
    if report.failed:
        print(f"check_layout: {report.failed} failed")
        return 1
    print("check_layout: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
