#!/usr/bin/env python3
"""Every net of a flat netlist, bound to the net activity monitor."""

import argparse
import re
import sys
from pathlib import Path


class NetlistError(Exception):
    pass


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def verilog_reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def read_nets(path, top):
    """Bits of every port and wire of the top module, as (reference, SAIF name) pairs."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise NetlistError(f"{path} has no module {top}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise NetlistError(f"{path}: module {top} has no end")
    body = text[start.end():end]
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
    nets = []
    seen = set()
    for kind, msb, lsb, name in declaration.findall(body):
        name = name[1:] if name.startswith("\\") else name
        if name in seen:
            continue
        seen.add(name)
        if msb == "":
            nets.append((verilog_reference(name), saif_name(name)))
            continue
        low, high = sorted((int(msb), int(lsb)))
        base = verilog_reference(name).rstrip()
        for index in range(low, high + 1):
            nets.append((f"{base}[{index}]", f"{saif_name(name)}\\[{index}\\]"))
    if not nets:
        raise NetlistError(f"{path}: no nets declared in {top}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--top", required=True, help="module of the netlist to watch")
    parser.add_argument("--bind", required=True, help="SystemVerilog bind file to write")
    parser.add_argument("--names", required=True, help="net names in SAIF form to write, one a line")
    arguments = parser.parse_args()

    try:
        nets = read_nets(arguments.netlist, arguments.top)
    except (NetlistError, OSError) as error:
        print(f"net_list: FAIL {error}", file=sys.stderr)
        return 1

    # Bit i of the monitor's input is net i of the names file
    references = ",\n".join(f"    {reference}" for reference, _ in reversed(nets))
    Path(arguments.bind).write_text(
        f"// Nets of {arguments.top} for the activity monitor\n\n"
        f"bind {arguments.top} peq_net_activity #(.NETS({len(nets)})) u_net_activity (.nets({{\n{references}\n}}));\n")
    Path(arguments.names).write_text("".join(f"{name}\n" for _, name in nets))
    print(f"net_list: {len(nets)} nets of {arguments.top} in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
