#!/usr/bin/env python3
# Pin check against a released abstract

import argparse
import collections
import decimal
import re
import subprocess
import sys

MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SIZE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")
SUPPLY_USES = ("POWER", "GROUND")
MODEL_KEYWORDS = ("ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")
SHOWN = 20
EDGES = ("west", "south", "east", "north")
HEADING_MARKS = "=-~^\"'`#*+:._"
TABLE_HEADER = ["Edge", "Layer", "Order", "Pins"]
TABLE_ORDER = {"west": "south to north", "east": "south to north", "south": "west to east", "north": "west to east"}
SINGLE_PIN = re.compile(r"``([A-Za-z_]\w*(?:\[\d+\])?)``")
PIN_RANGE = re.compile(r"``([A-Za-z_]\w*)\[(\d+)\]`` to ``([A-Za-z_]\w*)\[(\d+)\]``")


def say(text):
    print(f"check_pins: {text}", flush=True)


def unread(source, number, text):
    raise SystemExit(f"check_pins: FAIL, {source}:{number}: {text}")


def number_of(word, source, number):
    try:
        value = decimal.Decimal(word)
    except decimal.InvalidOperation:
        unread(source, number, f"{word} is not a number")
    if not value.is_finite():
        unread(source, number, f"{word} is not a number")
    return value


# Compare numbers by value, so that 0 and 0.000 are equal
def value_words(words):
    values = []
    for word in words:
        try:
            values.append(decimal.Decimal(word))
        except decimal.InvalidOperation:
            values.append(word)
    return tuple(values)


def rectangle(words, source, number, line):
    if len(words) != 6 or words[-1] != ";":
        unread(source, number, f"cannot read the rectangle: {line}")
    x0, y0, x1, y1 = (number_of(word, source, number) for word in words[1:5])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def layer_name(words, source, number, line):
    if len(words) != 3 or words[-1] != ";":
        unread(source, number, f"cannot read the layer: {line}")
    return words[1]


def parse(text, source):
    macro = {"name": None, "values": {}, "text": {}}
    pins = {}
    obs = None
    context = "top"
    pin = None
    layer = None
    model = "OXIDE1"
    ended = False
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            unread(source, number, f"text after END LIBRARY: {line}")
        keyword = words[0]

        # Read the header
        if context == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and len(words) == 3 and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                context = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if macro["name"] is not None:
                    unread(source, number, f"a second macro {words[1]}")
                macro["name"] = words[1]
                context = "macro"
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                unread(source, number, f"cannot read outside the macro: {line}")
            continue
        if context == "units":
            if words == ["END", "UNITS"]:
                context = "top"
            elif not (words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and words[-1] == ";"):
                unread(source, number, f"cannot read in UNITS: {line}")
            continue

        # Read the macro statements
        if context == "macro":
            if keyword in MACRO_KEYS:
                if len(words) < 3 or words[-1] != ";":
                    unread(source, number, f"cannot read the macro's {keyword}: {line}")
                if keyword in macro["values"]:
                    unread(source, number, f"{keyword} is given twice")
                macro["values"][keyword] = value_words(words[1:-1])
                macro["text"][keyword] = " ".join(words[1:-1])
                if keyword == "SIZE":
                    macro["size_line"] = number
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    unread(source, number, f"pin {pin} is given twice")
                pins[pin] = {"shapes": [], "ports": 0, "antenna": {}}
                model = "OXIDE1"
                context = "pin"
            elif words == ["OBS"]:
                if obs is not None:
                    unread(source, number, "a second OBS")
                obs = []
                context = "obs"
            elif words == ["END", macro["name"]]:
                context = "top"
            else:
                unread(source, number, f"cannot read in macro {macro['name']}: {line}")
            continue

        # Read a pin
        if context == "pin":
            record = pins[pin]
            if keyword in PIN_KEYS:
                if len(words) < 3 or words[-1] != ";" or keyword in record:
                    unread(source, number, f"cannot read the {keyword.lower()} of pin {pin}: {line}")
                record[keyword] = " ".join(words[1:-1])
            elif keyword == "ANTENNAMODEL":
                if len(words) != 3 or words[-1] != ";":
                    unread(source, number, f"cannot read the antenna model of pin {pin}: {line}")
                model = words[1]
            elif keyword.startswith("ANTENNA"):
                if words[-1] != ";" or len(words) not in (3, 5) or (len(words) == 5 and words[2] != "LAYER"):
                    unread(source, number, f"cannot read the antenna figure of pin {pin}: {line}")
                # Key the gate figures by oxide model, which is OXIDE1 until a pin names another
                key = (model if keyword in MODEL_KEYWORDS else "", keyword, words[3] if len(words) == 5 else "")
                if key in record["antenna"]:
                    unread(source, number, f"{keyword} {key[2]} of pin {pin} is given twice")
                record["antenna"][key] = (number_of(words[1], source, number), words[1])
            elif words == ["PORT"]:
                record["ports"] += 1
                layer = None
                context = "port"
            elif words == ["END", pin]:
                if not record["shapes"]:
                    unread(source, number, f"pin {pin} has no shape")
                pin = None
                context = "macro"
            else:
                unread(source, number, f"cannot read in pin {pin}: {line}")
            continue

        # Read a port or the obstructions
        shapes = pins[pin]["shapes"] if context == "port" else obs
        if keyword == "LAYER":
            layer = layer_name(words, source, number, line)
        elif keyword == "RECT":
            if layer is None:
                unread(source, number, f"a rectangle before any layer: {line}")
            shapes.append((layer, rectangle(words, source, number, line)))
        elif words == ["END"]:
            context = "pin" if context == "port" else "macro"
            layer = None
        else:
            where = f"a port of pin {pin}" if context == "port" else "OBS"
            unread(source, number, f"cannot read in {where}: {line}")

    # Check that the file was read to its end
    last = len(text.splitlines())
    if context != "top" or not ended:
        inside = f"inside pin {pin}" if pin else f"inside {context}" if context != "top" else "without END LIBRARY"
        unread(source, last, f"the file ends {inside}")
    if macro["name"] is None or "SIZE" not in macro["values"] or not pins:
        unread(source, last, "no macro, size or pins found by the end of the file")
    size = macro["values"]["SIZE"]
    if len(size) != 3 or size[1] != "BY" or not all(isinstance(value, decimal.Decimal) for value in (size[0], size[2])):
        unread(source, macro["size_line"], f"cannot read the size {macro['text']['SIZE']}")
    for record in pins.values():
        record["edge"], record["position"] = place(record["shapes"], size[0], size[2])
    return {"macro": macro, "pins": pins, "obs": obs or []}


# Find the edge a pin touches and its place along it
# Edge and order are only printed beside the exact comparison, so a shape on no edge or on a
# corner is listed apart instead of stopping the check.
def place(shapes, width, height):
    if len(shapes) > 1:
        return "inside", None
    layer, (x0, y0, x1, y1) = shapes[0]
    touches = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}
    edges = [edge for edge, touching in touches.items() if touching]
    if len(edges) != 1:
        return "none", None
    if edges[0] in ("west", "east"):
        return edges[0], (y0 + y1) / 2
    return edges[0], (x0 + x1) / 2


def order(pins, edge):
    return [name for position, name in sorted((record["position"], name) for name, record in pins.items() if record["edge"] == edge)]


def listed(names):
    return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")


def show(layer, values):
    return f"{layer} ({' '.join(f'{value:f}' for value in values)})"


# List the rectangles found on one side only
def compare_shapes(label, built, released):
    differences = []
    built_count = collections.Counter(built)
    released_count = collections.Counter(released)
    for shape in sorted(set(built_count) | set(released_count)):
        new, old = built_count[shape], released_count[shape]
        if new == old:
            continue
        if old == 0:
            differences.append(f"{label} {show(*shape)} is in the built abstract only")
        elif new == 0:
            differences.append(f"{label} {show(*shape)} is in the released abstract only")
        else:
            differences.append(f"{label} {show(*shape)} is given {new} times against {old}")
    return differences


def read_released(reference):
    if ":" in reference and not reference.startswith("/"):
        say(f"reading {reference} from the repository")
        shown = subprocess.run(["git", "show", reference], capture_output=True, text=True)
        if shown.returncode != 0:
            raise SystemExit(f"check_pins: FAIL, cannot read {reference}: {shown.stderr.strip()}")
        return shown.stdout
    say(f"reading {reference}")
    with open(reference) as file:
        return file.read()


# Write the antenna figures side by side and summarize them
def antenna_report(built, released, report_path):
    names = sorted(name for name in set(built["pins"]) | set(released["pins"])
                   if (built["pins"].get(name) or released["pins"][name]).get("USE") not in SUPPLY_USES)
    rows = []
    differing = []
    lost = []
    largest = {"built": None, "released": None}
    for name in names:
        new = built["pins"].get(name, {}).get("antenna", {})
        old = released["pins"].get(name, {}).get("antenna", {})
        if old and not new:
            lost.append(name)
        if new != old:
            differing.append(name)
        if not new and not old:
            rows.append((name, "", "", "", "", "", "none"))
        for key in sorted(set(new) | set(old)):
            model, keyword, layer = key
            if key not in old:
                state = "built only"
            elif key not in new:
                state = "released only"
            else:
                state = "equal" if new[key][0] == old[key][0] else "differs"
            rows.append((name, model, keyword, layer, new[key][1] if key in new else "", old[key][1] if key in old else "", state))
        for side, figures in (("built", new), ("released", old)):
            for (model, keyword, layer), (value, text) in figures.items():
                if keyword == "ANTENNAMAXAREACAR" and (largest[side] is None or value > largest[side][0]):
                    largest[side] = (value, f"{text} ({name}, {layer})")

    if report_path:
        with open(report_path, "w") as file:
            file.write("pin\tmodel\tkeyword\tlayer\tbuilt\treleased\tstate\n")
            for row in rows:
                file.write("\t".join(field or "-" for field in row) + "\n")
        say(f"wrote {len(rows)} antenna lines of {len(names)} signal pins to {report_path}")

    lost_text = ""
    if lost:
        lost_text = f", {len(lost)} with no figures now that had some in the released abstract ({listed(lost)})"
    largest_text = ", ".join(f"{side} {largest[side][1] if largest[side] else 'none'}" for side in ("built", "released"))
    say(f"antenna figures differ on {len(differing)} of {len(names)} signal pins{lost_text}; "
        f"largest ANTENNAMAXAREACAR {largest_text} (not judged)")


# Find the lines of one section of a reStructuredText document
# A heading is a line of text over a line of one repeated mark at least as long, and the marks
# take their levels in the order in which they first appear.
def section_lines(path, title):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise SystemExit(f"check_pins: FAIL, cannot read {path}: {error.strerror}")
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
        raise SystemExit(f"check_pins: FAIL, {path} has {len(found)} sections titled '{title}', not one")
    start, _, level = found[0]
    end = next((index for index, _, other in headings if index > start and other <= level), len(lines))
    return [(number + 1, lines[number]) for number in range(start + 2, end)]


# Read the list-table of a section into rows of cells, each cell with its first line number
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
    if header_rows != 1 or not rows or [cell for cell, _ in rows[0]] != TABLE_HEADER:
        unread(source, lines[first][0], f"the table needs one header row of {', '.join(TABLE_HEADER)}")
    return rows[1:]


# Read the pin table: each edge's layer and its pins in order along it
def read_table(path, title):
    lines = section_lines(path, title)
    source = path
    table = {}
    edges_of = {}
    for row in table_rows(lines, source):
        number = row[0][1]
        if len(row) != len(TABLE_HEADER):
            unread(source, number, f"a row of {len(row)} cells, not {len(TABLE_HEADER)}")
        edge, layer, direction, pins = (cell for cell, _ in row)
        edge = edge.lower()
        if edge not in TABLE_ORDER or edge in table:
            unread(source, number, f"the edge {row[0][0]} is unknown or given twice")
        if not re.fullmatch(r"[A-Za-z]\w*", layer):
            unread(source, number, f"cannot read the layer {layer}")
        if direction != TABLE_ORDER[edge]:
            unread(source, number, f"the {edge} edge is ordered {TABLE_ORDER[edge]}, not {direction}")
        names = []
        for item in (part.strip() for part in pins.split(",")):
            single = SINGLE_PIN.fullmatch(item)
            span = PIN_RANGE.fullmatch(item)
            if single:
                names.append(single.group(1))
            elif span and span.group(1) == span.group(3):
                low, high = int(span.group(2)), int(span.group(4))
                step = 1 if high >= low else -1
                names += [f"{span.group(1)}[{bit}]" for bit in range(low, high + step, step)]
            else:
                unread(source, number, f"cannot read '{item}' in the pins of the {edge} edge")
        for name in names:
            if name in edges_of:
                unread(source, number, f"pin {name} is listed twice")
            edges_of[name] = edge
        table[edge] = (layer, names)
    missing = [edge for edge in EDGES if edge not in table]
    if missing:
        unread(source, lines[-1][0] if lines else 0, f"no row for the {' and '.join(missing)} edge")
    return table, edges_of


def edge_text(edge):
    return f"the {edge} edge" if edge in EDGES else "no single edge"


# Hold an abstract to the pin table
def check_table(built_path, built, table_path, title, aligned):
    table, edges_of = read_table(table_path, title)
    say(f"table '{title}' of {table_path}: {len(edges_of)} pins, "
        + ", ".join(f"{len(table[edge][1])} {edge} on {table[edge][0]}" for edge in EDGES))
    signal = {name: record for name, record in built["pins"].items() if record.get("USE") not in SUPPLY_USES}
    supply = sorted(set(built["pins"]) - set(signal))
    say(f"{len(signal)} signal pins in {built_path}, size {built['macro']['text'].get('SIZE')}, "
        f"supply pins {', '.join(supply) or 'none'} not in the table")

    # Find missing and extra pins
    problems = []
    for name in sorted(set(edges_of) - set(signal)):
        problems.append(f"pin {name} of the {edges_of[name]} edge is missing")
    for name in sorted(set(signal) - set(edges_of)):
        problems.append(f"pin {name} on {edge_text(signal[name]['edge'])} is not in the table")

    # Check every pin's edge and layer, then the order along each edge
    for edge in EDGES:
        layer, names = table[edge]
        expected = []
        for name in names:
            record = signal.get(name)
            if record is None:
                continue
            if record["edge"] != edge:
                problems.append(f"pin {name} is on {edge_text(record['edge'])}, the table places it on the {edge} edge")
                continue
            layers = sorted({shape_layer for shape_layer, _ in record["shapes"]})
            if layers != [layer]:
                problems.append(f"pin {name} is on {', '.join(layers)}, the {edge} edge is on {layer}")
            expected.append(name)
        placed = [name for name in order(signal, edge) if edges_of.get(name) == edge]
        for before, after in zip(placed, placed[1:]):
            if signal[before]["position"] == signal[after]["position"]:
                problems.append(f"pins {before} and {after} share the place {signal[before]['position']} on the {edge} edge")
        if placed == expected:
            say(f"{edge} edge: {len(placed)} pins on {layer} in the table's order")
            continue
        first = next(index for index, (a, b) in enumerate(zip(placed, expected)) if a != b)
        problems.append(f"{edge} edge order differs at place {first + 1}: "
                        f"{' '.join(placed[first:first + 3])} against the table's {' '.join(expected[first:first + 3])}")

    # Check that each input of a pair lies at the place of its output
    if aligned:
        prefix_in, prefix_out = aligned
        pairs = 0
        for name in sorted(name for name in edges_of if name.startswith(prefix_in)):
            partner = prefix_out + name[len(prefix_in):]
            if partner not in edges_of:
                problems.append(f"the table has no {partner} for {name}")
                continue
            records = [signal.get(name), signal.get(partner)]
            if None in records or records[0]["edge"] != edges_of[name] or records[1]["edge"] != edges_of[partner]:
                continue
            pairs += 1
            if records[0]["position"] != records[1]["position"]:
                problems.append(f"pin {name} is at {records[0]['position']} and {partner} at {records[1]['position']}")
        say(f"{pairs} pairs of {prefix_in}* and {prefix_out}* pins compared by place")

    # Judge
    for problem in problems[:SHOWN]:
        say(problem)
    if len(problems) > SHOWN:
        say(f"... and {len(problems) - SHOWN} more")
    if problems:
        say(f"FAIL, {len(problems)} difference{'s' if len(problems) > 1 else ''} from the table")
        return 1
    say(f"PASS, {len(signal)} pins on their edges and layers in the table's order"
        + (f", {pairs} pairs at equal places" if aligned else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract with a released one, or hold it to a pin table.")
    parser.add_argument("built", metavar="BUILT.lef")
    parser.add_argument("reference", metavar="REVISION:PATH|FILE", nargs="?")
    parser.add_argument("--no-obs", action="store_true", help="leave the obstructions out, for an abstract written before routing")
    parser.add_argument("--antenna-report", metavar="FILE", help="write the antenna figures of both abstracts to FILE")
    parser.add_argument("--table", metavar="SPEC.rst", help="hold the pins to the pin table of a document instead")
    parser.add_argument("--section", metavar="TITLE", help="title of the section that holds the pin table")
    parser.add_argument("--aligned", nargs=2, metavar=("PREFIX_IN", "PREFIX_OUT"),
                        help="with --table, check that each PREFIX_IN pin lies at the place of its PREFIX_OUT pin")
    arguments = parser.parse_args()
    if (arguments.reference is None) == (arguments.table is None) or (arguments.table is None) != (arguments.section is None):
        parser.error("give either a released abstract or --table with --section")

    # Read the built abstract
    say(f"reading {arguments.built}")
    try:
        with open(arguments.built) as file:
            text = file.read()
    except OSError as error:
        raise SystemExit(f"check_pins: FAIL, cannot read {arguments.built}: {error.strerror}")
    built = parse(text, arguments.built)
    if arguments.table:
        return check_table(arguments.built, built, arguments.table, arguments.section, arguments.aligned)

    # Read the released abstract
    released = parse(read_released(arguments.reference), arguments.reference)

    # Compare the macro
    differences = []
    for key in MACRO_KEYS:
        new, old = built["macro"]["values"].get(key), released["macro"]["values"].get(key)
        if new != old:
            differences.append(f"macro {key}: {built['macro']['text'].get(key)} against {released['macro']['text'].get(key)}")
    if built["macro"]["name"] != released["macro"]["name"]:
        differences.append(f"macro name: {built['macro']['name']} against {released['macro']['name']}")

    # Compare every pin and its rectangles
    for name in sorted(set(built["pins"]) - set(released["pins"])):
        differences.append(f"pin {name} is new")
    for name in sorted(set(released["pins"]) - set(built["pins"])):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(built["pins"]) & set(released["pins"])):
        new, old = built["pins"][name], released["pins"][name]
        for key in PIN_KEYS + ("ports",):
            if new.get(key) != old.get(key):
                differences.append(f"pin {name} {key.lower()}: {new.get(key)} against {old.get(key)}")
        differences += compare_shapes(f"pin {name}", new["shapes"], old["shapes"])

    # Compare the obstructions
    if arguments.no_obs:
        say("OBS not compared (--no-obs), so the obstructions of this abstract are unchecked")
    else:
        differences += compare_shapes("OBS", built["obs"], released["obs"])

    # Print the edges and the order along each as context
    counts = []
    for edge in ("west", "south", "east", "north"):
        counts.append(f"{len(order(built['pins'], edge))} {edge}")
    straps = {name: len(record["shapes"]) for name, record in built["pins"].items() if record["edge"] == "inside"}
    loose = sorted(name for name, record in built["pins"].items() if record["edge"] == "none")
    say(f"{len(built['pins'])} pins in {arguments.built} ({', '.join(counts)}, "
        f"supply straps {', '.join(f'{name} {count}' for name, count in sorted(straps.items())) or 'none'}"
        f"{f', {len(loose)} on no single edge ({listed(loose)})' if loose else ''}), {len(released['pins'])} in {arguments.reference}")
    say(f"size {built['macro']['text'].get('SIZE')} against {released['macro']['text'].get('SIZE')}")
    for edge in ("west", "south", "east", "north"):
        new, old = order(built["pins"], edge), order(released["pins"], edge)
        if new == old:
            say(f"{edge} edge order equal, {len(new)} pins")
            continue
        first = next((index for index, (a, b) in enumerate(zip(new, old)) if a != b), min(len(new), len(old)))
        say(f"{edge} edge order differs at place {first + 1}: "
            f"{' '.join(new[first:first + 3]) or 'no pin'} against {' '.join(old[first:first + 3]) or 'no pin'}")

    # Report the antenna figures, which are never judged
    antenna_report(built, released, arguments.antenna_report)

    # Judge
    for difference in differences[:SHOWN]:
        say(difference)
    if len(differences) > SHOWN:
        say(f"... and {len(differences) - SHOWN} more")
    if differences:
        say(f"FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    rectangles = sum(len(record["shapes"]) for record in built["pins"].values())
    obs_text = "OBS not compared" if arguments.no_obs else f"OBS ({len(built['obs'])} rectangles) equal"
    say(f"PASS, macro, size and {len(built['pins'])} pins ({rectangles} rectangles) equal, {obs_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
