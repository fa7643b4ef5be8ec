#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# GROUPS
# Each instance falls in the first group that matches its master, then its name.
MACRO_GROUPS = [
    ("bank macros", re.compile(r"fakeram7_128x64$")),
    ("FFT delay-line macros", re.compile(r"fakeregfile_")),
    ("solver stores", re.compile(r"fakeram7_64x28$")),
]
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
FLOP_GROUPS = [
    ("flops, FFT stages 3 to 5", re.compile(r"^g_lane\[\d\]\.u_lane\.u_ifft\.u_stage[345]\.")),
    ("flops, solver", re.compile(r"^u_solver\.")),
    ("flops, other", re.compile(r"")),
]

# The gated ways of stages 3 to 5 (release 1.3) add clock gates, read selects and the clock tree
# below those gates. Each is named on a line of its own and counted with the stages' flops.
STAGE_WAYS = re.compile(r"^g_lane\[\d\]\.u_lane\.u_ifft\.u_stage[345]\.g_ways\.")
STAGE_LINES = ["flops, FFT stages 3 to 5", "way gates, FFT stages 3 to 5", "read selects, FFT stages 3 to 5",
               "clock tree below the way gates"]
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")

# Spare cells and their ties (release 1.4), by name. A spare that a change in metal has connected
# stays on this line.
SPARE = re.compile(r"^spare_\d+_")


def group_of(name, master, way_clock_buffers=frozenset()):
    for label, pattern in MACRO_GROUPS:
        if pattern.search(master):
            return label, True
    if SPARE.match(name):
        return "spare cells", False
    if master.startswith("ICG"):
        if STAGE_WAYS.search(name):
            return "way gates, FFT stages 3 to 5", False
        return "clock gates", False
    if FLOP.match(master):
        for label, pattern in FLOP_GROUPS:
            if pattern.search(name):
                return label, False
    if name in way_clock_buffers:
        return "clock tree below the way gates", False
    if name.startswith("clkbuf_"):
        return "clock tree buffers", False
    if STAGE_WAYS.search(name):
        return "read selects, FFT stages 3 to 5", False
    return "combinational and repair cells", False


# NETLIST
# The buffers and inverters below the way gates, found by walking the final netlist from each gate's
# output through buffers and inverters down to the registers.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def way_clock_tree(netlist):
    drivers_of = {}
    loads_of = {}
    gates = []
    for master, name, body in INSTANCE.findall(netlist.read_text()):
        if master in ("module", "input", "output", "wire"):
            continue
        name = unescape(name)
        for pin, net in PIN.findall(body):
            net = unescape(net)
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers_of[name] = drivers_of.get(name, []) + [net]
            else:
                loads_of.setdefault(net, []).append((name, master))
        if master.startswith("ICG") and STAGE_WAYS.search(name):
            gates.append(name)
    if not gates:
        sys.exit(f"{netlist}: no clock gate of the gated ways found")
    found = set()
    nets = [net for gate in gates for net in drivers_of.get(gate, [])]
    while nets:
        net = nets.pop()
        for name, master in loads_of.get(net, []):
            if CLOCK_BUFFER.match(master) and name not in found:
                found.add(name)
                nets.extend(drivers_of.get(name, []))
    return len(gates), found


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group of instances.")
    parser.add_argument("run", type=Path, help="sign-off output folder (holds power/instances.tsv and report.json)")
    parser.add_argument("--config", type=Path, default=Path("signoff/tdoa.toml"))
    parser.add_argument("--netlist", type=Path, help="final netlist, to find the clock tree below the way gates")
    args = parser.parse_args()

    way_clock_buffers = set()
    if args.netlist:
        way_gates, way_clock_buffers = way_clock_tree(args.netlist)
        print(f"{args.netlist}: {way_gates} way gates, {len(way_clock_buffers)} clock buffers below them")

    table = args.run / "power" / "instances.tsv"
    report = json.loads((args.run / "report.json").read_text())
    config = tomllib.loads(args.config.read_text())
    macro_mw = config.get("power", {}).get("macro_mw")
    if macro_mw is None and "include" in config:
        macro_mw = tomllib.loads(Path(config["include"]).read_text()).get("power", {}).get("macro_mw")
    if macro_mw is None:
        sys.exit(f"{args.config} and its include give no [power.macro_mw]")

    groups = {}
    leakage_by_group = {}
    leakage = 0.0
    macro_counts = {}
    with table.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w", "leakage_w"} <= set(rows.fieldnames):
            sys.exit(f"{table}: columns instance, cell, total_w and leakage_w are missing")
        for row in rows:
            label, is_macro = group_of(row["instance"], row["cell"], way_clock_buffers)
            groups[label] = groups.get(label, 0.0) + float(row["total_w"]) * 1e3
            leakage_by_group[label] = leakage_by_group.get(label, 0.0) + float(row["leakage_w"]) * 1e3
            if is_macro:
                macro_counts[row["cell"]] = macro_counts.get(row["cell"], 0) + 1
            else:
                leakage += float(row["leakage_w"]) * 1e3

    missing = set(macro_counts) - set(macro_mw)
    if missing:
        sys.exit(f"no figure of the specification for {sorted(missing)}")
    fixed = sum(macro_mw[cell] * count for cell, count in macro_counts.items())
    groups["per-macro figures of the specification"] = fixed
    total = sum(groups.values())

    stated = report["figures"].get("power_mw")
    if stated is None:
        sys.exit(f"{args.run}/report.json has no power_mw figure")
    if abs(stated - total) > 0.01 * stated:
        sys.exit(f"groups add up to {total:.2f} mW, the run states {stated:.2f} mW")

    order = [label for label, _ in MACRO_GROUPS] + ["per-macro figures of the specification"]
    order += STAGE_LINES + [label for label, _ in FLOP_GROUPS[1:]]
    order += ["clock gates", "clock tree buffers", "combinational and repair cells", "spare cells"]
    print(f"{'group':<42} {'mW':>8}")
    for label in order:
        print(f"{label:<42} {groups.get(label, 0.0):8.2f}")
    print(f"{'total':<42} {total:8.2f}")
    print(f"{'of which standard-cell leakage':<42} {leakage:8.2f}")
    print(f"{'spare cells, leakage alone (uW)':<42} {leakage_by_group.get('spare cells', 0.0) * 1e3:8.2f}")
    stages = sum(groups.get(label, 0.0) for label in STAGE_LINES[:3])
    print(f"{'FFT stages 3 to 5: flops, gates, selects':<42} {stages:8.2f}")
    if args.netlist:
        print(f"{'the same with the tree below the gates':<42} {stages + groups.get(STAGE_LINES[3], 0.0):8.2f}")


if __name__ == "__main__":
    main()
