#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

import netlist
from check_layout import read_settings

# targets of the specification
SLVT_SHARE = 0.28
GATED_SHARE = 0.90

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KIT_CELL = re.compile(r".+_ASAP7_75t_(L|SL|R)$")
KIT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_BUFFERS = ("BUF", "HB", "INV", "CKINV")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'pass' if good else 'FAIL'}  {name:22s} {text}")
        if not good:
            self.failed += 1


def slvt_share(report, level, module):
    counts = {"L": 0, "SL": 0, "R": 0}
    for master, pins in module.instances.values():
        match = KIT_CELL.fullmatch(master)
        if match and not master.startswith(PHYSICAL):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        report.item(f"{level} slvt", False, "no kit cell in the netlist")
        return
    share = counts["SL"] / total
    report.item(f"{level} slvt", share <= SLVT_SHARE,
                f"{counts['SL']} of {total} cells SLVT ({100 * share:.1f}%), {counts['L']} LVT, {counts['R']} RVT, "
                f"limit {100 * SLVT_SHARE:.0f}%")


def clock_source(connectivity, module, instance):
    """The cell output or port that a flip-flop's clock comes from, past the tree's buffers and inverters."""
    net = connectivity.net(instance, "CLK")
    for _ in range(64):
        driver = connectivity.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name is None:
            return pin
        master = module.instances[name][0]
        if not master.startswith(CLOCK_BUFFERS):
            return f"{master}/{pin}"
        net = connectivity.net(name, "A")
    return None


def gated_share(report, module, patterns):
    connectivity = netlist.Connectivity(module, lambda master: KIT_OUTPUTS)
    flops = [name for name, (master, pins) in module.instances.items()
             if master.startswith(("SDF", "DFF")) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())]
    if not flops:
        report.item("register file gated", False, f"no flip-flop matches {patterns}")
        return
    sources = [clock_source(connectivity, module, name) for name in flops]
    gated = sum(1 for source in sources if source and source.startswith("ICG") and source.endswith("/GCLK"))
    free = sorted({str(source) for source in sources if not (source and source.startswith("ICG"))})
    share = gated / len(flops)
    report.item("register file gated", share >= GATED_SHARE,
                f"{gated} of {len(flops)} flip-flops clocked through a clock gate ({100 * share:.1f}%), at least "
                f"{100 * GATED_SHARE:.0f}%" + (f"; others from {' '.join(free[:3])}" if free else ""))


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level and the register file's clock-gated share")
    parser.add_argument("--tile", required=True, help="the tile's netlist")
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--settings", required=True, action="append",
                        help="the tile's flow settings, which name the register file's cells, then any of its grade")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        regfile_cells = settings["regfile_cells"]
        tile = netlist.read([arguments.tile])["vfu_tile"]
        top = netlist.read([arguments.top])["vfu"]
        slvt_share(report, "vfu_tile", tile)
        slvt_share(report, "vfu", top)
        gated_share(report, tile, regfile_cells)
    except (OSError, KeyError, ValueError, StopIteration) as error:
        report.item("input", False, f"{type(error).__name__}: {error}")
    if report.failed:
        print(f"check_cells: {report.failed} failed")
        return 1
    print("check_cells: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
