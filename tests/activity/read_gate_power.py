#!/usr/bin/env python3
"""Read register clock gate power"""

import argparse
import re
import sys
from pathlib import Path

MACROS = ["u_sram_tx0", "u_sram_fb0", "u_sram_tx1", "u_sram_fb1"]


class MeasureError(Exception):
    pass


def progress(message):
    print(f"read_gate_power: {message}", flush=True)


# Liberty reading

def group_body(text, start):
    open_brace = text.index("{", start)
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise MeasureError("unbalanced braces in the Liberty file")


def top_groups(text, kind):
    """Yield (argument, body) for every group of one kind directly inside text, not nested deeper."""
    pattern = re.compile(r"[{}]|\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    depth = 0
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        token = match.group(0)
        if token == "{":
            depth += 1
            position = match.end()
        elif token == "}":
            depth -= 1
            position = match.end()
        elif depth == 0:
            body = group_body(text, match.start())
            yield match.group(1), body
            position = match.end() + len(body) + 1
        else:
            depth += 1
            position = match.end()


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


class Table:
    def __init__(self, body, templates, template_name):
        template = templates.get(template_name, {})
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not values:
            raise MeasureError(f"a power table of template {template_name} has no values")
        self.values = numbers(values.group(1))
        self.index_1 = numbers(index_1.group(1)) if index_1 else template.get("index_1", [])
        self.index_2 = numbers(index_2.group(1)) if index_2 else template.get("index_2", [])
        self.variables = template.get("variables", [])
        expected = max(1, len(self.index_1)) * max(1, len(self.index_2))
        if template_name != "scalar" and len(self.values) != expected:
            raise MeasureError(f"a power table of template {template_name} has {len(self.values)} values, not {expected}")

    def at(self, slew, load=None):
        if len(self.values) == 1:
            return self.values[0]
        first, second = slew, load
        if self.variables and self.variables[0] == "total_output_net_capacitance":
            first, second = load, slew
        if not self.index_2:
            return interpolate(self.index_1, self.values, first)
        if second is None:
            raise MeasureError("a two-dimensional power table needs a load")
        columns = len(self.index_2)
        rows = [interpolate(self.index_2, self.values[row * columns:(row + 1) * columns], second)
                for row in range(len(self.index_1))]
        return interpolate(self.index_1, rows, first)


def interpolate(points, values, x):
    """Linear interpolation, extended past the table edges by the nearest segment."""
    if len(points) == 1:
        return values[0]
    segment = 0
    while segment < len(points) - 2 and x > points[segment + 1]:
        segment += 1
    x0, x1 = points[segment], points[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Liberty:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.voltage = float(attribute(text, "nom_voltage") or "nan")
        if not self.voltage > 0:
            raise MeasureError(f"{path}: no nom_voltage")
        if attribute(text, "voltage_unit") != "1V":
            raise MeasureError(f"{path}: voltage_unit is not 1V")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit:
            raise MeasureError(f"{path}: no capacitive_load_unit")
        scale = {"pf": 1e3, "ff": 1.0}.get(unit.group(2).lower())
        if scale is None:
            raise MeasureError(f"{path}: capacitive_load_unit {unit.group(2)} is not pf or ff")
        # Capacitance in fF, and internal energy (capacitance unit times 1 V squared) in fJ
        self.femto = float(unit.group(1)) * scale
        self.templates = {}
        library = re.search(r"\blibrary\s*\(", text)
        if not library:
            raise MeasureError(f"{path}: no library group")
        for name, body in top_groups(group_body(text, library.start()), r"(?:power_lut_template|lu_table_template)"):
            self.templates[name] = {
                "variables": [attribute(body, "variable_1"), attribute(body, "variable_2")],
                "index_1": numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
                if "index_1" in body else [],
                "index_2": numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
                if "index_2" in body else [],
            }
        self.text = text
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", self.text)
            if not match:
                raise MeasureError(f"{self.path}: no cell {name}")
            self.cells[name] = Cell(name, group_body(self.text, match.start()), self)
        return self.cells[name]


class Cell:
    def __init__(self, name, body, library):
        self.name = name
        self.library = library
        self.sequential = re.search(r"\b(ff|latch)\s*\(", body) is not None
        self.pins = {}
        for pin, pin_body in top_groups(body, "pin"):
            self.pins[pin] = pin_body

    def pin(self, name):
        if name not in self.pins:
            raise MeasureError(f"cell {self.name} has no pin {name}")
        return self.pins[name]

    def direction(self, name):
        return attribute(self.pin(name), "direction")

    def capacitance(self, name):
        value = attribute(self.pin(name), "capacitance")
        if value is None:
            raise MeasureError(f"cell {self.name} pin {name} has no capacitance")
        return float(value) * self.library.femto

    def inputs(self):
        return [pin for pin in self.pins if self.direction(pin) == "input"]

    def outputs(self):
        return [pin for pin in self.pins if self.direction(pin) == "output"]

    def power_groups(self, pin, related=None):
        groups = []
        for _, body in top_groups(self.pin(pin), "internal_power"):
            if related and attribute(body, "related_pin") != related:
                continue
            tables = {}
            for kind in ("rise_power", "fall_power"):
                match = re.search(r"\b" + kind + r"\s*\(\s*(\w+)\s*\)\s*\{", body)
                if match:
                    tables[kind] = Table(group_body(body, match.start()), self.library.templates, match.group(1))
            groups.append((attribute(body, "when"), tables))
        return groups

    def cycle_energy(self, pin, slew, load=None, related=None, condition=None):
        """Rise plus fall internal energy in fJ, averaged over the groups that the condition keeps."""
        groups = self.power_groups(pin, related)
        if condition is None:
            kept = [tables for when, tables in groups if when is None] or [tables for _, tables in groups]
        else:
            kept = [tables for when, tables in groups if when is not None and condition(when)]
        kept = [tables for tables in kept if "rise_power" in tables and "fall_power" in tables]
        if not kept:
            raise MeasureError(f"cell {self.name} pin {pin} has no rise and fall power for this use")
        total = sum(tables["rise_power"].at(slew, load) + tables["fall_power"].at(slew, load) for tables in kept)
        return total / len(kept) * self.library.femto


def holds_data(when):
    """Keep the clock conditions of a scan flop out of reset and scan whose data equals its state."""
    literals = {term.strip().strip("()") for term in when.split("*")}
    if "RESET_B" not in literals or "!SCE" not in literals:
        return False
    return {"D", "Q"} <= literals or {"!D", "!Q"} <= literals


# Monitor log

def read_log(path):
    text = Path(path).read_text()
    test = re.search(r"^peq: test (\w+), seed (\d+)", text, re.M)
    run = re.search(r"^activity: run edges=(\d+) searches=(\d+) window_edges=(\d+)", text, re.M)
    closing = re.search(r"^activity: measured .*$", text, re.M)
    if not (test and run and closing):
        raise MeasureError(f"{path}: no test line, activity run line or closing activity line")
    if re.search(r"^activity: FAIL", text, re.M):
        raise MeasureError(f"{path}: the monitor reported a failure")
    counts = {"test": test.group(1), "seed": int(test.group(2)), "edges": int(run.group(1)),
              "searches": int(run.group(2)), "window_edges": int(run.group(3)), "macros": {}}
    for macro in MACROS:
        line = re.search(r"^activity: " + macro + r" (.*)$", text, re.M)
        if not line:
            raise MeasureError(f"{path}: no activity line for {macro}")
        fields = dict(re.findall(r"(\w+)=(\d+)", line.group(1)))
        needed = ("reads", "pulses", "enable_toggles", "window_reads", "window_pulses", "window_enable_toggles")
        missing = [name for name in needed if name not in fields]
        if missing:
            raise MeasureError(f"{path}: {macro} lacks {', '.join(missing)}")
        counts["macros"][macro] = {name: int(fields[name]) for name in needed}
    if counts["edges"] == 0:
        raise MeasureError(f"{path}: no clk edges")
    return counts


# Netlist and parasitics

def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = Path(path).read_text()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    for match in instance.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in connection.findall(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise MeasureError(f"{path}: no cell instances")
    return cells


def read_spef(path, wanted):
    """Total capacitance in fF of the wanted nets."""
    names = {}
    totals = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = float(parts[1]) * {"PF": 1e3, "FF": 1.0}[parts[2].upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                net = names.get(parts[1], plain(parts[1]))
                if net in wanted:
                    totals[net] = float(parts[2])
            elif line.startswith("*") and not line.startswith("*D_") and len(line.split()) == 2:
                key, value = line.split()
                if key[1:].isdigit() and plain(value) in wanted:
                    names[key] = plain(value)
    if scale is None:
        raise MeasureError(f"{path}: no *C_UNIT")
    missing = wanted - set(totals)
    if missing:
        raise MeasureError(f"{path}: no parasitics for {len(missing)} nets, {sorted(missing)[0]} among them")
    return {net: value * scale for net, value in totals.items()}


def gated_tree(cells, library, macro):
    """Buffers, registers and nets below the read gate of one macro."""
    gate_name = f"{macro}.u_read_gate.u_cell"
    if gate_name not in cells:
        raise MeasureError(f"the netlist has no {gate_name}")
    gate_cell, gate_pins = cells[gate_name]
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, cell, pin))
    tree = {"gate": gate_cell, "gate_clock_net": gate_pins["GCLK"], "buffers": [], "registers": {}, "nets": []}
    pending = [gate_pins["GCLK"]]
    while pending:
        net = pending.pop()
        tree["nets"].append(net)
        for name, cell, pin in loads.get(net, []):
            model = library.cell(cell)
            if model.direction(pin) != "input":
                continue
            if model.sequential:
                if not name.startswith(f"{macro}.rdata"):
                    raise MeasureError(f"{name} ({cell}) sits on the gated clock of {macro}")
                tree["registers"][cell] = tree["registers"].get(cell, 0) + 1
            elif len(model.inputs()) == 1 and len(model.outputs()) == 1:
                output = cells[name][1][model.outputs()[0]]
                tree["buffers"].append((name, cell, pin, model.outputs()[0], output))
                pending.append(output)
            else:
                raise MeasureError(f"{name} ({cell}) on the gated clock of {macro} is neither buffer nor register")
    flags = [(name, cell) for name, (cell, _) in cells.items()
             if name.startswith(f"{macro}.read_done") and library.cell(cell).sequential]
    if len(flags) != 1:
        raise MeasureError(f"{len(flags)} read_done flops found for {macro}")
    tree["flag"] = flags[0][1]
    tree["loads"] = loads
    return tree


# Energy per clock cycle

def tree_energy(library, tree, slew, wire):
    """Energy in fJ of one pulse through the gated tree, split into registers, buffers and nets."""
    volts_squared = library.voltage ** 2
    registers = sum(count * library.cell(cell).cycle_energy("CLK", slew, condition=holds_data)
                    for cell, count in tree["registers"].items())
    net_load = {}
    for net in tree["nets"]:
        pins = sum(library.cell(cell).capacitance(pin)
                   for _, cell, pin in tree["loads"].get(net, [])
                   if library.cell(cell).direction(pin) == "input")
        net_load[net] = pins + wire.get(net, 0.0)
    buffers = sum(library.cell(cell).cycle_energy(output, slew, net_load[net] / library.femto, related=pin)
                  for _, cell, pin, output, net in tree["buffers"])
    nets = sum(net_load.values()) * volts_squared
    return {"registers": registers, "buffers": buffers, "nets": nets, "gate_load": net_load[tree["gate_clock_net"]]}


def gate_energy(library, tree, slew, load):
    """Energies in fJ of the gate and its flag: per edge, per open edge and per enable toggle."""
    volts_squared = library.voltage ** 2
    gate = library.cell(tree["gate"])
    flag = library.cell(tree["flag"])
    every_edge = (gate.cycle_energy("CLK", slew) + gate.capacitance("CLK") * volts_squared
                  + flag.cycle_energy("CLK", slew, condition=holds_data) + flag.capacitance("CLK") * volts_squared)
    open_edge = gate.cycle_energy("GCLK", slew, load / library.femto, related="CLK")
    toggle = gate.cycle_energy("GATE", slew) / 2
    return every_edge, open_edge, toggle


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of runs with the read activity monitor")
    parser.add_argument("--liberty", required=True, help="typical-corner Liberty of the standard cells")
    parser.add_argument("--netlist", help="final netlist, to count the buffers and registers below each gate")
    parser.add_argument("--spef", action="append", default=[],
                        help="parasitics of the final netlist; several are averaged")
    parser.add_argument("--clock-slew", type=float, default=0.07,
                        help="clock slew in ns at which the power tables are read")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns of the runs")
    parser.add_argument("--registers", type=int, default=48,
                        help="read registers per macro when no netlist is given")
    arguments = parser.parse_args()

    try:
        progress(f"reading {arguments.liberty}")
        library = Liberty(arguments.liberty)
        counts = []
        for log in arguments.logs:
            progress(f"reading {log}")
            counts.append(read_log(log))

        # Gated trees from the netlist, or the registers alone
        trees = {}
        if arguments.netlist:
            progress(f"reading {arguments.netlist}")
            cells = read_netlist(arguments.netlist)
            for macro in MACROS:
                trees[macro] = gated_tree(cells, library, macro)
            wire = {}
            if arguments.spef:
                wanted = {net for tree in trees.values() for net in tree["nets"]}
                readings = []
                for spef in arguments.spef:
                    progress(f"reading {spef}")
                    readings.append(read_spef(spef, wanted))
                wire = {net: sum(reading[net] for reading in readings) / len(readings) for net in wanted}
        else:
            progress("no netlist given: registers and their clock pins only")
            wire = {}
            for macro in MACROS:
                trees[macro] = {"gate": "sg13g2_slgcp_1", "flag": "sg13g2_sdfrbpq_1", "buffers": [],
                                "registers": {"sg13g2_sdfrbpq_1": arguments.registers},
                                "nets": ["gated"], "gate_clock_net": "gated",
                                "loads": {"gated": [("", "sg13g2_sdfrbpq_1", "CLK")] * arguments.registers}}

        # Energy per pulse and gate cost per macro
        energies = {}
        for macro, tree in trees.items():
            parts = tree_energy(library, tree, arguments.clock_slew, wire)
            every_edge, open_edge, toggle = gate_energy(library, tree, arguments.clock_slew, parts["gate_load"])
            energies[macro] = (parts, every_edge, open_edge, toggle)
            registers = ", ".join(f"{count} {cell}" for cell, count in sorted(tree["registers"].items()))
            buffers = {}
            for _, cell, *_ in tree["buffers"]:
                buffers[cell] = buffers.get(cell, 0) + 1
            buffer_text = ", ".join(f"{count} {cell}" for cell, count in sorted(buffers.items())) or "no buffers"
            progress(f"{macro}: {registers}; {buffer_text}; {len(tree['nets'])} nets of "
                     f"{sum(wire.get(net, 0.0) for net in tree['nets']):.1f} fF wire")
            progress(f"{macro}: per pulse {parts['registers']:.1f} fJ registers, {parts['buffers']:.1f} fJ buffers, "
                     f"{parts['nets']:.1f} fJ nets; gate and flag {every_edge:.1f} fJ every edge, "
                     f"{open_edge:.1f} fJ per open edge, {toggle:.1f} fJ per enable toggle")

        # Power per test, over the run and over the search windows
        if not arguments.period > 0:
            raise MeasureError(f"the clk period is {arguments.period} ns")
        hertz = 1e9 / arguments.period
        print(f"read_gate_power: {library.voltage:g} V, clk {arguments.period:g} ns ({hertz / 1e6:.1f} MHz), "
              f"clock slew {arguments.clock_slew:g} ns")
        for run in counts:
            spans = [("run", run["edges"], "reads", "pulses", "enable_toggles")]
            if run["window_edges"]:
                spans.append(("search", run["window_edges"], "window_reads", "window_pulses", "window_enable_toggles"))
            for span, edges, reads, pulses, toggles in spans:
                print(f"{run['test']} {span}: {edges} edges")
                print(f"  {'macro':<12}{'read %':>8}{'pulse %':>9}{'ungated mW':>12}{'gated mW':>10}"
                      f"{'gate mW':>9}{'saving mW':>11}")
                total = [0.0, 0.0, 0.0]
                for macro in MACROS:
                    parts, every_edge, open_edge, toggle = energies[macro]
                    count = run["macros"][macro]
                    pulse_energy = parts["registers"] + parts["buffers"] + parts["nets"]
                    ungated = pulse_energy * edges
                    gated = pulse_energy * count[pulses]
                    gate = every_edge * edges + open_edge * count[pulses] + toggle * count[toggles]
                    scale = hertz / edges * 1e-12
                    row = [ungated * scale, gated * scale, gate * scale]
                    total = [a + b for a, b in zip(total, row)]
                    print(f"  {macro:<12}{100 * count[reads] / edges:>8.1f}{100 * count[pulses] / edges:>9.1f}"
                          f"{row[0]:>12.3f}{row[1]:>10.3f}{row[2]:>9.3f}{row[0] - row[1] - row[2]:>11.3f}")
                print(f"  {'total':<12}{'':>8}{'':>9}{total[0]:>12.3f}{total[1]:>10.3f}{total[2]:>9.3f}"
                      f"{total[0] - total[1] - total[2]:>11.3f}")
    except (MeasureError, OSError, ValueError, KeyError) as error:
        print(f"read_gate_power: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
