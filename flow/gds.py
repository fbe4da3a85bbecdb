import re
import sys

import pya

# klayout -zz -r flow/gds.py -rd tech=LYT -rd lefs="..." -rd def_file=DEF -rd top=NAME
#   -rd gds_files="..." -rd allow_empty=REGEX -rd out=GDS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# The DEF reader draws each cell from its LEF. Those drawings are cleared so that the GDS files
# fill them, and a cell that one file has filled is not filled again by the next.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds_files.split():
    layout.read(path, merge)

# only the design's own tree is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed and allowed.fullmatch(cell.name):
            print(f"cell {cell.name} has no layout, as allowed")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1

# without time stamps, so that the same database always gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(out, save)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
