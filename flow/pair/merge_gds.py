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
settings = {name: globals().get(name) for name in ("def_file", "gds_out", "tech_file", "lef_files", "cell_gds", "block_gds")}
missing = [name for name, value in settings.items() if not value]
if missing:
    fail("merge_gds: missing " + ", ".join(missing))
# The reader takes LEF paths from the DEF's folder, so every path is made absolute.
lef_files = [os.path.abspath(path) for path in lef_files.split()]

# DESIGN FROM DEF
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
used = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.name in macros}
for cell in used.values():
    cell.clear()

# KIT CELLS
# The pair's own cells take their layouts from the kit.
read_cells = pya.LoadLayoutOptions()
read_cells.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for gds in cell_gds.split():
    layout.read(gds, read_cells)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# HARDENED BLOCKS
# Each block comes with its whole hierarchy copied from its own GDS into fresh cells, so that neither its kit cells
# nor its vias merge with the pair's cells of the same names.
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    if block_top.name not in used:
        fail("merge_gds: %s holds %s, which the pair does not place" % (path, block_top.name))
    target = used[block_top.name]
    mapping = pya.CellMapping()
    mapping.for_single_cell_full(layout, target.cell_index(), block, block_top.cell_index())
    layout.copy_tree_shapes(block, mapping)
    print("merge_gds: %s from %s" % (block_top.name, path))

empty = sorted(name for name, cell in used.items() if cell.is_empty())
if empty:
    fail("merge_gds: no layout for " + ", ".join(empty))
print("merge_gds: %d cells of the pair drawn" % len(used))

# SAVE
# Without time stamps the same layout gives the same file, so a GDS that is streamed again keeps the hash that a
# sign-off run judged.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
