#!/usr/bin/env python3
# Pin check against a released abstract

import re
import subprocess
import sys


def parse(text, source):
    macro = {}
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue
        if pin is None:
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                macro[words[0]] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise SystemExit(f"check_pins: {source}:{number}: pin {pin} is given twice")
                pins[pin] = {"shapes": []}
            elif words[0] == "OBS":
                in_obs = True
            continue
        if in_port:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise SystemExit(f"check_pins: {source}:{number}: shape before any layer")
                values = tuple(float(value) for value in words[1:5])
                if len(values) != 4 or words[-1] != ";":
                    raise SystemExit(f"check_pins: {source}:{number}: unread rectangle: {line.strip()}")
                pins[pin]["shapes"].append((layer, values))
            elif words == ["END"]:
                in_port = False
            else:
                raise SystemExit(f"check_pins: {source}:{number}: unread line in a port: {line.strip()}")
            continue
        if words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][words[0]] = words[1]
        elif words[0] == "PORT":
            in_port = True
            layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif not words[0].startswith("ANTENNA"):
            raise SystemExit(f"check_pins: {source}:{number}: unread line in pin {pin}: {line.strip()}")
    if "name" not in macro or "SIZE" not in macro or not pins:
        raise SystemExit(f"check_pins: {source}: no macro, size or pins found")
    size = re.fullmatch(r"([\d.]+) BY ([\d.]+)", macro["SIZE"])
    if not size:
        raise SystemExit(f"check_pins: {source}: unread size {macro['SIZE']}")
    width, height = float(size.group(1)), float(size.group(2))
    for name, record in pins.items():
        if not record["shapes"]:
            raise SystemExit(f"check_pins: {source}: pin {name} has no shape")
        record["edge"], record["position"], record["width"] = place(record["shapes"], width, height, f"{source}: pin {name}")
        record["layers"] = sorted({layer for layer, values in record["shapes"]})
    return macro, pins


# Find the edge a pin touches, its place along it and its width across it
# A supply strap touches no edge and is described by its strap width alone.
def place(shapes, width, height, where):
    if len(shapes) > 1:
        widths = {round(values[2] - values[0], 3) for layer, values in shapes}
        if len(widths) != 1:
            raise SystemExit(f"check_pins: {where}: straps of different widths {sorted(widths)}")
        return "inside", None, widths.pop()
    layer, (x0, y0, x1, y1) = shapes[0]
    touches = {
        "west": x0 == 0,
        "east": abs(x1 - width) < 1e-6,
        "south": y0 == 0,
        "north": abs(y1 - height) < 1e-6,
    }
    edges = [edge for edge, touching in touches.items() if touching]
    if len(edges) != 1:
        raise SystemExit(f"check_pins: {where}: shape ({x0} {y0}) ({x1} {y1}) touches {len(edges)} edges")
    edge = edges[0]
    if edge in ("west", "east"):
        return edge, (y0 + y1) / 2, (round(y1 - y0, 3), round(x1 - x0, 3))
    return edge, (x0 + x1) / 2, (round(x1 - x0, 3), round(y1 - y0, 3))


def order(pins, edge):
    return [name for position, name in sorted((record["position"], name) for name, record in pins.items() if record["edge"] == edge)]


def read_released(reference):
    if ":" in reference and not reference.startswith("/"):
        print(f"check_pins: reading {reference} from the repository")
        shown = subprocess.run(["git", "show", reference], capture_output=True, text=True)
        if shown.returncode != 0:
            raise SystemExit(f"check_pins: cannot read {reference}: {shown.stderr.strip()}")
        return shown.stdout
    with open(reference) as file:
        return file.read()


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_pins.py BUILT.lef REVISION:PATH|FILE")
    built_path, reference = sys.argv[1], sys.argv[2]
    with open(built_path) as file:
        built = parse(file.read(), built_path)
    released = parse(read_released(reference), reference)

    # Compare the macro and each pin
    failures = []
    for key in sorted((set(built[0]) | set(released[0])) - {"SIZE"}):
        if built[0].get(key) != released[0].get(key):
            failures.append(f"macro {key}: {built[0].get(key)} against {released[0].get(key)}")
    for name in sorted(set(built[1]) - set(released[1])):
        failures.append(f"pin {name} is new")
    for name in sorted(set(released[1]) - set(built[1])):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(built[1]) & set(released[1])):
        for key in ("DIRECTION", "USE", "SHAPE", "edge", "layers", "width"):
            if built[1][name].get(key) != released[1][name].get(key):
                failures.append(f"pin {name} {key.lower()}: {built[1][name].get(key)} against {released[1][name].get(key)}")

    # Compare the order along each edge
    counts = []
    for edge in ("west", "south", "east", "north"):
        new, old = order(built[1], edge), order(released[1], edge)
        counts.append(f"{len(new)} {edge}")
        if new != old:
            first = next((index for index, (a, b) in enumerate(zip(new, old)) if a != b), min(len(new), len(old)))
            failures.append(f"{edge} edge order differs at place {first + 1}: "
                            f"{' '.join(new[first:first + 3])} against {' '.join(old[first:first + 3])}")

    straps = {name: len(record["shapes"]) for name, record in built[1].items() if record["edge"] == "inside"}
    print(f"check_pins: {len(built[1])} pins in {built_path} ({', '.join(counts)}, "
          f"supply straps {', '.join(f'{name} {count}' for name, count in sorted(straps.items()))}), "
          f"{len(released[1])} in {reference}")
    print(f"check_pins: size {built[0]['SIZE']} against {released[0]['SIZE']}")
    for failure in failures[:20]:
        print(f"check_pins: {failure}")
    if failures:
        print(f"check_pins: FAIL, {len(failures)} differences")
        return 1
    print("check_pins: PASS, every pin's name, direction, use, edge, layer and width and the order along each edge are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
