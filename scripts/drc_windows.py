#!/usr/bin/env python3
import argparse
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

DIE_LAYER = (235, 0)
COLUMNS = 44
ROWS = 9
WINDOWS_PER_DRAW = 80

# Shapes longer than this belong to rails, long wires or macros that cross the window.
SPAN_LIMIT_UM = 20.0

# A layer whose box is smaller than this holds only a sliver of a cell that touches the window from
# its neighbour. Over a macro such slivers outnumber the metal layers and pulled the median into the
# next column, so they are left out.
SPAN_FLOOR_UM = 4.0

# At least this share of the layer centres must fall in the window found, or the file fails.
AGREEMENT = 0.5

# A marker may sit on the edge of the window that found it, but no farther out than this.
MARKER_REACH_UM = 1.0


class PlacementError(Exception):
    pass


def die_box(layout, top):
    index = layout.find_layer(*DIE_LAYER)
    if index is None:
        raise PlacementError("no die boundary on layer %d/%d" % DIE_LAYER)
    box = top.dbbox_per_layer(index)
    if box.empty():
        raise PlacementError("die boundary layer %d/%d is empty" % DIE_LAYER)
    return box


def place_window(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PlacementError("%d top cells" % len(tops))
    top = tops[0]
    die = die_box(layout, top)

    # LAYER BOXES
    centres = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty() or max(box.width(), box.height()) > SPAN_LIMIT_UM:
            continue
        if min(box.width(), box.height()) < SPAN_FLOOR_UM:
            continue
        centres.append(box.center())
    if not centres:
        raise PlacementError("no layer box between %.0f and %.0f um" % (SPAN_FLOOR_UM, SPAN_LIMIT_UM))

    # WINDOW INDEX
    centre_x = statistics.median(point.x for point in centres)
    centre_y = statistics.median(point.y for point in centres)
    pitch_x = die.width() / COLUMNS
    pitch_y = die.height() / ROWS
    column = math.floor((centre_x - die.left) / pitch_x)
    row = math.floor((centre_y - die.bottom) / pitch_y)
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise PlacementError("centre %.3f,%.3f lies outside the die" % (centre_x, centre_y))

    # AGREEMENT
    inside = sum(1 for point in centres
                 if math.floor((point.x - die.left) / pitch_x) == column
                 and math.floor((point.y - die.bottom) / pitch_y) == row)
    if inside < AGREEMENT * len(centres):
        raise PlacementError("only %d of %d layer centres lie in window %d,%d" % (inside, len(centres), column, row))
    return (column, row), (die.width(), die.height())


def read_drc_check(report_path):
    if not report_path.is_file():
        raise PlacementError("%s is missing" % report_path)
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if check is None:
        raise PlacementError("%s has no drc check" % report_path)
    figures = check.get("figures", {})
    missing = [name for name in ("drc_violations", "drc_stock_markers") if name not in figures]
    if missing:
        raise PlacementError("%s lacks %s" % (report_path, ", ".join(missing)))
    return {
        "status": check.get("status", "missing"),
        "violations": figures["drc_violations"]["value"],
        "stock_markers": figures["drc_stock_markers"]["value"],
        "seconds": check.get("seconds"),
        "gds": ["%s %s" % (name, digest[:12]) for name, digest in report.get("inputs", {}).items()
                if name.endswith(".gds")],
    }


def markers_outside(violations_path, windows, die_size):
    pitch_x = die_size[0] / COLUMNS
    pitch_y = die_size[1] / ROWS
    outside = 0
    count = 0
    for number, line in enumerate(violations_path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            left, bottom, right, top = (float(field) for field in fields[1:])
        except ValueError:
            raise PlacementError("%s line %d cannot be read: %s" % (violations_path, number, line))
        count += 1
        x = (left + right) / 2
        y = (bottom + top) / 2
        reach = min(math.hypot(max(column * pitch_x - x, 0.0, x - (column + 1) * pitch_x),
                               max(row * pitch_y - y, 0.0, y - (row + 1) * pitch_y))
                    for column, row in windows)
        if reach > MARKER_REACH_UM:
            outside += 1
    return count, outside


def split_argument(argument):
    folder, separator, label = argument.rpartition(":")
    if separator and label and "/" not in label:
        return Path(folder), label
    return Path(argument), Path(argument).name


def read_folder(argument, read_report):
    folder, seed = split_argument(argument)
    errors = []
    window_files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: (len(path.name), path.name))
    if len(window_files) != WINDOWS_PER_DRAW:
        errors.append("%d window files, not %d" % (len(window_files), WINDOWS_PER_DRAW))

    # PLACE EACH WINDOW
    windows = {}
    die_sizes = set()
    for path in window_files:
        try:
            window, die_size = place_window(path)
        except (PlacementError, RuntimeError) as error:
            errors.append("%s cannot be placed: %s" % (path.name, error))
            continue
        die_sizes.add((round(die_size[0], 3), round(die_size[1], 3)))
        if window in windows:
            errors.append("%s and %s both cover window %d,%d" % (windows[window], path.name, *window))
            continue
        windows[window] = path.name
    if len(die_sizes) > 1:
        errors.append("window files disagree on the die size: %s" % sorted(die_sizes))

    # DRC VERDICT
    check = None
    markers = None
    if read_report:
        try:
            check = read_drc_check(folder / "report.json")
        except (PlacementError, ValueError) as error:
            errors.append(str(error))

        # Every marker of the run must lie in a window found here, which checks the placement.
        violations_path = folder / "drc" / "violations.txt"
        if not violations_path.is_file():
            errors.append("%s is missing" % violations_path)
        elif windows and len(die_sizes) == 1:
            try:
                count, outside = markers_outside(violations_path, windows, next(iter(die_sizes)))
                markers = {"count": count, "outside": outside}
                if outside:
                    errors.append("%d of %d markers lie more than %.1f um from every window found"
                                  % (outside, count, MARKER_REACH_UM))
            except PlacementError as error:
                errors.append(str(error))
    return {"folder": str(folder), "seed": seed, "windows": windows, "check": check,
            "markers": markers, "die": sorted(die_sizes), "errors": errors}


def format_windows(windows, per_line=12):
    text = ["%d,%d" % window for window in sorted(windows)]
    return ["  " + " ".join(text[i:i + per_line]) for i in range(0, len(text), per_line)]


def main():
    parser = argparse.ArgumentParser(
        description="Place the DRC windows of sign-off drc runs on the die's grid.")
    parser.add_argument("folders", nargs="+", metavar="FOLDER[:SEED]")
    parser.add_argument("--no-report", action="store_true",
                        help="map the window files alone, for a run stopped before its report")
    parser.add_argument("--json", type=Path, help="also write the result here")
    arguments = parser.parse_args()

    results = [read_folder(argument, not arguments.no_report) for argument in arguments.folders]

    # PER FOLDER
    failed = False
    for result in results:
        check = result["check"]
        if arguments.no_report:
            verdict = "drc verdict and markers not read (--no-report)"
        elif check:
            verdict = "drc %s, %s violations, %s stock markers, %s s, %s" % (
                check["status"], check["violations"], check["stock_markers"], check["seconds"],
                ", ".join(check["gds"]) or "no GDS input")
        else:
            verdict = "drc verdict missing"
        if result["markers"]:
            verdict += ", %d markers, %d outside the windows found" % (
                result["markers"]["count"], result["markers"]["outside"])
        print("seed %s  %s  %d windows  %s" % (result["seed"], result["folder"], len(result["windows"]), verdict))
        for line in format_windows(result["windows"]):
            print(line)
        for error in result["errors"]:
            print("  ERROR %s" % error)
            failed = True

    # UNION
    covered = set()
    for result in results:
        covered.update(result["windows"])
    every_window = {(column, row) for column in range(COLUMNS) for row in range(ROWS)}
    left = sorted(every_window - covered)
    print("union %d of %d windows over %d folders" % (len(covered), len(every_window), len(results)))
    print("never drawn %d" % len(left))
    for line in format_windows(left):
        print(line)

    if arguments.json:
        arguments.json.write_text(json.dumps({
            "folders": [dict(result, windows=sorted(result["windows"])) for result in results],
            "covered": sorted(covered),
            "left": left,
        }, indent=1) + "\n")

    if failed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
