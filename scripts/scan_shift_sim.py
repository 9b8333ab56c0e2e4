#!/usr/bin/env python3
"""Scan shift simulation of a flow netlist through every chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys

CHAINS = 9
CLOCK_PERIOD_NS = 10.0
KIT_VTS = ("LVT", "RVT", "SLVT")
KIT_LIBRARIES = (
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
)
MACRO_MODELS = (
    "tb/macros/fakeram_256x128.v",
    "tb/macros/fakeram7_256x32.v",
    "tb/macros/fakeram7_64x256.v",
    "tb/macros/fakeram7_128x64.v",
)
CLOCK_GATE_MODEL = "tb/cells/ICGx2_ASAP7_75t_R.v"


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        fail(f"{command[0]} stopped with status {result.returncode}, see {log_path}")


# Netlist

IDENTIFIER = r"(?:\\\S+(?:\s|$)|[A-Za-z_][\w$]*(?:\[\d+\])?)"
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?" + IDENTIFIER + r"$")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|" + IDENTIFIER + r"|\d+'b[01xz]+)?\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, for the flat top module."""
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)

    body = text.split("endmodule")
    if len(body) != 2 or body[1].strip():
        fail(f"{path} does not hold exactly one module")
    statements = body[0].split(";")
    header = statements.pop(0).strip()
    if not re.match(r"^module\s+\w+\s*\(", header):
        fail(f"{path} does not begin with a module header")

    instances = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed netlist statement: {statement[:120]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in CONNECTION.finditer(connections):
            net = pin.group(2)
            if net is None:
                continue
            if net.startswith("{"):
                pins[pin.group(1)] = [clean(bit) for bit in net[1:-1].split(",")]
            else:
                pins[pin.group(1)] = clean(net)
        if CONNECTION.sub("", connections).replace(",", "").strip():
            fail(f"unparsed connections of {name}")
        instances[name] = (master, pins)
    return instances


# Chain tracing

# Non-inverting cells that a chain may pass: buffers, and the delay cells
# that hold repair puts on shift paths
BUFFERS = ("BUF", "HB")


def is_scan_flop(master):
    return master.startswith("SDFH")


def trace_chains(instances):
    """Length and inversion of each chain, from scan_in through SI and QN."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                loads.setdefault(net, []).append((name, pin))
    drivers_of_output = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "QN", "Q"):
            net = pins.get(pin)
            if isinstance(net, str):
                drivers_of_output[net] = name

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = 0
        inversions = 0
        lockups = 0
        members = []
        seen = set()
        problem = None
        while net != end:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            steps = []
            for name, pin in loads.get(net, []):
                master = instances[name][0]
                if is_scan_flop(master) and pin == "SI":
                    steps.append((name, "QN", 1, "flop"))
                elif master.startswith("DLL") and pin == "D" and name.startswith("scan_lockup"):
                    steps.append((name, "Q", 0, "lockup"))
                elif master.startswith(BUFFERS) and pin == "A":
                    steps.append((name, "Y", 0, "buffer"))
                elif master.startswith("INV") and pin == "A":
                    steps.append((name, "Y", 1, "inverter"))
            # A buffer or inverter that feeds functional logic only ends its branch
            onward = []
            for step in steps:
                name, pin, invert, kind = step
                if kind in ("flop", "lockup"):
                    onward.append(step)
                elif reaches_chain(instances, loads, instances[name][1][pin], end, 0):
                    onward.append(step)
            if len(onward) != 1:
                problem = f"{len(onward)} chain successors at net {net}"
                break
            name, pin, invert, kind = onward[0]
            flops += kind == "flop"
            if kind == "flop":
                members.append(name)
            lockups += kind == "lockup"
            inversions += invert
            net = instances[name][1][pin]
        chains.append({
            "chain": chain,
            "length": None if problem else flops,
            "inverted": bool(inversions % 2),
            "lockups": lockups,
            "members": members,
            "problem": problem,
        })
    return chains


def reaches_chain(instances, loads, net, end, depth):
    if net == end:
        return True
    if depth > 8:
        return False
    for name, pin in loads.get(net, []):
        master = instances[name][0]
        if is_scan_flop(master) and pin == "SI":
            return True
        if master.startswith("DLL") and pin == "D" and name.startswith("scan_lockup"):
            return True
        if master.startswith(BUFFERS + ("INV",)) and pin == "A":
            if reaches_chain(instances, loads, instances[name][1]["Y"], end, depth + 1):
                return True
    return False


def read_stitch_report(path):
    if not path:
        return {}
    if not os.path.isfile(path):
        fail(f"no scan stitch report {path}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan_stitch: chain (\d+), (\d+) registers", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} reports chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# Cell models

def cell_models(work, masters):
    """Kit cells from Liberty, with a clock-to-output delay on every storage cell."""
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "asap7_cells.v")
    if not os.path.isfile(models):
        library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
        commands = []
        for vt in KIT_VTS:
            for pattern in KIT_LIBRARIES:
                library = os.path.join(library_dir, pattern.format(vt=vt))
                if not os.path.isfile(library):
                    fail(f"no Liberty file {library}")
                commands.append(f"read_liberty -ignore_miss_func {library}")
        raw = os.path.join(work, "asap7_cells_raw.v")
        commands.append(f"write_verilog -noattr {raw}")
        run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cells_yosys.log"))

        # Flops and latches get 10 ps on their outputs, because in a zero-delay
        # run a register behind a deeper clock buffer would take the new value.
        with open(raw) as handle:
            text = handle.read()
        modules = re.split(r"(?=^module )", text, flags=re.M)
        written = []
        for module in modules:
            match = re.match(r"module (\w+)", module)
            if match and re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", match.group(1)):
                module = re.sub(r"^(\s*)assign (QN?|Q) = ", r"\1assign #0.01 \2 = ", module, flags=re.M)
            written.append(module)
        with open(models, "w") as handle:
            handle.write("".join(written))
            for vt in ("L", "R", "SL"):
                handle.write(f"\nmodule TAPCELL_ASAP7_75t_{vt}();\nendmodule\n")

    with open(models) as handle:
        defined = set(re.findall(r"^module (\w+)", handle.read(), flags=re.M))
    for path in MACRO_MODELS + (CLOCK_GATE_MODEL,):
        with open(path) as handle:
            defined |= set(re.findall(r"^module (\w+)", handle.read(), flags=re.M))
    # Decap and fill cells of a routed netlist have no signal pin: each gets
    # an empty module, written once into the cached models.
    physical = sorted(master for master in set(masters) - defined
                      if re.match(r"(DECAP|FILLER)\w*_ASAP7_75t_(L|R|SL)$", master))
    if physical:
        with open(models, "a") as handle:
            for master in physical:
                handle.write(f"\nmodule {master}();\nendmodule\n")
        defined |= set(physical)
    missing = sorted(set(masters) - defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return models


# Patterns

def shift_stream(longest):
    """0011 over a full chain, then a single one in zeros, then 0011 again."""
    fill = longest + 32
    stream = [(index >> 1) & 1 for index in range(fill)]
    walking = [0] * fill
    walking[16] = 1
    stream += walking
    stream += [(index >> 1) & 1 for index in range(64)]
    return stream


def write_bench(path, stream, trace_path):
    cycles = len(stream)
    bits = "".join(str(bit) for bit in reversed(stream))
    half = CLOCK_PERIOD_NS / 2
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps

module scan_shift_tb;

  reg clk_core = 1'b0;
  reg ring_clk = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;
  reg [{cycles - 1}:0] stream = {cycles}'b{bits};
  integer cycle;
  integer trace;

  wire in_tready;
  wire [63:0] out_tdata;
  wire [7:0] out_tkeep;
  wire out_tlast;
  wire out_tuser;
  wire out_tvalid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;

  gmundena_rra dut (
    .clk_core(clk_core),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .div_sync(1'b0),
    .in_tdata(32'd0),
    .in_tkeep(4'd0),
    .in_tlast(1'b0),
    .in_tuser(1'b0),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tready(1'b0),
    .ring_in_data(16'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 100 MHz and in phase, scan_in changed at the falling edge
  initial begin
    trace = $fopen("{trace_path}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = {{9{{stream[cycle]}}}};
      #{half - 1};
      $fwrite(trace, "%b\\n", scan_out);
      #1;
      clk_core = 1'b1;
      ring_clk = 1'b1;
      #{half};
      clk_core = 1'b0;
      ring_clk = 1'b0;
    end
    $fclose(trace);
    $display("scan shift: simulated %0d cycles", {cycles});
    $finish;
  end

endmodule
""")


def measure(trace_lines, stream, chain, longest):
    """Shift length and polarity at which scan_out repeats the stream."""
    outputs = [line[CHAINS - 1 - chain] for line in trace_lines]
    found = []
    for length in range(1, longest + 33):
        for inverted in (False, True):
            if all(outputs[cycle] == str(stream[cycle - length] ^ inverted)
                   for cycle in range(length, len(stream))):
                found.append((length, inverted))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", default="")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    os.makedirs(arguments.work, exist_ok=True)

    instances = read_netlist(arguments.netlist)
    masters = {master for master, _ in instances.values()}
    flops = sum(is_scan_flop(master) for master, _ in instances.values())
    print(f"scan shift: {arguments.netlist}, {len(instances)} instances, {flops} scan flops")

    chains = trace_chains(instances)
    reported = read_stitch_report(arguments.stitch_report)
    traced = [entry["length"] for entry in chains if entry["length"] is not None]
    longest = max(traced + list(reported.values()) + [1])

    models = cell_models(os.path.join(os.path.dirname(arguments.work.rstrip("/")), "cells"), masters)
    stream = shift_stream(longest)
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    trace_path = os.path.join(arguments.work, "scan_out.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    write_bench(bench, stream, os.path.abspath(trace_path))
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, models,
         CLOCK_GATE_MODEL, *MACRO_MODELS, arguments.netlist],
        os.path.join(arguments.work, "iverilog.log"))
    run(["vvp", "-n", binary], os.path.join(arguments.work, "vvp.log"))

    with open(trace_path) as handle:
        trace_lines = [line.strip() for line in handle]
    if len(trace_lines) != len(stream) or any(len(line) != CHAINS for line in trace_lines):
        fail(f"{trace_path} has {len(trace_lines)} cycles, {len(stream)} expected")

    passed = 0
    print(f"{'chain':>5} {'traced':>7} {'stitched':>8} {'shifted':>8} {'inverts':>7} {'lockups':>7}  result")
    for entry in chains:
        chain = entry["chain"]
        found = measure(trace_lines, stream, chain, longest)
        shifted = found[0][0] if len(found) == 1 else None
        notes = []
        if entry["problem"]:
            notes.append(entry["problem"])
        if not found:
            notes.append("scan_out never repeats the pattern")
        elif len(found) > 1:
            notes.append(f"{len(found)} shift lengths fit")
        expected = entry["length"]
        if chain in reported and expected is not None and reported[chain] != expected:
            notes.append(f"traced {expected} registers, stitched {reported[chain]}")
        ok = (not notes and shifted == expected and found[0][1] == entry["inverted"])
        if not notes and not ok:
            notes.append("shift length or polarity differs from the trace")
        passed += ok
        print(f"{chain:>5} {str(expected):>7} {str(reported.get(chain, '-')):>8} {str(shifted):>8} "
              f"{('yes' if entry['inverted'] else 'no'):>7} {entry['lockups']:>7}  "
              f"{'PASS' if ok else 'FAIL'}{'  (' + '; '.join(notes) + ')' if notes else ''}")
    print(f"scan shift: {passed} of {CHAINS} chains pass")
    return 0 if passed == CHAINS else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        print(f"scan shift: 0 of {CHAINS} chains pass")
        sys.exit(1)
