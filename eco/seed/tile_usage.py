#!/usr/bin/env python3
"""Routing use of a routed DEF by square tiles, for the seed edit's placement.

usage: tile_usage.py DEF TILE_UM LAYER:PITCH_UM... > usage.txt

Each output line is "i j use": tile (i, j) covers [i*TILE, (i+1)*TILE) by
[j*TILE, (j+1)*TILE) in microns, and its use is the largest, over the given
layers, of the signal wire length that lies in the tile divided by the
tile's track length on that layer (TILE / pitch tracks, each TILE long).
Only tiles with some wire are written. Wire segments are cut at tile
edges; vias and patches are left out. The script stops on a routed line
that it cannot read (eco/seed/near_nets.py reads the lines).
"""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import near_nets  # noqa: E402


def cut(x0, x1, tile):
    """Lengths of [x0, x1] in each tile index."""
    pieces = {}
    start = x0
    while start < x1:
        index = int(start // tile)
        end = min(x1, (index + 1) * tile)
        pieces[index] = pieces.get(index, 0.0) + (end - start)
        start = end
    return pieces


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    path, tile = sys.argv[1], float(sys.argv[2])
    pitches = {}
    for item in sys.argv[3:]:
        layer, _, pitch = item.partition(":")
        pitches[layer] = float(pitch)
    length = collections.Counter()
    units = None
    in_nets = False
    statement = ""

    def add(text):
        if not text:
            return
        # Segments only: a piece's points joined in order
        match = re.match(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)$", text)
        layer = match.group(1)
        if layer not in pitches:
            near_nets.shapes_of(text, units)
            return
        points = []
        last = None
        for x, y in re.findall(near_nets.POINT, match.group(2)):
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            last = (px, py)
            points.append(last)
        near_nets.shapes_of(text, units)
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if ay == by:
                row = int(ay // tile)
                for column, part in cut(min(ax, bx), max(ax, bx), tile).items():
                    length[(layer, column, row)] += part
            elif ax == bx:
                column = int(ax // tile)
                for row, part in cut(min(ay, by), max(ay, by), tile).items():
                    length[(layer, column, row)] += part
            else:
                raise SystemExit(f"tile_usage: diagonal segment: {text}")

    with open(path) as handle:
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
            if text.startswith("- "):
                add(statement)
                statement = ""
                continue
            piece = re.match(r"(?:\+\s*)?((?:ROUTED|NEW)\s.*?)\s*;?\s*$", text)
            add(statement)
            statement = piece.group(1) if piece else ""
        add(statement)
    if units is None or not in_nets:
        sys.exit("tile_usage: no UNITS or NETS section")
    use = {}
    for (layer, column, row), value in length.items():
        capacity = (tile / pitches[layer]) * tile
        use[(column, row)] = max(use.get((column, row), 0.0), value / capacity)
    for (column, row), value in sorted(use.items()):
        print(f"{column} {row} {value:.3f}")


if __name__ == "__main__":
    main()
