"""Stream lpm_top's final DEF to GDS with the kit's cell layouts merged in.

usage: backend_gds.py DEF GDS TOP [BLOCK_LEF...]

The partitions and the SRAM stay empty cells, placed by their LEFs, as the
fakeram macros do in the partitions' streams. Sign-off reads each
partition's own GDS, which the hand-off delivers beside this one.
"""
import os
import re
import sys

import klayout.db as db

def_file, gds_file, top = sys.argv[1:4]
block_lefs = [os.path.abspath(lef) for lef in sys.argv[4:]]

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

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in blocks:
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(gds_file)
print(f"[INFO] wrote {gds_file}, {sum(1 for _ in streamed.each_cell())} cells, blocks left empty: {' '.join(sorted(blocks))}")
