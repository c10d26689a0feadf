# ============================================================================
# stream.py
# Top GDS merged with the partition and cell layouts
# ============================================================================

# Run as: klayout -zz -r stream.py -rd in_def=DEF -rd top=NAME -rd tech=LYT
#   -rd lefs="LEF ..." -rd gds="GDS ..." -rd block=NAME -rd block_gds=GDS
#   -rd allow_empty=REGEX -rd out=GDS
# The partition's own GDS holds its vias under the same generated names as
# the top's, so its instances are copied into the top's partition cell one
# by one: library cells by name, and every other cell under the partition's
# name as a prefix.

import os
import re
import sys

import pya


def stop(message):
    print(f"stream: error: {message}", flush=True)
    sys.stderr.flush()
    os._exit(1)


# ----------------------------------------------------------------------------
# Top DEF and library cells
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    stop(f"no cell {top} in the DEF")

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

source = pya.Layout()
source.read(block_gds)
source_cell = source.cell(block)
if source_cell is None:
    stop(f"no cell {block} in {block_gds}")
if abs(source.dbu - merged.dbu) > 1e-12:
    stop(f"{block_gds} has a database unit of {source.dbu}, the top {merged.dbu}")
target = merged.cell(block)
if target is None:
    stop(f"the top places no {block}")
target.clear()

layers = {index: merged.layer(source.get_info(index)) for index in source.layer_indexes()}


def copy_shapes(from_cell, to_cell):
    for index, layer in layers.items():
        to_cell.shapes(layer).insert(from_cell.shapes(index))


copy_shapes(source_cell, target)
library_names = {cell.name for cell in layout.each_cell() if not cell.name.startswith("VIA_")}
allowed = re.compile(allow_empty) if allow_empty else None
copies = {}
for instance in source_cell.each_inst():
    child = source.cell(instance.cell_index)
    name = child.name
    if name not in copies:
        empty_macro = allowed is not None and allowed.match(name) and child.is_empty()
        if (name in library_names and name != top) or empty_macro:
            found = merged.cell(name)
            if found is None:
                found = merged.create_cell(name)
                if not empty_macro:
                    found.copy_tree(layout.cell(name))
        else:
            if child.child_cells() > 0:
                stop(f"{block} holds {name}, which has cells of its own")
            found = merged.create_cell(f"{block}_{name}")
            copy_shapes(child, found)
        copies[name] = found.cell_index()
    array = instance.cell_inst.dup()
    array.cell_index = copies[name]
    target.insert(array)
print(f"stream: {block} merged with {len(copies)} cell masters")

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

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
