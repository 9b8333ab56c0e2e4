#!/usr/bin/env python3
"""Copy of a Liberty timing model with one output's clock-to-output tables made later."""

import re
import sys


def spoil(lines, pin, shift):
    start = f'pin("{pin}")'
    spoiled = []
    tables = 0
    depth = 0
    in_pin = False
    clocked = False
    delay_table = False
    for line in lines:
        text = line.strip()
        if not in_pin and text.startswith(start):
            in_pin = True
            depth = 0
        if in_pin:
            if text.startswith("timing()"):
                clocked = False
            if text == "timing_type : rising_edge;":
                clocked = True
            if re.match(r"cell_(rise|fall)\(", text):
                delay_table = clocked
            match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
            if match and delay_table:
                values = [float(value) + shift for value in match.group(2).split(",")]
                line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
                delay_table = False
                tables += 1
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                in_pin = False
        spoiled.append(line)
    return spoiled, tables


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: model_spoiled_bad.py MODEL.lib SPOILED.lib [PIN SHIFT_PS]")
    source, target = sys.argv[1], sys.argv[2]
    pin, shift = ("out_tdata[0]", 30.0) if len(sys.argv) == 3 else (sys.argv[3], float(sys.argv[4]))
    with open(source) as handle:
        lines = handle.read().split("\n")
    spoiled, tables = spoil(lines, pin, shift)
    # Both edges of the pin's clock-to-output arc, or the case spoils nothing
    if tables != 2:
        sys.exit(f"model_spoiled_bad: {tables} clock-to-output tables on {pin} in {source}, expected 2")
    with open(target, "w") as handle:
        handle.write("\n".join(spoiled))
    print(f"model_spoiled_bad: {pin} clock-to-output {shift:+.0f} ps in {target}")


if __name__ == "__main__":
    main()
