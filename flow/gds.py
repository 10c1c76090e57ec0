import os
import re
import sys

import klayout.db as db

# INPUTS
top_name = os.environ["LEVEL"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
tech_file = os.environ["LAYOUT_TECH"]
lef_files = os.environ["LEF_FILES"].split()
cell_gds_files = os.environ["CELL_GDS_FILES"].split()
partition_gds_files = os.environ.get("PARTITION_GDS_FILES", "").split()
black_boxes = os.environ.get("BLACK_BOXES", "").split()

# DESIGN FROM THE DEF
# The platform's technology file gives the layer map; the LEF files are named with full
# paths, since the technology file's own paths count from the DEF's folder.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Every LEF macro is cleared: its layout comes from its GDS, or it stays a black box.
macros = set()
for lef in lef_files:
    with open(lef) as lef_text:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef_text.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()


def copy_shapes(source, target):
    for layer in source.layout().layer_indexes():
        target.shapes(layout.layer(source.layout().get_info(layer))).insert(source.shapes(layer))


# CELLS
library = db.Layout()
for gds in cell_gds_files:
    library.read(gds)
library_names = {cell.name for cell in library.each_cell()}


def library_cell(name):
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
    if cell.is_empty():
        copy_shapes(library.cell(name), cell)
    return cell


for cell in list(layout.each_cell()):
    if cell.name in library_names:
        library_cell(cell.name)


# PARTITIONS
# A partition's GDS brings its own copy of the cells and its own vias. Cells of the
# library serve both levels; every other cell is taken under the partition's name,
# so that vias of the same name in two levels stay apart.
def copy_tree(source, target, prefix, done):
    copy_shapes(source, target)
    for instance in source.each_inst():
        child = source.layout().cell(instance.cell_index)
        if child.name in library_names:
            mapped = library_cell(child.name)
        elif child.name in black_boxes:
            mapped = layout.cell(child.name) or layout.create_cell(child.name)
        else:
            if child.cell_index() not in done:
                new_cell = layout.create_cell(f"{prefix}_{child.name}")
                copy_tree(child, new_cell, prefix, done)
                done[child.cell_index()] = new_cell
            mapped = done[child.cell_index()]
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)


partition_tops = []
for gds in partition_gds_files:
    part = db.Layout()
    part.read(gds)
    part_top = part.top_cell()
    partition_tops.append(part_top.name)
    target = layout.cell(part_top.name)
    if target is None:
        sys.exit(f"GDS the top has no instance of {part_top.name}")
    target.clear()
    copy_tree(part_top, target, part_top.name, {})
    print(f"GDS merged {part_top.name} from {gds}")

# PLACES OF TURNED PARTITIONS
# A DEF place is the lower-left corner of the instance's outline after its turn. The reader
# left the turned partition instances with their origin on that point, so that a bank
# mirrored about the y axis lay one bank width west of its place. Each partition instance
# whose outline does not start at a DEF place of its master, while its origin does, is moved
# by the difference; any other instance off its place stops the merge.
def_text = open(def_file).read()
def_units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("\nEND COMPONENTS")]
places = set()
for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    if master in partition_tops:
        places.add((master, round(int(x) / def_units / layout.dbu), round(int(y) / def_units / layout.dbu)))
moved = 0
for instance in list(top.each_inst()):
    master = layout.cell(instance.cell_index).name
    if master not in partition_tops:
        continue
    box = instance.bbox()
    origin = instance.trans.disp
    if (master, box.left, box.bottom) in places:
        continue
    if (master, origin.x, origin.y) not in places:
        sys.exit(f"GDS an instance of {master} at {box.to_dtype(layout.dbu)} is on no DEF place")
    instance.transform(db.Trans(db.Vector(origin.x - box.left, origin.y - box.bottom)))
    moved += 1
print(f"GDS {moved} turned partition instances moved onto their DEF places")

# CHECK AND WRITE
# Only the top's tree is written. Each of its cells must have a layout, except the black
# boxes (macros whose kit has no GDS).
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
empty = sorted({cell.name for cell in result.each_cell() if cell.is_empty()} - set(black_boxes))
boxes = sorted({cell.name for cell in result.each_cell() if cell.name in black_boxes})
print(f"GDS {result.cells()} cells, black boxes: {' '.join(boxes) or 'none'}")
if empty:
    sys.exit(f"GDS cells without layout: {' '.join(empty)}")
# No time stamps in the library header, so that a rebuild gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_file, options)
print(f"GDS wrote {out_file}")
