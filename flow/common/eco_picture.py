#!/usr/bin/env python3
"""Picture of an eco's changed area: cells from the final DEF in grey, the added ones red in red frames, the removed
ones in dashed black frames at their places in the start DEF, and the wires of the rerouted nets coloured by layer (M2 red, M3 green, M4
purple, M5 orange), drawn as SVG and converted to PNG without text."""

import argparse
import fnmatch
import re
import subprocess
from pathlib import Path

LAYER_COLOURS = {"M1": "#1f77b4", "M2": "#d62728", "M3": "#2ca02c", "M4": "#9467bd", "M5": "#ff7f0e",
                 "M6": "#17becf", "M7": "#8c564b"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def frame(x, y, half, colour, dashed):
    """A square frame around a point, as lines: the converter draws lines but not outlined shapes."""
    corners = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]
    lines = []
    for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]):
        pieces = 6 if dashed else 1
        for piece in range(pieces):
            if dashed and piece % 2:
                continue
            a = piece / pieces
            b = (piece + 1) / pieces
            lines.append(f'<line x1="{x1 + (x2 - x1) * a:.1f}" y1="{y1 + (y2 - y1) * a:.1f}" '
                         f'x2="{x1 + (x2 - x1) * b:.1f}" y2="{y1 + (y2 - y1) * b:.1f}" stroke="{colour}" stroke-width="4"/>')
    return lines


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path, window, units):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            x = int(x) / units
            y = int(y) / units
            if window[0] - 2 <= x <= window[2] and window[1] - 2 <= y <= window[3]:
                cells[name] = (master, x, y)
    return cells


def read_wires(path, nets, units):
    """Segments (layer, x1, y1, x2, y2) and vias (x, y) of the named nets."""
    segments = []
    vias = []
    current = None
    inside = False
    text_of = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1] if stripped.split()[1] in nets else None
            if current:
                text_of.append(stripped)
            if stripped.endswith(";"):
                current = None
    routed = []
    for statement in " ".join(text_of).split(";"):
        if "+ ROUTED" in statement:
            routed += statement[statement.index("+ ROUTED"):].replace("NEW", "\n+ ROUTED").split("\n")
    for statement in routed:
        match = re.search(r"ROUTED\s+(\S+)(.*)", statement)
        if not match:
            continue
        layer = match.group(1)
        points = []
        for x, y, rest in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)(?=\s*(\S*))", match.group(2)):
            px = points[-1][0] if x == "*" else int(x) / units
            py = points[-1][1] if y == "*" else int(y) / units
            points.append((px, py))
            if rest and rest not in ("(", "+", ";") and not rest.startswith("("):
                vias.append((px, py))
        for first, second in zip(points, points[1:]):
            segments.append((layer, *first, *second))
    return segments, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--changes", required=True, help="the eco's change list")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=6.0)
    parser.add_argument("--out", required=True, help="PNG")
    parser.add_argument("--highlight", help="cells that changed their connections only, by name in the first column")
    parser.add_argument("--group", default="*", help="the highlighted cells that set the window, as a name pattern")
    args = parser.parse_args()

    added, removed, rerouted = [], [], []
    for line in Path(args.changes).read_text().splitlines():
        words = line.split()
        if words and words[0] == "added":
            added.append(words[1])
        elif words and words[0] == "removed":
            removed.append(words[1])
        elif words and words[0] == "rerouted":
            rerouted.append(words[1])
    if args.highlight:
        names = [line.split()[0] for line in Path(args.highlight).read_text().splitlines() if line.strip()]
        added += [name for name in names if fnmatch.fnmatch(name, args.group)]
        if not added:
            raise SystemExit("eco picture: no highlighted cell matches " + args.group)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.final).read_text(errors="ignore")[:5000]).group(1))
    sizes = read_sizes(args.lef)

    new_places = read_components_named(args.final, added, units)
    old_places = read_components_named(args.start_def, removed, units)
    if len(new_places) != len(added) or len(old_places) != len(removed):
        raise SystemExit("eco picture: a changed cell is missing from its DEF")
    points = [(x, y) for _, x, y in list(new_places.values()) + list(old_places.values())]
    window = (min(x for x, _ in points) - args.margin, min(y for _, y in points) - args.margin,
              max(x for x, _ in points) + args.margin + 2, max(y for _, y in points) + args.margin + 2)
    cells = read_components(args.final, window, units)
    segments, vias = read_wires(args.final, set(rerouted), units)

    scale = 40.0
    width = (window[2] - window[0]) * scale
    height = (window[3] - window[1]) * scale

    def sx(x):
        return (x - window[0]) * scale

    def sy(y):
        return height - (y - window[1]) * scale

    shapes = [f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white"/>']
    for name, (master, x, y) in sorted(cells.items()):
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        w, h = sizes.get(master, (0.2, 0.27))
        if name in added:
            continue
        fill = "#d0d0d0"
        shapes.append(f'<rect x="{sx(x):.1f}" y="{sy(y + h):.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                      f'fill="{fill}" stroke="#707070" stroke-width="1"/>')
    for layer, x1, y1, x2, y2 in segments:
        colour = LAYER_COLOURS.get(layer, "black")
        shapes.append(f'<line x1="{sx(x1):.1f}" y1="{sy(y1):.1f}" x2="{sx(x2):.1f}" y2="{sy(y2):.1f}" '
                      f'stroke="{colour}" stroke-width="4" stroke-opacity="0.85"/>')
    for x, y in vias:
        shapes.append(f'<rect x="{sx(x) - 2:.1f}" y="{sy(y) - 2:.1f}" width="4" height="4" fill="black"/>')
    for name, (master, x, y) in old_places.items():
        w, h = sizes.get(master, (0.2, 0.27))
        shapes += frame(sx(x + w / 2), sy(y + h / 2), 30, "black", dashed=True)
    for name in added:
        master, x, y = new_places[name]
        w, h = sizes.get(master, (0.2, 0.27))
        shapes.append(f'<rect x="{sx(x):.1f}" y="{sy(y + h):.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                      f'fill="#e8463c" fill-opacity="0.8" stroke="#a00000" stroke-width="3"/>')
        shapes += frame(sx(x + w / 2), sy(y + h / 2), 30, "#e8463c", dashed=False)
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">' + "".join(shapes)
           + "</svg>\n")
    svg_path = Path(args.out).with_suffix(".svg")
    svg_path.write_text(svg)
    subprocess.run(["convert", str(svg_path), args.out], check=True)
    print(f"eco picture: window {window[0]:.1f} {window[1]:.1f} {window[2]:.1f} {window[3]:.1f} um, "
          f"{len(cells)} cells, {len(segments)} wire segments of {len(rerouted)} nets")


def read_components_named(path, names, units):
    wanted = set(names)
    found = {}
    with open(path) as handle:
        for line in handle:
            match = COMPONENT.match(line)
            if match and match.group(1) in wanted:
                found[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return found


if __name__ == "__main__":
    main()
