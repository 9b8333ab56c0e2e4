#!/usr/bin/env python3
"""Writes a mutated or probed copy of one RTL module for the mutant proofs."""

import argparse
import re
import sys

# name: (source, line, text, replacement)
MUTANTS = {
    "buffer_read_data_1": ("rtl/rra_buffer_read.sv", 79, "!current_data", "!1'b1"),
    "reorder_reset_1": ("rtl/rra_reorder.sv", 74, "stored_fragment && !reset", "stored_fragment && 1'b1"),
    "reorder_reset_0": ("rtl/rra_reorder.sv", 74, "stored_fragment && !reset", "stored_fragment && 1'b0"),
    "reassembly_idle_0": ("rtl/rra_reassembly.sv", 155, "state == IDLE || state == DRAIN", "1'b0 || state == DRAIN"),
    "reassembly_idle_1": ("rtl/rra_reassembly.sv", 155, "state == IDLE || state == DRAIN", "1'b1 || state == DRAIN"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--mutant", choices=sorted(MUTANTS))
parser.add_argument("--source", help="copy this file unchanged apart from --rename and --append")
parser.add_argument("--rename", help="new module name")
parser.add_argument("--append", help="text inserted before endmodule")
parser.add_argument("--no-properties", action="store_true", help="drop the concurrent assertions, which read_slang can't read")
parser.add_argument("output")
args = parser.parse_args()

if args.mutant:
    source, line, text, replacement = MUTANTS[args.mutant]
elif args.source:
    source, line, text, replacement = args.source, None, None, None
else:
    sys.exit("mutate.py: give --mutant or --source")

lines = open(source).read().split("\n")

# The RTL is frozen, so a missing text means the table is wrong
if line is not None:
    if lines[line - 1].count(text) != 1:
        sys.exit(f"mutate.py: {source}:{line} does not hold '{text}' exactly once")
    lines[line - 1] = lines[line - 1].replace(text, replacement)

body = "\n".join(lines)

if args.no_properties:
    body, found = re.subn(r"^[ \t]*(?:\w+[ \t]*:[ \t]*)?assert property\b.*?\);[ \t]*\n", "", body, flags=re.M | re.S)
    if found == 0:
        sys.exit(f"mutate.py: no concurrent assertion in {source}")

if args.rename:
    body, found = re.subn(r"^module\s+(\w+)", f"module {args.rename}", body, count=1, flags=re.M)
    if found != 1:
        sys.exit(f"mutate.py: no module header in {source}")

if args.append:
    extra = open(args.append).read()
    position = body.rfind("endmodule")
    if position < 0:
        sys.exit(f"mutate.py: no endmodule in {source}")
    body = body[:position] + extra + "\n" + body[position:]

open(args.output, "w").write(body)
