#!/usr/bin/env python3
"""Lets the mutant copy of a miter read the real copy's flops, and asserts
that both copies load the same next value into each of them."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--real", default="u_real")
parser.add_argument("--copy", default="u_mutant")
parser.add_argument("--keep", action="append", default=[], help="register of the copy that keeps its own flop")
parser.add_argument("input")
parser.add_argument("output")
args = parser.parse_args()

lines = open(args.input).read().split("\n")

# Cells of the flattened top module, each with the attributes before it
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


def parameter(body, name):
    for entry in body:
        match = re.match(r"    parameter \\" + name + r" (.*)$", entry)
        if match:
            return match.group(1)
    return None


real_prefix = "\\" + args.real + "."
copy_prefix = "\\" + args.copy + "."

# Flops by the signal they drive. The memories must be mapped to flops
# first, and another flop type in the copy would need its own next-value
# rule, so the script stops on one.
flops = {}
for position, (kind, attributes, body) in enumerate(items):
    if kind != "cell":
        continue
    cell_type = body[0].split()[1]
    if cell_type in ("$dff", "$dffe"):
        flops[port(body, "Q")] = position
    elif ("dff" in cell_type or "latch" in cell_type) and \
            any(entry.startswith("    connect \\Q " + copy_prefix) for entry in body):
        sys.exit(f"share.py: {cell_type} {body[0].split()[2]} can't be shared")

keep = tuple(copy_prefix + name for name in args.keep)


def enable_mux(body, current, name, extra):
    """Next value of a flop, with its enable folded into a mux."""
    data = port(body, "D")
    width = parameter(body, "WIDTH")
    if body[0].split()[1] == "$dff":
        return data
    select = port(body, "EN")
    low, high = (current, data) if parameter(body, "EN_POLARITY") == "1'1" else (data, current)
    extra.append(f"  wire width {width} {name}")
    extra += [f"  cell $mux {name}$mux", f"    parameter \\WIDTH {width}", f"    connect \\A {low}",
              f"    connect \\B {high}", f"    connect \\S {select}", f"    connect \\Y {name}", "  end"]
    return name


extra = []
shared = 0
kept = 0
for signal, position in list(flops.items()):
    if not signal.startswith(copy_prefix):
        continue
    if signal.startswith(keep):
        kept += 1
        continue
    twin = signal.replace(copy_prefix, real_prefix, 1)
    if twin not in flops:
        sys.exit(f"share.py: no flop of the real copy drives {twin}")
    copy_body = items[position][2]
    real_body = items[flops[twin]][2]
    width = parameter(copy_body, "WIDTH")
    if width != parameter(real_body, "WIDTH"):
        sys.exit(f"share.py: {signal} and {twin} differ in width")
    if port(copy_body, "CLK") != port(real_body, "CLK") or \
            parameter(copy_body, "CLK_POLARITY") != parameter(real_body, "CLK_POLARITY"):
        sys.exit(f"share.py: {signal} and {twin} are on different clock edges")

    # The copy's flop drives a dead wire, its readers take the real flop
    base = f"$share${shared}"
    extra.append(f"  wire width {width} {base}$dead")
    items[position] = ("cell", items[position][1],
                       [f"    connect \\Q {base}$dead" if entry.startswith("    connect \\Q ") else entry for entry in copy_body])
    extra.append(f"  connect {signal} {twin}")

    # Both copies must load the same value
    copy_next = enable_mux(copy_body, twin, f"{base}$copy_next", extra)
    real_next = enable_mux(real_body, twin, f"{base}$real_next", extra)
    extra.append(f"  wire {base}$equal")
    extra += [f"  cell $eq {base}$eq", "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
              f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
              f"    connect \\A {copy_next}", f"    connect \\B {real_next}", f"    connect \\Y {base}$equal", "  end"]
    extra += [f"  cell $assert {base}$assert", f"    connect \\A {base}$equal", "    connect \\EN 1'1", "  end"]
    shared += 1

if shared == 0:
    sys.exit("share.py: no flop shared")

# Insert before the end of the module that holds the flops
output = []
for kind, attributes, body in items:
    output.extend(attributes)
    output.extend(body)
end = output.index(items[max(flops.values())][2][0])
while output[end] != "end":
    end += 1
start = end
while not output[start].startswith("module "):
    start -= 1

# RTLIL wants a wire declared before its first use
wires = [line for line in extra if line.startswith("  wire ")]
output[end:end] = [line for line in extra if not line.startswith("  wire ")]
output[start + 1:start + 1] = wires

open(args.output, "w").write("\n".join(output))
print(f"share.py: {shared} flops shared, {kept} kept")
