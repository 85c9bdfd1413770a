# Stream a DEF to GDS with the cells' own layouts

import os
import sys

import klayout.db as db


def main():
    # Take the files from KLayout's -rd variables
    names = ("def_file", "gds_file", "lyt", "lefs", "cells")
    given = {name: globals().get(name) for name in names}
    missing = [name for name, value in given.items() if not value]
    if missing:
        sys.exit(f"stream: no value for {', '.join(missing)}")
    lefs = given["lefs"].split()
    cells = given["cells"].split()
    for path in [given["def_file"], given["lyt"], *lefs, *cells]:
        if not os.path.isfile(path):
            sys.exit(f"stream: no file {path}")

    # Read the cells' layouts
    # The kit's memory layout holds a few empty placeholder cells, which stay empty.
    libraries = []
    for path in cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"stream: read {library.cells()} cells from {path}")

    # Read the DEF with the kit's layer map
    # Every path is made absolute, since the technology would else look for the LEF files and
    # the map beside the DEF and drop the vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.abspath(given["lyt"]))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(given["lyt"])), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    layout = db.Layout()
    layout.read(given["def_file"], options)
    top = layout.top_cell()
    print(f"stream: read {given['def_file']} as {top.name}, {layout.cells()} cells")

    # Check that every cell has its layout
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, such as {empty[0]}")

    # Copy the pin shapes to the drawing datatype
    # The decks count a pin's shape as metal only on datatype 0, and the map puts the pins of
    # the block on datatype 2 with their labels on 25.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 2:
            continue
        drawing = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        region = db.Region(shapes)
        top.shapes(drawing).insert(region)
        copied += region.count()
    print(f"stream: copied {copied} pin shapes to datatype 0")

    # Write without time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(given["gds_file"], save)
    print(f"stream: wrote {given['gds_file']}")


main()
