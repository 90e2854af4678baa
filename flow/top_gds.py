# Top GDS in KLayout: the routed DEF with the platform's layer map, the cells'
# and the partitions' layouts merged in
import re
import sys

import pya

# LEF paths in the platform's .lyt count from the DEF's folder, so every LEF
# is named here in full, or the vias would be lost
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Every cell but the top and the DEF's vias takes its layout from a GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Standard cells. Only these are shared with the partitions: a via that the
# top's DEF and a partition's GDS both name may differ (pdngen sizes its
# enclosures to each grid), so the partition keeps its own.
top_drawn = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
for path in cells.split():
    layout.read(path)
library = {cell.name for cell in layout.each_cell() if not cell.is_empty()} - top_drawn


# A partition's tree: library cells are shared, an empty cell of the same
# name (the partition's own, left by the DEF) is filled, and any other name
# that is taken gets the partition's prefix
def merge(source, cell, prefix, merged):
    if cell.cell_index() in merged:
        return merged[cell.cell_index()]
    target = layout.cell(cell.name)
    if target is not None and cell.name in library:
        merged[cell.cell_index()] = target.cell_index()
        return target.cell_index()
    if target is None:
        target = layout.create_cell(cell.name)
    elif not target.is_empty():
        target = layout.create_cell(prefix + "_" + cell.name)
    target.copy_shapes(cell)
    for instance in cell.each_inst():
        child = merge(source, instance.cell, prefix, merged)
        array = instance.dcell_inst
        array.cell_index = child
        target.insert(array)
    merged[cell.cell_index()] = target.cell_index()
    return target.cell_index()


for path in blocks.split():
    source = pya.Layout()
    source.read(path)
    block = source.top_cell()
    if layout.cell(block.name) is None:
        print(f"gds: {path} holds {block.name}, which the top does not place")
        sys.exit(1)
    merge(source, block, block.name, {})
    print(f"gds: merged {block.name} from {path}")

# Only the top's tree is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

empty_allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if empty_allowed is not None and empty_allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"gds: {out} written, {sum(1 for _ in result.each_cell())} cells")
