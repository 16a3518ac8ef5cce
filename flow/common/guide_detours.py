#!/usr/bin/env python3
"""Nets whose global-route guides run furthest beyond their pins.

usage: guide_detours.py GUIDES PINS [COUNT]

GUIDES is a guide file (write_guides), PINS the pin centres that
flow/lpm_top/route_probe.tcl writes. A net's guide length is the sum of
the long sides of its guides above M1, its span the half-perimeter of its
pins; the difference also counts each layer change at a pin, so only a
large one marks a detour. Exits 1 on a line that it cannot read.
"""
import sys
from collections import defaultdict


def read_pins(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        name, tab, points = line.rstrip('\n').partition('\t')
        if not tab:
            sys.exit(f'{path}:{number}: no tab')
        if points:
            pins[name.replace('\\', '')] = [tuple(map(float, p.split())) for p in points.split(',')]
    return pins


def read_guides(path):
    guides = defaultdict(list)
    net = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields == ['(']:
            continue
        if fields == [')']:
            net = None
        elif len(fields) == 1 and net is None:
            net = fields[0].replace('\\', '')
        elif len(fields) == 5 and net is not None:
            x0, y0, x1, y1 = (int(v) / 1000.0 for v in fields[:4])
            guides[net].append((x0, y0, x1, y1, fields[4]))
        else:
            sys.exit(f'{path}:{number}: cannot read {line.strip()!r}')
    return guides


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    pins = read_pins(sys.argv[2])
    guides = read_guides(sys.argv[1])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 20
    rows = []
    for net, boxes in guides.items():
        points = pins.get(net)
        if not points or len(points) < 2:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        length = sum(max(x1 - x0, y1 - y0) for x0, y0, x1, y1, layer in boxes if layer != 'M1')
        pin_box = (min(xs), min(ys), max(xs), max(ys))
        guide_box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                     max(b[2] for b in boxes), max(b[3] for b in boxes))
        rows.append((length - span, length, span, net, pin_box, guide_box))
    if not rows:
        sys.exit('guide_detours: no net with guides and pins')
    rows.sort(reverse=True)
    print(f'nets {len(rows)}, guide length {sum(r[1] for r in rows):.0f} um, '
          f'pin spans {sum(r[2] for r in rows):.0f} um, '
          f'excess {sum(r[0] for r in rows if r[0] > 0):.0f} um')
    print(f'{"excess":>8} {"guide":>8} {"span":>8}  net, pin box, guide box (um)')
    for excess, length, span, net, pin_box, guide_box in rows[:count]:
        print(f'{excess:8.1f} {length:8.1f} {span:8.1f}  {net}  '
              f'({pin_box[0]:.0f}, {pin_box[1]:.0f}, {pin_box[2]:.0f}, {pin_box[3]:.0f})  '
              f'({guide_box[0]:.0f}, {guide_box[1]:.0f}, {guide_box[2]:.0f}, {guide_box[3]:.0f})')


if __name__ == '__main__':
    main()
