#!/usr/bin/env python3
# Pin loads of the Liberty models

import argparse
import collections
import decimal
import os
import re
import sys

HEADING_MARKS = "=-~^\"'`#*+:._"
TABLE_COLUMNS = 3
EVERY_ROWS = {"every signal input": "input", "every signal output": "output",
              "every other signal input": "input", "every other signal output": "output"}
NAMED_ROW = re.compile(r"``([A-Za-z_]\w*(?:\[\d+\])?)``")
NAME_LIST = re.compile(r"``[A-Za-z_]\w*(?:\[\d+\])?``(?:,\s*``[A-Za-z_]\w*(?:\[\d+\])?``)*")
CELL_NAME = re.compile(r"``([A-Za-z_]\w*)``")
LOAD_UNITS = {"ff": decimal.Decimal("0.001"), "pf": decimal.Decimal(1)}
CAPACITANCE_KEYS = ("capacitance", "rise_capacitance", "fall_capacitance")
RANGE_KEYS = ("rise_capacitance_range", "fall_capacitance_range")
SHOWN = 20
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def say(text):
    print(f"check_pin_loads: {text}", flush=True)


def stop(text):
    say(f"FAIL, {text}")
    raise SystemExit(1)


def unread(source, number, text):
    stop(f"{source}:{number}: {text}")


# Find the lines of one section of a reStructuredText document
# A heading is a line of text over a line of one repeated mark at least as long, and the marks
# take their levels in the order in which they first appear.
def section_lines(path, title):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    marks = []
    headings = []
    for index in range(len(lines) - 1):
        text, mark = lines[index].rstrip(), lines[index + 1].rstrip()
        if not text or text[0].isspace() or not mark or mark[0] not in HEADING_MARKS:
            continue
        if mark != mark[0] * len(mark) or len(mark) < len(text) or text == mark[0] * len(text):
            continue
        if mark[0] not in marks:
            marks.append(mark[0])
        headings.append((index, text, marks.index(mark[0])))
    found = [heading for heading in headings if heading[1] == title]
    if len(found) != 1:
        stop(f"{path} has {len(found)} sections titled '{title}', not one")
    start, _, level = found[0]
    end = next((index for index, _, other in headings if index > start and other <= level), len(lines))
    return [(number + 1, lines[number]) for number in range(start + 2, end)]


# Read the list-table of a section into rows of cells, each cell with its line number
def table_rows(lines, source):
    directives = [position for position, (_, line) in enumerate(lines) if line.strip().startswith(".. list-table::")]
    if len(directives) != 1:
        unread(source, lines[0][0] if lines else 0, f"{len(directives)} list-tables in the section, not one")
    first = directives[0]
    indent = len(lines[first][1]) - len(lines[first][1].lstrip())
    header_rows = 0
    rows = []
    row_indent = None
    for number, line in lines[first + 1:]:
        if not line.strip():
            continue
        depth = len(line) - len(line.lstrip())
        if depth <= indent:
            break
        body = line.strip()
        if not rows and body.startswith(":"):
            option = re.fullmatch(r":header-rows:\s+(\d+)", body)
            if option:
                header_rows = int(option.group(1))
            elif not re.fullmatch(r":widths:\s+[\d ]+", body):
                unread(source, number, f"cannot read the table option {body}")
        elif body.startswith("* - ") and (row_indent is None or depth == row_indent):
            row_indent = depth
            rows.append([[body[4:], number]])
        elif rows and depth == row_indent + 2 and body.startswith("- "):
            rows[-1].append([body[2:], number])
        elif rows and depth >= row_indent + 4:
            rows[-1][-1][0] += " " + body
        else:
            unread(source, number, f"cannot read the table line {body}")
    if header_rows != 1 or len(rows) < 2:
        unread(source, lines[first][0], "the table needs one header row and at least one row of pins")
    return rows[1:]


# Read the limits: a direction's row or a named port's, each with its cell and limit in pF
def read_table(path, title):
    every = {}
    named = {}
    for row in table_rows(section_lines(path, title), path):
        number = row[0][1]
        if len(row) != TABLE_COLUMNS:
            unread(path, number, f"a row of {len(row)} cells, not {TABLE_COLUMNS}")
        pins, cell, limit = (text.strip() for text, _ in row)
        cell_match = CELL_NAME.fullmatch(cell)
        if not cell_match:
            unread(path, number, f"cannot read the cell {cell}")
        try:
            value = decimal.Decimal(limit)
        except decimal.InvalidOperation:
            unread(path, number, f"cannot read the limit {limit}")
        if not value.is_finite() or value <= 0:
            unread(path, number, f"the limit {limit} is not a positive number")
        entry = (cell_match.group(1), value, limit)
        if pins in EVERY_ROWS:
            targets = [(every, EVERY_ROWS[pins])]
        elif NAME_LIST.fullmatch(pins):
            targets = [(named, name) for name in NAMED_ROW.findall(pins)]
        else:
            unread(path, number, f"cannot read the pins '{pins}'")
        for target, key in targets:
            if key in target:
                unread(path, number, f"the row for {key} is given twice")
            target[key] = entry
    return every, named


# Split a Liberty file into words, strings and marks, each with its line number
def tokens(text, source):
    number = 1
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            unread(source, number, f"cannot read the text from {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word[0].isspace() or word.startswith(("/*", "//", "\\"))):
            result.append((word, number))
        number += word.count("\n")
        position = match.end()
    return result


def plain(word):
    return word[1:-1] if word.startswith('"') else word


# Read the Liberty file into nested groups
# A group is (kind, names, attributes, subgroups, line), with each attribute a list of values.
def parse_liberty(text, source):
    words = tokens(text, source)
    index = 0

    def expect(mark):
        nonlocal index
        if index >= len(words) or words[index][0] != mark:
            where = words[index] if index < len(words) else ("the end", words[-1][1] if words else 0)
            unread(source, where[1], f"'{mark}' expected, not {where[0]}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(words) and words[index][0] != ")":
            if words[index][0] != ",":
                values.append(plain(words[index][0]))
            index += 1
        expect(")")
        return values

    def group(kind, names, line):
        nonlocal index
        attributes = collections.defaultdict(list)
        subgroups = []
        while True:
            if index >= len(words):
                unread(source, line, f"group {kind}({', '.join(names)}) is not closed")
            name, number = words[index]
            if name == "}":
                index += 1
                return (kind, names, attributes, subgroups, line)
            index += 1
            if index < len(words) and words[index][0] == ":":
                index += 1
                if index >= len(words) or words[index][0] in "(){};:,":
                    unread(source, number, f"attribute {name} has no value")
                attributes[name].append([plain(words[index][0])])
                index += 1
                expect(";")
            elif index < len(words) and words[index][0] == "(":
                values = arguments()
                if index < len(words) and words[index][0] == "{":
                    index += 1
                    subgroups.append(group(name, values, number))
                else:
                    expect(";")
                    attributes[name].append(values)
            else:
                unread(source, number, f"cannot read the statement at {name}")

    if not words:
        unread(source, 0, "the file is empty")
    kind, line = words[0]
    index = 1
    names = arguments()
    expect("{")
    library = group(kind, names, line)
    if kind != "library" or index != len(words):
        unread(source, line, "the file is not one library group")
    return library


def number_in(value, source, line, what):
    try:
        result = decimal.Decimal(value)
    except decimal.InvalidOperation:
        unread(source, line, f"cannot read the {what} {value}")
    if not result.is_finite():
        unread(source, line, f"cannot read the {what} {value}")
    return result


# Expand a pin group's names, with bus ranges such as data[7:0]
def pin_names(names, source, line):
    result = []
    for name in names:
        span = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if span:
            high, low = int(span.group(2)), int(span.group(3))
            step = 1 if low >= high else -1
            result += [f"{span.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        elif re.fullmatch(r"\w+(\[\d+\])?", name):
            result.append(name)
        else:
            unread(source, line, f"cannot read the pin name {name}")
    return result


# Read every signal pin of the one cell of a library: its port group, direction and capacitance
def read_pins(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    source = os.path.basename(path)
    _, _, attributes, subgroups, line = parse_liberty(text, source)

    # Read the unit of capacitance
    units = attributes.get("capacitive_load_unit", [])
    if len(units) != 1 or len(units[0]) != 2 or units[0][1].lower() not in LOAD_UNITS:
        unread(source, line, "no capacitive_load_unit in ff or pF")
    scale = number_in(units[0][0], source, line, "unit") * LOAD_UNITS[units[0][1].lower()]

    cells = [group for group in subgroups if group[0] == "cell"]
    if len(cells) != 1:
        unread(source, line, f"{len(cells)} cells in the library, not one")
    cell_name, cell_line = cells[0][1][0] if cells[0][1] else "", cells[0][4]
    if not cell_name:
        unread(source, cell_line, "the cell has no name")

    # Collect the pins, and the bus members with the direction of their bus
    pins = {}
    for kind, names, pin_attributes, members, pin_line in cells[0][3]:
        if kind == "pg_pin":
            continue
        if kind == "pin":
            entries = [(name, name, pin_attributes, pin_line) for name in pin_names(names, source, pin_line)]
        elif kind == "bus":
            if len(names) != 1:
                unread(source, pin_line, f"a bus group with {len(names)} names")
            entries = []
            for member_kind, member_names, member_attributes, _, member_line in members:
                if member_kind != "pin":
                    continue
                merged = dict(member_attributes)
                if "direction" not in merged and "direction" in pin_attributes:
                    merged["direction"] = pin_attributes["direction"]
                entries += [(name, names[0], merged, member_line) for name in pin_names(member_names, source, member_line)]
            if not entries:
                unread(source, pin_line, f"bus {names[0]} has no pins")
        elif kind in ("bundle", "pin_group"):
            unread(source, pin_line, f"cannot read a {kind} group")
        else:
            continue
        for name, port, values, number in entries:
            if name in pins:
                unread(source, number, f"pin {name} is given twice")
            direction = values.get("direction", [[None]])[-1][0]
            if direction is None:
                unread(source, number, f"pin {name} has no direction")
            figures = [number_in(value[0], source, number, f"capacitance of {name}")
                       for key in CAPACITANCE_KEYS for value in values.get(key, [])]
            if not figures:
                unread(source, number, f"pin {name} has no capacitance")
            figures += [number_in(item, source, number, f"capacitance range of {name}")
                        for key in RANGE_KEYS for value in values.get(key, []) for item in value]
            pins[name] = {"port": port, "direction": direction, "capacitance": max(figures) * scale, "line": number}
    if not pins:
        unread(source, cell_line, f"cell {cell_name} has no signal pins")
    return cell_name, pins


# Order bus members by bit, from the highest
def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def group_label(port, names):
    bits = [bit_of(name) for name in names]
    if min(bits) < 0:
        return port
    return f"{port}[{max(bits)}:{min(bits)}]"


def limit_text(entries):
    texts = sorted({text for _, _, text in entries})
    return texts[0] if len(texts) == 1 else " or ".join(texts)


def main():
    parser = argparse.ArgumentParser(description="Hold every pin of Liberty models to the limits of a table in the specification.")
    parser.add_argument("libraries", metavar="LIB", nargs="*")
    parser.add_argument("--spec", metavar="SPEC.rst", required=True, help="document that holds the table of limits")
    parser.add_argument("--section", metavar="TITLE", required=True, help="title of the section that holds the table")
    parser.add_argument("--print-table", action="store_true", help="print the rows of the table as row, cell and limit, and stop")
    arguments = parser.parse_args()

    # Read the table
    every, named = read_table(arguments.spec, arguments.section)
    if arguments.print_table:
        for key, (cell, _, text) in list(every.items()) + list(named.items()):
            print(f"{key}\t{cell}\t{text}")
        return 0
    if not arguments.libraries:
        parser.error("give at least one Liberty model")
    rows = [f"every signal {key} at most {text} pF" for key, (_, _, text) in every.items()]
    rows += [f"{name} at most {text} pF" for name, (_, _, text) in named.items()]
    say(f"limits from '{arguments.section}' in {arguments.spec}: {', '.join(rows)}")

    # Read the models
    models = []
    for path in arguments.libraries:
        say(f"reading {path}")
        cell, pins = read_pins(path)
        say(f"{os.path.basename(path)}: cell {cell}, {len(pins)} signal pins")
        models.append((os.path.basename(path), cell, pins))

    # Hold the models to one list of pins
    first_name, first_cell, first_pins = models[0]
    for name, cell, pins in models[1:]:
        if cell != first_cell:
            stop(f"{name} models cell {cell} and {first_name} cell {first_cell}")
        differences = [f"{pin} only in {name}" for pin in sorted(set(pins) - set(first_pins))]
        differences += [f"{pin} only in {first_name}" for pin in sorted(set(first_pins) - set(pins))]
        differences += [f"{pin} is an {pins[pin]['direction']} in {name} and an {first_pins[pin]['direction']} in {first_name}"
                        for pin in sorted(set(pins) & set(first_pins)) if pins[pin]["direction"] != first_pins[pin]["direction"]]
        if differences:
            for text in differences[:SHOWN]:
                say(f"pin list differs: {text}")
            stop(f"the pin lists of {first_name} and {name} differ in {len(differences)} pins")

    # Find every named row's pins in the models
    for port in named:
        if not any(port in pins or any(pin["port"] == port for pin in pins.values()) for _, _, pins in models):
            stop(f"no model has the pin {port} of the table")

    # Judge every pin against its row, a named port's before its direction's
    over = []
    largest = None
    for name, _, pins in models:
        groups = collections.defaultdict(list)
        for pin, record in pins.items():
            entry = named.get(pin) or named.get(record["port"]) or every.get(record["direction"])
            if entry is None:
                stop(f"{name}:{record['line']}: no row of the table covers the {record['direction']} pin {pin}")
            capacitance = record["capacitance"]
            if capacitance > entry[1]:
                over.append((capacitance - entry[1], capacitance, entry[2], pin, name))
            if largest is None or capacitance > largest[0]:
                largest = (capacitance, pin, name)
            groups[record["port"]].append((pin, capacitance, entry))

        # Report each port group
        for port in sorted(groups, key=lambda port: (pins[groups[port][0][0]]["direction"], port)):
            members = groups[port]
            values = [capacitance for _, capacitance, _ in members]
            failed = sum(1 for _, capacitance, entry in members if capacitance > entry[1])
            label = group_label(port, [pin for pin, _, _ in members])
            say(f"{name}  {label:<20} {pins[members[0][0]]['direction']:<6} {len(members):3d} pins  "
                f"{min(values):.4f} to {max(values):.4f} pF  limit {limit_text([entry for _, _, entry in members])} pF  "
                + (f"FAIL, {failed} over" if failed else "pass"))

    # Give the result
    count = len(models[0][2])
    if over:
        over.sort(key=lambda item: (-item[0], item[4], bit_of(item[3]), item[3]))
        for _, capacitance, limit, pin, name in over[:SHOWN]:
            say(f"pin {pin} in {name} loads {capacitance:.4f} pF, over its limit of {limit} pF")
        if len(over) > SHOWN:
            say(f"{len(over) - SHOWN} more pins over their limits")
        _, capacitance, limit, pin, name = over[0]
        say(f"FAIL, {len(over)} pins over their limits in {len(models)} models, worst {pin} in {name} "
            f"at {capacitance:.4f} pF against {limit} pF")
        return 1
    say(f"PASS, {count} pins in each of {len(models)} models within their limits, largest {largest[1]} in {largest[2]} "
        f"at {largest[0]:.4f} pF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
