"""Result pins of the ECO revision against the base's, from the two pin-order files.

usage: pin_order.py BASE_FILE ECO_FILE [--reference-edge EDGE] [--names BASE,ECO]

Each line of a pin-order file is EDGE POSITION PIN LAYER X_UM Y_UM, edges
counterclockwise from the lower-left corner. The result bus must stand on
the base's south edge and on the ECO revision's notch_wall, in the same
sequence, on M6 at x = 200 um between y = 190 and 380 um. Every other pin
must keep its edge, layer and place.

A seed revision made on the ECO revision is compared with the ECO revision
itself: the first file is then the ECO revision's (--reference-edge
notch_wall), and --names gives the two revisions' names for the messages.
"""
import argparse
import re
import sys

RESULT = re.compile(r"^out_(valid|adjacency\[\d+\]|length\[\d+\]|default|tag\[\d+\])$")
RESULT_COUNT = 146
WALL_X = 200.0
WALL_Y = (190.0, 380.0)
# A file may give a pin's centre or its point on the edge: the 0.3 um pin
# ends at the edge, so its centre stands 0.15 um inside.
WALL_TOLERANCE = 0.5


def read(path):
    pins = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: not six fields: {line.strip()}")
            edge, position, pin, layer, x, y = fields
            pins[pin] = (edge, int(position), layer, float(x), float(y))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Result pins of an ECO revision against its parent's")
    parser.add_argument("base_path")
    parser.add_argument("eco_path")
    parser.add_argument("--reference-edge", default="south")
    parser.add_argument("--names", default="base,ECO")
    options = parser.parse_args()
    base_path, eco_path = options.base_path, options.eco_path
    reference_edge = options.reference_edge
    base_name, eco_name = options.names.split(",")
    edge_words = "south-edge" if reference_edge == "south" else reference_edge
    failures = []
    try:
        base = read(base_path)
        eco = read(eco_path)
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL could not read the pin-order files: {error}")
        return 1

    def sequence(pins, edge):
        on_edge = sorted((entry[1], name) for name, entry in pins.items() if entry[0] == edge)
        return [name for _, name in on_edge if RESULT.match(name)]

    base_bus = sequence(base, reference_edge)
    eco_bus = sequence(eco, "notch_wall")
    stray = [name for name, entry in eco.items() if RESULT.match(name) and entry[0] != "notch_wall"]
    if len(base_bus) != RESULT_COUNT:
        failures.append(f"the {base_name} has {len(base_bus)} result pins on its {reference_edge} edge, not {RESULT_COUNT}")
    if stray:
        failures.append(f"{len(stray)} result pins off the notch_wall edge, first {stray[0]} on {eco[stray[0]][0]}")
    if eco_bus != base_bus:
        first = next((i for i, (a, b) in enumerate(zip(base_bus, eco_bus)) if a != b), min(len(base_bus), len(eco_bus)))
        failures.append(f"order differs at result pin {first + 1}: {base_name} {base_bus[first] if first < len(base_bus) else '-'}, "
                        f"{eco_name} {eco_bus[first] if first < len(eco_bus) else '-'}")
    for name in eco_bus:
        edge, _, layer, x, y = eco[name]
        if layer != "M6" or abs(x - WALL_X) > WALL_TOLERANCE or not WALL_Y[0] < y < WALL_Y[1]:
            failures.append(f"{name} on {layer} at ({x}, {y}) um, not on M6 at x = {WALL_X} um, y {WALL_Y[0]} to {WALL_Y[1]}")
            break

    # Where both revisions have the bus on the wall, its pins stay in place too
    if reference_edge == "notch_wall":
        shifted = [name for name in eco_bus if name in base and
                   (base[name][2] != eco[name][2] or abs(eco[name][3] - base[name][3]) > 0.001 or
                    abs(eco[name][4] - base[name][4]) > 0.001)]
        if shifted:
            failures.append(f"{len(shifted)} result pins not where the {base_name} has them, first {shifted[0]}")

    # Every other pin stays
    others = [name for name in base if not RESULT.match(name)]
    moved = [name for name in others if eco.get(name) is None or
             (eco[name][0], eco[name][2]) != (base[name][0], base[name][2]) or
             abs(eco[name][3] - base[name][3]) > 0.001 or abs(eco[name][4] - base[name][4]) > 0.001]
    added = [name for name in eco if name not in base]
    if moved:
        failures.append(f"{len(moved)} other pins moved or missing, first {moved[0]}")
    if added:
        failures.append(f"{len(added)} pins not in the {base_name}, first {added[0]}")

    for failure in failures:
        print(f"CHECK FAIL pin order: {failure}")
    if not failures:
        low = eco[eco_bus[0]][4]
        high = eco[eco_bus[-1]][4]
        print(f"CHECK PASS pin order: {len(eco_bus)} result pins on notch_wall (M6, x = {eco[eco_bus[0]][3]} um, "
              f"y {low} to {high} um) in the {base_name}'s {edge_words} order, {len(others)} other pins unchanged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
