# Partition cells in the top's GDS, merged in where the top holds only their outline

import fnmatch
import sys
from collections import Counter

import pya


def cell_content(layout, cell):
    """Distinct shapes per layer, how many of them are repeated, and the instances."""
    shapes = {}
    repeated = 0
    for layer in layout.layer_indexes():
        texts = [shape.to_s() for shape in cell.shapes(layer).each()]
        if texts:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = set(texts)
            repeated += len(texts) - len(shapes[(info.layer, info.datatype)])
    instances = Counter(f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
                        for instance in cell.each_inst())
    return shapes, repeated, instances


def compare(top_layout, part_layout):
    """Cells of the partition's GDS whose copy in the top differs, and copies with shapes repeated."""
    differing = []
    doubled = []
    for part_cell in part_layout.each_cell():
        top_cell = top_layout.cell(part_cell.name)
        if top_cell is None:
            differing.append(f"{part_cell.name} missing")
            continue
        top_shapes, top_repeated, top_instances = cell_content(top_layout, top_cell)
        part_shapes, part_repeated, part_instances = cell_content(part_layout, part_cell)
        if top_shapes != part_shapes or top_instances != part_instances:
            differing.append(f"{part_cell.name} differs")
        elif top_repeated > part_repeated:
            doubled.append(part_cell.name)
    return differing, doubled


def empty_cells(layout, allowed):
    return sorted(cell.name for cell in layout.each_cell()
                  if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed))


allowed_empty = empty.split() if "empty" in globals() else []
top_layout = pya.Layout()
top_layout.read(top)
part_layout = pya.Layout()
part_layout.read(part)

# inputs
problems = []
if len(list(top_layout.top_cells())) != 1 or len(list(part_layout.top_cells())) != 1:
    problems.append("each GDS must have exactly one top cell")
elif part_layout.top_cell().name != cell:
    problems.append(f"the partition GDS's top cell is {part_layout.top_cell().name}, not {cell}")
elif top_layout.cell(cell) is None:
    problems.append(f"the top GDS has no cell {cell}")
for name in empty_cells(part_layout, allowed_empty):
    problems.append(f"{name} is empty in the partition GDS")
if problems:
    print("error: " + "; ".join(problems))
    sys.exit(1)

top_cell = top_layout.top_cell()
placed = sum(instance.size() for instance in top_cell.each_inst() if instance.cell.name == cell)
print(f"top cell {top_cell.name}, {placed} instances of {cell}")
allowed_text = ", ".join(allowed_empty) or "none"

partition = top_layout.cell(cell)
if partition.is_empty() or partition.is_ghost_cell():
    # The top holds the outline only, so the partition's own layout is read in.
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    top_layout.read(part, options)
    differing, doubled = compare(top_layout, part_layout)
    if differing:
        print(f"error: after the merge {len(differing)} cells still differ, first {differing[:4]}")
        sys.exit(1)
    top_layout.write(merged)
    state = f"merged: {cell} read into the top's GDS and written as {merged}"
else:
    differing, doubled = compare(top_layout, part_layout)
    if differing:
        print(f"error: {cell} in the top GDS is not the partition GDS: {len(differing)} cells differ, first {differing[:4]}")
        sys.exit(1)
    state = "contained: every cell of the partition GDS is in the top GDS with the same shapes and instances"

missing = empty_cells(top_layout, allowed_empty)
if missing:
    print(f"error: empty cells in the assembled GDS: {missing[:8]}")
    sys.exit(1)
print(f"assembly {state}")
print(f"empty cells allowed: {allowed_text}")
# The stream merge adds the partition's copy of every cell that both GDS
# files hold (standard cells, vias) to the top's own, so such cells carry
# each shape twice. The geometry is the same.
if doubled:
    print(f"shared cells with every shape twice: {len(doubled)}, first {', '.join(sorted(doubled)[:3])}")
