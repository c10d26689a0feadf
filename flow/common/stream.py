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

# LEF pins of the macros that may have no layout. The DEF leaves a macro
# with a FOREIGN cell as a ghost cell, so the LEFs are read again on their
# own, each once, to get its geometry.
allowed = re.compile(allow_empty) if allow_empty else None
config = options.lefdef_config
pin_suffix = config.lef_pins_suffix
layer_map = config.layer_map

lef_options = technology.load_layout_options
lef_options.lefdef_config.lef_files = []
macros = pya.Layout()
for path in lefs.split():
    macros.read(path, lef_options)
if abs(macros.dbu - layout.dbu) > 1e-12:
    stop(f"the LEFs have a database unit of {macros.dbu}, the DEF {layout.dbu}")

pins = {}
for cell in macros.each_cell():
    if allowed is None or not allowed.match(cell.name):
        continue
    pins[cell.name] = []
    for index in macros.layer_indexes():
        name = macros.get_info(index).name
        if not name.endswith(pin_suffix) or cell.shapes(index).is_empty():
            continue
        drawing = layer_map.logical(pya.LayerInfo(name[: -len(pin_suffix)]))
        if drawing < 0:
            stop(f"no drawing layer for {name} of {cell.name} in the layer map")
        pins[cell.name].append((layer_map.mapping(drawing), pya.Region(cell.shapes(index))))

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

# ----------------------------------------------------------------------------
# Macros without layout
# ----------------------------------------------------------------------------

# A macro's own layout holds its pins, so a macro that ships none gets its
# LEF pin shapes in their place, on the drawing layers. The grid's vias on
# its supply rails then sit on the rails and not alone. Obstructions are
# left out, since they would draw M1 to M4 solid over the macro.
missing = [cell for cell in merged.each_cell() if cell.is_empty() and pins.get(cell.name)]
for cell in missing:
    count = 0
    for info, region in pins[cell.name]:
        cell.shapes(merged.layer(info)).insert(region)
        count += region.count()
    print(f"stream: {cell.name} has no layout and takes its {count} LEF pin shapes")

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

# A cell with no layout is an error, unless its name matches allow_empty.
errors = 0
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
