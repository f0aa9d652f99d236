# GDS of the routed design: the DEF read through the kit's layer map, with the cells' layouts merged in.
# KLayout passes design_def, tech, lefs, gds, allow_empty and out by -rd.
import fnmatch
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Cells that the LEF views define; the DEF reader also makes a cell for each via
abstracts = set()
for path in lefs.split():
    with open(path) as lef:
        abstracts |= {line.split()[1] for line in lef if line.startswith("MACRO ")}

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
abstracts &= {cell.name for cell in layout.each_cell()}

# Cell layouts replace the abstracts that the LEF views gave
drawn = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, merge)

# A cell without a layout may stay empty only where allowed, as the SRAMs must
missing = sorted(abstracts - drawn)
refused = [name for name in missing if not any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty.split())]
if refused:
    print(f"merge_gds: no layout for {', '.join(refused)}")
    sys.exit(1)
for name in missing:
    layout.cell(name).clear()
    print(f"merge_gds: {name} stays empty")

# Cells that the GDS files brought but the design does not use go
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
for index in unused:
    layout.delete_cell(index)

layout.write(out)
print(f"merge_gds: wrote {out} with {layout.cells()} cells, top {top.name}")
