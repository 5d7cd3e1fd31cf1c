#!/usr/bin/env python3
"""Functional patch of a placed and routed netlist to a resynthesized one.

Both netlists are simulated on the same random values of their leaves (input ports, register states matched by
instance name, macro outputs). Every register input, clock-gate enable, macro input and output port whose
function differs is a changed end. A change is rectified at the old net nearest its cause: the old net is given
a copy of the new netlist's cone that has the new function, and the cone reuses every old net whose function it
already needs. What rectification cannot cover is patched at the end's own pin. Old gates that drive nothing
afterwards are swept. The result is checked by simulating the patched netlist again, and written as plain edits.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

WIDTH = 8192
BLOCK = WIDTH // 4
MASK = (1 << WIDTH) - 1

# a reused net must toggle in at least this share of the patterns, so that a rare signal is never taken for another
RARE = WIDTH // 256

SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.;:=#])|(\S)")


# liberty: pin directions, output functions and whether a cell holds state
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("}", position)
                opening = text.find("{", position)
                if opening != -1 and opening < brace:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = brace + 1
            body = text[start:position]
            cell = cells.setdefault(name, Cell(name))
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
                cell.sequential = True
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"[^_]function\s*:\s*\"([^\"]*)\"", segment[:segment.find("direction") + 400])
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.add(pin.group(2))
    return cells


COMPILED = {}


def compile_function(text, inputs):
    """A liberty function as a Python function of the input pins' values."""
    key = (text, tuple(sorted(inputs)))
    if key not in COMPILED:
        COMPILED[key] = compile_expression(text, inputs)
    return COMPILED[key]


def compile_expression(text, inputs):
    expression = text.strip()
    if expression in ("0", "1"):
        constant = MASK if expression == "1" else 0
        return (lambda values: constant), []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    unknown = [name for name in names if name not in inputs]
    if unknown:
        raise ValueError(f"function {text!r} reads {unknown}, not inputs")
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"[A-Za-z_]\w*", lambda word: f"v[{word.group(0)!r}]", python)
    code = compile(f"lambda v: ({python}) & {MASK}", "<liberty>", "eval")
    return eval(code), names


# structural verilog of one module
def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark, other = match.groups()
        if other:
            raise ValueError(f"unexpected character {other!r} in a netlist")
        yield escaped or word or number or mark


def bit_range(name, high, low):
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]


def expression(stream, token):
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token == ",":
                token = next(stream)
                continue
            part, token = expression(stream, token)
            bits += part
        return bits, next(stream)
    name = token
    token = next(stream)
    if token != "[":
        return [name], token
    high = next(stream)
    token = next(stream)
    if token == ":":
        low = next(stream)
        next(stream)
        return bit_range(name, int(high), int(low)), next(stream)
    return [f"{name}[{high}]"], next(stream)


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\n\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;", "\n", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        stream = tokens(text)
        for token in stream:
            if token == "module":
                while next(stream) != ";":
                    pass
            elif token == "endmodule":
                break
            elif token in ("input", "output", "inout", "wire"):
                kind = token
                span = None
                token = next(stream)
                if token == "[":
                    high = int(next(stream))
                    next(stream)
                    span = (high, int(next(stream)))
                    next(stream)
                    token = next(stream)
                while token != ";":
                    if token != ",":
                        bits = [token] if span is None else bit_range(token, *span)
                        if kind == "input":
                            self.inputs += bits
                        elif kind == "output":
                            self.outputs += bits
                        elif kind == "inout":
                            raise ValueError(f"{path}: inout {token} is not handled")
                    token = next(stream)
            elif token == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            else:
                master = token
                name = next(stream)
                pins = {}
                token = next(stream)
                while token != ";":
                    if token == ".":
                        pin = next(stream)
                        next(stream)
                        token = next(stream)
                        bits = []
                        if token != ")":
                            bits, token = expression(stream, token)
                        for index, bit in enumerate(bits):
                            pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"] = bit
                    token = next(stream)
                if SKIPPED_MASTERS.match(master):
                    continue
                self.instances[name] = [master, pins]
        for name, (master, pins) in self.instances.items():
            for bit in pins.values():
                if re.match(r"\d*'", bit):
                    raise ValueError(f"{path}: constant {bit} on {name}")


def base(pin):
    return pin.split("[")[0]


class Model:
    """Drivers, loads and simulated values of one netlist."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.rebuild()

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            raise ValueError(f"{self.label}: no liberty for {master}")
        if cell.sequential or any(function is None for function in cell.outputs.values()):
            return "state"
        return "gate"

    def rebuild(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise ValueError(f"{self.label}: no liberty for {master}")
            for pin, net in pins.items():
                if base(pin) in cell.outputs or pin in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"{self.label}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit in self.netlist.inputs:
            self.driver[bit] = (None, bit)
        for bit in self.netlist.outputs:
            self.loads[bit].append((None, bit))

    def order(self):
        """Gates in topological order; a loop fails."""
        pending = {}
        ready = deque()
        for name, (master, pins) in self.netlist.instances.items():
            if self.kind(master) != "gate":
                continue
            cell = self.cells[master]
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None and net in self.driver and self.driver[net][0] is not None \
                        and self.kind(self.netlist.instances[self.driver[net][0]][0]) == "gate":
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            master, pins = self.netlist.instances[name]
            for pin in self.cells[master].outputs:
                for load, _ in self.loads.get(pins.get(pin), []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count)[:10]
            raise ValueError(f"{self.label}: combinational loop through {stuck}")
        return order


def leaf_value(key, bias):
    generator = random.Random(f"wattlebird:{key}")
    value = 0
    for block, kind in enumerate(bias):
        bits = generator.getrandbits(BLOCK)
        if kind == "low":
            bits &= generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
        elif kind == "high":
            bits |= generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK)
        value |= bits << (block * BLOCK)
    return value


BIAS = ("even", "even", "low", "high")


def simulate(model, held):
    """Values of every net: leaves by key, gates in order."""
    values = {}
    netlist = model.netlist
    for bit in netlist.inputs:
        values[bit] = held[bit] if bit in held else leaf_value(f"port:{bit}", BIAS)
    functions = {}
    for name, (master, pins) in netlist.instances.items():
        kind = model.kind(master)
        cell = model.cells[master]
        if kind == "state":
            state = leaf_value(f"state:{name}", BIAS)
            for pin, net in pins.items():
                if base(pin) in cell.outputs or pin in cell.outputs:
                    if cell.sequential and pin in ("Q", "QN", "GCLK"):
                        values[net] = (~state & MASK) if pin == "QN" else state
                    else:
                        values[net] = leaf_value(f"macro:{name}/{pin}", BIAS)
    for name in model.order():
        master, pins = netlist.instances[name]
        cell = model.cells[master]
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function, cell.inputs)
            compiled, names = functions[key]
            values[net] = compiled({name: values.get(pins.get(name), 0) for name in names})
    return values


def ends(model):
    """Every compared end: register and macro inputs but clocks and scan, and output ports."""
    result = {}
    for name, (master, pins) in model.netlist.instances.items():
        if model.kind(master) != "state":
            continue
        cell = model.cells[master]
        for pin, net in pins.items():
            if base(pin) in cell.outputs or pin in cell.outputs:
                continue
            if cell.sequential and pin in ("CLK", "SE", "SI"):
                continue
            result[(name, pin)] = net
    for bit in model.netlist.outputs:
        result[(None, bit)] = bit
    return result


class Patch:
    def __init__(self, old, new, old_values, new_values, prefix):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.prefix = prefix
        self.edits = []
        self.created_cells = []
        self.created_nets = []
        self.disconnected = []
        self.copied = {}
        self.by_value = {}
        for net, value in old_values.items():
            if RARE <= bin(value).count("1") <= WIDTH - RARE:
                self.by_value.setdefault(value, net)

    def fresh_net(self):
        name = f"{self.prefix}_net_{len(self.created_nets)}"
        self.created_nets.append(name)
        self.edits.append(("net", name))
        return name

    def net_for(self, net, avoid):
        """An old net with the new net's function, reused or made by copying its driver."""
        if net in self.copied:
            return self.copied[net]
        value = self.new_values[net]
        reused = self.by_value.get(value)
        if reused is not None and reused not in avoid:
            self.copied[net] = reused
            return reused
        driver = self.new.driver.get(net)
        if driver is None or driver[0] is None:
            raise ValueError(f"new net {net} has no counterpart in the old netlist and is a leaf")
        name, pin = driver
        master, pins = self.new.netlist.instances[name]
        if self.new.kind(master) != "gate":
            raise ValueError(f"new net {net} comes from {master} {name}, which the old netlist lacks")
        target = self.fresh_net()
        self.copied[net] = target
        self.copy_gate(name, target, avoid)
        return target

    def copy_gate(self, name, target, avoid):
        master, pins = self.new.netlist.instances[name]
        cell = self.new.cells[master]
        copy = f"{self.prefix}_cell_{len(self.created_cells)}"
        self.created_cells.append((copy, master))
        self.edits.append(("cell", copy, master))
        for pin, net in sorted(pins.items()):
            if pin in cell.inputs:
                self.edits.append(("connect", copy, pin, self.net_for(net, avoid)))
        outputs = [pin for pin in cell.outputs if pin in pins]
        if len(outputs) != 1:
            raise ValueError(f"{master} {name} has {len(outputs)} outputs in use; only single-output gates are copied")
        self.edits.append(("connect", copy, outputs[0], target))


def fan_out(model, start_nets):
    """Gates and ends reached from the given nets through gates."""
    seen_nets = set(start_nets)
    queue = deque(start_nets)
    gates = set()
    reached = set()
    while queue:
        net = queue.popleft()
        for name, pin in model.loads.get(net, []):
            if name is None:
                reached.add((None, pin))
                continue
            master, pins = model.netlist.instances[name]
            if model.kind(master) != "gate":
                reached.add((name, pin))
                continue
            if name in gates:
                continue
            gates.add(name)
            for output in model.cells[master].outputs:
                out = pins.get(output)
                if out is not None and out not in seen_nets:
                    seen_nets.add(out)
                    queue.append(out)
    return gates, reached, seen_nets


def fan_in(model, nets):
    seen = set(nets)
    queue = deque(nets)
    while queue:
        net = queue.popleft()
        driver = model.driver.get(net)
        if driver is None or driver[0] is None:
            continue
        master, pins = model.netlist.instances[driver[0]]
        if model.kind(master) != "gate":
            continue
        for pin in model.cells[master].inputs:
            source = pins.get(pin)
            if source is not None and source not in seen:
                seen.add(source)
                queue.append(source)
    return seen


def resimulate(model, values, order_index, gates, substitute):
    """Values of the given gates' outputs with some nets forced, in topological order."""
    local = dict(substitute)
    for name in sorted(gates, key=order_index.__getitem__):
        master, pins = model.netlist.instances[name]
        cell = model.cells[master]
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is None or net in substitute:
                continue
            compiled, names = compile_function(function, cell.inputs)
            local[net] = compiled({n: local.get(pins.get(n), values.get(pins.get(n), 0)) for n in names})
    return local


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the database to patch")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="ends left out, as PORT or INSTANCE/PIN patterns: scan added after synthesis")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="edits, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    old = Model(Netlist(args.old), cells, "old")
    new = Model(Netlist(args.new), cells, "new")
    old_values = simulate(old, held)
    new_values = simulate(new, held)
    old_ends = ends(old)
    new_ends = ends(new)
    report = []

    only_new = sorted(str(key) for key in new_ends if key not in old_ends)
    if only_new:
        raise SystemExit(f"functional patch: {len(only_new)} ends of the new netlist are not in the old one, "
                         f"such as {only_new[:5]}")
    def ignored(key):
        label = key[1] if key[0] is None else f"{key[0]}/{key[1]}"
        return any(fnmatch.fnmatchcase(label, pattern) for pattern in args.ignore)

    compared = [key for key in old_ends if key in new_ends and not ignored(key)]
    report.append(f"ends left out by pattern: {sum(1 for key in old_ends if key in new_ends and ignored(key))}")
    changed = sorted((key for key in compared
                      if old_values.get(old_ends[key], 0) != new_values.get(new_ends[key], 0)),
                     key=lambda key: (key[0] or "", key[1]))
    report.append(f"ends compared: {len(compared)}; "
                  f"old ends without a counterpart: {sum(1 for key in old_ends if key not in new_ends)}")
    report.append(f"changed ends: {len(changed)}")
    for key in changed[:40]:
        report.append(f"  changed {key[0] or 'port'} {key[1]}")
    if not changed:
        raise SystemExit("functional patch: the netlists are equal at every end; there is nothing to patch")

    # candidate rectification points: old functions that the new netlist lost, and new functions
    order_index = {name: index for index, name in enumerate(old.order())}
    new_values_set = set(new_values.values())
    old_values_set = set(old_values.values())
    old_cone = fan_in(old, [old_ends[key] for key in changed])
    new_cone = fan_in(new, [new_ends[key] for key in changed])
    lost = {}
    for net in old_cone:
        value = old_values.get(net)
        if value is None or value in new_values_set or old.driver.get(net, (None,))[0] is None:
            continue
        driver = old.driver[net]
        # the root of a buffer tree stands for it
        master, pins = old.netlist.instances[driver[0]]
        if master.startswith("BUF") and old_values.get(pins.get("A")) == value:
            continue
        lost.setdefault(value, net)
    novel = [net for net in new_cone if new_values.get(net) not in old_values_set and new.driver.get(net, (None,))[0]]
    changed_set = set(changed)
    cover = {}
    reach = {}
    for net in lost.values():
        gates, reached, _ = fan_out(old, [net])
        cover[net] = reached & changed_set
        reach[net] = (gates, reached)
    new_cover = {}
    for net in novel:
        _, reached, _ = fan_out(new, [net])
        new_cover[net] = reached & changed_set

    remaining = set(changed)
    pairs = []
    tried = set()
    while remaining:
        candidates = sorted((net for net in cover if net not in tried and cover[net] & remaining),
                            key=lambda net: (-len(cover[net] & remaining), net))
        if not candidates:
            break
        point = candidates[0]
        tried.add(point)
        gates, reached = reach[point]
        matches = sorted((net for net in novel if new_cover[net] & cover[point]),
                         key=lambda net: (-len(new_cover[net] & cover[point]), net))[:400]
        for net in matches:
            local = resimulate(old, old_values, order_index, gates, {point: new_values[net]})
            good = True
            for key in reached:
                if key not in new_ends:
                    continue
                value = local.get(old_ends[key], old_values.get(old_ends[key], 0))
                if value != new_values.get(new_ends[key], 0):
                    good = False
                    break
            if good:
                pairs.append((point, net))
                old_values.update(local)
                remaining -= cover[point]
                break

    # the cones, then the ends that no point covered, each patched at its own pin
    patch = Patch(old, new, old_values, new_values, args.prefix)
    removed_drivers = []
    for point, net in pairs:
        _, _, downstream = fan_out(old, [point])
        driver = old.driver[point]
        patch.edits.append(("disconnect", driver[0], driver[1]))
        patch.disconnected.append(driver)
        removed_drivers.append(driver[0])
        source = new.driver[net]
        patch.copied[net] = point
        patch.copy_gate(source[0], point, downstream)
        report.append(f"rectified at old net {point} (covers {len(cover[point])} ends) by new net {net}")
    for key in sorted(remaining, key=lambda key: (key[0] or "", key[1])):
        if key[0] is None:
            raise SystemExit(f"functional patch: output port {key[1]} is not covered by a rectification point")
        net = patch.net_for(new_ends[key], set())
        patch.edits.append(("disconnect", key[0], key[1]))
        patch.edits.append(("connect", key[0], key[1], net))
        report.append(f"patched at pin {key[0]}/{key[1]}")

    # apply to the old netlist, sweep what drives nothing, and simulate again
    def net_pins():
        pins = defaultdict(set)
        for net, loads in old.loads.items():
            pins[net].update(loads)
        for net, driver in old.driver.items():
            pins[net].add(driver)
        return pins

    pins_before = net_pins()
    instances = old.netlist.instances
    for edit in patch.edits:
        if edit[0] == "cell":
            instances[edit[1]] = [edit[2], {}]
        elif edit[0] == "connect":
            instances[edit[1]][1][edit[2]] = edit[3]
        elif edit[0] == "disconnect":
            instances[edit[1]][1].pop(edit[2], None)
    old.rebuild()
    swept = []
    queue = deque(removed_drivers)
    while queue:
        name = queue.popleft()
        if name not in instances:
            continue
        master, pins = instances[name]
        if old.kind(master) != "gate":
            continue
        outputs = [pins.get(pin) for pin in old.cells[master].outputs if pins.get(pin) is not None]
        if any(old.loads.get(net) for net in outputs):
            continue
        inputs = [pins.get(pin) for pin in old.cells[master].inputs if pins.get(pin) is not None]
        del instances[name]
        swept.append((name, master))
        for net in outputs:
            old.driver.pop(net, None)
        for net in inputs:
            old.loads[net] = [load for load in old.loads[net] if load[0] != name]
            driver = old.driver.get(net)
            if driver and driver[0] is not None and not old.loads[net]:
                queue.append(driver[0])
    for name, master in swept:
        patch.edits.append(("remove", name))
    old.rebuild()
    checked = simulate(old, held)
    wrong = [key for key in compared
             if checked.get(old_ends[key], 0) != new_values.get(new_ends[key], 0)]
    if wrong:
        raise SystemExit(f"functional patch: {len(wrong)} ends still differ after patching, such as {wrong[:5]}")

    added = len(patch.created_cells)
    report.append(f"cells added: {added}")
    report.append(f"cells removed: {len(swept)}")
    report.append(f"nets created: {len(patch.created_nets)}")
    pins_after = net_pins()
    touched = sorted(net for net, pins in pins_after.items() if pins and pins != pins_before.get(net, set()))
    report.append(f"nets whose pins change: {len(touched)}")
    report.append(f"check: every one of {len(compared)} ends equals the new netlist after patching")
    for name, master in patch.created_cells:
        report.append(f"  added {name} {master}")
    for name, master in swept:
        report.append(f"  removed {name} {master}")
    for net in touched:
        report.append(f"  rerouted {net}")

    with open(args.out, "w") as handle:
        for edit in patch.edits:
            handle.write(" ".join("{" + part + "}" for part in edit) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:60]))


if __name__ == "__main__":
    sys.exit(main())
