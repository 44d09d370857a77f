# Read-back of a handed-off GDS: gds.py GDS LEVEL [BLOCK_GDS BLOCK]

import sys

import klayout.db as db

FILL_DATATYPE = 22


def fail(message):
    print(f"FAIL handoff gds: {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


# Shapes and placements of one cell. Duplicates fall away in the set, and
# labels compare by string and position only, because streaming the 1P and 2P
# memories into one layout joins their like-named leaf cells, whose labels
# differ in justification alone.
def contents(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found.add((info.layer, info.datatype, "text", shape.text.string, shape.text.x, shape.text.y))
            else:
                found.add((info.layer, info.datatype, str(shape.polygon)))
    for instance in cell.each_inst():
        found.add(("instance", layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                   instance.na, instance.nb, str(instance.a), str(instance.b)))
    return found


def subtree(layout, name):
    top = layout.cell(name)
    return {layout.cell(index).name: layout.cell(index) for index in top.called_cells()} | {name: top}


if len(sys.argv) not in (3, 5):
    fail("usage: gds.py GDS LEVEL [BLOCK_GDS BLOCK]")
path, level = sys.argv[1:3]
layout = load(path)

# One top cell, every referenced cell defined
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"{path} has top cells {tops}, not {level} alone")
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if ghosts:
    fail(f"{path} references {len(ghosts)} cells that it does not define: {', '.join(ghosts[:10])}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"handoff gds: {path}: {layout.cells()} cells, {len(empty)} of them empty ({', '.join(empty)})")

# Fill in the level's own cells
# The DEF's fill streams into a cell of its own, beside the fill that the
# level's script draws in the top cell.
fill = {}
for name in (level, f"{level}_DEF_FILL"):
    cell = layout.cell(name)
    if cell is None:
        continue
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE and not cell.shapes(index).is_empty():
            key = f"{info.layer}/{info.datatype}"
            fill[key] = fill.get(key, 0) + cell.shapes(index).size()
if not fill:
    fail(f"{path} has no fill shapes (datatype {FILL_DATATYPE}) in {level}")
print(f"handoff gds: fill shapes of {level}: " + ", ".join(f"{key} {count}" for key, count in sorted(fill.items())))

# The block inside the level, against the block's own GDS
if len(sys.argv) == 5:
    block_path, block = sys.argv[3:5]
    if layout.cell(block) is None:
        fail(f"{path} holds no cell {block}")
    block_layout = load(block_path)
    if block_layout.cell(block) is None:
        fail(f"{block_path} holds no cell {block}")
    merged = subtree(layout, block)
    own = subtree(block_layout, block)
    if set(merged) != set(own):
        fail(f"{block} in {path} and in {block_path} differ in cells: {sorted(set(merged) ^ set(own))[:10]}")
    differing = sorted(name for name in own if contents(layout, merged[name]) != contents(block_layout, own[name]))
    if differing:
        fail(f"{block} in {path} differs from {block_path} in {len(differing)} cells: {', '.join(differing[:10])}")
    if block_layout.cell(block).bbox() != layout.cell(block).bbox():
        fail(f"{block} has another outline in {path}")
    print(f"handoff gds: {block} in {path} matches {block_path} in all {len(own)} cells, "
          f"placed {sum(1 for _ in layout.cell(block).each_parent_inst())} times")

print(f"PASS handoff gds: {path}")
