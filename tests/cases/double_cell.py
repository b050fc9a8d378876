import sys

import klayout.db as db

# Copies a GDS with the shapes of one cell written twice, as a merge that
# kept the block's copy of a cell beside the level's own would leave it.
source, target, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None or cell.is_empty():
    sys.exit(f"{source} has no cell {name} with shapes")
for index in layout.layer_indexes():
    shapes = cell.shapes(index)
    for shape in list(shapes.each()):
        shapes.insert(shape)
layout.write(target)
print(f"{target}: {source} with the shapes of {name} written twice")
