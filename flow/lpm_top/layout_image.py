"""Picture of the routed lpm_top for runs/: the L-shaped die, the partitions and the result bus.

usage: layout_image.py [--eco] [--new-cells START_DEF] DEF PNG WIDTH LEF...
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--eco", action="store_true", help="mark the moved result pins and the ECO repeaters")
parser.add_argument("--new-cells", metavar="START_DEF",
                    help="mark the cells that the DEF has and START_DEF lacks, fillers left out")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("width", type=int)
parser.add_argument("lef_files", nargs="+")
args = parser.parse_args()

bus_port = re.compile(r"out_(valid|adjacency|length|default|tag)")
partition_masters = ("lpm_bank", "lpm_result")
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# DEF text: die, rows, ECO repeaters, net connections
# KLayout keeps the routed shapes but not which cell pins a net joins, so
# the connections come from the DEF itself.
die_points = []
rows = []
repeaters = []
port_nets = {}
net_drivers = {}
net_loads = {}
cell_inputs = {}
section = None
net = None
with open(args.def_file, errors="replace") as text:
    for line in text:
        if not line.startswith(" "):
            word = line.split(" ", 1)[0].strip()
            if word == "DIEAREA":
                die_points = [(int(x), int(y)) for x, y in point.findall(line)]
            elif word == "ROW":
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[9]),
                             int(fields[11]), int(fields[12])))
            elif word in ("COMPONENTS", "NETS", "END"):
                section = word
                net = None
            continue
        if section == "COMPONENTS":
            if line.startswith("    - eco_repeater_"):
                fields = line.split()
                x, y = point.findall(line)[0]
                repeaters.append((fields[1], fields[2], int(x), int(y)))
        elif section == "NETS":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                body = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
            elif net is not None and stripped.startswith("("):
                body = stripped
            else:
                net = None
                continue
            for name, pin in connection.findall(body.split("+", 1)[0]):
                if name == "PIN":
                    port_nets[pin] = net
                elif pin == "Y":
                    net_drivers[net] = name
                else:
                    net_loads[net] = net_loads.get(net, 0) + 1
                    cell_inputs.setdefault(name, []).append((pin, net))
            if "+" in body or ";" in body:
                net = None

# Cells new against the start, for a seed revision
component = re.compile(r"^    - (\S+) (\S+)")


def components(path):
    found = {}
    inside = False
    with open(path, errors="replace") as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    found[match.group(1)] = (match.group(2), line)
    return found


new_cells = []
if args.new_cells:
    before = components(args.new_cells)
    after = components(args.def_file)
    if not before or not after:
        sys.exit("layout_image: no COMPONENTS in the start DEF or the DEF")
    for name, (master, line) in sorted(after.items()):
        if name in before or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        placed = point.findall(line)
        if not placed:
            sys.exit(f"layout_image: new cell {name} has no placement in the DEF")
        new_cells.append((name, master, int(placed[0][0]), int(placed[0][1])))
    if not new_cells:
        sys.exit("layout_image: the DEF has no cell that the start DEF lacks")

if not die_points or not rows:
    sys.exit(f"layout_image: no DIEAREA or no ROW in {args.def_file}")

# Result bus nets
# Each port net is followed back through the single-input cells (buffers,
# repeaters, the output inverter) that drive it alone, so the whole run
# from the output stage to the pin is drawn.
bus_ports = sorted(port for port in port_nets if bus_port.match(port))
if not bus_ports:
    sys.exit("layout_image: no result ports (out_valid, out_adjacency, out_length, out_default, out_tag) in the DEF")
bus_nets = set()
for port in bus_ports:
    net = port_nets[port]
    while net not in bus_nets:
        bus_nets.add(net)
        inputs = cell_inputs.get(net_drivers.get(net), [])
        if len(inputs) != 1 or inputs[0][0] != "A" or net_loads.get(inputs[0][1]) != 1:
            break
        net = inputs[0][1]
print(f"layout_image: {len(bus_ports)} result ports, {len(bus_nets)} bus nets")

# Die and notch
# A rectangular DIEAREA leaves the notch to the rows: the rows that reach
# the east edge stop at the notch's floor, and the rows above stop at its
# wall.
die_box = db.Box(*die_points[0], *die_points[1]) if len(die_points) == 2 else \
    db.Polygon([db.Point(x, y) for x, y in die_points]).bbox()
row_height = min(b - a for a, b in zip(sorted({row[1] for row in rows}), sorted({row[1] for row in rows})[1:]))
row_boxes = [db.Box(x, y, x + count * step, y + row_height) for x, y, count, _, step, _ in rows]
if len(die_points) > 2:
    die = db.Region(db.Polygon([db.Point(x, y) for x, y in die_points]))
    notch = db.Region(die_box) - die
else:
    tolerance = 1000
    east_rows = [box for box in row_boxes if box.right >= die_box.right - tolerance]
    notch_y = max((box.top for box in east_rows), default=die_box.top)
    upper_rows = [box for box in row_boxes if box.bottom >= notch_y]
    notch_x = max(box.right for box in upper_rows) if upper_rows else die_box.right
    notch = db.Region()
    if notch_x < die_box.right - tolerance and notch_y < die_box.top - tolerance:
        notch = db.Region(db.Box(notch_x, notch_y, die_box.right, die_box.top))
    die = db.Region(die_box) - notch
if notch.is_empty():
    print("layout_image: no notch found, the die is drawn as a rectangle")
else:
    print(f"layout_image: notch {notch.bbox().to_dtype(0.001)} um")

# Routed layout
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef_files
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_labels = False
config.produce_fills = False
config.net_property_name = "net"
config.pin_property_name = "pin"
config.instance_property_name = "instance"
routed = db.Layout()
routed.read(args.def_file, options)
top = routed.top_cell()
dbu = routed.dbu

# Picture layers
# Layers draw in the order of the view's list, each over the ones before it.
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("lpm_top_picture")
styles = []


def layer(name, fill, frame=None, pattern=0, width=1):
    index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles.append((len(styles) + 1, name, fill, frame if frame is not None else fill, pattern, width))
    return canvas.shapes(index)


die_fill = layer("die", 0xfbfbf8)
notch_fill = layer("notch", 0xb0b0b0, 0xb0b0b0, 9)
partition_fill = layer("partitions", 0xdde6f2)
wires = {}
faint = {"M1": 0xd8d8d8, "M2": 0xbfd0ee, "M3": 0xbfe3c8, "M4": 0xf0d8b0, "M5": 0xecc4d8,
         "M6": 0xd4c8f0, "M7": 0xb8e0e0, "M8": 0xd8d8c0, "M9": 0xd8d8c0}
for metal, color in faint.items():
    wires[metal] = layer(metal, color)
partition_frame = layer("partition outlines", 0x3a5f8f, 0x3a5f8f, 1, 2)
macro_frame = layer("macros", 0xe8e0d0, 0x705030, 0, 2)
label_back = layer("label backs", 0xdde6f2)
die_outline = layer("die outline", 0x202020, 0x202020, 1, 2)
labels = layer("labels", 0x1a2a40)
notch_label = layer("notch label", 0x808080)
bus = layer("result bus", 0xe01010, 0xe01010, 0, 2)
port_marks = layer("ports", 0x808080, 0x404040)
bus_port_marks = layer("result ports", 0xe01010, 0x700000, 0, 1)
wall_pins = layer("moved result pins", 0x0050d0, 0x002060, 0, 1)
repeater_marks = layer("ECO repeaters", 0x00b050, 0x003010, 0, 2)
new_marks = layer("new cells", 0xff8c00, 0x603000, 0, 2)
title = layer("title", 0x101010)

die_fill.insert(die)
die_outline.insert(die)
notch_fill.insert(notch)

# Net wires, the bus in red
net_of = {}
bus_shapes = 0
for index in routed.layer_indexes():
    info = routed.get_info(index)
    if info.name not in wires or info.datatype != 0:
        continue
    for shape in top.shapes(index).each():
        if not shape.prop_id:
            continue
        if shape.prop_id not in net_of:
            net_of[shape.prop_id] = dict(routed.properties(shape.prop_id)).get("net")
        if net_of[shape.prop_id] in bus_nets:
            bus.insert(shape.polygon)
            bus_shapes += 1
        else:
            wires[info.name].insert(shape.polygon)
print(f"layout_image: {bus_shapes} wire shapes on the result bus")
if bus_shapes == 0:
    sys.exit("layout_image: the result bus nets have no routed wires in the DEF")


# Text as polygons, so that it scales with the picture
font = db.TextGenerator.default_generator()


def write(shapes, text, x, y, height, centered=True, back=None):
    glyphs = font.text(text, dbu, height * dbu / font.dheight())
    box = glyphs.bbox()
    shift = db.Vector(x - (box.center().x if centered else box.left), y - box.center().y)
    glyphs.move(shift)
    if back is not None:
        back.insert(glyphs.bbox().enlarged(height // 4, height // 4))
    shapes.insert(glyphs)
    return glyphs.bbox()


# Partitions and macros
um = round(1 / dbu)
for cell in routed.each_cell():
    macro = cell.name.startswith("fakeram")
    if cell.name not in partition_masters and not macro:
        continue
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        name = dict(routed.properties(instance.prop_id)).get("instance", cell.name) if instance.prop_id else cell.name
        box = instance.bbox()
        if macro:
            macro_frame.insert(box)
            write(labels, cell.name, box.left, box.bottom - 3 * um, 5 * um // 2, False)
            continue
        partition_fill.insert(box)
        partition_frame.insert(box)
        size = min(10 * um, box.width() // 7)
        write(labels, name, box.center().x, box.center().y + size // 2, size, back=label_back)
        write(labels, cell.name, box.center().x, box.center().y - size, size * 6 // 10, back=label_back)
if not notch.is_empty():
    write(notch_label, "notch", notch.bbox().center().x, notch.bbox().center().y, 12 * um)

# Ports
# Every port gets a small square on its pin; with --eco the result pins on
# the notch wall are drawn as ticks into the notch.
wall_x = notch.bbox().left if not notch.is_empty() else None
ports = {}
for index in routed.layer_indexes():
    if not routed.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        if shape.prop_id:
            name = dict(routed.properties(shape.prop_id)).get("pin")
            ports.setdefault(name, shape.bbox())
wall_count = 0
for name, box in ports.items():
    center = box.center()
    on_wall = wall_x is not None and abs(center.x - wall_x) <= 1 * um and center.y >= notch.bbox().bottom - um
    if args.eco and on_wall and bus_port.match(name or ""):
        wall_pins.insert(db.Box(wall_x - um, center.y - 250, wall_x + 6 * um, center.y + 250))
        wall_count += 1
        continue
    mark = db.Box(center, center).enlarged(900, 900)
    (bus_port_marks if bus_port.match(name or "") else port_marks).insert(mark)
print(f"layout_image: {len(ports)} ports")
if args.eco:
    print(f"layout_image: {wall_count} result pins on the notch wall")

# ECO repeaters as diamonds
if args.eco:
    for name, master, x, y in repeaters:
        cell = routed.cell(master)
        center = db.Point(x, y) + (cell.bbox().p2 - cell.bbox().p1) / 2 if cell else db.Point(x, y)
        size = 3 * um
        repeater_marks.insert(db.Polygon([center + db.Vector(dx, dy) for dx, dy in
                                          ((0, -size), (size, 0), (0, size), (-size, 0))]))
    if repeaters:
        print(f"layout_image: {len(repeaters)} ECO repeaters: {', '.join(name for name, *_ in repeaters)}")
    else:
        print("layout_image: no eco_repeater_* instances in the DEF, none marked")

# New cells as diamonds
for name, master, x, y in new_cells:
    cell = routed.cell(master)
    center = db.Point(x, y) + (cell.bbox().p2 - cell.bbox().p1) / 2 if cell else db.Point(x, y)
    size = 2 * um
    new_marks.insert(db.Polygon([center + db.Vector(dx, dy) for dx, dy in
                                 ((0, -size), (size, 0), (0, size), (-size, 0))]))
if new_cells:
    print(f"layout_image: {len(new_cells)} new cells marked")

# Title and legend above the die
line_height = 7 * um
title_y = die_box.top + 4 * um + line_height * 2
revision = "ECO revision" if args.eco else "routed"
if new_cells:
    revision += " with the member seed"
write(title, f"lpm_top, {revision}: {args.def_file.rsplit('/', 1)[-1]}", die_box.left, title_y, line_height, False)
legend = [(bus, "result bus"), (partition_fill, "partitions"), (macro_frame, "SRAM macro")]
if args.eco:
    legend += [(wall_pins, "moved result pins"),
               (repeater_marks, "ECO repeaters" if repeaters else "ECO repeaters (none in this DEF)")]
if new_cells:
    legend.append((new_marks, f"cells added by the seed ECO ({len(new_cells)})"))
x = die_box.left
y = title_y - line_height * 3 // 2
for shapes, text in legend:
    swatch = db.Box(x, y - line_height * 4 // 10, x + line_height, y + line_height * 4 // 10)
    shapes.insert(swatch)
    if shapes is partition_fill:
        partition_frame.insert(swatch)
    box = write(title, text, x + line_height * 3 // 2, y, line_height * 7 // 10, False)
    x = box.right + line_height * 2

# View
routed._destroy()
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()
for number, name, fill, frame, pattern, width in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    props.transparent = False
    view.insert_layer(view.end_layers(), props)

area = die_box.enlarged(3 * um, 3 * um)
area.top = title_y + line_height
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.png, args.width, height, 1, 1, 1, area.to_dtype(dbu), False)
print(f"layout_image: {args.png} written, {args.width} x {height} px")
