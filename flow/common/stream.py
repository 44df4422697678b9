# Stream a routed DEF to GDS
# Run as: klayout -zz -rd tech_file=... -rd lef_files=A,B -rd def_file=...
#   -rd gds_files=C,D -rd design=... -rd empty_cells=E,F -rd out_file=... -r stream.py
# Optional: -rd block_gds=NAME=FILE,... merges hardened blocks' own GDS.

import sys

import pya

# Read the DEF with the kit's layer map
# The LEF paths are given whole, because the technology file names them
# relative to the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"stream: read {def_file}")

# Empty the cells, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for gds in gds_files.split(","):
    layout.read(gds)
    print(f"stream: merged {gds}")

# Copy the design's tree alone, so unused kit cells stay out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)


# Copy a cell's shapes and instances between layouts
def copy_cell(source, cell, target, index, cells):
    for layer in source.layer_indexes():
        shapes = cell.shapes(layer)
        if not shapes.is_empty():
            target.cell(index).shapes(target.layer(source.get_info(layer))).insert(shapes)
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cells[array.cell_index]
        target.cell(index).insert(array)


# Merge each hardened block's GDS into its empty cell
# Kit cells and black boxes that the design already holds are shared. Every
# other cell under the block, its vias among them, comes in under a name of
# its own, so that a via of the same name in the design is left alone.
for entry in [item for item in globals().get("block_gds", "").split(",") if item]:
    name, path = entry.split("=", 1)
    source = pya.Layout()
    source.read(path)
    block = source.cell(name)
    if block is None or result.cell(name) is None or not result.cell(name).is_empty():
        print(f"stream: {path} has no cell {name} to merge")
        sys.exit(1)
    shared = set(cell.name for cell in result.each_cell() if not cell.name.startswith("VIA_"))
    shared -= {name, design}
    wanted = set(block.called_cells()) | {block.cell_index()}
    cells = {}
    for index in source.each_cell_bottom_up():
        if index not in wanted:
            continue
        cell = source.cell(index)
        if index == block.cell_index():
            cells[index] = result.cell(name).cell_index()
        elif cell.name in shared:
            cells[index] = result.cell(cell.name).cell_index()
            continue
        else:
            cells[index] = result.add_cell(cell.name)
        copy_cell(source, cell, result, cells[index], cells)
    print(f"stream: merged {path} into {name}")

# Stop on a cell without layout, except the listed black boxes
allowed = set(name for name in empty_cells.split(",") if name)
missing = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in allowed]
if missing:
    print(f"stream: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)
for cell in result.each_cell():
    if cell.name in allowed:
        print(f"stream: {cell.name} left empty as a black box")

result.write(out_file)
print(f"stream: wrote {out_file}")
