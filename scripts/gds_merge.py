# Streams a routed DEF to GDS with KLayout and puts each cell's own layout in
# place of its LEF view.
#   klayout -zz -r scripts/gds_merge.py -rd design=DEF -rd out=GDS -rd lyt=LYT \
#     -rd lefs="LEF ..." -rd gds="GDS ..." [-rd allow_empty=PATTERN]
import fnmatch
import os
import re
import sys

import pya

lef_files = [os.path.abspath(lef) for lef in lefs.split()]
library_files = gds.split()
empty_pattern = globals().get("allow_empty", "")

# The platform's layer map, with every LEF given by its path from here: the
# technology's own paths count from the DEF's folder, and a DEF read from
# elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Macros come as their LEF geometry; those with a layout are overwritten
# below, and those without are emptied.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# LEF macros that the design places
macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))
placed = {layout.cell(index).name for index in top.called_cells()} & macros

# cell layouts over the LEF views
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for library in library_files:
    layout.read(library, merge)
    source = pya.Layout()
    source.read(library)
    drawn.update(cell.name for cell in source.each_cell())

missing = sorted(name for name in placed - drawn if not (empty_pattern and fnmatch.fnmatch(name, empty_pattern)))
if missing:
    print("gds_merge: no layout for " + " ".join(missing))
    sys.exit(1)
# A macro with no layout stays an empty cell, as the stock flow streams it, so
# that sign-off takes it as a black box drawn as its LEF pins. Drawn as metal,
# the signal pins of fakeram_256x64 stand 24 nm from its supply pins and break
# M4.S.2 in every level that holds it.
for name in sorted(placed - drawn):
    layout.cell(name).clear_shapes()
    print(f"gds_merge: {name} is left empty, a black box")

# library cells that nothing places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds_merge: {out}, {len(placed)} placed masters under {top.name}")
