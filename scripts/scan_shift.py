#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

import netlist

KIT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INVERTERS = ("INV", "CKINV")
BUFFERS = ("BUF", "HB") + INVERTERS
CLOCKS = ("clk", "ring_clk")
RESETS = ("rst_n", "ring_rst_n")
PHASE_NS = {"clk": 0.0, "ring_clk": 2.5}
HALF_PERIOD_NS = 5.0
# bits that pass through every flip-flop of a chain once it is full
PATTERN_BITS = 128
LIBRARY_GROUPS = ("SEQ", "SIMPLE", "AO", "OA", "INVBUF")
FLAVOURS = ("LVT", "SLVT", "RVT")


class Miss(Exception):
    pass


def read_report(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)", line)
        if match:
            chains[int(match.group(1))] = {"clock": match.group(2), "flops": int(match.group(3)),
                                           "first": match.group(4).replace("\\", ""),
                                           "last": match.group(5).replace("\\", "")}
    if not chains:
        raise Miss(f"{path} lists no chain")
    return chains


def trace(module, connectivity, chain, blocks):
    """Flip-flops from scan_in[chain] to scan_out[chain], whether the chain inverts, its members and the blocks' clocks."""
    net = connectivity.find(f"scan_in[{chain}]")
    flops = 0
    inverted = False
    names = []
    clocks = set()
    visited = set()
    while True:
        stops = []
        frontier = [(net, False)]
        for current, flip in frontier:
            for instance, pin in connectivity.loads.get(current, []):
                master = module.instances[instance][0] if instance else ""
                if instance is None and pin == f"scan_out[{chain}]":
                    stops.append((None, pin, flip))
                elif master.startswith("SDF") and pin == "SI":
                    stops.append((instance, pin, flip))
                elif master in blocks and pin.startswith("scan_in["):
                    stops.append((instance, pin, flip))
                elif instance and master.startswith(BUFFERS) and pin == "A":
                    following = connectivity.net(instance, "Y")
                    if following and following not in visited:
                        visited.add(following)
                        frontier.append((following, flip ^ master.startswith(INVERTERS)))
        if len(stops) != 1:
            raise Miss(f"chain {chain} {'forks' if stops else 'stops'} after {names[-1] if names else 'its input'}")
        instance, pin, flip = stops[0]
        inverted ^= flip
        if instance is None:
            return flops, inverted, names, clocks
        if instance in names:
            raise Miss(f"chain {chain} meets {instance} again")
        names.append(instance)
        master = module.instances[instance][0]
        if master in blocks:
            inner = blocks[master][int(re.search(r"\d+", pin).group())]
            flops += inner[0]
            inverted ^= inner[1]
            clocks.add(inner[2])
            net = connectivity.net(instance, pin.replace("scan_in", "scan_out"))
        else:
            flops += 1
            inverted = not inverted
            net = connectivity.net(instance, "QN")
        if net is None:
            raise Miss(f"chain {chain} ends open at {instance}")


def chains_of(modules, top, blocks, report):
    def outputs(master):
        if master in modules:
            return {name for name, (kind, bits) in modules[master].ports.items() if kind == "output"}
        return KIT_OUTPUTS | {"rd_out"}

    module = modules[top]
    connectivity = netlist.Connectivity(module, outputs)
    found = {}
    for chain in range(len(module.ports["scan_in"][1])):
        flops, inverted, names, clocks = trace(module, connectivity, chain, blocks)
        found[chain] = {"flops": flops, "inverted": inverted, "first": names[0] if names else None,
                        "last": names[-1] if names else None}
        if names and all(module.instances[name][0] in blocks for name in names) and len(clocks) == 1:
            found[chain]["clock"] = clocks.pop()
    problems = []
    for chain, traced in found.items():
        listed = report.get(chain)
        if listed is None:
            if "clock" not in traced:
                problems.append(f"chain {chain} is neither in the report nor made of the blocks' chains")
            continue
        traced["clock"] = listed["clock"]
        if (traced["flops"], traced["first"], traced["last"]) != (listed["flops"], listed["first"], listed["last"]):
            problems.append(f"chain {chain}: netlist {traced['flops']} flops {traced['first']} to {traced['last']}, "
                            f"report {listed['flops']} flops {listed['first']} to {listed['last']}")
    problems += [f"chain {chain} of the report is not in the netlist" for chain in report if chain not in found]
    return found, problems


def cell_models(out, masters, icg_model, platform):
    """Models of the kit's cells from its Liberty, as a run-time file; cells without function get empty modules."""
    libraries = sorted(path for group in LIBRARY_GROUPS for flavour in FLAVOURS
                       for path in glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_TT_*.lib*")))
    if len(libraries) != len(LIBRARY_GROUPS) * len(FLAVOURS):
        raise Miss(f"found {len(libraries)} of the kit's {len(LIBRARY_GROUPS) * len(FLAVOURS)} typical Liberty files")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    written = os.path.join(out, "liberty_cells.v")
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {written}"], check=True,
                   stdout=subprocess.DEVNULL)
    models = {match.group(1): match.group(0)
              for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", open(written).read(), re.M | re.S)}
    icg_name = re.search(r"^\s*module\s+(\w+)", open(icg_model).read(), re.M).group(1)
    kept = []
    for master, connected in sorted(masters.items()):
        if master == icg_name:
            continue
        if master in models:
            kept.append(models[master])
        elif not connected:
            kept.append(f"module {master};\nendmodule\n")
        else:
            raise Miss(f"no model for the cell {master}")
    path = os.path.join(out, "cells.v")
    with open(path, "w") as models_file:
        models_file.write("\n".join(kept))
    return path


BENCH = """`timescale 1ns/1ps

module scan_chain_checker #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,
  parameter bit INVERTED = 0,
  parameter string CLOCK = "clk"
) (
  input  logic clock,
  input  logic scan_out,
  output logic scan_in,
  output logic done
);

  localparam int BITS = {bits};

  bit pattern [BITS];
  int cycle = 0;
  int errors = 0;
  int unknown = 0;

  initial begin
    int unsigned state;
    state = 32'h9e3779b9 + CHAIN;
    for (int i = 0; i < BITS; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[i] = state[0];
    end
    scan_in = pattern[0];
    done = 0;
  end

  // drive and compare on the falling edge, half a period away from the capturing edge
  always @(negedge clock) begin
    if (!done) begin
      cycle = cycle + 1;
      if (cycle >= LENGTH) begin
        if ($isunknown(scan_out))
          unknown = unknown + 1;
        else if (scan_out != (pattern[cycle - LENGTH] ^ INVERTED))
          errors = errors + 1;
      end
      scan_in = cycle < BITS ? pattern[cycle] : 1'b0;
      if (cycle == LENGTH + BITS - 1) begin
        $display("chain %0d clock %s flops %0d inverted %0d compared %0d errors %0d unknown %0d",
                 CHAIN, CLOCK, LENGTH, INVERTED, BITS, errors, unknown);
        done = 1;
      end
    end
  end

endmodule

module scan_shift_tb;

{declarations}

{clocks}

  {top} dut (
{connections}
  );

{checkers}

  initial begin
    wait (&done);
    $display("shift done");
    $finish;
  end

  initial begin
    #({timeout_ns});
    $display("shift timed out");
    $finish;
  end

endmodule
"""


def write_bench(out, module, chains):
    declarations = []
    clocks = []
    connections = []
    for name, (kind, bits) in module.ports.items():
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or bits[0] != name else ""
        if kind == "output":
            if name == "scan_out":
                declarations.append(f"  wire {width}scan_out;")
            connections.append(f"    .{name}({name if name == 'scan_out' else ''})")
        elif name in CLOCKS:
            declarations.append(f"  logic {name} = 0;")
            clocks.append(f"  initial begin\n    #({PHASE_NS[name]});\n    forever #({HALF_PERIOD_NS}) {name} = ~{name};\n  end")
            connections.append(f"    .{name}({name})")
        elif name == "scan_in":
            declarations.append(f"  logic {width}scan_in;")
            connections.append("    .scan_in(scan_in)")
        else:
            value = "1'b1" if name in RESETS + ("scan_en",) else "'0"
            connections.append(f"    .{name}({value})")
    declarations.append(f"  logic [{len(chains) - 1}:0] done;")
    checkers = []
    for chain, traced in sorted(chains.items()):
        checkers.append(f"  scan_chain_checker #(.CHAIN({chain}), .LENGTH({traced['flops']}), .INVERTED({int(traced['inverted'])}), "
                        f".CLOCK(\"{traced.get('clock', 'clk')}\")) u_chain_{chain} (\n    .clock({traced.get('clock', 'clk')}),\n"
                        f"    .scan_out(scan_out[{chain}]),\n    .scan_in(scan_in[{chain}]),\n    .done(done[{chain}])\n  );")
    longest = max(traced["flops"] for traced in chains.values())
    path = os.path.join(out, "scan_shift_tb.sv")
    with open(path, "w") as bench:
        bench.write(BENCH.format(bits=PATTERN_BITS, declarations="\n".join(declarations), clocks="\n\n".join(clocks),
                                 top=module.name, connections=",\n".join(connections), checkers="\n\n".join(checkers),
                                 timeout_ns=int((longest + PATTERN_BITS + 20) * 2 * HALF_PERIOD_NS)))
    return path


def prepare(arguments):
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    modules = netlist.read(arguments.netlist)
    top = arguments.top
    if top not in modules:
        raise Miss(f"no module {top} in {' '.join(arguments.netlist)}")
    blocks = {}
    for block in arguments.block:
        name, report_path = block.split("=")
        block_chains, problems = chains_of(modules, name, {}, read_report(report_path))
        if problems:
            raise Miss(f"{name}: {'; '.join(problems)}")
        blocks[name] = {chain: (traced["flops"], traced["inverted"], traced["clock"]) for chain, traced in block_chains.items()}
    chains, problems = chains_of(modules, top, blocks, read_report(arguments.report))

    modelled = {name for path in arguments.model for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)}
    masters = {}
    for module in modules.values():
        for master, pins in module.instances.values():
            if master not in modules and master not in modelled:
                masters[master] = masters.get(master, False) or any(pins.values())
    models = cell_models(arguments.out, masters, arguments.icg_model, arguments.platform)
    bench = write_bench(arguments.out, modules[top], chains)
    with open(os.path.join(arguments.out, "sources.f"), "w") as sources:
        sources.write("\n".join([models, arguments.icg_model] + arguments.model + arguments.netlist + [bench]) + "\n")
    with open(os.path.join(arguments.out, "chains.json"), "w") as expected:
        json.dump({"chains": chains, "problems": problems}, expected, indent=1)
    for chain, traced in sorted(chains.items()):
        print(f"chain {chain}: {traced['flops']} flops on {traced.get('clock')}, "
              f"{'inverting' if traced['inverted'] else 'not inverting'}")
    return 0


def judge(arguments):
    failed = 0
    expected = json.load(open(os.path.join(arguments.out, "chains.json")))
    for problem in expected["problems"]:
        print(f"FAIL  trace     {problem}")
        failed += 1
    text = open(arguments.log).read()
    for chain, traced in sorted(expected["chains"].items(), key=lambda item: int(item[0])):
        match = re.search(rf"^chain {chain} clock \S+ flops (\d+) inverted (\d) compared (\d+) errors (\d+) unknown (\d+)$", text, re.M)
        if not match:
            print(f"FAIL  chain {chain:>2}  no result in {arguments.log}")
            failed += 1
            continue
        flops, inverted, compared, errors, unknown = (int(value) for value in match.groups())
        good = errors == 0 and unknown == 0 and compared == PATTERN_BITS and flops == traced["flops"]
        print(f"{'pass' if good else 'FAIL'}  chain {chain:>2}  {flops} flops on {traced.get('clock', 'clk')}, "
              f"{'inverting' if inverted else 'not inverting'}: {compared} bits out after {flops} shifts, "
              f"{errors} wrong, {unknown} unknown")
        failed += not good
    if "shift done" not in text:
        print("FAIL  run       the simulation did not finish every chain")
        failed += 1
    print(f"scan_shift {arguments.level}: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain on a stitched netlist")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--netlist", action="append", default=[], help="netlists, blocks first")
    parser.add_argument("--report", help="scan_chains.txt of the level")
    parser.add_argument("--block", action="append", default=[], help="MODULE=scan_chains.txt of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--icg-model", default="tb/models/ICGx1_ASAP7_75t_L.v")
    parser.add_argument("--log", help="simulation log, for judge")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else judge(arguments)
    except (Miss, OSError, KeyError, ValueError, StopIteration, subprocess.CalledProcessError) as error:
        print(f"FAIL  input     {type(error).__name__}: {error}")
        print(f"scan_shift {arguments.level}: failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
