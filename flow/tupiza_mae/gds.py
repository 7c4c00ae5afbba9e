# GDS of the top: its routed DEF, the cells' own layouts, and the routed slice's GDS in place of its abstract
#
# Run as: klayout -zz -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd slice=GDS
#         -rd empty=REGEXP -rd design=NAME -rd routed=DEF -rd out=GDS -r flow/tupiza_mae/gds.py
# The slice's cells keep their names and contents as in the slice's own GDS, so that the
# slice in the top is drawn exactly as the slice signed off at its own level. The top's own
# vias take the prefix "tupiza_mae_" where the slice's GDS has a cell of the same name, so
# that neither level's vias take the other's shapes. Kit cells that both levels use come
# once, from the slice's GDS, which holds the kit's own layouts of them.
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
if layout.cell("mae_slice") is None:
    raise SystemExit("gds: the DEF has no mae_slice")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# the slice's cell names, and the kit's
block = pya.Layout()
block.read(slice)
if block.cell("mae_slice") is None:
    raise SystemExit(f"gds: no cell mae_slice in {slice}")
block_names = set(cell.name for cell in block.each_cell())
kit_names = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    kit_names.update(cell.name for cell in library.each_cell())

renamed = 0
for cell in layout.each_cell():
    name = cell.name
    if cell.cell_index() == top.cell_index() or name == "mae_slice" or name in kit_names:
        continue
    if name in block_names:
        cell.name = "tupiza_mae_" + name
        renamed += 1
# Cells of both levels are read once more from the slice's GDS, which adds to a cell of the
# same name: the abstract and the shared kit cells are emptied first.
for cell in layout.each_cell():
    if cell.name == "mae_slice" or cell.name in block_names:
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
layout.read(slice, merge)

missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("VIA") and not child.name.startswith("tupiza_mae_VIA") \
            and not re.fullmatch(empty, child.name):
        missing.append(child.name)
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# the design alone, without the libraries' unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out)
print(f"gds: {renamed} cells of the top renamed apart from the slice's; wrote {out}, {result.cell(design).dbbox()}")
