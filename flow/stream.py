# ============================================================================
# stream.py : GDS of a routed level from its DEF
# ============================================================================
# Run as: klayout -zz -r flow/stream.py -rd def=D -rd lefs="L ..." \
#   -rd cells="G ..." -rd blocks="G ..." -rd empty=REGEX -rd tech=LYT -rd out=O
import re
import sys

import pya

options = {name: globals().get(name, "") for name in ("def", "lefs", "cells", "blocks", "empty", "tech", "out")}
for name in ("def", "lefs", "cells", "tech", "out"):
    if not options[name]:
        sys.exit(f"stream.py: -rd {name} is missing")

# Layout from the DEF
# The LEF paths are given in full, so the result does not depend on the
# folder that the DEF lies in.
technology = pya.Technology()
technology.load(options["tech"])
reading = technology.load_layout_options
reading.lefdef_config.lef_files = options["lefs"].split()
reading.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(options["def"], reading)
top = layout.top_cell()
print(f"stream.py: {top.name} read from {options['def']}")

# Cell layouts
# Every cell but the top and the vias loses the LEF view that the DEF
# brought, and takes its drawn layout from the cell libraries. A hardened
# block's GDS replaces its abstract, and the kit's cells that it holds
# are the same as those of the libraries.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in options["cells"].split():
    layout.read(path)
blocks = pya.LoadLayoutOptions()
blocks.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in options["blocks"].split():
    layout.read(path, blocks)

# Black boxes
# A cell that is still empty must match the pattern of cells that have no
# layout (the memories), or the stream fails.
allowed = re.compile(options["empty"]) if options["empty"] else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"stream.py: {cell.name} stays a black box")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"stream.py: no layout for {', '.join(sorted(missing))}")

# Top and what it calls
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(options["out"])
print(f"stream.py: wrote {options['out']}")
