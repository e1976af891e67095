#!/usr/bin/env python3
"""Pin access of a partition's abstract LEF (written by flow/common/abstract.tcl).

Fails when an obstruction on a pin's own layer overlaps the pin or stands
closer to it than the layer's minimum spacing (SPACING in the technology
LEF), since the top's router then reaches the pin only through the
obstruction. Prints the count of pins checked and of pins within the
layer's wide spacing (the spacing table's last value) of an obstruction,
which the router may still refuse.

usage: check_abstract.py ABSTRACT.lef TECH.lef
"""
import re
import sys


def layer_rules(tech):
    rules = {}
    for name, body in re.findall(r'^LAYER (\S+)\s*\n(.*?)^END \1', tech, re.S | re.M):
        if not re.search(r'TYPE\s+ROUTING', body):
            continue
        spacing = re.search(r'^\s*SPACING\s+([\d.]+)\s*;', body, re.M)
        table = re.search(r'SPACINGTABLE(.*?);', body, re.S)
        wide = float(table.group(1).split()[-1]) if table else None
        if spacing is not None:
            minimum = float(spacing.group(1))
        elif table:
            # the first row's first value: WIDTH 0.0 and the shortest run
            row = re.search(r'WIDTH\s+0(?:\.0*)?\s+([\d.]+)', table.group(1))
            if row is None:
                sys.exit('check_abstract: unparsed spacing table of layer %s' % name)
            minimum = float(row.group(1))
        else:
            continue
        rules[name] = (minimum, wide if wide is not None else minimum)
    return rules


def rects(text):
    """(layer, x0, y0, x1, y1) of each RECT in a PORT or OBS body"""
    out = []
    layer = None
    for line in text.splitlines():
        match = re.match(r'\s*LAYER\s+(\S+)\s*;', line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r'\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;', line)
        if match:
            if layer is None:
                sys.exit('check_abstract: RECT before LAYER: %s' % line.strip())
            out.append((layer,) + tuple(float(v) for v in match.groups()))
        elif re.match(r'\s*(POLYGON|VIA)\b', line):
            sys.exit('check_abstract: unparsed shape: %s' % line.strip())
    return out


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
    return -1.0 if overlap else (dx * dx + dy * dy) ** 0.5


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lef = open(sys.argv[1]).read()
    rules = layer_rules(open(sys.argv[2]).read())
    obs_match = re.search(r'^\s*OBS\s*$(.*?)^\s*END\s*$', lef, re.S | re.M)
    if not obs_match:
        sys.exit('check_abstract: no OBS section in %s' % sys.argv[1])
    obstructions = {}
    for layer, *box in rects(obs_match.group(1)):
        obstructions.setdefault(layer, []).append(box)
    pins = re.findall(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', lef, re.S | re.M)
    if not pins:
        sys.exit('check_abstract: no PIN read from %s' % sys.argv[1])
    checked = 0
    blocked = []
    near = 0
    for name, body in pins:
        if re.search(r'USE\s+(POWER|GROUND)', body):
            continue
        shapes = rects(body)
        if not shapes:
            sys.exit('check_abstract: pin %s has no RECT' % name)
        for layer, *box in shapes:
            if layer not in rules:
                sys.exit('check_abstract: pin %s on layer %s with no routing rules' % (name, layer))
            minimum, wide = rules[layer]
            closest = min((gap(box, o) for o in obstructions.get(layer, [])), default=float('inf'))
            checked += 1
            if closest < minimum - 1e-6:
                blocked.append((name, layer, closest))
            elif closest < wide - 1e-6:
                near += 1
    for name, layer, closest in blocked[:20]:
        print('blocked %s %s: obstruction %s' % (name, layer, 'over the pin' if closest < 0 else '%.3f um away' % closest))
    print('check_abstract %s: %d pin shapes, %d blocked, %d within the wide spacing of an obstruction'
          % (sys.argv[1], checked, len(blocked), near))
    sys.exit(1 if blocked else 0)


main()
