"""Stream lpm_top's final DEF to GDS with the kit's cell layouts merged in.

usage: backend_gds.py DEF GDS TOP [--merge BLOCK_GDS]... [BLOCK_LEF...]

Each block named by a LEF here is placed as a cell of its own. A block
given by --merge gets its layout from its own final GDS, cell for cell, so
that the stream holds each partition as drawn in its library; the SRAM,
which has no layout in the kit, stays an empty cell, as the fakeram
macros do in the partitions' streams. A subcell that the block shares by
name with the top (the kit's cells and the router's vias) must be drawn
the same in both, or the stream fails.
"""
import os
import re
import sys

import klayout.db as db

def_file, gds_file, top = sys.argv[1:4]
merge_gds = []
block_lefs = []
args = sys.argv[4:]
while args:
    arg = args.pop(0)
    if arg == "--merge":
        merge_gds.append(os.path.abspath(args.pop(0)))
    else:
        block_lefs.append(os.path.abspath(arg))

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("L", "R", "SL")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lefs += block_lefs
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

# Blocks named by the LEFs given here have no layout in this stream.
blocks = set()
for lef in block_lefs:
    with open(lef) as text:
        blocks.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF are cleared and filled from the kit's GDS. Vias that
# the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

# Only the design's tree goes to the stream
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))


def cell_signature(layout, cell):
    """Shapes of a cell by layer and its instances, for a same-name check"""
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    return shapes


def same_drawing(layout_a, cell_a, layout_b, cell_b):
    a = cell_signature(layout_a, cell_a)
    b = cell_signature(layout_b, cell_b)
    if sorted(a) != sorted(b):
        return False
    return all((a[name] ^ b[name]).is_empty() for name in a)


def stream_layer(info):
    """The stream's layer of the same number and datatype, named or not"""
    for index in streamed.layer_indexes():
        own = streamed.get_info(index)
        if (own.layer, own.datatype) == (info.layer, info.datatype):
            return index
    return streamed.layer(db.LayerInfo(info.layer, info.datatype))


def import_cell(source, source_cell, copied, block):
    """Copy source_cell and its tree into the stream; return its index there"""
    name = source_cell.name
    if name in copied:
        return copied[name]
    existing = streamed.cell(name)
    if existing is not None and not existing.is_empty():
        if same_drawing(streamed, existing, source, source_cell):
            copied[name] = existing.cell_index()
            return copied[name]
        # The router names its vias by their cuts alone, so a block's via
        # may share a name with a different one of the top: the block's
        # copy is renamed after the block, and drawn as in the block.
        if name.startswith("VIA_"):
            renamed = f"{block}_{name}"
            print(f"[INFO] {block}: subcell {name} differs from the top's, streamed as {renamed}")
            existing = streamed.cell(renamed)
            if existing is not None:
                print(f"[ERROR] cell {renamed} already in the stream")
                sys.exit(1)
            existing = streamed.create_cell(renamed)
        else:
            print(f"[ERROR] cell {name} is drawn differently in the top and in block {block}")
            sys.exit(1)
    target = existing if existing is not None else streamed.create_cell(name)
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target.shapes(stream_layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = import_cell(source, source.cell(instance.cell_index), copied, block)
        array = instance.cell_inst.dup()
        array.cell_index = child
        target.insert(array)
    if source_cell.is_empty():
        drawn_empty.add(name)
    copied[name] = target.cell_index()
    return copied[name]


# Cells that a merged block holds empty, as its own stream does (its SRAMs)
drawn_empty = set()
for path in merge_gds:
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - streamed.dbu) > 1e-12:
        print(f"[ERROR] {path}: database unit {source.dbu} differs from {streamed.dbu}")
        sys.exit(1)
    tops = source.top_cells()
    if len(tops) != 1 or tops[0].name not in blocks:
        print(f"[ERROR] {path}: top cell is not one of the blocks {sorted(blocks)}")
        sys.exit(1)
    placed = streamed.cell(tops[0].name)
    if placed is None or not placed.is_empty():
        print(f"[ERROR] {path}: {tops[0].name} is not an empty placed cell of the top")
        sys.exit(1)
    import_cell(source, tops[0], {}, tops[0].name)
    print(f"[INFO] merged {tops[0].name} from {path}")
    blocks.discard(tops[0].name)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in blocks and cell.name not in drawn_empty:
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(gds_file)
print(f"[INFO] wrote {gds_file}, {sum(1 for _ in streamed.each_cell())} cells, blocks left empty: {' '.join(sorted(blocks))}")
