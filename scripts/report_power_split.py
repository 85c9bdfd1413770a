#!/usr/bin/env python3
# Power by group and by unit

import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_COLUMNS = ["instance", "master", "class", "unit", "area"]
PARTS = ["internal", "switching", "leakage", "total"]

# Groups of classes, in report order
# Every class that is not named here is a class of added cells and gets a line of its own.
CLOCK_CLASSES = ["clock_tree", "clock_gate", "memory_clock"]
NAMED_GROUPS = [
    ("clock network", CLOCK_CLASSES),
    ("registers", ["register"]),
    ("combinational logic", ["logic"]),
    ("spare cells", ["spare"]),
]
ADDED_ORDER = ["load_slew", "remap", "rebuffer", "fanout", "hold", "max_cap", "max_length", "tie",
               "input", "output", "input_named", "split_tree", "memory_hold"]
SYNTHESIZED_CLASSES = {"register", "clock_gate", "logic", "macro"}
TOLERANCE_MW = 0.01


def fail(message):
    print(f"report_power_split: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not begin with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(columns)}: {line[:80]}")
        rows.append((number, fields))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line}: '{text}' is not a number")
    if value != value or value in (float("inf"), float("-inf")):
        fail(f"{path} line {line}: '{text}' is not a finite number")
    return value


def add(sums, key, powers):
    entry = sums.setdefault(key, {"cells": 0, **{part: 0.0 for part in PARTS}})
    entry["cells"] += 1
    for part in PARTS:
        entry[part] += powers[part]


def main():
    if len(sys.argv) != 4:
        fail("usage: report_power_split.py POWER_TABLE CLASS_LIST REPORT")
    power_path, class_path, report_path = sys.argv[1:]

    # Read the class list
    print(f"report_power_split: reading {class_path}")
    classes = {}
    fill_masters = set()
    for line, (instance, master, cell_class, unit, area) in read_table(class_path, CLASS_COLUMNS):
        number(class_path, line, area)
        name = plain(instance)
        if name in classes:
            fail(f"{class_path} line {line}: {name} is listed twice")
        if cell_class != "fill" and not unit:
            fail(f"{class_path} line {line}: {name} has no unit")
        classes[name] = (master, cell_class, unit)
        if cell_class == "fill":
            fill_masters.add(master)

    # Join the power table to it
    # An instance that the list leaves out passes only as a fill cell without power.
    print(f"report_power_split: reading {power_path}")
    groups = {}
    units = {}
    seen = set()
    table_total = 0.0
    for line, fields in read_table(power_path, POWER_COLUMNS):
        name = plain(fields[0])
        cell = fields[1]
        powers = {part: number(power_path, line, text) * 1e3 for part, text in zip(PARTS, fields[2:])}
        table_total += powers["total"]
        if name in seen:
            fail(f"{power_path} line {line}: {name} is listed twice")
        seen.add(name)
        if name not in classes:
            if cell in fill_masters and all(value == 0.0 for value in powers.values()):
                add(groups, "fill", powers)
                continue
            fail(f"{power_path} line {line}: {name} ({cell}) is not in {class_path}")
        master, cell_class, unit = classes[name]
        if master != cell:
            fail(f"{power_path} line {line}: {name} is {cell} here but {master} in {class_path}")
        add(groups, cell_class, powers)
        if cell_class != "fill":
            side = "synthesized" if cell_class in SYNTHESIZED_CLASSES else "added"
            add(units, (unit, side), powers)
            add(units, (unit, "all"), powers)
    missing = [name for name, (master, cell_class, unit) in classes.items()
               if name not in seen and cell_class != "fill"]
    if missing:
        fail(f"{len(missing)} instances of {class_path} are not in {power_path}, among them {missing[0]}")
    print(f"report_power_split: joined {len(seen)} instances, table total {table_total:.3f} mW")

    # Order the groups
    added_classes = [name for name in ADDED_ORDER if name in groups]
    known = set(ADDED_ORDER) | set(CLOCK_CLASSES) | {"register", "logic", "spare", "macro", "fill"}
    added_classes += sorted(name for name in groups if name not in known)
    empty = {"cells": 0, **{part: 0.0 for part in PARTS}}
    group_rows = []
    for label, members in NAMED_GROUPS:
        total = dict(empty)
        for member in members:
            for key in total:
                total[key] += groups.get(member, empty)[key]
        group_rows.append((label, total, [(member, groups.get(member, empty)) for member in members]))
    added_total = dict(empty)
    for name in added_classes:
        for key in added_total:
            added_total[key] += groups[name][key]
    group_rows.append(("added cells", added_total, [(name, groups[name]) for name in added_classes]))
    group_rows.append(("SRAM macros", groups.get("macro", empty), []))
    if "fill" in groups:
        group_rows.append(("fill", groups["fill"], []))

    # Hold the sums to the table
    group_sum = sum(row[1]["total"] for row in group_rows)
    unit_sum = sum(entry["total"] for (unit, side), entry in units.items() if side == "all") + \
        groups.get("fill", empty)["total"]
    print(f"report_power_split: groups sum to {group_sum:.3f} mW, units to {unit_sum:.3f} mW")
    for label, value in (("groups", group_sum), ("units", unit_sum)):
        if abs(value - table_total) > TOLERANCE_MW:
            fail(f"the {label} sum to {value:.3f} mW but the table to {table_total:.3f} mW")

    # Write the report
    def power_line(label, entry):
        share = 100.0 * entry["total"] / table_total if table_total else 0.0
        return (f"{label:<24} {entry['cells']:7d} {entry['internal']:9.3f} {entry['switching']:9.3f} "
                f"{entry['leakage']:9.4f} {entry['total']:9.3f} {share:6.1f}%")

    def header(first):
        return f"{first:<24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}"

    lines = [f"Power by group and unit, mW, from {power_path} and {class_path}", ""]
    lines += ["Power by group",
              "The clock network holds the clock tree, the clock gates and the memory clock branch. The",
              "registers' own clock pins count with the registers.", "", header("group")]
    for label, entry, members in group_rows:
        lines.append(power_line(label, entry))
        if len(members) > 1:
            for member, member_entry in members:
                lines.append(power_line("  " + member, member_entry))
    total_entry = {"cells": len(seen), **{part: sum(row[1][part] for row in group_rows) for part in PARTS}}
    lines += [power_line("total", total_entry), ""]

    lines += ["Power by unit",
              "An added cell counts in the unit that report_added gave it, a memory in its wrapper's unit.", "",
              header("unit") + f" {'synthesized':>11} {'added':>9}"]
    unit_names = sorted({unit for unit, side in units}, key=lambda unit: -units[(unit, "all")]["total"])
    for unit in unit_names:
        synthesized = units.get((unit, "synthesized"), empty)["total"]
        added = units.get((unit, "added"), empty)["total"]
        lines.append(power_line(unit, units[(unit, "all")]) + f" {synthesized:11.3f} {added:9.3f}")
    lines.append(power_line("total", total_entry))
    try:
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {report_path}: {error.strerror}")
    print(f"report_power_split: wrote {report_path}")
    print(f"report_power_split: total {table_total:.3f} mW, clock network {group_rows[0][1]['total']:.3f} mW, "
          f"added cells {added_total['total']:.3f} mW")


if __name__ == "__main__":
    main()
