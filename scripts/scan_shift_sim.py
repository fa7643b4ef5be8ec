#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 16
MARGIN_CYCLES = 64
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = [
    "sim/models/fakeram7_128x64.sv",
    "sim/models/fakeram7_64x28.sv",
    "sim/models/fakeregfile_128x64.sv",
    "sim/models/fakeregfile_64x64.sv",
]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.M)


def fail(message):
    print(f"scan shift FAILED: {message}")
    sys.exit(1)


def read_netlist(text):
    pins = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        connections = dict(PIN.findall(body))
        pins[name] = (cell, connections)
        for pin, net in connections.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    outputs = {}
    for port, net in ASSIGN.findall(text):
        outputs.setdefault(net, []).append(port)
    return pins, loads, outputs


# A chain is followed from its scan_in port to its scan_out port. From each net the search runs through
# buffers and inverters, which repair may have added, to the next SI pin or to the port. Each SDFH
# inverts, because it has only QN.
def next_stop(net, target, pins, loads, outputs):
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net == target or target in outputs.get(net, []):
            return "port", None, inversions
        for name, pin in loads.get(net, []):
            cell, connections = pins[name]
            if cell.startswith("SDFH") and pin == "SI":
                return "flop", name, inversions
            if re.match(r"(BUF|HB|INV)", cell) and pin == "A" and connections.get("Y"):
                waiting.append((connections["Y"], inversions + cell.startswith("INV")))
    return None, None, 0


def trace_chain(chain, pins, loads, outputs):
    target = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    visited = set()
    while True:
        kind, flop, path_inversions = next_stop(net, target, pins, loads, outputs)
        inversions += path_inversions
        if kind == "port":
            return flops, inversions % 2, None
        if kind is None:
            return flops, None, f"does not reach {target} (stops at net {net} after {flops} flops)"
        if flop in visited:
            return flops, None, f"loops back to {flop}"
        visited.add(flop)
        flops += 1
        inversions += 1
        net = pins[flop][1].get("QN")


def cell_models():
    platform = os.environ.get("PLATFORM_DIR", "")
    return [os.path.join(platform, "verilog", "stdcell", name) for name in CELL_MODELS]


# The kit ships models of its RVT cells only. LVT and SLVT cells have the same function, so the
# simulated copy of a netlist names the RVT cell in their place.
def rvt_copy(source, destination):
    with open(source) as handle:
        text = handle.read()
    with open(destination, "w") as handle:
        handle.write(re.sub(r"\b(\w+_ASAP7_75t_)(L|SL)\b", r"\1R", text))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist written from the database")
    parser.add_argument("--work", required=True, help="build folder of the run")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    simulator = os.environ.get("SIM_RUN", "")
    if not simulator:
        fail("SIM_RUN is not set (tools/tools.mk gives the simulator command)")
    models = cell_models()
    for path in models + MACRO_MODELS + [args.netlist]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    netlist = os.path.join(args.work, "netlist.v")
    text = rvt_copy(args.netlist, netlist)

    # CHAINS IN THE NETLIST
    pins, loads, outputs = read_netlist(text)
    # Spare flops are not stitched until a change in metal uses them.
    scan_flops = sum(1 for name, (cell, _) in pins.items() if cell.startswith("SDFH") and not name.startswith("spare_"))
    if scan_flops == 0:
        fail(f"no SDFH cells in {args.netlist}")
    invert = 0
    traced = 0
    longest = 0
    for chain in range(CHAINS):
        flops, parity, problem = trace_chain(chain, pins, loads, outputs)
        if problem:
            print(f"netlist: chain {chain} {problem}")
            continue
        traced |= 1 << chain
        invert |= parity << chain
        longest = max(longest, flops)
    print(f"netlist: {bin(traced).count('1')} of {CHAINS} chains traced, {scan_flops} scan flops, longest chain {longest}")
    limit = longest + MARGIN_CYCLES if traced else scan_flops

    # SIMULATION
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(models + MACRO_MODELS + [netlist, "tb/tdoa_scan_tb.sv"]) + "\n")
    # The simulator command may start with settings, so a shell runs it.
    command = ["sh", "-c", simulator + ' "$@"', "simulate",
        "tdoa_scan_tb", file_list, os.path.join(args.work, "sim"),
        f"+scan_flops={scan_flops}", f"+limit={limit}", f"+invert={invert:04x}", f"+traced={traced:04x}",
    ]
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
        if re.match(r"\s*(chain |chains hold)", line) or re.search(r"SCAN (PASS|FAIL)", line):
            print(line.strip())
    print(f"simulation {seconds:.0f} s, exit {run.returncode}, log {log}")
    if run.returncode != 0 or "SCAN PASS" not in output:
        fail(f"see {log}")


if __name__ == "__main__":
    main()
