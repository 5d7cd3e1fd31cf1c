#!/usr/bin/env python3

import argparse
import json
import re
import sys

# targets of the specification: the latency over the tap count at most, and the MACs per cycle at least
TARGETS = {
    "vfu": {"latency_over_taps": 14, "macs_per_cycle": 64},
    "vfu_tile": {"latency_over_taps": 8, "macs_per_cycle": 8},
}


def from_log(path):
    """FIGURE lines of a bench run that ended in BENCH PASS."""
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("- ")]
    verdicts = [line for line in lines if not line.startswith("FIGURE ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        raise ValueError(f"{path} does not end in BENCH PASS")
    return {match.group(1): float(match.group(2)) for match in
            (re.fullmatch(r"FIGURE (\S+) (\S+)", line) for line in lines) if match}


def from_report(path):
    report = json.load(open(path))
    if report.get("top") not in TARGETS:
        raise ValueError(f"{path} is a report of {report.get('top')}")
    return {name[len("bench_"):]: value for name, value in report["figures"].items() if name.startswith("bench_")}


def main():
    parser = argparse.ArgumentParser(description="latency and rate of each level from its workload run")
    parser.add_argument("--figures", action="append", required=True,
                        help="LEVEL=FILE, FILE being a workload log or a sign-off report.json")
    arguments = parser.parse_args()

    failed = 0
    for entry in arguments.figures:
        level, path = entry.split("=", 1)
        try:
            figures = from_report(path) if path.endswith(".json") else from_log(path)
            latency = figures["latency_over_taps"]
            rate = figures["macs_per_cycle"]
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {level:9s} input    {type(error).__name__}: {error}")
            failed += 1
            continue
        limit = TARGETS[level]["latency_over_taps"]
        good = latency <= limit
        print(f"{'pass' if good else 'FAIL'}  {level:9s} latency  first result T + {latency:g} cycles after the op, limit T + {limit}")
        failed += not good
        least = TARGETS[level]["macs_per_cycle"]
        good = rate >= least
        print(f"{'pass' if good else 'FAIL'}  {level:9s} rate     {rate:g} MACs per cycle in the workload, at least {least}")
        failed += not good
    print(f"check_figures: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
