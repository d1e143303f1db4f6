import os
import re
import sys

import pya


# KLayout ends with status 0 and prints nothing on sys.exit with a message, so a failure prints its line and
# exits with status 1.
def fail(message):
    print(message)
    sys.stdout.flush()
    raise SystemExit(1)


# SETTINGS
# Given by klayout -rd NAME=VALUE.
settings = {name: globals().get(name) for name in ("def_file", "gds_out", "tech_file", "lef_files", "gds_files", "allow_empty")}
missing = [name for name, value in settings.items() if value is None]
if missing:
    fail("stream_gds: missing " + ", ".join(missing))
lef_files = lef_files.split()
cell_gds = gds_files.split()

# DESIGN FROM DEF
# The platform's technology gives the layer map and the reader's options. Every cell comes from its LEF first.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The LEF view of each library cell is dropped and the kit's GDS fills the cell of the same name. Via cells made from
# the DEF keep their shapes.
macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
used = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.name in macros]
for cell in used:
    cell.clear()

read_cells = pya.LoadLayoutOptions()
read_cells.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for gds in cell_gds:
    layout.read(gds, read_cells)

# Library cells that the design does not use came in as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# A cell with no layout is an error, but for the memories, which have none and stay empty as black boxes.
empty_allowed = re.compile(allow_empty)
empty = [cell.name for cell in used if cell.is_empty()]
refused = [name for name in empty if not empty_allowed.fullmatch(name)]
if refused:
    fail("stream_gds: no layout for " + ", ".join(sorted(refused)))
print("stream_gds: %d cells, %d left empty as black boxes (%s)" % (len(used), len(empty), ", ".join(sorted(empty))))

# SAVE
# Without time stamps the same layout gives the same file, so a GDS that is streamed again keeps the hash that a
# sign-off run judged.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
