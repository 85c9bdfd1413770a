#!/usr/bin/env python3
# Abstract with one pin moved to another edge

import decimal
import sys

EDGES = ("west", "south", "east", "north")


def text(value):
    return f"{value.normalize():f}"


# Find the edge that a rectangle touches
def edge_of(corners, width, height):
    x0, y0, x1, y1 = corners
    touches = [edge for edge, touching in zip(EDGES, (x0 == 0, y0 == 0, x1 == width, y1 == height)) if touching]
    return touches[0] if len(touches) == 1 else None


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in EDGES:
        raise SystemExit("usage: pin_to_edge.py IN.lef OUT.lef PIN west|south|east|north")
    source, target, pin, edge = sys.argv[1:]
    with open(source) as file:
        lines = file.readlines()

    # Read the outline and every pin of one rectangle
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None or len(size) != 5:
        raise SystemExit(f"pin_to_edge: {source} has no SIZE line")
    width, height = decimal.Decimal(size[1]), decimal.Decimal(size[3])
    shapes = {}
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
            shapes[name] = []
        elif name and words == ["END", name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            shapes[name].append([index, words[1], None, None])
        elif name and words[:1] == ["RECT"] and shapes[name]:
            shapes[name][-1][2] = index
            shapes[name][-1][3] = tuple(decimal.Decimal(word) for word in words[1:5])
    single = {name: shape[0] for name, shape in shapes.items() if len(shape) == 1 and shape[0][2] is not None}
    if pin not in single:
        raise SystemExit(f"pin_to_edge: {source} has no pin {pin} of one rectangle")
    layer_line, _, rect_line, corners = single[pin]
    start_edge = edge_of(corners, width, height)
    if start_edge == edge:
        raise SystemExit(f"pin_to_edge: pin {pin} is on the {edge} edge already")

    # Take the layer and shape of the pins on the new edge
    axis = 1 if edge in ("west", "east") else 0
    neighbours = [shape for other, shape in single.items() if other != pin and edge_of(shape[3], width, height) == edge]
    if not neighbours:
        raise SystemExit(f"pin_to_edge: {source} has no pin on the {edge} edge to copy a shape from")
    _, layer, _, model = neighbours[0]
    along = model[axis + 2] - model[axis]

    # Centre the pin in the widest gap between the pins of that edge
    length = height if axis == 1 else width
    middles = sorted((shape[3][axis] + shape[3][axis + 2]) / 2 for shape in neighbours)
    stops = [decimal.Decimal(0)] + middles + [length]
    gap, low = max((high - low, low) for low, high in zip(stops, stops[1:]))
    middle = (low + gap / 2).quantize(decimal.Decimal("0.01"))
    corners = list(model)
    corners[axis] = middle - along / 2
    corners[axis + 2] = middle + along / 2

    # Write the copy
    indent = lines[rect_line][:len(lines[rect_line]) - len(lines[rect_line].lstrip())]
    lines[rect_line] = f"{indent}RECT  {' '.join(text(value) for value in corners)} ;\n"
    indent = lines[layer_line][:len(lines[layer_line]) - len(lines[layer_line].lstrip())]
    lines[layer_line] = f"{indent}LAYER {layer} ;\n"
    with open(target, "w") as file:
        file.writelines(lines)
    print(f"pin_to_edge: wrote {target} with {pin} moved from the {start_edge} edge to the {edge} edge, "
          f"on {layer} at {text(middle)} um")


if __name__ == "__main__":
    main()
