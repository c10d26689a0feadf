# ============================================================================
# stream.py
# GDS of a routed DEF, merged with the cell layouts
# ============================================================================

# Run as: klayout -zz -r stream.py -rd in_def=DEF -rd top=NAME -rd tech=LYT
#   -rd lefs="LEF ..." -rd gds="GDS ..." -rd allow_empty=REGEX -rd out=GDS
# The technology file is read in place. Its LEF list holds a path that
# counts from the DEF's folder, so the LEFs are given here in full instead,
# which keeps every via of the DEF.

import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# KLayout returns 0 after sys.exit in a script, so a failure ends the
# process outright.
def stop(message):
    print(f"stream: error: {message}", flush=True)
    sys.stderr.flush()
    os._exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    stop(f"no cell {top} in the DEF")

# Cells read from the LEF are emptied, so that the GDS fills them. Vias that
# the DEF instantiates keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# A cell with no layout is an error, unless its name matches allow_empty
# (the fakeregfile macros ship no GDS and stay black boxes).
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed in {top}")
        errors += 1
if errors:
    stop(f"{errors} errors, no GDS written")

merged.write(out)
print(f"stream: wrote {out} with {merged.cells()} cells")
