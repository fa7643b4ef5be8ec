#!/usr/bin/env python3
import argparse
import csv
import os
import re
import signal
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import FLOP_GROUPS, MACRO_GROUPS, group_of
from scan_shift_sim import MACRO_MODELS, cell_models, rvt_copy

REQUIRED_CYCLES = 2000
REQUIRED_PIN_SHARE = 0.95
PERIOD_TOLERANCE = 0.001
BENCH = "tb/tdoa_idle_tb.sv"
BENCH_TOP = "tdoa_idle_tb"
DUMP_SCOPE = ("tdoa_idle_tb", "u_dut")
FIXED_GROUP = "per-macro figures of the specification"
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"idle power FAILED: {message}")
    sys.exit(1)


# A step that runs too long is stopped with every process it started.
def run(step, command, log, timeout, environment=None):
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"the {step} ran past {timeout} s, see {log}")
    with open(log) as handle:
        return status, handle.read(), time.time() - start


def macro_views(folder):
    views = {}
    if os.path.isdir(folder):
        for name in sorted(os.listdir(folder)):
            if re.fullmatch(r"macro\d+\.lib", name):
                with open(os.path.join(folder, name)) as handle:
                    for cell in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M):
                        views[cell] = os.path.join(folder, name)
    return views


# The dump's window is read from the dump itself: its first and last time stamps and the rising edges
# of core_clk at the block's pin. Nets of the block that start unknown are counted too.
def read_dump(path):
    scopes = []
    clock_id = None
    block_nets = set()
    timescale = []
    with open(path, "rb") as handle:
        in_timescale = False
        for raw in handle:
            words = raw.decode(errors="replace").split()
            if not words:
                continue
            if in_timescale or words[0] == "$timescale":
                in_timescale = "$end" not in words
                timescale += [word for word in words if word not in ("$timescale", "$end")]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and tuple(scopes) == DUMP_SCOPE:
                if words[2] == "1":
                    block_nets.add(words[3].encode())
                if words[4] == "core_clk":
                    clock_id = words[3]
            elif words[0] == "$enddefinitions":
                break
        if clock_id is None:
            fail(f"{path} has no core_clk at scope {'.'.join(DUMP_SCOPE)}")
        match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(timescale))
        if not match:
            fail(f"{path}: timescale '{' '.join(timescale)}' not understood")
        tick_ns = int(match.group(1)) * TIME_UNITS[match.group(2)]

        # The values that $dumpvars lists at the start are levels, not edges.
        rise = b"1" + clock_id.encode() + b"\n"
        first = None
        last = None
        rises = 0
        unknown_nets = 0
        unknown_changes = 0
        initial = False
        for line in handle:
            if line[0] == 35:
                last = line
                if first is None:
                    first = line
            elif line.startswith(b"$dumpvars"):
                initial = True
            elif line.startswith(b"$end"):
                initial = False
            elif line == rise and not initial:
                rises += 1
            elif line[0] in b"xXzZ":
                if not initial:
                    unknown_changes += 1
                elif line[1:].rstrip() in block_nets:
                    unknown_nets += 1
    if first is None:
        fail(f"{path} has no time stamps")
    start_ns = int(first[1:]) * tick_ns
    span_ns = (int(last[1:]) - int(first[1:])) * tick_ns
    return start_ns, span_ns, rises, unknown_nets, len(block_nets), unknown_changes


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="netlist that the sign-off run wrote from its layout")
    source.add_argument("--database", help="final layout database to write the netlist from")
    parser.add_argument("--signoff-run", required=True, help="sign-off output folder with parasitics/ and power/")
    parser.add_argument("--work", required=True, help="build folder of the run")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--period-ns", type=float, default=0.9042, help="core_clk period of the grade")
    parser.add_argument("--window-cycles", type=int, default=REQUIRED_CYCLES, help="core_clk cycles the bench records")
    parser.add_argument("--netlist-timeout", type=int, default=300, help="seconds for writing the netlist")
    parser.add_argument("--sim-timeout", type=int, default=600, help="seconds for the simulation")
    parser.add_argument("--power-timeout", type=int, default=900, help="seconds for the power run")
    args = parser.parse_args()
    start = time.time()

    # INPUTS
    simulator = os.environ.get("SIM_RUN", "")
    layout_tool = os.environ.get("PNR_RUN", "")
    if not simulator or not layout_tool:
        fail("SIM_RUN or PNR_RUN is not set (tools/tools.mk gives both)")
    spef = os.path.join(args.signoff_run, "parasitics", "TT.spef")
    models = cell_models()
    for path in models + MACRO_MODELS + [BENCH, args.netlist or args.database, args.limits, spef]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    views = macro_views(os.path.join(args.signoff_run, "power"))
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{args.limits} has no [power.macro_mw]")
    missing = sorted(set(macro_mw) - set(views))
    if missing:
        fail(f"{args.signoff_run}/power holds no macro view of {', '.join(missing)}")
    os.makedirs(args.work, exist_ok=True)

    # NETLIST
    for name in ("tdoa.v", "idle_power.txt"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))
    netlist_seconds = 0.0
    if args.netlist:
        netlist = args.netlist
        source = [f"netlist       {netlist}, written by the sign-off run from its layout"]
    else:
        netlist = os.path.join(args.work, "tdoa.v")
        source = [f"layout        {args.database}", f"netlist       {netlist}, written from the layout without fillers and taps"]
        environment = dict(os.environ, CHECK_DB=args.database, IDLE_NETLIST=netlist)
        command = ["sh", "-c", layout_tool + ' "$@"', "netlist", "scripts/idle_power_netlist.tcl"]
        log = os.path.join(args.work, "netlist.log")
        status, output, netlist_seconds = run("netlist step", command, log, args.netlist_timeout, environment)
        if status != 0 or not os.path.isfile(netlist):
            fail(f"no netlist was written from {args.database}, see {log}")

    # SIMULATION
    simulated = os.path.join(args.work, "netlist.v")
    rvt_copy(netlist, simulated)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(models + MACRO_MODELS + [simulated, BENCH]) + "\n")
    dump = os.path.join(args.work, "idle.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    # A shell runs the simulator command, which may begin with settings.
    command = ["sh", "-c", simulator + ' "$@"', "simulate", BENCH_TOP, file_list, os.path.join(args.work, "sim"),
               f"+vcd={dump}", f"+window_cycles={args.window_cycles}", f"+core_period_ns={args.period_ns}"]
    log = os.path.join(args.work, "sim.log")
    status, output, sim_seconds = run("simulation", command, log, args.sim_timeout)
    for line in output.splitlines():
        if re.search(r"^(resets|window) |IDLE (FAIL|DONE)", line):
            print(line.strip())
    print(f"simulation {sim_seconds:.0f} s, exit {status}, log {log}")
    if status != 0 or "IDLE DONE" not in output or "IDLE FAIL" in output:
        fail(f"the simulation failed, see {log}")
    reset = re.search(r"^resets released at \S+ ns after (\d+) core_clk cycles", output, re.M)
    settle = re.search(r"^window starts at \S+ ns, (\d+) core_clk cycles after release", output, re.M)
    if not (reset and settle):
        fail(f"{log} does not say when the resets were released and the window started")
    if not os.path.isfile(dump):
        fail(f"the simulation wrote no {dump}")

    # WINDOW
    window_start_ns, span_ns, cycles, unknown_nets, block_nets, unknown_changes = read_dump(dump)
    print(f"dump: {cycles} core_clk cycles in {span_ns:.1f} ns from {window_start_ns:.3f} ns")
    if cycles < REQUIRED_CYCLES or span_ns < REQUIRED_CYCLES * args.period_ns * (1 - PERIOD_TOLERANCE):
        fail(f"the dump covers {cycles} core_clk cycles in {span_ns:.1f} ns, at least {REQUIRED_CYCLES} are asked")
    if abs(span_ns / cycles / args.period_ns - 1) > PERIOD_TOLERANCE:
        fail(f"core_clk runs at {span_ns / cycles:.4f} ns in the dump, not {args.period_ns} ns")

    # POWER
    table_path = os.path.join(args.work, "instances.tsv")
    if os.path.exists(table_path):
        os.remove(table_path)
    environment = dict(os.environ)
    environment.update({
        "IDLE_MACRO_LIBERTY": " ".join(sorted(set(views.values()))),
        "IDLE_NETLIST": netlist,
        "IDLE_SPEF": spef,
        "IDLE_VCD": dump,
        "IDLE_SCOPE": "/".join(DUMP_SCOPE),
        "IDLE_TABLE": table_path,
    })
    command = ["sh", "-c", layout_tool + ' "$@"', "power", "scripts/idle_power.tcl"]
    log = os.path.join(args.work, "power.log")
    status, output, power_seconds = run("power run", command, log, args.power_timeout, environment)
    print(f"power run {power_seconds:.0f} s, exit {status}, log {log}")
    if status != 0:
        fail(f"the power run failed, see {log}")

    # POWER LOG
    warnings = re.findall(r"^\[(?:WARNING|ERROR) .*$", output, re.M)
    mismatches = [line for line in warnings if spef in line]
    if mismatches:
        fail(f"{spef} does not match the netlist: {len(mismatches)} warnings, the first: {mismatches[0]}")
    if warnings:
        fail(f"{len(warnings)} warnings or errors in {log}, the first: {warnings[0]}")
    unloaded = set(re.findall(r"^UNLOADED (\S+)$", output.replace("\\", ""), re.M))
    unannotated = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", output.replace("\\", ""), re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.", output, re.M)
    pins = re.search(r"^PINS (\d+) OF (\d+)$", output, re.M)
    instances = re.search(r"^INSTANCES (\d+)$", output, re.M)
    reported = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", output, re.M)
    if not (unannotated and partial and pins and instances and reported):
        fail(f"{log} lacks the parasitics, pin, instance or power lines")
    drivers = set(unannotated.group(2).split())
    if len(drivers) != int(unannotated.group(1)) or not drivers <= unloaded or int(partial.group(1)) != 0:
        fail(f"{spef} leaves drivers with loads without parasitics, see {log}")
    recorded, pin_count = int(pins.group(1)), int(pins.group(2))
    if pin_count == 0 or recorded < REQUIRED_PIN_SHARE * pin_count:
        fail(f"{recorded} of {pin_count} pins get activity from the dump, {REQUIRED_PIN_SHARE:.0%} are asked")

    # GROUPS
    groups = {}
    macro_counts = {}
    total_w = 0.0
    rows = 0
    with open(table_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power_w = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{table_path}: no power for {row.get('instance')}")
            label, is_macro = group_of(row["instance"], row["cell"])
            groups[label] = groups.get(label, 0.0) + power_w * 1e3
            if is_macro:
                macro_counts[row["cell"]] = macro_counts.get(row["cell"], 0) + 1
            total_w += power_w
            rows += 1
    if rows != int(instances.group(1)):
        fail(f"{table_path} has {rows} instances, the power run priced {instances.group(1)}")
    if abs(total_w - float(reported.group(4))) > 1e-3 * float(reported.group(4)):
        fail(f"the instances add up to {total_w * 1e3:.3f} mW, the power run reports {float(reported.group(4)) * 1e3:.3f} mW")
    unknown = sorted(set(macro_counts) - set(macro_mw))
    if unknown:
        fail(f"{args.limits} gives no per-macro figure for {', '.join(unknown)}")
    groups[FIXED_GROUP] = sum(macro_mw[cell] * count for cell, count in macro_counts.items())
    total_mw = sum(groups.values())

    # REPORT
    order = [label for label, _ in MACRO_GROUPS] + [FIXED_GROUP] + [label for label, _ in FLOP_GROUPS]
    order += ["clock gates", "clock tree buffers", "combinational and repair cells"]
    order += sorted(set(groups) - set(order))
    fixed = [f"  {count} x {macro_mw[cell]} mW for {cell}" for cell, count in sorted(macro_counts.items())]
    lines = [
        f"idle power at TT: {total_mw:.2f} mW, of which {groups[FIXED_GROUP]:.2f} mW are the specification's per-macro figures",
        "",
        *source,
        f"sign-off run  {args.signoff_run}",
        f"parasitics    {spef}",
        f"liberty       TT views of the RVT, LVT and SLVT cells in {os.environ.get('PLATFORM_DIR', '')}/lib/NLDM",
        f"              {' '.join(sorted(set(views.values())))}",
        f"constraints   {os.environ.get('SDC_FUNC', '')} {os.environ.get('SDC_COMMON', '')}",
        f"activity      {dump}",
        f"              {cycles} core_clk cycles ({span_ns:.1f} ns) from {window_start_ns:.3f} ns, {settle.group(1)} cycles after",
        f"              both resets were released, held for {reset.group(1)} core_clk cycles; no traffic, res_ready high",
        f"pins          {recorded:,} of {pin_count:,} ({recorded / pin_count:.1%}) get their activity from the dump",
        f"unknown       {unknown_nets:,} of the block's {block_nets:,} nets start the window unknown, and {unknown_changes:,} values",
        "              turn unknown in it; an unknown value counts as low in a pin's duty",
        f"parasitics    every driver with loads is annotated; {len(drivers)} drivers of nets without loads are not",
        "",
        f"{'group':<42} {'mW':>8}",
    ]
    lines += [f"{label:<42} {groups.get(label, 0.0):8.3f}" for label in order]
    lines += [
        f"{'total':<42} {total_mw:8.3f}",
        "",
        "The total adds the specification's per-macro figures to the power of the Liberty views, as the",
        "sign-off's power check adds them to its total:",
    ]
    lines += fixed
    lines += [
        "",
        f"Run time: netlist {netlist_seconds:.0f} s, simulation {sim_seconds:.0f} s, power run {power_seconds:.0f} s,"
        f" {time.time() - start:.0f} s in all.",
    ]
    report = os.path.join(args.work, "idle_power.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report {report}")


if __name__ == "__main__":
    main()
