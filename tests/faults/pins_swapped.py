#!/usr/bin/env python3
# Abstract with two pins swapped

import sys


def port_lines(lines, pin):
    start = lines.index(f"  PIN {pin}\n")
    first = next(index for index in range(start, len(lines)) if lines[index].strip() == "PORT")
    last = next(index for index in range(first, len(lines)) if lines[index].strip() == "END")
    return first, last


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: pins_swapped.py IN.lef OUT.lef PIN PIN")
    source, target, pin_a, pin_b = sys.argv[1:]
    with open(source) as file:
        lines = file.readlines()
    try:
        a_first, a_last = port_lines(lines, pin_a)
        b_first, b_last = port_lines(lines, pin_b)
    except (ValueError, StopIteration):
        raise SystemExit(f"pins_swapped: {source} has no port for {pin_a} or {pin_b}")
    if a_first > b_first:
        (a_first, a_last), (b_first, b_last) = (b_first, b_last), (a_first, a_last)
    swapped = (lines[:a_first] + lines[b_first:b_last + 1] + lines[a_last + 1:b_first]
               + lines[a_first:a_last + 1] + lines[b_last + 1:])
    with open(target, "w") as file:
        file.writelines(swapped)
    print(f"pins_swapped: wrote {target} with the shapes of {pin_a} and {pin_b} swapped")


if __name__ == "__main__":
    main()
