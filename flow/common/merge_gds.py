import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the macros' LEF")
parser.add_argument("--cells", nargs="+", required=True, help="the standard cells' GDS")
parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a block placed in the DEF")
parser.add_argument("--no-layout", default="^fake", help="cells that may stay without layout")
args = parser.parse_args()


def fail(message):
    print(f"MERGE FAIL {args.gds_file}: {message}")
    sys.exit(1)


def is_via(cell):
    return cell.name.startswith(via_prefix)


def def_vias(path):
    # Via placements in the routing of NETS and SPECIALNETS, arrays counted
    # whole.
    count = 0
    inside = False
    placement = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    for line in open(path):
        text = line.strip()
        if text.startswith(("NETS ", "SPECIALNETS ")):
            inside = True
        elif text.startswith(("END NETS", "END SPECIALNETS")):
            inside = False
        elif inside:
            for match in placement.finditer(text):
                if match.group(1) not in ("RECT", "MASK", "VIRTUAL", "NEW"):
                    count += int(match.group(2) or 1) * int(match.group(3) or 1)
    return count


def layer_shapes(cell):
    # Shapes of a leaf cell by layer: their count, area and texts. A doubled
    # copy shows only in the count, since the copies coincide.
    layout = cell.layout()
    result = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            texts = sorted(str(text) for text in db.Texts(shapes).each())
            result[(info.layer, info.datatype)] = (shapes.size(), db.Region(shapes), texts)
    return result


def same_shapes(first, second):
    mine, theirs = layer_shapes(first), layer_shapes(second)
    if mine.keys() != theirs.keys():
        return False
    return all(mine[key][0] == theirs[key][0] and (mine[key][1] ^ theirs[key][1]).is_empty()
               and mine[key][2] == theirs[key][2] for key in mine)


# DEF
# The LEF files are given by absolute path. The technology's own LEF path
# counts from the DEF's folder, and a DEF read from anywhere else loses every
# via of the technology LEF with a warning alone. Macros are read without
# their LEF geometry, which the cells' and blocks' GDS replace. Regions and
# placement blockages are left out, since the technology maps them to no
# layer and the reader then makes up one.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_regions = False
config.produce_placement_blockages = False
via_prefix = config.via_cellname_prefix
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"top cells {[cell.name for cell in tops]}")
top = tops[0]

# VIAS
expected = def_vias(args.def_file)
placed = sum(instance.size() for instance in top.each_inst() if is_via(instance.cell))
if placed != expected:
    fail(f"{placed} vias placed against {expected} in {args.def_file}")
for cell in layout.each_cell():
    if is_via(cell) and cell.bbox().empty():
        fail(f"via {cell.name} has no shapes")

# STANDARD CELLS
# The libraries' layouts are kept open while their cells are copied.
libraries = []
library = {}
for path in args.cells:
    source = db.Layout()
    source.read(path)
    libraries.append(source)
    for cell in source.each_cell():
        library.setdefault(cell.name, cell)
blocks = dict(argument.split("=", 1) for argument in args.block)
filled = 0
for cell in list(layout.each_cell()):
    if cell.name in library and cell.name not in blocks:
        if not cell.is_empty():
            fail(f"cell {cell.name} holds LEF geometry")
        cell.copy_shapes(library[cell.name])
        cell.ghost_cell = False
        filled += 1

# BLOCKS
# A block's GDS holds its own standard and via cells. Where this level holds
# a cell of the same name, the two must be equal, and the block's instances
# then take this level's copy (SkipNewCell), so that each cell is defined
# once. The reader still adds to a cell that the DEF left as a ghost, so the
# filled standard cells lose that mark above, and the block's own cell keeps
# it and is filled from its GDS.
for name, path in blocks.items():
    cell = layout.cell(name)
    if cell is None:
        fail(f"no block {name} in the DEF")
    source = db.Layout()
    source.read(path)
    if source.cell(name) is None:
        fail(f"no cell {name} in {path}")
    differ = [other.name for other in source.each_cell() if other.name != name and layout.cell(other.name)
              and not layout.cell(other.name).is_empty() and not same_shapes(layout.cell(other.name), other)]
    if differ:
        fail(f"{len(differ)} cells of {path} differ from this level's: {' '.join(differ[:5])}")
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)
    if cell.is_empty():
        fail(f"block {name} stayed empty after reading {path}")
    grown = [other.name for other in source.each_cell() if other.name != name
             and not same_shapes(layout.cell(other.name), other)]
    if grown:
        fail(f"{len(grown)} cells of {path} hold other shapes after the merge: {' '.join(grown[:5])}")

# CHECKS
names = [cell.name for cell in layout.each_cell()]
renamed = [name for name in names if re.search(r"\$\d+$", name)]
if renamed or len(set(names)) != len(names):
    fail(f"cells defined twice: {' '.join(renamed[:5])}")
if [cell.name for cell in layout.top_cells()] != [top.name]:
    fail(f"top cells after the merge: {' '.join(cell.name for cell in layout.top_cells())}")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not re.search(args.no_layout, cell.name)]
if empty:
    fail(f"{len(empty)} cells without layout: {' '.join(empty[:5])}")

layout.write(args.gds_file)
print(f"MERGE PASS {args.gds_file}: top cell {top.name}, {len(names)} cells, {filled} standard cells filled, "
      f"{placed} vias as in the DEF, blocks {' '.join(blocks) or 'none'}")
