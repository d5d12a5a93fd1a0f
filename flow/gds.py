import os
import re
import sys
import klayout.db as db

# LAYER MAP
# The platform's KLayout technology carries the LEF/DEF layer map. Its LEF
# paths count from the DEF's folder, so the LEFs are given here in full.
technology = db.Technology()
technology.load(os.environ["LYT_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

# DEF
layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top_name = os.environ["TOP"]
top = layout.cell(top_name)
if top is None:
    sys.exit("gds: %s is not in %s" % (top_name, os.environ["DEF_FILE"]))

# Cells read from LEF are placeholders, emptied before the real layouts are read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

# PARTITIONS
# A partition's stream repeats the kit's cells and the shared vias. Those are
# emptied in a copy, so that reading it adds only the partition's own cells.
scratch = os.path.join(os.path.dirname(os.environ["GDS_FILE"]), "partition.scratch.gds")
for path in os.environ.get("PARTITION_GDS_FILES", "").split():
    partition = db.Layout()
    partition.read(path)
    for cell in partition.each_cell():
        known = layout.cell(cell.name)
        if known is not None and known.cell_index() != top.cell_index() and not known.is_empty():
            cell.clear()
    partition.write(scratch)
    layout.read(scratch)
    os.remove(scratch)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# EMPTY CELLS
# The register-file and SRAM models ship no layout, so only they may stay empty.
allowed = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
missing = []
for cell in merged.each_cell():
    if cell.name != top_name and cell.is_empty() and not cell.name.startswith("VIA_"):
        if not allowed.match(cell.name):
            missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for %s" % " ".join(sorted(missing)))

merged.write(os.environ["GDS_FILE"])
print("gds: wrote %s with %d cells" % (os.environ["GDS_FILE"], merged.cells()))
