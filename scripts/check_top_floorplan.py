#!/usr/bin/env python3
"""Holds the top's floorplan, placement and flow settings to the floorplan and scan targets of the plan."""

import argparse
import fnmatch
import os
import re
import sys

# targets of the specification
UTILISATION = (0.50, 0.54)
ASPECT = (3.6, 4.4)
# the derivative with two tile columns: width to height, and the die area of the specification
WIDE_ASPECT = (0.60, 0.75)
DIE_AREA_MAX = 107426.0
ROWS_WIDE = 4
TILES = 8
TILE_CHANNEL_MAX = 12.0
WEST_STRIP_MIN = 15.0
PIN_CHANNEL_MIN = 10.0
TOP_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
GRID_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
RESULT_PIN_LAYER = "M6"
CHAINS = 8
TILE_CHAINS = 4
CHAIN_CLOCKS = {4: "clk", 5: "clk", 6: "clk", 7: "ring_clk"}

TILE_MASTER = "vfu_tile"
SRAM_MASTER = "fakeram_256x128"
NORTH_SRAMS = ("u_coef_ram", "u_in_ram_0", "u_in_ram_1")
EAST_SRAMS = ("u_out_ram_0", "u_out_ram_1")
PINS_WEST_ORIENTATIONS = {"N", "FS"}

# edge of each port, by pattern
PORT_EDGES = [
    (("clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in*", "ring_out*"), "north"),
    (("op_*", "smp_*", "scan_en", "scan_in*"), "west"),
    (("res_*", "scan_out*"), "east"),
]

# geometry is compared to the database unit
EPSILON = 0.001

KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "fakeram_256x128.lef")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_masters(paths):
    """Size and output pins of each LEF macro."""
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
                masters[name] = {"size": None, "outputs": set()}
            elif words[0] == "SIZE" and name:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def plain(name):
    return name.replace("\\", "")


def parent(name):
    cut = max(name.rfind("."), name.rfind("/"))
    return name[:cut] if cut > 0 else ""


def section(text, name, needed=True):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match and needed:
        raise ValueError(f"the DEF has no {name} section")
    return match.group(1) if match else ""


class Layout:
    """Die, components, pins, nets and supply layers of a DEF."""

    def __init__(self, path, margin):
        text = open(path).read()
        unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [float(value) / unit for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.core = [self.die[0] + margin, self.die[1] + margin, self.die[2] - margin, self.die[3] - margin]
        self.components = {}
        for name, master, rest in re.findall(r"^\s+- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
            place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \) (\w+)", rest)
            halo = re.search(r"HALO (\S+) (\S+) (\S+) (\S+)", rest)
            self.components[plain(name)] = {
                "master": master,
                "at": (float(place.group(1)) / unit, float(place.group(2)) / unit) if place else None,
                "orient": place.group(3) if place else None,
                "halo": tuple(float(value) / unit for value in halo.groups()) if halo else None,
            }
        self.pins = {}
        for block in section(text, "PINS").split("\n    - ")[1:]:
            name = plain(block.split()[0])
            use = re.search(r"USE (\w+)", block)
            place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": set(re.findall(r"LAYER (\w+)", block)),
                "at": (float(place.group(1)) / unit, float(place.group(2)) / unit) if place else None,
            }
        self.special_layers = {layer for layer, width in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN)",
                                                                     section(text, "SPECIALNETS", needed=False)) if int(width) > 0}
        self.nets = {}
        self.pin_net = {}
        for block in section(text, "NETS").split(";"):
            match = re.match(r"\s*- (\S+)(.*)", block, re.S)
            if not match:
                continue
            net = plain(match.group(1))
            terms = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
            self.nets[net] = terms
            for term in terms:
                self.pin_net[term] = net


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'pass' if good else 'FAIL'}  {name:22s} {text}")
        if not good:
            self.failed += 1


def box(layout, masters, name):
    component = layout.components[name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps_y(first, second):
    return first[1] < second[3] and second[1] < first[3]


def find_macros(layout, master):
    return sorted(name for name, component in layout.components.items() if component["master"] == master)


def find_sram(layout, wrapper):
    found = [name for name in find_macros(layout, SRAM_MASTER) if parent(name) == wrapper or name == wrapper]
    if len(found) != 1:
        raise ValueError(f"{len(found)} instances of {SRAM_MASTER} under {wrapper}")
    return found[0]


def pin_channel(layout, masters, name):
    """Free width in front of an sram's pin edge, to the next macro or the core edge."""
    own = box(layout, masters, name)
    pins_west = layout.components[name]["orient"] in PINS_WEST_ORIENTATIONS
    gap = own[0] - layout.core[0] if pins_west else layout.core[2] - own[2]
    for other, component in layout.components.items():
        if other == name or component["at"] is None or component["master"] not in (TILE_MASTER, SRAM_MASTER):
            continue
        near = box(layout, masters, other)
        if not overlaps_y(own, near):
            continue
        if pins_west and near[2] <= own[0]:
            gap = min(gap, own[0] - near[2])
        elif not pins_west and near[0] >= own[2]:
            gap = min(gap, near[0] - own[2])
    return gap


def standard_area(layout, masters):
    area = 0.0
    for component in layout.components.values():
        if component["master"].startswith("TAPCELL"):
            continue
        width, height = masters[component["master"]]["size"]
        area += width * height
    return area


def check_outline(report, layout, masters, wide):
    width = layout.core[2] - layout.core[0]
    height = layout.core[3] - layout.core[1]
    utilisation = standard_area(layout, masters) / (width * height)
    report.item("utilisation", UTILISATION[0] <= utilisation <= UTILISATION[1],
                f"{100 * utilisation:.1f}% of the core with tiles and srams, target 52%")
    if not wide:
        report.item("aspect", ASPECT[0] <= height / width <= ASPECT[1],
                    f"core {width:.2f} x {height:.2f} um, 1:{height / width:.2f}, target about 1:4")
        return
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    report.item("aspect", WIDE_ASPECT[0] <= die_width / die_height <= WIDE_ASPECT[1],
                f"die {die_width:.3f} x {die_height:.3f} um, width to height {die_width / die_height:.3f}, "
                f"target {WIDE_ASPECT[0]} to {WIDE_ASPECT[1]}")
    report.item("die area", die_width * die_height <= DIE_AREA_MAX,
                f"{die_width * die_height:.1f} um2, at most {DIE_AREA_MAX:.0f}")


def check_column(report, layout, masters):
    names = [f"u_tile_{index}" for index in range(TILES)]
    missing = [name for name in names if layout.components.get(name, {}).get("master") != TILE_MASTER]
    extra = set(find_macros(layout, TILE_MASTER)) - set(names)
    if missing or extra:
        report.item("tile column", False, f"missing {' '.join(missing) or 'none'}, unexpected {' '.join(sorted(extra)) or 'none'}")
        return None
    boxes = [box(layout, masters, name) for name in names]
    problems = []
    if len({round(b[0], 3) for b in boxes}) != 1:
        problems.append("tiles not in one column")
    if any(layout.components[name]["orient"] != "N" for name in names):
        problems.append("a tile is not unrotated")
    channels = [boxes[index][1] - boxes[index + 1][3] for index in range(TILES - 1)]
    if any(channel <= 0 or channel > TILE_CHANNEL_MAX for channel in channels):
        problems.append("channels out of (0, 12] um or tiles not from north to south")
    if boxes[-1][1] - layout.core[1] > 1.0:
        problems.append("tile 7 not on the core's south edge")
    west_strip = boxes[0][0] - layout.core[0]
    east_strip = layout.core[2] - boxes[0][2]
    if west_strip < WEST_STRIP_MIN:
        problems.append(f"west strip {west_strip:.2f} um")
    report.item("tile column", not problems,
                f"channels {min(channels):.2f} to {max(channels):.2f} um, west strip {west_strip:.2f} um, "
                f"east strip {east_strip:.2f} um" + ("; " + "; ".join(problems) if problems else ""))
    return (boxes[0][0], boxes[-1][1], boxes[0][2], boxes[0][3])


def check_columns(report, layout, masters, settings):
    """The derivative's two columns: tiles 0 to 3 in the west from north to south, 4 to 7 in the east from south to
    north, rows level across both, the south row on the core's south edge; the strips and the middle channel."""
    names = [f"u_tile_{index}" for index in range(TILES)]
    missing = [name for name in names if layout.components.get(name, {}).get("master") != TILE_MASTER]
    extra = set(find_macros(layout, TILE_MASTER)) - set(names)
    if missing or extra:
        report.item("tile columns", False, f"missing {' '.join(missing) or 'none'}, unexpected {' '.join(sorted(extra)) or 'none'}")
        return None
    boxes = {name: box(layout, masters, name) for name in names}
    west = [boxes[f"u_tile_{index}"] for index in range(ROWS_WIDE)]
    east = [boxes[f"u_tile_{index}"] for index in range(2 * ROWS_WIDE - 1, ROWS_WIDE - 1, -1)]
    problems = []
    if any(layout.components[name]["orient"] != "N" for name in names):
        problems.append("a tile is not unrotated")
    for label, column in (("west", west), ("east", east)):
        if len({round(b[0], 3) for b in column}) != 1:
            problems.append(f"{label} tiles not in one column")
    if [round(b[1], 3) for b in west] != [round(b[1], 3) for b in east]:
        problems.append("rows not level across the columns, or tiles 4 to 7 not from south to north")
    channels = [west[index][1] - west[index + 1][3] for index in range(ROWS_WIDE - 1)]
    if any(channel <= 0 or channel > TILE_CHANNEL_MAX for channel in channels):
        problems.append("row channels out of (0, 12] um or tiles 0 to 3 not from north to south")
    if west[-1][1] - layout.core[1] > 1.0:
        problems.append("the south row not on the core's south edge")
    west_strip = west[0][0] - layout.core[0]
    middle = east[0][0] - west[0][2]
    east_strip = layout.core[2] - east[0][2]
    if west_strip < WEST_STRIP_MIN:
        problems.append(f"west strip {west_strip:.2f} um")
    target = float(settings.get("middle_channel", "nan"))
    if not abs(middle - target) <= 0.2:
        problems.append(f"middle channel {middle:.2f} um against the plan's {target}")
    report.item("tile columns", not problems,
                f"row channels {min(channels):.2f} to {max(channels):.2f} um, west strip {west_strip:.2f} um, "
                f"middle channel {middle:.2f} um, east strip {east_strip:.2f} um" + ("; " + "; ".join(problems) if problems else ""))
    return (west[0][0], west[-1][1], east[0][2], west[0][3])


def check_srams(report, layout, masters, column):
    centre_x = (layout.core[0] + layout.core[2]) / 2
    north = [find_sram(layout, wrapper) for wrapper in NORTH_SRAMS]
    east = [find_sram(layout, wrapper) for wrapper in EAST_SRAMS]
    problems = []
    boxes = [box(layout, masters, name) for name in north]
    if any(layout.components[name]["orient"] != "N" for name in north):
        problems.append("not unrotated")
    if len({round(b[1], 3) for b in boxes}) != 1:
        problems.append("not in one row")
    if [b[0] for b in boxes] != sorted(b[0] for b in boxes):
        problems.append("not coefficient, input 0, input 1 from west to east")
    if min(b[0] for b in boxes) < centre_x:
        problems.append("not in the east half")
    if min(b[1] for b in boxes) < column[3]:
        problems.append("not north of the column")
    report.item("north srams", not problems,
                f"{' '.join(name for name in north)} at y {boxes[0][1]:.2f} um" + ("; " + "; ".join(problems) if problems else ""))

    problems = []
    boxes = [box(layout, masters, name) for name in east]
    if any(layout.components[name]["orient"] not in PINS_WEST_ORIENTATIONS for name in east):
        problems.append("pins not facing the column")
    if len({round(b[0], 3) for b in boxes}) != 1:
        problems.append("not stacked")
    if min(b[0] for b in boxes) < column[2]:
        problems.append("not in the east strip")
    middle = (column[1] + column[3]) / 2
    if not min(b[1] for b in boxes) <= middle <= max(b[3] for b in boxes):
        problems.append("stack clear of the column's mid-height")
    report.item("east srams", not problems,
                f"{' '.join(name for name in east)} from y {min(b[1] for b in boxes):.2f} to {max(b[3] for b in boxes):.2f} um"
                + ("; " + "; ".join(problems) if problems else ""))

    channels = {name: pin_channel(layout, masters, name) for name in north + east}
    report.item("pin channels", min(channels.values()) >= PIN_CHANNEL_MIN,
                " ".join(f"{parent(name) or name} {width:.2f}" for name, width in channels.items()) + f" um, at least {PIN_CHANNEL_MIN:.0f}")
    return east


def check_keepouts(report, floorplan, placed, masters):
    macros = find_macros(floorplan, TILE_MASTER) + find_macros(floorplan, SRAM_MASTER)
    bare = [name for name in macros if not floorplan.components[name]["halo"] or min(floorplan.components[name]["halo"]) <= 0]
    report.item("keep-outs", not bare, f"{len(macros) - len(bare)} of {len(macros)} macros with a halo"
                + (f"; none on {' '.join(bare[:4])}" if bare else ""))
    zones = []
    for name in macros:
        if placed.components.get(name, {}).get("halo"):
            west, south, east, north = placed.components[name]["halo"]
            x0, y0, x1, y1 = box(placed, masters, name)
            zones.append((name, x0 - west, y0 - south, x1 + east, y1 + north))
    intruders = []
    for name, component in placed.components.items():
        master = masters.get(component["master"])
        if component["at"] is None or master is None or component["master"] in (TILE_MASTER, SRAM_MASTER):
            continue
        x, y = component["at"]
        width, height = master["size"]
        for zone in zones:
            if x < zone[3] - EPSILON and zone[1] < x + width - EPSILON and y < zone[4] - EPSILON and zone[2] < y + height - EPSILON:
                intruders.append(f"{name} in {zone[0]}")
                break
    report.item("keep-outs clear", not intruders, "no cell inside a macro or its halo" if not intruders
                else f"{len(intruders)} cells, first {'; '.join(intruders[:3])}")


def check_pins(report, layout, column, east_srams, masters):
    tolerance = 1.0
    wrong = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((side for patterns, side in PORT_EDGES if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if edge is None:
            wrong.append(f"{name} has no edge in the plan")
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        distance = {"north": layout.die[3] - y, "west": x - layout.die[0], "east": layout.die[2] - x}[edge]
        if distance > tolerance:
            wrong.append(f"{name} off the {edge} edge")
        if fnmatch.fnmatchcase(name, "op_*") or fnmatch.fnmatchcase(name, "smp_*"):
            if y < (layout.die[1] + layout.die[3]) / 2:
                wrong.append(f"{name} in the south half")
    report.item("pin sides", not wrong, "clocks, resets and ring north; op, sample and scan inputs west; results and scan "
                "outputs east" if not wrong else "; ".join(wrong[:5]))

    result = {name: pin for name, pin in layout.pins.items() if fnmatch.fnmatchcase(name, "res_*")}
    layers = set().union(*(pin["layers"] for pin in result.values())) if result else set()
    heights = [pin["at"][1] for pin in result.values() if pin["at"]]
    stack = [box(layout, masters, name) for name in east_srams]
    good = bool(heights) and layers == {RESULT_PIN_LAYER} and min(b[1] for b in stack) <= min(heights) \
        and max(heights) <= max(b[3] for b in stack)
    report.item("result pins", good, f"{len(result)} pins on {' '.join(sorted(layers)) or 'nothing'}, y "
                f"{min(heights, default=0):.2f} to {max(heights, default=0):.2f} um beside the output srams")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def check_layers(report, layout, settings):
    low, high = settings["signal_layers"].split("-")
    clock_high = settings["clock_layers"].split("-")[1]
    report.item("signal layers", max(layer_number(high), layer_number(clock_high)) <= TOP_LAYER,
                f"signals {low} to {high}, clock to {clock_high}, limit M{TOP_LAYER}")
    signal = set()
    supply = set()
    for pin in layout.pins.values():
        (supply if pin["use"] in ("POWER", "GROUND") else signal).update(pin["layers"])
    report.item("pin layers", bool(signal) and max(layer_number(layer) for layer in signal) <= TOP_LAYER,
                f"signal pins on {' '.join(sorted(signal))}")
    report.item("supply pins", supply == {SUPPLY_PIN_LAYER} and settings.get("supply_pin_layer") == SUPPLY_PIN_LAYER,
                f"supply pins on {' '.join(sorted(supply)) or 'nothing'}, target {SUPPLY_PIN_LAYER}")
    report.item("grid layers", layout.special_layers == GRID_LAYERS,
                f"grid on {' '.join(sorted(layout.special_layers, key=layer_number)) or 'nothing'}, "
                f"target {' '.join(sorted(GRID_LAYERS, key=layer_number))}")


def driver(layout, masters, net):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            return ("PIN", pin)
        master = masters.get(layout.components.get(inst, {}).get("master"))
        if master and pin in master["outputs"]:
            return (inst, pin)
    return None


def clock_root(layout, masters, inst):
    pin = "CLK"
    for _ in range(64):
        source = driver(layout, masters, layout.pin_net.get((inst, pin)))
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        inst = source[0]
        pin = "CLK" if layout.components[inst]["master"].startswith("ICG") else "A"
    return None


def successors(layout, net, stops):
    """Loads on stops that a net reaches, also behind buffers and inverters."""
    found = []
    nets = [net]
    for net in nets:
        for inst, pin in layout.nets.get(net, []):
            if (inst, pin) in stops:
                found.append((inst, pin))
            elif pin == "A" and layout.components.get(inst, {}).get("master", "").startswith(("BUF", "INV", "HB")):
                following = layout.pin_net.get((inst, "Y"))
                if following and following not in nets:
                    nets.append(following)
    return found


def check_chains(report, layout, masters, settings):
    kept = settings["reset_sync_cells"].split()
    first_stages = settings["sync_first_stages"].split()
    flops = {name for name, component in layout.components.items() if component["master"].startswith("SDF")}
    plain_flops = {name for name, component in layout.components.items() if component["master"].startswith("DFF")}
    stops = {(name, "SI") for name in flops}
    stops |= {(f"u_tile_{tile}", f"scan_in[{chain}]") for tile in range(TILES) for chain in range(TILE_CHAINS)}
    stops |= {("PIN", f"scan_out[{chain}]") for chain in range(CHAINS)}
    problems = []
    seen = set()
    for chain in range(CHAINS):
        net = layout.pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while True:
            found = successors(layout, net, stops)
            if len(found) != 1:
                problems.append(f"chain {chain} {'forks' if found else 'stops'} after {members[-1] if members else 'its input'}")
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                break
            visit = (inst, chain) if inst.startswith("u_tile_") else inst
            if visit in seen:
                problems.append(f"chain {chain} meets {inst} again")
                break
            seen.add(visit)
            members.append(inst)
            net = layout.pin_net.get((inst, f"scan_out[{chain}]" if inst.startswith("u_tile_") else "QN"))
        if chain < TILE_CHAINS:
            if members != [f"u_tile_{tile}" for tile in range(TILES)]:
                problems.append(f"chain {chain} does not pass the tiles in order 0 to 7")
            continue
        clocks = {clock_root(layout, masters, inst) for inst in members}
        if clocks != {CHAIN_CLOCKS[chain]}:
            problems.append(f"chain {chain} on {' '.join(sorted(str(clock) for clock in clocks))}, not {CHAIN_CLOCKS[chain]} alone")
        if members and any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in first_stages):
            problems.append(f"chain {chain} ends on the synchroniser stage {members[-1]}")
        if any(fnmatch.fnmatchcase(inst, pattern) for inst in members for pattern in kept):
            problems.append(f"chain {chain} holds a reset synchroniser")
    report.item("scan chains", not problems, f"{CHAINS} chains, tiles on 0 to {TILE_CHAINS - 1}"
                + ("; " + "; ".join(problems[:4]) if problems else ""))
    stray = sorted(name for name in plain_flops if not any(fnmatch.fnmatchcase(name, pattern) for pattern in kept))
    off = flops - seen
    report.item("scan coverage", not stray and not off,
                f"{len(flops & seen)} scan flip-flops on chains, {len(off)} off them, {len(plain_flops)} plain flip-flops "
                f"({len(stray)} outside the reset synchronisers)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings of the level, then any of its grade, which win")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed stage")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        masters = read_masters([os.path.join(arguments.platform, "lef", name) for name in KIT_LEFS] + [arguments.tile_lef])
        margin = float(settings["core_margin"])
        floorplan = Layout(arguments.floorplan, margin)
        placed = Layout(arguments.placed, margin)
        wide = settings.get("tile_columns", "1") == "2"
        check_outline(report, floorplan, masters, wide)
        column = (check_columns if wide else check_column)(report, floorplan, masters, *([settings] if wide else []))
        if column is None:
            raise ValueError("no tile column to place the rest against")
        east_srams = check_srams(report, floorplan, masters, column)
        check_keepouts(report, floorplan, placed, masters)
        check_pins(report, placed, column, east_srams, masters)
        check_layers(report, placed, settings)
        check_chains(report, placed, masters, settings)
    except (OSError, KeyError, ValueError, AttributeError, TypeError) as error:
        report.item("input", False, f"{type(error).__name__}: {error}")
    if report.failed:
        print(f"check_top_floorplan: {report.failed} failed")
        return 1
    print("check_top_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
