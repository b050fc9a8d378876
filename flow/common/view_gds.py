import re
import sys

import klayout.db as db

view, design, lef, result_file = sys.argv[1:5]
# Each block is given as NAME=GDS, its own hand-off view.
blocks = dict(argument.split("=", 1) for argument in sys.argv[5:])
lines = []


def finish(word, detail):
    line = f"VIEW gds {view}: {word} ({detail})"
    lines.append(line)
    print("\n".join(lines))
    with open(result_file, "w") as file:
        file.write("\n".join(lines) + "\n")
    sys.exit(0)


# READ
layout = db.Layout()
try:
    layout.read(view)
except Exception as error:
    finish("FAIL", f"read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    finish("FAIL", f"top cells {tops}, expected {design}")
top = layout.cell(design)

# OUTLINE
# The GDS must cover the LEF outline, which starts at the origin.
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
if not size:
    finish("FAIL", f"no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
outline_ok = box.left <= 0.0005 and box.bottom <= 0.0005 and box.right >= width - 0.0005 \
    and box.top >= height - 0.0005

# CONTENTS
# Cells without a shape of their own or below them are listed. The kit's
# SRAM views are abstracts of that kind, so they are counted, not failed.
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
block_ok = True
notes = []
for name, block_view in blocks.items():
    block = layout.cell(name)
    if block is None:
        notes.append(f"no cell {name}")
        block_ok = False
        continue
    placements = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    block_shapes = sum(sum(1 for _ in block.begin_shapes_rec(layer)) for layer in layout.layer_indexes())
    notes.append(f"{name} placed {placements} times with {block_shapes} shapes")
    if not placements or not block_shapes:
        block_ok = False

    # A leaf cell that the block's own view also defines must hold the same
    # shapes here. More shapes mean that the merge kept both copies.
    reference = db.Layout()
    reference.read(block_view)
    grown = []
    for cell in reference.each_cell():
        here = layout.cell(cell.name)
        if cell.name == name or here is None:
            continue
        theirs = sum(cell.shapes(layer).size() for layer in reference.layer_indexes())
        ours = sum(here.shapes(layer).size() for layer in layout.layer_indexes())
        if ours != theirs:
            grown.append(f"{cell.name} {ours}/{theirs}")
    if grown:
        notes.append(f"{len(grown)} cells shared with {block_view} hold other shapes than there "
                     f"(here/there: {', '.join(grown[:3])})")
        block_ok = False

detail = (f"top cell {design}, {len(list(layout.each_cell()))} cells, {len(layout.layer_indexes())} layers, "
          f"{shapes} shapes in the top cell itself, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} against "
          f"LEF {width:.3f} x {height:.3f}")
if notes:
    detail += ", " + ", ".join(notes)
if empty:
    detail += f", {len(empty)} cells without shapes: {' '.join(empty[:6])}"
finish("PASS" if outline_ok and block_ok and shapes else "FAIL", detail)
