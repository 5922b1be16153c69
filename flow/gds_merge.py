# ============================================================================
# gds_merge.py    Stream the final DEF with the cells' layouts
# ============================================================================

import re
import sys

import pya

# The platform's technology gives the layer map of LEF and DEF. Its LEF
# paths count from the DEF's folder, so the LEF files are named here in
# full to keep the signal vias.
technology = pya.Technology.create_technology("libourne_bf_stream")
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts from the kit replace the abstracts of the LEF
drawn = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in drawn:
            continue
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            cell.clear()
            cell.copy_tree(source)
            drawn.add(cell.name)

# Macros without a layout stay empty, so that they read as black boxes
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in drawn or cell.is_proxy():
        continue
    if re.fullmatch(empty_cells, cell.name):
        cell.clear()
    elif cell.parent_cells() > 0 and not cell.name.startswith("VIA") and "_VIA" not in cell.name:
        missing.append(cell.name)

if missing:
    print(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds_merge: {len(drawn)} cells drawn from the kit, written to {gds_file}")
