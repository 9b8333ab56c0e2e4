#!/usr/bin/env python3
"""Scan netlist with chain 4 cut: its middle flop takes scan_en as scan input."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_shift_sim

source, target = sys.argv[1], sys.argv[2]
instances = scan_shift_sim.read_netlist(source)
chain = scan_shift_sim.trace_chains(instances)[4]
flop = chain["members"][len(chain["members"]) // 2]

with open(source) as handle:
    text = handle.read()
instance = re.compile(r"(SDFH\w+\s+\\?" + re.escape(flop) + r"\s*\((?:[^;]*?))\.SI\([^)]*\)")
text, count = instance.subn(r"\1.SI(scan_en)", text)
if count != 1:
    sys.exit(f"scan_chain_cut: {flop} not found once in {source}")
with open(target, "w") as handle:
    handle.write(text)
print(f"scan_chain_cut: SI of {flop} (chain 4, register {len(chain['members']) // 2 + 1}) tied to scan_en")
