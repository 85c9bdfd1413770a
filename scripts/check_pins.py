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
                macro[words[0]] = " ".join(words[1:])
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
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise SystemExit(f"check_pins: {source}:{number}: shape before any layer")
                pins[pin]["shapes"].append((layer, words[0], tuple(float(value) for value in words[1:-1])))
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
    if "name" not in macro or not pins:
        raise SystemExit(f"check_pins: {source}: no macro or no pins found")
    for name, record in pins.items():
        record["shapes"].sort()
        if not record["shapes"]:
            raise SystemExit(f"check_pins: {source}: pin {name} has no shape")
    return macro, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_pins.py BUILT.lef TAG:PATH")
    built_path, reference = sys.argv[1], sys.argv[2]
    with open(built_path) as file:
        built = parse(file.read(), built_path)
    print(f"check_pins: reading {reference} from the repository")
    released_text = subprocess.run(["git", "show", reference], capture_output=True, text=True)
    if released_text.returncode != 0:
        raise SystemExit(f"check_pins: cannot read {reference}: {released_text.stderr.strip()}")
    released = parse(released_text.stdout, reference)

    failures = []
    for key in sorted(set(built[0]) | set(released[0])):
        if built[0].get(key) != released[0].get(key):
            failures.append(f"macro {key}: {built[0].get(key)} against {released[0].get(key)}")
    for name in sorted(set(built[1]) - set(released[1])):
        failures.append(f"pin {name} is new")
    for name in sorted(set(released[1]) - set(built[1])):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(built[1]) & set(released[1])):
        for key in ("DIRECTION", "USE", "SHAPE", "shapes"):
            if built[1][name].get(key) != released[1][name].get(key):
                failures.append(f"pin {name} {key.lower()}: {built[1][name].get(key)} against {released[1][name].get(key)}")

    shapes = sum(len(record["shapes"]) for record in built[1].values())
    print(f"check_pins: {len(built[1])} pins with {shapes} shapes in {built_path}, "
          f"{len(released[1])} in {reference}")
    for failure in failures[:20]:
        print(f"check_pins: {failure}")
    if failures:
        print(f"check_pins: FAIL, {len(failures)} differences")
        return 1
    print("check_pins: PASS, outline and every pin's name, direction, use, layer and shape are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
