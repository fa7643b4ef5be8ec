#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import MACRO_MODELS, cell_models, rvt_copy


def fail(message):
    print(f"four-state reset check FAILED: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="build folder of the run")
    parser.add_argument("--case", help="sed script applied to a copy of the RTL")
    parser.add_argument("--netlist", help="netlist to simulate in place of the RTL")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    simulator = os.environ.get("SIM_RUN", "")
    if not simulator:
        fail("SIM_RUN is not set (tools/tools.mk gives the simulator command)")
    os.makedirs(args.work, exist_ok=True)

    # DESIGN FILES
    # The clock gate and in_ready port gate wrappers of the RTL instantiate kit cells. The RVT ones are
    # among the kit's sequential, simple and AND-OR models, and the SLVT cells of the port gate, which
    # the kit has no model of, take the project's own.
    if args.netlist:
        models = cell_models()
        sources = [os.path.join(args.work, "netlist.v")]
        inputs = [args.netlist]
    else:
        models = [path for path in cell_models() if any(group in path for group in ("_SEQ_", "_SIMPLE_", "_AO_"))]
        models += sorted(glob.glob("sim/models/*_ASAP7_75t_SL.sv"))
        with open("design.json") as handle:
            sources = json.load(handle)["files"]
        inputs = sources
    for path in models + MACRO_MODELS + inputs:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if args.netlist:
        rvt_copy(args.netlist, sources[0])

    # BAD-INPUT CASE
    if args.case:
        copies = os.path.join(args.work, "rtl")
        shutil.rmtree(copies, ignore_errors=True)
        os.makedirs(copies)
        changed = 0
        for index, path in enumerate(sources):
            copy = os.path.join(copies, os.path.basename(path))
            with open(copy, "w") as handle:
                subprocess.run(["sed", "-f", args.case, path], stdout=handle, check=True)
            with open(path) as original, open(copy) as edited:
                changed += original.read() != edited.read()
            sources[index] = copy
        if changed == 0:
            fail(f"{args.case} changes no design file")
        print(f"{args.case} changed {changed} design file(s), copies in {copies}")

    # SIMULATION
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(models + MACRO_MODELS + sources + ["tb/tdoa_xprop_tb.sv"]) + "\n")
    # The simulator command may start with settings, so a shell runs it.
    command = ["sh", "-c", simulator + ' "$@"', "simulate", "tdoa_xprop_tb", file_list, os.path.join(args.work, "sim")]
    log = os.path.join(args.work, "sim.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s, see {log}")
    seconds = time.time() - start
    with open(log) as handle:
        output = handle.read()
    for line in output.splitlines():
        if re.search(r"XPROP (PASS|FAIL)|^checked |^scan_out ", line):
            print(line.strip())
    print(f"simulation {seconds:.0f} s, exit {run.returncode}, log {log}")
    if run.returncode != 0 or "XPROP PASS" not in output:
        fail(f"see {log}")


if __name__ == "__main__":
    main()
