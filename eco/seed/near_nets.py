#!/usr/bin/env python3
"""Nets of a DEF whose routed wires meet given boxes on given layers.

usage: near_nets.py DEF BOXES LAYERS... > names

BOXES holds one box a line: a name, then x0 y0 x1 y1 in microns. A wire
segment counts as its centre line widened by HALF_WIDTH on each side and
at each end, a via as a square of VIA_HALF about its point on both of its
layers, a patch (RECT) as its rectangle. The script stops on a routed line
that it cannot read, so that no wire is silently left out.
"""
import re
import sys

HALF_WIDTH = 0.009
VIA_HALF = 0.036

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"near_nets: bad box line: {line.strip()}")
            boxes.append(tuple(float(value) for value in fields[1:]))
    if not boxes:
        sys.exit("near_nets: no boxes")
    return boxes


def via_layers(name, layer):
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return [f"M{match.group(1)}", f"M{match.group(2)}"]
    # A generated via name (for example one of the power grid's) gives no
    # layers; its bottom layer is the one written
    return [layer]


def shapes_of(statement, units):
    """Shapes (layer, x0, y0, x1, y1) in microns of one ROUTED/NEW piece."""
    match = re.match(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+(.*)$", statement.strip())
    if not match:
        raise ValueError(statement)
    layer, rest = match.group(1), match.group(2)
    rest = re.sub(r"\bMASK\s+\d+\s*", "", rest)
    rest = re.sub(r"\bTAPER\S*\s*", "", rest)
    points = []
    last = None
    shapes = []
    position = 0
    rest = rest.strip()
    while position < len(rest):
        piece = rest[position:]
        point = re.match(POINT + r"\s*", piece)
        if point:
            x = last[0] if point.group(1) == "*" else int(point.group(1)) / units
            y = last[1] if point.group(2) == "*" else int(point.group(2)) / units
            last = (x, y)
            points.append(last)
            position += point.end()
            continue
        rect = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*", piece)
        if rect and last is not None:
            dx0, dy0, dx1, dy1 = (int(value) / units for value in rect.groups())
            shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            position += rect.end()
            continue
        via = re.match(r"(\S+)\s*", piece)
        if via and last is not None and not via.group(1).startswith("("):
            for via_layer in via_layers(via.group(1), layer):
                shapes.append((via_layer, last[0] - VIA_HALF, last[1] - VIA_HALF,
                               last[0] + VIA_HALF, last[1] + VIA_HALF))
            position += via.end()
            continue
        raise ValueError(statement)
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        shapes.append((layer, min(x0, x1) - HALF_WIDTH, min(y0, y1) - HALF_WIDTH,
                       max(x0, x1) + HALF_WIDTH, max(y0, y1) + HALF_WIDTH))
    if len(points) == 1 and not shapes:
        raise ValueError(statement)
    return shapes


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, box_path, layers = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    boxes = read_boxes(box_path)
    units = None
    in_nets = False
    name = None
    statement = ""
    found = set()

    def finish(text):
        if not text.strip() or name in found:
            return
        for layer, x0, y0, x1, y1 in shapes_of(text, units):
            if layer not in layers:
                continue
            for bx0, by0, bx1, by1 in boxes:
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    found.add(name)
                    return

    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                in_nets = re.match(r"^NETS \d+ ;", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            start = re.match(r"- (\S+)", text)
            if start:
                finish(statement)
                statement = ""
                name = start.group(1)
                continue
            # A routed piece starts with ROUTED or NEW and may follow a "+"
            piece = re.match(r"(?:\+\s*)?((?:ROUTED|NEW|FIXED|COVER)\s.*?)\s*;?\s*$", text)
            if piece:
                finish(statement)
                statement = piece.group(1)
            elif text.startswith("+") or text.startswith("(") or text == ";":
                finish(statement)
                statement = ""
            elif text:
                raise SystemExit(f"near_nets: line not read in net {name}: {text}")
        finish(statement)
    if units is None or not in_nets:
        sys.exit("near_nets: no UNITS or NETS section")
    for net in sorted(found):
        print(net)


if __name__ == "__main__":
    main()
