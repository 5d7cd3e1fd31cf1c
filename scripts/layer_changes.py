#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one design, and the layers of the wires that changed."""
import argparse
import re
import sys

via_layers = {}


def read_vias(text):
    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if not section:
        return
    for match in re.finditer(r'^\s*- (\S+)(.*?);', section.group(1), re.S | re.M):
        name, body = match.groups()
        layers = sorted(set(re.findall(r'\+ (?:RECT|POLYGON) (\S+)', body)))
        layers += re.findall(r'\+ LAYERS (\S+) (\S+) (\S+)', body)[0] if '+ LAYERS' in body else []
        via_layers[name] = layers


def net_wiring(path, section_name):
    text = open(path).read()
    read_vias(text)
    section = re.search(r'^%s \d+ ;(.*?)^END %s' % (section_name, section_name), text, re.S | re.M)
    if not section:
        sys.exit('layer_changes: no %s section in %s' % (section_name, path))
    nets = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', section.group(1), re.S | re.M):
        name, body = match.groups()
        wiring = body[body.find('+ ROUTED'):] if '+ ROUTED' in body else ''
        nets[name] = ' '.join(wiring.split())
    return nets


def shapes_of(wiring):
    """Wire segments by layer and vias by name, each with its points, so that two wirings compare shape by shape."""
    shapes = set()
    for segment in re.split(r'\+ ROUTED|\bNEW\b', wiring):
        tokens = segment.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                points.append(' '.join(tokens[index + 1:close]))
                index = close + 1
                continue
            if token in via_layers:
                shapes.add((token, points[-1] if points else ''))
            elif token not in ('RECT', 'MASK', 'TAPER', 'TAPERRULE', 'VIRTUAL', 'STYLE', 'SHAPE') and not re.match(r'^-?\d+$', token):
                shapes.add((token, points[-1] if points else ''))
            index += 1
        shapes.add((layer, '/'.join(points)))
    return shapes


def layer_of(shape):
    name = shape[0]
    if name in via_layers:
        cuts = [layer for layer in via_layers[name] if layer.startswith('V')]
        return cuts[0] if cuts else name
    return name


def wire_length(wiring):
    """Length of a net's wire segments, in DEF units, from consecutive points of each segment."""
    total = 0
    for segment in re.split(r'\+ ROUTED|\bNEW\b', wiring):
        segment = re.sub(r'RECT \([^()]*\)', '', segment)
        points = [point.split() for point in re.findall(r'\(([^()]*)\)', segment)]
        previous = None
        for point in points:
            if len(point) < 2:
                continue
            x = point[0] if point[0] != '*' else (previous[0] if previous else point[0])
            y = point[1] if point[1] != '*' else (previous[1] if previous else point[1])
            if previous is not None:
                total += abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))
            previous = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    args = parser.parse_args()
    changed_layers = {}
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', open(args.after).read(4096)).group(1))
    for section in ('NETS', 'SPECIALNETS'):
        before = net_wiring(args.before, section)
        after = net_wiring(args.after, section)
        for name in sorted(set(before) | set(after)):
            old = before.get(name, '')
            new = after.get(name, '')
            if old == new:
                continue
            layers = set(layer_of(shape) for shape in shapes_of(old) ^ shapes_of(new))
            print('%s %s: %.2f um after, %.2f um before, layers %s' % (
                section.lower(), name, wire_length(new) / units, wire_length(old) / units, ' '.join(sorted(layers))))
            for layer in layers:
                changed_layers[layer] = changed_layers.get(layer, 0) + 1
    print('layers changed: %s' % ' '.join('%s (%d nets)' % (layer, count) for layer, count in sorted(changed_layers.items())))


if __name__ == '__main__':
    main()
