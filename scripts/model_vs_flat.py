#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

# Arcs whose figure is the period less the slack, against those read from the slack itself
FROM_PERIOD = {"setup", "through_max", "output_max"}
NEGATED = {"hold"}

ARC_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "through_max": "port to in_ready, max",
    "through_min": "port to in_ready, min",
    "output_max": "clock to output, max",
    "output_min": "clock to output, min",
}


class CompareError(Exception):
    pass


def tcl_value(text, name, path):
    match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
    if not match:
        raise CompareError(f"{path}: no ::so::{name}")
    value = match.group(1).strip()
    if value.startswith("[list"):
        return re.findall(r'"([^"]*)"', value)
    return value.strip('"')


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")


def signoff_inputs(level_dir, corner, core_period):
    """The layout, Liberty, SPEF and clock periods that the sign-off timed at one corner."""
    timing = Path(level_dir) / "timing" / "func" / CORNERS[corner]
    script = read_text(timing / "sta.tcl")
    export = read_text(Path(level_dir) / "layout" / "export.tcl")

    # A sign-off folder that was copied elsewhere still names its own files by their old paths.
    here = tcl_value(script, "here", timing / "sta.tcl")
    root = here[:-len(f"/timing/func/{CORNERS[corner]}")]
    def moved(path):
        return str(Path(level_dir) / path[len(root) + 1:]) if path.startswith(root + "/") else path

    inputs = {
        "liberty": [moved(path) for path in tcl_value(script, "libs", timing / "sta.tcl")],
        "spef": moved(tcl_value(script, "spef", timing / "sta.tcl")),
        "lef": tcl_value(export, "lefs", Path(level_dir) / "layout" / "export.tcl"),
        "def": str(Path(level_dir) / "layout" / "final.def"),
    }
    constraints = read_text(timing / "effective.sdc")
    for clock in ("core_clk", "l2_clk"):
        match = re.search(r"^create_clock -name %s -period ([0-9.]+) " % clock, constraints, re.M)
        if not match:
            raise CompareError(f"{timing / 'effective.sdc'}: no period of {clock}")
        inputs[clock] = float(match.group(1)) * 1000.0
    if core_period:
        inputs["core_clk"] = core_period
    for path in inputs["liberty"] + inputs["lef"]:
        if not Path(path).is_file():
            raise CompareError(f"{level_dir}: {path} is missing")
    for name in ("spef", "def"):
        if not Path(inputs[name]).is_file():
            raise CompareError(f"{level_dir}: {inputs[name]} is missing")
    with open(inputs["spef"]) as handle:
        header = handle.read(2000)
    if not re.search(r"^\*DIVIDER /$", header, re.M):
        raise CompareError(f"{inputs['spef']}: the hierarchy divider is not /")
    return inputs


def write_wrapper(netlist, path, top):
    """A top with the block's ports, the block instantiated once as its timing model."""
    text = read_text(netlist)
    match = re.search(r"^module (\w+) \((.*?)\);(.*?)^\s*wire ", text, re.M | re.S)
    if not match:
        raise CompareError(f"{netlist}: no module header")
    cell = match.group(1)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", match.group(3), re.M)
    if not declarations:
        raise CompareError(f"{netlist}: no port declarations")
    names = [name for _, _, name in declarations]
    lines = [f"module {top} ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_block (\n    {connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run_session(command, environment, log):
    env = dict(os.environ)
    env.update(environment)
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command) + ["scripts/model_vs_flat.tcl"], env=env,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = read_text(log).splitlines()[-5:]
        raise CompareError(f"timing session failed ({log}): " + " | ".join(tail))


def parse_report(path):
    """Each block's slack in ps, or None where the timer found no path."""
    text = read_text(path)
    blocks = re.split(r"^== ", text, flags=re.M)
    if blocks[0].strip():
        raise CompareError(f"{path}: text ahead of the first block")
    slacks = {}
    for block in blocks[1:]:
        header, _, body = block.partition("\n")
        words = header.split()
        if len(words) != 2:
            raise CompareError(f"{path}: cannot read the block header '{header}'")
        found = re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)\s*$", body, re.M)
        if len(found) == 1:
            slacks[tuple(words)] = float(found[0])
        elif not found and "No paths found." in body:
            slacks[tuple(words)] = None
        else:
            raise CompareError(f"{path}: cannot read the slack of {header}")
    if not slacks:
        raise CompareError(f"{path}: no blocks")
    return slacks


def arc_figure(arc, port, slack, periods):
    if slack is None:
        return None
    period = periods["l2_clk" if port.startswith("res_") else "core_clk"]
    if arc in FROM_PERIOD:
        return period - slack
    if arc in NEGATED:
        return -slack
    return slack


def group_name(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--handoff", required=True, help="folder with the revision's models and netlist")
    parser.add_argument("--signoff", nargs="+", required=True,
                        help="sign-off folder of each grade, as DIR or DIR=CORE_PERIOD_PS")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-percent", type=float, default=1.0)
    parser.add_argument("--clock-slew", type=float, default=20.0)
    parser.add_argument("--data-slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=4.0)
    options = parser.parse_args()

    flat_run = os.environ.get("FLAT_RUN")
    model_run = os.environ.get("MODEL_RUN")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    handoff = Path(options.handoff)
    lines = [
        f"revision {options.revision}",
        f"models {handoff}/{options.revision}_<corner>.lib",
        f"clock slew {options.clock_slew:g} ps, data slew {options.data_slew:g} ps, output load {options.load:g} fF",
        f"tolerance {options.tolerance_ps:g} ps or {options.tolerance_percent:g}% of the flat figure, whichever is larger",
        "difference is model less flat; positive is pessimistic for setup, hold and the max arcs",
        "",
    ]
    failures = 0
    summary = []
    try:
        if not flat_run or not model_run:
            raise CompareError("FLAT_RUN and MODEL_RUN must name the timers")
        wrapper = work / "wrapper.v"
        write_wrapper(handoff / f"{options.revision}.v", wrapper, "model_wrapper")
        common = {
            "COMPARE_CLOCK_SLEW": f"{options.clock_slew:g}",
            "COMPARE_DATA_SLEW": f"{options.data_slew:g}",
            "COMPARE_LOAD": f"{options.load:g}",
        }
        for level_spec in options.signoff:
            level_dir, _, period_text = level_spec.partition("=")
            level = Path(level_dir).name
            for corner in options.corners:
                inputs = signoff_inputs(level_dir, corner, float(period_text) if period_text else None)
                periods = {"core_clk": inputs["core_clk"], "l2_clk": inputs["l2_clk"]}
                clocks = {"COMPARE_CORE_PERIOD": f"{periods['core_clk']:g}",
                          "COMPARE_L2_PERIOD": f"{periods['l2_clk']:g}"}
                flat_report = work / f"flat_{level}_{corner}.txt"
                run_session(flat_run, {**common, **clocks, "COMPARE_SIDE": "flat",
                                       "COMPARE_LIBERTY": " ".join(inputs["liberty"]),
                                       "COMPARE_LEF": " ".join(inputs["lef"]), "COMPARE_DEF": inputs["def"],
                                       "COMPARE_SPEF": inputs["spef"], "COMPARE_REPORT": str(flat_report)},
                            work / f"flat_{level}_{corner}.log")
                model = handoff / f"{options.revision}_{corner}.lib"
                if not model.is_file():
                    raise CompareError(f"{model} is missing")
                model_report = work / f"model_{level}_{corner}.txt"
                run_session(model_run, {**common, **clocks, "COMPARE_SIDE": "model", "COMPARE_LIBERTY": str(model),
                                        "COMPARE_WRAPPER": str(wrapper), "COMPARE_TOP": "model_wrapper",
                                        "COMPARE_REPORT": str(model_report)},
                            work / f"model_{level}_{corner}.log")
                flat = parse_report(flat_report)
                modelled = parse_report(model_report)
                if set(flat) != set(modelled):
                    raise CompareError(f"{level} {corner}: the two sides report different arcs")

                lines.append(f"{level} {CORNERS[corner]}: core_clk {periods['core_clk']:g} ps, "
                             f"parasitics {inputs['spef']}")
                lines.append(f"  {'arc':<24} {'port':<14} {'model':>9} {'flat':>9} {'diff':>8} {'limit':>7}")
                worst = {}
                for arc, port in sorted(flat, key=lambda key: (key[0], group_name(key[1]), key[1])):
                    flat_figure = arc_figure(arc, port, flat[(arc, port)], periods)
                    model_figure = arc_figure(arc, port, modelled[(arc, port)], periods)
                    if flat_figure is None and model_figure is None:
                        lines.append(f"  {ARC_NAMES[arc]:<24} {port:<14} {'none':>9} {'none':>9} {'':>8} {'':>7} PASS")
                        continue
                    if flat_figure is None or model_figure is None:
                        failures += 1
                        side = "flat" if flat_figure is None else "model"
                        lines.append(f"  {ARC_NAMES[arc]:<24} {port:<14} no path on the {side} side FAIL")
                        continue
                    difference = model_figure - flat_figure
                    limit = max(options.tolerance_ps, options.tolerance_percent / 100.0 * abs(flat_figure))
                    verdict = "PASS" if abs(difference) <= limit else "FAIL"
                    failures += verdict == "FAIL"
                    lines.append(f"  {ARC_NAMES[arc]:<24} {port:<14} {model_figure:9.1f} {flat_figure:9.1f} "
                                 f"{difference:+8.1f} {limit:7.1f} {verdict}")
                    key = (ARC_NAMES[arc], group_name(port))
                    if key not in worst or abs(difference) > abs(worst[key][3]):
                        worst[key] = (port, model_figure, flat_figure, difference, verdict)
                lines.append("")
                for (arc, group), (port, model_figure, flat_figure, difference, verdict) in worst.items():
                    summary.append(f"  {level:<14} {CORNERS[corner]:<3} {arc:<24} {group:<12} {port:<14} "
                                   f"{model_figure:9.1f} {flat_figure:9.1f} {difference:+8.1f} {verdict}")
    except CompareError as error:
        lines.append(f"ERROR {error}")
        failures += 1

    lines.append("WORST DIFFERENCE BY ARC AND PORT GROUP")
    lines.append(f"  {'level':<14} {'cnr':<3} {'arc':<24} {'ports':<12} {'worst port':<14} "
                 f"{'model':>9} {'flat':>9} {'diff':>8}")
    lines.extend(summary)
    lines.append("")
    lines.append(f"MODEL COMPARE {'FAIL' if failures else 'PASS'} ({failures} failing)")
    Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-len(summary) - 4:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
