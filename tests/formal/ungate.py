#!/usr/bin/env python3
"""Turns the flops behind each clock gate of a flattened RTLIL design into
enable flops on the ungated clock, so the proofs need one clock only."""

import re
import sys

GATE = "ICGx2_ASAP7_75t_R"

if len(sys.argv) != 3:
    sys.exit("usage: ungate.py input.il output.il")

lines = open(sys.argv[1]).read().split("\n")

# Split into cells and other lines, keeping each cell's attributes with it
items = []
pending = []
index = 0
while index < len(lines):
    line = lines[index]
    if line.startswith("  attribute "):
        pending.append(line)
        index += 1
        continue
    if line.startswith("  cell "):
        body = [line]
        index += 1
        while lines[index] != "  end":
            body.append(lines[index])
            index += 1
        body.append(lines[index])
        items.append(("cell", pending, body))
        pending = []
        index += 1
        continue
    items.append(("line", pending, [line]))
    pending = []
    index += 1


def port(body, name):
    for entry in body:
        match = re.match(r"    connect \\" + name + r" (.*)$", entry)
        if match:
            return match.group(1)
    return None


# Gates: gated clock -> (clock, enable)
gates = {}
for kind, attributes, body in items:
    if kind == "cell" and body[0].split()[1] == "\\" + GATE:
        if port(body, "SE") != "1'0":
            sys.exit(f"ungate.py: {body[0].split()[2]} has scan enable {port(body, 'SE')}, expected 1'0")
        gates[port(body, "GCLK")] = (port(body, "CLK"), port(body, "ENA"))

output = []
converted = 0
for kind, attributes, body in items:
    if kind == "cell":
        cell_type = body[0].split()[1]
        if cell_type == "\\" + GATE:
            continue
        clock = port(body, "CLK")
        if clock in gates:
            if cell_type != "$dff":
                sys.exit(f"ungate.py: {cell_type} {body[0].split()[2]} on a gated clock")
            source, enable = gates[clock]
            body = [entry.replace("$dff ", "$dffe ", 1) if entry is body[0] else entry for entry in body]
            body = [f"    connect \\CLK {source}" if entry.startswith("    connect \\CLK ") else entry for entry in body]
            body.insert(1, "    parameter \\EN_POLARITY 1'1")
            body.insert(len(body) - 1, f"    connect \\EN {enable}")
            converted += 1
        else:
            for entry in body[1:]:
                match = re.match(r"    connect \\\S+ (.*)$", entry)
                if match and match.group(1) in gates:
                    sys.exit(f"ungate.py: {body[0].split()[2]} reads a gated clock")
    output.extend(attributes)
    output.extend(body)

if not gates or not converted:
    sys.exit("ungate.py: no clock gate or no gated flop found")

open(sys.argv[2], "w").write("\n".join(output))
print(f"ungate.py: {len(gates)} gates, {converted} flops moved to enables")
