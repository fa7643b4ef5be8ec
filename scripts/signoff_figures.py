#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

PORT_GROUPS = ("in_", "res_")


def fail(message):
    sys.exit(f"signoff_figures: {message}")


def read_timing(path):
    clocks = {}
    paths = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) < 4:
                fail(f"{path}:{number}: short sink line")
            clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack":
            if len(fields) < 7:
                fail(f"{path}:{number}: short slack line")
            paths.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    if not clocks or not paths:
        fail(f"{path}: no sink or slack lines")
    return clocks, paths


def clock_of(clocks, endpoint, startpoint):
    for pin in (endpoint, startpoint):
        instance = pin.rsplit("/", 1)[0]
        if "/" in pin and instance in clocks:
            return clocks[instance]
    return None


def port_group(pin):
    for group in PORT_GROUPS:
        if pin.startswith(group):
            return group + "*"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder (report.json, timing/)")
    arguments = parser.parse_args()

    report_file = arguments.run / "report.json"
    if not report_file.is_file():
        fail(f"{report_file} is missing")
    report = json.loads(report_file.read_text())
    checks = report["checks"]
    figures = report["figures"]

    # SLACK BY CLOCK AND PORT GROUP
    worst = {}
    tables = sorted(arguments.run.glob("timing/*/*/sta.tsv"))
    if not tables:
        fail(f"no timing tables under {arguments.run}/timing")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        clocks, paths = read_timing(table)
        for kind, check, slack, endpoint, startpoint in paths:
            side = "setup" if kind == "max" else "hold"
            keys = []
            clock = clock_of(clocks, endpoint, startpoint)
            if clock:
                keys.append((f"{clock} registers", mode, side))
            for pin in (endpoint, startpoint):
                group = port_group(pin)
                if group:
                    keys.append((f"{group} port budgets", mode, side))
                    break
            for key in keys:
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, corner, startpoint, endpoint)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Target")
    print("     - Mode")
    print("     - Worst")
    print("     - Corner")
    print("     - Path")
    for (target, mode, side), (slack, corner, startpoint, endpoint) in sorted(worst.items()):
        print(f"   * - {side} slack, {target}")
        print(f"     - {mode}")
        print(f"     - {slack * 1000:+.1f} ps")
        print(f"     - {corner}")
        print(f"     - ``{startpoint}`` to ``{endpoint}``")

    # ELECTRICAL, CLOCKS AND DROP
    def items(check):
        if check not in checks:
            fail(f"report has no {check} check")
        return checks[check]["items"]

    slews = [item for item in items("electrical") if item["name"].startswith("slew/")]
    if not slews:
        fail("electrical check has no slew items")
    for item in slews:
        _, mode, corner = item["name"].split("/")
        print(f"   * - data transition\n     - {mode}\n     - {item['text'].split('; ')[-1]}\n     - {corner}\n     -")
    for item in items("ir"):
        rail = item["name"].split("/")[1]
        print(f"   * - static drop {rail}\n     - func\n     - {item['text']}\n     - TT\n     -")
    arrivals = {key: value for key, value in figures.items() if key.startswith("clock_arrival_")}
    if not arrivals:
        fail("report has no clock arrival figures")
    for key, value in sorted(arrivals.items()):
        match = re.fullmatch(r"clock_arrival_(\w+_clk)_(\w+)_(\w+)_ns", key)
        if not match:
            fail(f"unparsed figure {key}")
        clock, mode, corner = match.groups()
        print(f"   * - mean insertion delay, {clock}\n     - {mode}\n     - {value * 1000:.1f} ps\n     - {corner}\n     -")
    for key in ("clock_skew_ns", "port_skew_ns"):
        if key not in figures:
            fail(f"report has no {key}")
        print(f"   * - {key[:-3].replace('_', ' ')}\n     - all\n     - {figures[key] * 1000:.1f} ps\n     - worst\n     -")
    for item in items("clocks"):
        if item["name"].startswith("slew/"):
            _, mode, corner = item["name"].split("/")
            print(f"   * - clock transition\n     - {mode}\n     - {item['text']}\n     - {corner}\n     -")


if __name__ == "__main__":
    main()
