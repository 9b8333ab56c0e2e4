#!/usr/bin/env python3
"""Four-state reset run of the RTL in Icarus Verilog."""

import argparse
import glob
import os
import shutil
import subprocess
import sys

BENCH = "tests/xcheck/reset_xcheck_tb.sv"
MODELS = sorted(glob.glob("tb/macros/*.v")) + ["tb/cells/ICGx2_ASAP7_75t_R.v"]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def prepare_sources(work, patch):
    """RTL copy, with the case's patch if there is one."""
    copy = os.path.join(work, "rtl")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    os.makedirs(copy)
    names = sorted(os.path.basename(path) for path in glob.glob("rtl/*.sv"))
    if "rra_pkg.sv" not in names:
        fail("no rtl/rra_pkg.sv")
    names.remove("rra_pkg.sv")
    names.insert(0, "rra_pkg.sv")
    for name in names:
        shutil.copy(os.path.join("rtl", name), copy)

    if patch:
        if not os.path.isfile(patch):
            fail(f"no patch {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", work, "-i",
                                 os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        print(f"reset xcheck: {patch} applied")

    return [os.path.join(copy, name) for name in names]


def elaborate(work, sources):
    """The RTL as Yosys elaborates it, in plain Verilog.

    Icarus 13 reads neither concurrent assertions with disable iff and
    implication, nor assignment patterns keyed by member name, and it stops
    on a member of an element of an unpacked struct array. No flag helps, so
    read_slang elaborates the RTL and Icarus runs what it writes.
    """
    netlist = os.path.join(work, "gmundena_rra_elab.v")
    script = "; ".join([
        "read_verilog -lib " + " ".join(MODELS),
        "read_slang --ignore-assertions " + " ".join(sources) + " --top gmundena_rra",
        "hierarchy -check -top gmundena_rra",
        "proc",
        "bwmuxmap",
        "opt_clean",
        "write_verilog -noattr " + netlist,
    ])
    log_path = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys stopped with status {result.returncode}, see {log_path}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", default="")
    arguments = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [BENCH] + MODELS:
        if not os.path.isfile(path):
            fail(f"no {path}")
    os.makedirs(arguments.work, exist_ok=True)

    sources = prepare_sources(arguments.work, arguments.patch)
    netlist = elaborate(arguments.work, sources)
    binary = os.path.join(arguments.work, "reset_xcheck.vvp")
    compile_log = os.path.join(arguments.work, "iverilog.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "reset_xcheck_tb",
                                 BENCH, netlist, *MODELS], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(compile_log) as log:
            sys.stdout.write("".join(log.readlines()[:30]))
        fail(f"iverilog stopped with status {result.returncode}, see {compile_log}")

    run_log = os.path.join(arguments.work, "vvp.log")
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT)
    with open(run_log) as log:
        lines = [line.rstrip("\n") for line in log]
    for line in lines:
        if line.startswith("reset xcheck:"):
            print(line)
    verdicts = [line for line in lines if line.startswith("reset xcheck: PASS")
                or line.startswith("reset xcheck: FAIL")]
    if result.returncode != 0 or len(verdicts) != 1:
        fail(f"the run gave no verdict (status {result.returncode}), see {run_log}")
    return 0 if verdicts[0] == "reset xcheck: PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset xcheck: FAIL: {error}")
        sys.exit(1)
