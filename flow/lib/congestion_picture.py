# Congestion picture

import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Overflow classes in tracks per gcell, both directions together
CLASSES = (
    (1, 1, "#ffff40", "1 track"),
    (2, 2, "#ffa020", "2 tracks"),
    (3, 4, "#ff2020", "3 to 4 tracks"),
    (5, None, "#ff40ff", "5 tracks or more"),
)
MEMORY_COLOUR = "#707070"
OUTLINE_COLOUR = "#40e0ff"
TEXT_COLOUR = "#ffffff"


def fail(message):
    print(f"congestion_picture: FAIL {message}")
    sys.exit(1)


def read_table(path):
    boxes = {"die": [], "core": [], "memory": [], "gcell": []}
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, row in enumerate(rows, start=2):
        try:
            box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
            overflow = 0
            if row["kind"] == "gcell":
                overflow = int(row["horizontal"]) + int(row["vertical"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path} line {number} can't be read")
        if row["kind"] not in boxes or box.empty() or box.width() <= 0 or box.height() <= 0:
            fail(f"{path} line {number} holds no usable box")
        boxes[row["kind"]].append((row["name"], box, overflow))
    if len(boxes["die"]) != 1 or len(boxes["core"]) != 1 or not boxes["memory"] or not boxes["gcell"]:
        fail(f"{path} lacks the die, the core, the memories or the gcells")
    return boxes


def text(layout, string, height):
    generator = db.TextGenerator.default_generator()
    scale = height / generator.dheight()
    return generator.text(string, layout.dbu, scale)


def place(region, x, y, rotate=False):
    box = region.bbox()
    if rotate:
        region = region.transformed(db.Trans(db.Trans.R90))
        box = region.bbox()
    return region.moved(x - box.center().x, y - box.center().y)


def main():
    table_path = os.environ.get("CONGESTION_GCELLS", "")
    picture_path = os.environ.get("PICTURE_PNG", "")
    if not table_path or not picture_path:
        fail("CONGESTION_GCELLS and PICTURE_PNG must name the gcell table and the picture")
    boxes = read_table(table_path)
    print(f"congestion_picture: read {len(boxes['gcell'])} gcells from {table_path}")

    # Make one layer per drawing group
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {}
    for index, name in enumerate(["frame", "memory", "outline", "text"] + [f"class{k}" for k in range(len(CLASSES))]):
        layers[name] = layout.layer(db.LayerInfo(index + 1, 0, name))

    def integer(box):
        return db.Box(box.to_itype(layout.dbu))

    # Draw the die and the core as frames
    die = boxes["die"][0][1]
    for kind in ("die", "core"):
        top.shapes(layers["frame"]).insert(db.Region(integer(boxes[kind][0][1])).edges())

    # Draw the memories with their names
    for name, box, _ in boxes["memory"]:
        top.shapes(layers["memory"]).insert(integer(box))
        label = text(layout, name, 0.2 * box.height())
        top.shapes(layers["text"]).insert(place(label, int(box.center().x / layout.dbu), int(box.center().y / layout.dbu)))

    # Fill the gcells by overflow class
    counts = [0] * len(CLASSES)
    regions = {}
    for name, box, overflow in boxes["gcell"]:
        regions.setdefault(name, db.Region()).insert(integer(box))
        for index, (low, high, _, _) in enumerate(CLASSES):
            if overflow >= low and (high is None or overflow <= high):
                top.shapes(layers[f"class{index}"]).insert(integer(box))
                counts[index] += 1
    for (_, _, _, legend), count in zip(CLASSES, counts):
        print(f"congestion_picture: {count:5d} gcells with {legend} of overflow")

    # Outline and name the regions
    # The memories carry their own names. A name that is wider than its region is turned on its
    # side, as in the passages.
    label_height = 0.012 * die.height()
    for name, region in regions.items():
        if name in ("other", "memories"):
            continue
        merged = region.merged()
        top.shapes(layers["outline"]).insert(merged.edges())
        for polygon in merged.each():
            box = polygon.bbox()
            label = text(layout, name.replace("_", " "), label_height)
            rotate = label.bbox().width() > 0.9 * box.width() and label.bbox().width() < 0.9 * box.height()
            corner_x = box.left + (label.bbox().height() if rotate else label.bbox().width()) // 2 + int(2.0 / layout.dbu)
            corner_y = box.bottom + (label.bbox().width() if rotate else label.bbox().height()) // 2 + int(2.0 / layout.dbu)
            top.shapes(layers["outline"]).insert(place(label, corner_x, corner_y, rotate))

    # Write the legend in a strip below the die
    margin = 0.03 * die.width()
    legend_height = 0.10 * die.height()
    swatch = 0.25 * legend_height
    column_width = die.width() / len(CLASSES)
    y = die.bottom - margin - 0.35 * legend_height
    for index, (_, _, _, legend) in enumerate(CLASSES):
        x = die.left + index * column_width
        top.shapes(layers[f"class{index}"]).insert(integer(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)))
        label = text(layout, legend, 0.5 * swatch)
        top.shapes(layers["text"]).insert(label.moved(int((x + 1.5 * swatch) / layout.dbu) - label.bbox().left,
                                                      int(y / layout.dbu) - label.bbox().center().y))
    caption = text(layout, "Global-route overflow per gcell, both directions, over the regions of the congestion report",
                   0.4 * swatch)
    caption_y = y - 0.55 * legend_height
    top.shapes(layers["text"]).insert(caption.moved(int(die.left / layout.dbu) - caption.bbox().left,
                                                    int(caption_y / layout.dbu) - caption.bbox().center().y))

    # Show the layers, later ones on top
    # Every layer is filled solid (dither pattern 0), and edges show as lines.
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [("memory", MEMORY_COLOUR)]
    styles += [(f"class{index}", colour) for index, (_, _, colour, _) in enumerate(CLASSES)]
    styles += [("outline", OUTLINE_COLOUR), ("frame", TEXT_COLOUR), ("text", TEXT_COLOUR)]
    for name, colour in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Save the picture
    area = db.DBox(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
    width = 1400
    height = int(round(width * area.height() / area.width()))
    if os.path.exists(picture_path):
        os.remove(picture_path)
    view.save_image_with_options(picture_path, width, height, 0, 0, 0, area, False)
    if not os.path.isfile(picture_path) or os.path.getsize(picture_path) == 0:
        fail(f"no picture was written to {picture_path}")
    print(f"congestion_picture: wrote {picture_path}")


main()
