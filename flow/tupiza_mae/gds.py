# GDS of the top: its routed DEF, the cells' own layouts, and the routed slice's GDS in place of its abstract
#
# Run as: klayout -zz -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd slice=GDS
#         -rd empty=REGEXP -rd design=NAME -rd routed=DEF -rd out=GDS -r flow/tupiza_mae/gds.py
# The slice's GDS holds the kit's cells too, and vias of its own whose names can equal the
# top's. Its kit cells are emptied and mapped onto the top's by name, so their shapes come
# once; every other cell of it takes the prefix "mae_slice_" first, so that no via of one
# level takes the other's shapes.
import re
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(routed, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"gds: no cell {design} in the DEF")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
kit_cells = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
    layout.read(path)

# the slice
block = pya.Layout()
block.read(slice)
block_top = block.cell("mae_slice")
if block_top is None:
    raise SystemExit(f"gds: no cell mae_slice in {slice}")
for cell in block.each_cell():
    if cell.name in kit_cells:
        cell.clear()
    elif cell.cell_index() != block_top.cell_index() and not re.fullmatch(empty, cell.name):
        cell.name = "mae_slice_" + cell.name
target = layout.cell("mae_slice")
if target is None:
    raise SystemExit("gds: the DEF has no mae_slice")
target.clear()
mapping = pya.CellMapping()
mapping.from_names_full(layout, target.cell_index(), block, block_top.cell_index())
layers = pya.LayerMapping()
layers.create_full(layout, block)
target.copy_tree_shapes(block_top, mapping, layers)

missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("VIA") and not re.fullmatch(empty, child.name):
        missing.append(child.name)
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# the design alone, without the libraries' unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out)
print(f"gds: wrote {out}, {result.cell(design).dbbox()}")
