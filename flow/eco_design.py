#!/usr/bin/env python3
"""Writes the design description of an eco: the patched copy's own, with its sources named from the project's root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    root = args.root.rstrip("/")

    def moved(name):
        path = f"{root}/{name}"
        if not Path(path).exists():
            raise SystemExit(f"eco design: {path} is missing")
        return path

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench.get(key, [])]
    design["model"] = moved(design["model"])

    # the bench runs from the project's root, where tests/cases/top holds the frozen release's cases
    cases = moved("tests/cases/top")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    text = json.dumps(design, indent=2) + "\n"
    if not args.out.exists() or args.out.read_text() != text:
        args.out.write_text(text)


if __name__ == "__main__":
    main()
