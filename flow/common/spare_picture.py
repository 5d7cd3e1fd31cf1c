#!/usr/bin/env python3
"""Picture of a level's spare clusters: the core outline, macros in grey, registers as blue dots and each spare cell
in red, from a placed or final DEF."""
import argparse
import re
import subprocess
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels an um")
    parser.add_argument("--out", required=True, help="PNG")
    args = parser.parse_args()

    units = None
    die = None
    macros, registers, spares = [], [], []
    with open(args.layout) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, _ = match.groups()
            x, y = int(x) / units, int(y) / units
            if name.startswith("spare_"):
                spares.append((x, y))
            elif master in ("vfu_tile", "fakeram_256x128"):
                macros.append((master, x, y))
            elif master.startswith(("SDF", "DFF")):
                registers.append((x, y))
    if units is None or die is None or not spares:
        raise SystemExit("spare picture: no units, die area or spare cells in " + args.layout)

    sizes = {"vfu_tile": (105.084, 53.46), "fakeram_256x128": (16.72, 84.0)}
    width = die[2] / units * args.scale
    height = die[3] / units * args.scale

    def point(x, y):
        return x * args.scale, height - y * args.scale

    shapes = [f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    for master, x, y in macros:
        w, h = sizes[master]
        left, top = point(x, y + h)
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * args.scale:.1f}" height="{h * args.scale:.1f}" '
                      'fill="#d8d8d8" stroke="#808080"/>')
    for x, y in registers:
        cx, cy = point(x, y)
        shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="0.8" fill="#3060c0"/>')
    for x, y in spares:
        cx, cy = point(x, y)
        shapes.append(f'<rect x="{cx - 1.5:.1f}" y="{cy - 1.5:.1f}" width="3" height="3" fill="#e02020"/>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">' + "".join(shapes)
           + "</svg>\n")
    svg_path = Path(args.out).with_suffix(".svg")
    svg_path.write_text(svg)
    subprocess.run(["convert", str(svg_path), args.out], check=True)
    print(f"spare picture: {len(spares)} spare cells, {len(registers)} registers, {len(macros)} macros")


if __name__ == "__main__":
    main()
