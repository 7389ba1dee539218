# GDS merge

import os
import sys

import pya

design = os.environ["FLOW_TOP"]
def_path = os.environ["FLOW_DEF"]
gds_path = os.environ["FLOW_GDS"]
cell_gds = os.environ["FLOW_CELL_GDS"].split()
lefs = [os.path.abspath(path) for path in os.environ["FLOW_LEFS"].split()]

# Read the DEF with the platform's layer map. The technology's own LEF path counts from the
# DEF's folder, so every LEF is named here with its full path.
technology = pya.Technology()
technology.load(os.environ["FLOW_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
print(f"gds: reading {def_path}")
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_path}")

# Empty the LEF views of the cells that the cell libraries draw
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()

# Merge the cell layouts in
for path in cell_gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Keep the design's tree alone
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != design)
if empty:
    print(f"gds: cells without layout, left as black boxes: {' '.join(empty)}")
final.write(gds_path)
print(f"gds: wrote {gds_path}, {sum(1 for _ in final.each_cell())} cells")
