# Outline and pin labels of a streamed layout

import os
import sys

import klayout.db as db


def main():
    # Take the files from KLayout's -rd variables
    names = ("gds_file", "layer_map")
    given = {name: globals().get(name) for name in names}
    missing = [name for name, value in given.items() if not value]
    if missing:
        sys.exit(f"gds: no value for {', '.join(missing)}")
    for path in given.values():
        if not os.path.isfile(path):
            sys.exit(f"gds: no file {path}")

    # Find the outline, pin and label layers in the stream's layer map
    # The map gives each metal a PIN,LEFPIN datatype for pin shapes and a NAME entry for the
    # pin labels, and the die area its own layer.
    pin_layers = {}
    label_layers = {}
    outline_layer = None
    with open(given["layer_map"]) as file:
        for line in file:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            key = (int(number), int(datatype))
            if name == "NAME" and purposes.endswith("/PIN"):
                label_layers[key] = purposes.split("/")[0]
            elif name == "DIEAREA":
                outline_layer = key
            elif set(purposes.split(",")) == {"PIN", "LEFPIN"}:
                pin_layers[name] = key
    if outline_layer is None or not label_layers:
        sys.exit(f"gds: no die area or pin label layers in {given['layer_map']}")

    # Read the layout
    layout = db.Layout()
    layout.read(given["gds_file"])
    top = layout.top_cell()
    scale = layout.dbu
    print(f"gds: read {given['gds_file']}, top cell {top.name}")

    # Report the outline from the die area layer
    index = layout.find_layer(*outline_layer)
    if index is None or top.shapes(index).is_empty():
        sys.exit(f"gds: no die area shape on {outline_layer[0]}/{outline_layer[1]}")
    box = db.Region(top.shapes(index)).bbox()
    print(f"gds: outline {box.left * scale:.3f} {box.bottom * scale:.3f} "
          f"{box.right * scale:.3f} {box.top * scale:.3f}")

    # Report each pin label with its layer, and whether a pin shape lies under it
    for key, metal in sorted(label_layers.items()):
        index = layout.find_layer(*key)
        if index is None:
            continue
        shapes = None
        if metal in pin_layers and layout.find_layer(*pin_layers[metal]) is not None:
            shapes = db.Region(top.shapes(layout.find_layer(*pin_layers[metal])))
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            point = db.Point(text.x, text.y)
            covered = shapes is not None and not shapes.interacting(
                db.Region(db.Box(point, point).enlarged(1, 1))).is_empty()
            print(f"gds: pin {text.string} {metal} {text.x * scale:.3f} {text.y * scale:.3f} "
                  f"{'shape' if covered else 'bare'}")


main()
