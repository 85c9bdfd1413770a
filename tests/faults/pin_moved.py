#!/usr/bin/env python3
# Abstract with one pin moved by a track

import decimal
import sys

# Routing pitch of the pin layers, in um
PITCH = {"Metal2": decimal.Decimal("0.48"), "Metal3": decimal.Decimal("0.42")}


def text(value):
    return f"{value.normalize():f}"


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: pin_moved.py IN.lef OUT.lef PIN")
    source, target, pin = sys.argv[1:]
    with open(source) as file:
        lines = file.readlines()

    # Find the outline and the pin's one rectangle
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None or len(size) != 5:
        raise SystemExit(f"pin_moved: {source} has no SIZE line")
    width, height = decimal.Decimal(size[1]), decimal.Decimal(size[3])
    try:
        start = lines.index(f"  PIN {pin}\n")
        end = lines.index(f"  END {pin}\n", start)
    except ValueError:
        raise SystemExit(f"pin_moved: {source} has no pin {pin}")
    rectangles = [index for index in range(start, end) if lines[index].split()[:1] == ["RECT"]]
    layers = [lines[index].split()[1] for index in range(start, end) if lines[index].split()[:1] == ["LAYER"]]
    if len(rectangles) != 1 or len(layers) != 1:
        raise SystemExit(f"pin_moved: pin {pin} has {len(rectangles)} rectangles, and only a pin of one rectangle can be moved")
    layer = layers[0]
    if layer not in PITCH:
        raise SystemExit(f"pin_moved: pin {pin} is on {layer}, which has no pitch here")
    index = rectangles[0]
    words = lines[index].split()
    x0, y0, x1, y1 = (decimal.Decimal(word) for word in words[1:5])

    # Take the direction along the pin's edge
    if x0 == 0 or x1 == width:
        edge, axis, limit = "west" if x0 == 0 else "east", 1, height
    elif y0 == 0 or y1 == height:
        edge, axis, limit = "south" if y0 == 0 else "north", 0, width
    else:
        raise SystemExit(f"pin_moved: pin {pin} touches no edge")
    if (layer == "Metal2") != (axis == 0):
        raise SystemExit(f"pin_moved: pin {pin} is on {layer} at the {edge} edge, where no track is known")

    # Move it one track, back instead where the outline ends
    step = PITCH[layer]
    corners = [x0, y0, x1, y1]
    if corners[axis + 2] + step > limit:
        step = -step
    corners[axis] += step
    corners[axis + 2] += step
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = f"{indent}RECT  {' '.join(text(value) for value in corners)} ;\n"
    with open(target, "w") as file:
        file.writelines(lines)
    print(f"pin_moved: wrote {target} with {pin} moved {text(step)} um along the {edge} edge on {layer}")


if __name__ == "__main__":
    main()
