#!/usr/bin/env python3
"""Setup endpoints of one level under a slack threshold, grouped into path classes, as an RST table."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import Miss, kit_libraries, require  # noqa: E402

# ordered classes of each level: name, startpoint pattern, endpoint pattern; the first match wins
CLASSES = {
    "vfu_tile": [
        ("scan enable", r"", r"/SE$"),
        ("scan shift", r"", r"/SI$|^scan_out"),
        ("clock gate enables", r"", r"/ENA$"),
        ("input ports", r"^(op_valid|op_data|coef_data|smp_valid|smp_entry|smp_data|rst_n)", r""),
        ("accumulate, bank select and clear", r"^u_sequencer\.", r"u_accumulator\.g_bank\[\d+\]\.value"),
        ("accumulate, product", r"", r"u_accumulator\.g_bank\[\d+\]\.value"),
        ("multiplier final adder", r"u_multiplier\.(partial_sum|partial_carry|low_carry|low_product)",
         r"u_multiplier\.product"),
        ("multiplier partial products", r"",
         r"u_multiplier\.(partial_sum|partial_carry|low_carry|low_product)|^u_booth_encoder\."),
        ("read and window into operand", r"", r"u_multiplier\.sample"),
        ("round and saturate", r"", r"u_convert\."),
        ("result port", r"", r"^res_(valid|data)"),
        ("move read", r"", r"^move_data"),
        ("register file write", r"", r"^u_register_file\."),
        ("sequencer", r"", r"^u_sequencer\."),
    ],
    "vfu": [
        ("res_ready to result buffer", r"^res_ready$", r"^u_result_buffer\."),
        ("op buffer read pointer", r"^u_op_buffer\.read_pointer", r""),
        ("op port", r"^op_(valid|data)", r""),
        ("op port", r"", r"^op_ready$|^u_op_buffer\."),
        ("sample port", r"^smp_", r""),
        ("sample port", r"", r"^smp_ready$|^u_sample_buffer\."),
        ("result port", r"^res_ready$", r""),
        ("result port", r"", r"^res_(valid|tag|data)|^u_result_buffer\."),
        ("ring", r"^ring_", r""),
        ("ring", r"", r"^ring_out|^u_ring_node\."),
        ("status snapshot", r"", r"^u_snapshot\."),
        ("scan", r"^scan_", r""),
        ("scan", r"", r"/(SI|SE)$|^scan_out"),
        ("reset", r"^(rst_n|ring_rst_n)$|^u_reset_control\.", r""),
        ("reset", r"", r"^u_reset_control\."),
        ("sample store", r"", r"^u_sample_store\.|^u_in_ram_\d"),
        ("issue", r"", r"^u_issue\."),
        ("coefficient read", r"", r"^u_coef_(read|ram)\."),
        ("feeder", r"", r"^u_feeder\."),
        ("spine into tiles", r"", r"^u_tile_\d+/"),
        ("spine", r"", r"^u_spine_\d+\."),
        ("tiles into collector", r"^u_tile_\d+/", r""),
        ("collector", r"", r"^u_collector\."),
        ("output buffer", r"", r"^u_(output_buffer|out_ram_\d)\."),
    ],
}

# placement parasitics of a placed DEF, estimated as the flow's placement stage does before the clock tree
ESTIMATE = """read_lef {tech}
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_def {placed}
read_sdc {sdc}
source {platform}/setRC.tcl
estimate_parasitics -placement -spef_file {spef}
puts "estimate written"
"""
LINE = re.compile(r"^(-?\d+\.\d)\t([^\t]+)\t(\S+)\t(\S+)$")
SUMMARY = re.compile(r"^classes endpoints (\d+) setup_wns (\S+) setup_tns (\S+) period (\S+)$", re.M)
ERROR = re.compile(r"^Error.*$", re.M)


def classify(level, start, end):
    for name, start_pattern, end_pattern in CLASSES[level]:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def run_session(command, script, log, environment):
    with open(log, "w") as output:
        try:
            code = subprocess.run(shlex.split(command) + [script], stdout=output, stderr=subprocess.STDOUT,
                                  env=environment).returncode
        except OSError as error:
            raise Miss(f"cannot run {command}: {error}")
    text = open(log).read()
    errors = ERROR.findall(text)
    if code != 0 or errors:
        raise Miss(f"{command.split()[0]} ended with {code} ({(errors or ['no error line'])[0]}); see {log}")
    return text


def read_endpoints(path, expected):
    """The worst slack of each endpoint, with the startpoint of that path."""
    worst = {}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            raise Miss(f"unparsed line {number} of {path}: {line!r}")
        slack, start, end = float(match.group(1)), match.group(3), match.group(4)
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, start)
    if not lines or len(lines) != expected:
        raise Miss(f"{len(lines)} paths read from {path}, the timer gave {expected}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="setup endpoints under a threshold, grouped by path class")
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--spef", action="append", default=[], help="FILE, or INSTANCE=FILE for a macro's own")
    parser.add_argument("--library", action="append", default=[], help="Liberty beyond the kit's (macro views)")
    parser.add_argument("--placed", help="placed DEF, whose placement parasitics the estimator writes as SPEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's (macros), with --placed")
    parser.add_argument("--estimator", help="command of a layout database tool that runs a Tcl script, with --placed")
    parser.add_argument("--period", required=True, type=int, help="core clock period in ps for the constraints")
    parser.add_argument("--clocks", required=True, choices=("propagated", "ideal"))
    parser.add_argument("--threshold", type=float, default=110.0, help="endpoints with less setup slack, in ps")
    parser.add_argument("--tighten", type=float, default=0.0,
                        help="ps taken off every slack for the TNS column, as a shorter period would")
    parser.add_argument("--timer", required=True, help="static timing command that runs a Tcl script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    environment = dict(os.environ, VFU_CLOCK_PERIOD_PS=str(arguments.period))
    endpoints = os.path.join(arguments.out, "endpoints.tsv")
    estimated = os.path.join(arguments.out, "estimate.spef")
    for stale in (endpoints, estimated):
        if os.path.exists(stale):
            os.remove(stale)
    try:
        libraries = kit_libraries("SS", arguments.out, arguments.platform)
        libraries += [require(library, "macro view") for library in arguments.library]
        netlists = [require(netlist, "netlist") for netlist in arguments.netlist]
        spefs = []
        for item in arguments.spef:
            path, _, spef = item.rpartition("=")
            spefs += [path, require(spef, "SPEF")]
        sdc = require(os.path.join(arguments.constraints, f"{arguments.level}_func.sdc"), "functional constraints")

        if arguments.placed:
            if not arguments.estimator:
                raise Miss("--placed needs --estimator")
            lef_folder = os.path.join(arguments.platform, "lef")
            lefs = [require(os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"), "cell LEF")
                    for flavour in ("L", "SL", "R")]
            lefs += [require(lef, "macro LEF") for lef in arguments.lef]
            estimate = os.path.join(arguments.out, "estimate.tcl")
            with open(estimate, "w") as session:
                session.write(ESTIMATE.format(tech=require(os.path.join(lef_folder, "asap7_tech_1x_201209.lef"), "technology LEF"),
                                              lefs=" ".join(lefs), libraries=" ".join(libraries),
                                              placed=require(arguments.placed, "placed DEF"), sdc=sdc,
                                              platform=arguments.platform, spef=estimated))
            text = run_session(arguments.estimator, estimate, os.path.join(arguments.out, "estimate.log"), environment)
            if "estimate written" not in text:
                raise Miss("the estimator did not finish")
            spefs += ["", require(estimated, "estimated SPEF")]

        script = os.path.join(arguments.out, "session.tcl")
        with open(script, "w") as session:
            session.write(f"set libraries {tcl_list(libraries)}\nset netlists {tcl_list(netlists)}\n"
                          f"set top {arguments.level}\nset spefs {tcl_list(spefs)}\nset sdc {sdc}\n"
                          f"set propagated {int(arguments.clocks == 'propagated')}\nset endpoints_file {endpoints}\n"
                          f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'path_classes.tcl')}\n")
        text = run_session(arguments.timer, script, os.path.join(arguments.out, "session.log"), environment)
        summary = SUMMARY.search(text)
        if not summary:
            raise Miss("the timer gave no summary line")
        # the constraints fall back to release 1.1's period when the variable does not reach them
        if abs(float(summary.group(4)) - arguments.period) > 0.05:
            raise Miss(f"the constraints gave clk a period of {summary.group(4)} ps, not {arguments.period} ps")
        worst = read_endpoints(require(endpoints, "endpoint list"), int(summary.group(1)))
    except Miss as miss:
        print(f"path classes: FAIL: {miss}", file=sys.stderr)
        return 1

    names = list(dict.fromkeys(name for name, _, _ in CLASSES[arguments.level])) + ["other"]
    classes = {name: [] for name in names}
    for end, (slack, start) in worst.items():
        if slack < arguments.threshold:
            classes[classify(arguments.level, start, end)].append((slack, start, end))

    with open(os.path.join(arguments.out, "classes.txt"), "w") as listing:
        for name in names:
            for slack, start, end in sorted(classes[name]):
                listing.write(f"{name}\t{slack:.1f}\t{start}\t{end}\n")

    total_label = f"TNS less {arguments.tighten:.0f}" if arguments.tighten else "TNS"
    width = max(len(name) for name in names)
    rule = f"{'=' * width}  =========  =======  {'=' * max(8, len(total_label))}"
    print(rule)
    print(f"{'class':{width}s}  endpoints  worst    {total_label}")
    print(rule)
    for name in names:
        found = classes[name]
        least = f"{min(slack for slack, _, _ in found):+.1f}" if found else "--"
        total = sum(min(0.0, slack - arguments.tighten) for slack, _, _ in found)
        print(f"{name:{width}s}  {len(found):>9d}  {least:>7s}  {total:>8.1f}")
    print(rule)
    listed = sum(len(found) for found in classes.values())
    print(f"\npath classes {arguments.level}: {listed} of {len(worst)} setup endpoints under {arguments.threshold:+.1f} ps, "
          f"{len(classes['other'])} in no class; worst {float(summary.group(2)):+.1f} ps, "
          f"TNS {float(summary.group(3)):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
