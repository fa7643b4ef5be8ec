#!/usr/bin/env python3
"""Run the flow's KLayout DRC deck on chosen windows of a GDS.

This is the project's own stand-in for the windows that the sign-off's seeded drc draws did not
reach (runs/drc-coverage-1.1.rst says why). It cuts each window out of the GDS with a halo, runs the
flow's ASAP7 deck on the cut, and keeps the markers that touch the window itself: a marker that lies
only in the halo can come from the cut edge. A marker counts as a violation unless its rule is among
those that a passing sign-off drc run of the same GDS listed in its violations.txt, which the
sign-off counts as rules that stock blocks break too.

Fails on: a window outside the die, a deck that does not finish or leaves no report, a report item
that cannot be read, a missing or empty reference violations.txt, and any violation.
"""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

DIE_LAYER = (235, 0)
COLUMNS = 44
ROWS = 9
HALO_UM = 2.0  # default; --halo sets another

# Rules that look farther than the halo: a window with a marker in one of them is cut again with
# this reach plus 2 um and judged from that run alone (ACTIVE.LUP.1 wants a tap within 30 um).
LONG_REACH_UM = {"ACTIVE.LUP.1": 30.0}
DECK_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


def read_stock_rules(path):
    if not path.is_file():
        raise CheckError("reference %s is missing" % path)
    rules = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise CheckError("reference %s line %d cannot be read: %s" % (path, number, line))
        rules.add(fields[0])
    if not rules:
        raise CheckError("reference %s lists no marker, so no rule can be told apart" % path)
    return rules


def check_reference_gds(report_path, gds):
    """The reference run must have read this very GDS file."""
    if not report_path.is_file():
        raise CheckError("reference report %s is missing" % report_path)
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if check is None or check.get("status") != "pass":
        raise CheckError("reference report %s has no passing drc check" % report_path)
    digests = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    digest = hashlib.sha256(gds.read_bytes()).hexdigest()
    if digest not in digests:
        raise CheckError("reference report %s did not read %s (SHA-256 %s)" % (report_path, gds, digest[:12]))
    return digest


def parse_window(text):
    match = re.fullmatch(r"(\d+),(\d+)", text)
    if not match:
        raise CheckError("window %r is not COLUMN,ROW" % text)
    column, row = int(match.group(1)), int(match.group(2))
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise CheckError("window %d,%d lies outside the %d x %d grid" % (column, row, COLUMNS, ROWS))
    return column, row


def cut_windows(gds, windows, folder, halo):
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("%s has %d top cells" % (gds, len(tops)))
    top = tops[0]
    index = layout.find_layer(*DIE_LAYER)
    if index is None or top.dbbox_per_layer(index).empty():
        raise CheckError("%s has no die boundary on layer %d/%d" % (gds, *DIE_LAYER))
    die = top.dbbox_per_layer(index)
    pitch_x = die.width() / COLUMNS
    pitch_y = die.height() / ROWS
    jobs = []
    for column, row in windows:
        window = db.DBox(die.left + column * pitch_x, die.bottom + row * pitch_y,
                         die.left + (column + 1) * pitch_x, die.bottom + (row + 1) * pitch_y)
        cut = window.enlarged(halo, halo) & die
        clip = layout.clip(top.cell_index(), cut)
        # Flat, as the deck's via rules read it differently through the cell hierarchy.
        layout.flatten(clip, -1, False)
        name = "w%d_%d" % (column, row)
        options = db.SaveLayoutOptions()
        options.add_cell(clip)
        path = folder / ("%s.gds" % name)
        layout.write(str(path), options)
        jobs.append({"window": (column, row), "box": [window.left, window.bottom, window.right, window.top],
                     "gds": path, "report": folder / ("%s.lyrdb" % name), "log": folder / ("%s.log" % name)})
    return jobs


def run_deck(deck, job):
    command = ["klayout", "-b", "-r", str(deck), "-rd", "in_gds=%s" % job["gds"],
               "-rd", "report_file=%s" % job["report"]]
    with open(job["log"], "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=DECK_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return "deck timed out after %d s" % DECK_TIMEOUT_S
    if result.returncode != 0:
        return "deck exited with %d" % result.returncode
    errors = [line for line in job["log"].read_text(errors="replace").splitlines() if line.startswith("ERROR")]
    if errors:
        return "deck printed %s" % errors[0]
    return None


POLYGON = re.compile(r"^(?:polygon|box|edge-pair|edge|path):\s*\((.*)\)")


def item_box(text):
    match = POLYGON.match(text.strip())
    if not match:
        return None
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match.group(1))]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(job, stock_rules):
    path = job["report"]
    if not path.is_file():
        raise CheckError("window %d,%d: the deck left no report" % job["window"])
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError("window %d,%d: report cannot be read: %s" % (*job["window"], error))
    # A category with a blank name takes its rule from its description ("M1.S.2 : ...").
    names = {}
    categories = root.find("categories")
    if categories is None:
        raise CheckError("window %d,%d: report has no category list" % job["window"])
    for category in categories.iter("category"):
        if category.find("name") is None:
            continue
        name = (category.findtext("name") or "").strip().strip("'")
        description = category.findtext("description") or ""
        raw = (category.findtext("name") or "")
        if not name:
            match = re.match(r"\s*([A-Z0-9][A-Za-z0-9_.\-]*)\s*:", description)
            if not match:
                raise CheckError("window %d,%d: category %r has neither name nor rule in its description"
                                 % (*job["window"], raw))
            name = match.group(1)
        names[raw.strip("'")] = name
    left, bottom, right, top = job["box"]
    counts = {"markers": 0, "halo_only": 0, "stock": 0, "violations": {}}
    for item in root.iter("item"):
        raw = (item.findtext("category") or "").strip("'")
        category = names.get(raw, raw.strip())
        values = [value.text or "" for value in item.iter("value")]
        boxes = [item_box(value) for value in values]
        if not category or not boxes or any(box is None for box in boxes):
            raise CheckError("window %d,%d: report item cannot be read: %s %s" % (*job["window"], category, values))
        counts["markers"] += 1
        touches = any(box[0] <= right and box[2] >= left and box[1] <= top and box[3] >= bottom for box in boxes)
        if not touches:
            counts["halo_only"] += 1
        elif category in stock_rules:
            counts["stock"] += 1
        else:
            counts["violations"][category] = counts["violations"].get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path)
    parser.add_argument("--reference", type=Path, required=True,
                        help="folder of a passing sign-off drc run of the same GDS (report.json, drc/violations.txt)")
    parser.add_argument("--windows", required=True,
                        help="COLUMN,ROW list, spaces between, or @FILE, or @FILE.json with a \"left\" list")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--deck", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc")
    parser.add_argument("-j", type=int, default=4)
    parser.add_argument("--halo", type=float, default=HALO_UM,
                        help="um of layout kept around each window (ACTIVE.LUP.1 looks 30 um away)")
    parser.add_argument("--json", type=Path)
    arguments = parser.parse_args()

    try:
        if not arguments.deck.is_file():
            raise CheckError("deck %s is missing" % arguments.deck)
        if not arguments.gds.is_file():
            raise CheckError("GDS %s is missing" % arguments.gds)
        text = arguments.windows
        if text.startswith("@") and text.endswith(".json"):
            left = json.loads(Path(text[1:]).read_text()).get("left")
            if left is None:
                raise CheckError("%s has no list of windows left" % text[1:])
            text = " ".join("%d,%d" % tuple(window) for window in left)
        elif text.startswith("@"):
            text = Path(text[1:]).read_text()
        windows = sorted({parse_window(token) for token in text.split()})
        if not windows:
            print("no window left to check")
            print("PASS")
            return 0
        digest = check_reference_gds(arguments.reference / "report.json", arguments.gds)
        stock_rules = read_stock_rules(arguments.reference / "drc" / "violations.txt")
        arguments.out.mkdir(parents=True, exist_ok=True)
        arguments.out = arguments.out.resolve()
        for old in arguments.out.glob("w*_*.*"):
            old.unlink()
        jobs = cut_windows(arguments.gds, windows, arguments.out, arguments.halo)
    except (CheckError, OSError, RuntimeError) as error:
        print("ERROR %s" % error)
        print("FAIL")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.j) as pool:
        failures = list(pool.map(lambda job: run_deck(arguments.deck, job), jobs))

    # WIDER CUTS for markers in rules that reach beyond the halo
    wide = {}
    for job, failure in zip(jobs, failures):
        if failure:
            continue
        try:
            counts = read_report(job, stock_rules)
        except CheckError:
            continue
        reach = max([LONG_REACH_UM[rule] for rule in counts["violations"] if rule in LONG_REACH_UM] or [0.0])
        if reach + 2.0 > arguments.halo:
            wide.setdefault(reach + 2.0, []).append(job["window"])
    for halo, windows_wide in sorted(wide.items()):
        folder = arguments.out / ("halo_%.0f" % halo)
        folder.mkdir(exist_ok=True)
        print("cut again with %.0f um: %s" % (halo, " ".join("%d,%d" % window for window in windows_wide)))
        try:
            wide_jobs = cut_windows(arguments.gds, windows_wide, folder, halo)
        except (CheckError, OSError, RuntimeError) as error:
            print("ERROR %s" % error)
            print("FAIL")
            return 1
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.j) as pool:
            wide_failures = list(pool.map(lambda job: run_deck(arguments.deck, job), wide_jobs))
        for wide_job, wide_failure in zip(wide_jobs, wide_failures):
            index = [job["window"] for job in jobs].index(wide_job["window"])
            jobs[index] = dict(wide_job, halo=halo)
            failures[index] = wide_failure

    failed = False
    total = {"markers": 0, "halo_only": 0, "stock": 0, "violations": 0}
    results = []
    print("GDS %s SHA-256 %s, deck %s, halo %.1f um" % (arguments.gds, digest[:12], arguments.deck, arguments.halo))
    print("rules not judged, as in the reference run %s: %s" % (arguments.reference, " ".join(sorted(stock_rules))))
    for job, failure in zip(jobs, failures):
        label = "%d,%d" % job["window"]
        if failure:
            print("window %s ERROR %s (log %s)" % (label, failure, job["log"]))
            failed = True
            results.append({"window": job["window"], "error": failure})
            continue
        try:
            counts = read_report(job, stock_rules)
        except CheckError as error:
            print("window %s ERROR %s" % (label, error))
            failed = True
            results.append({"window": job["window"], "error": str(error)})
            continue
        violations = sum(counts["violations"].values())
        total["markers"] += counts["markers"]
        total["halo_only"] += counts["halo_only"]
        total["stock"] += counts["stock"]
        total["violations"] += violations
        status = "pass" if not violations else "FAIL"
        if "halo" in job:
            label += " (cut with %.0f um)" % job["halo"]
        print("window %s %s: %d markers, %d in the halo only, %d in rules not judged, %d violations%s" % (
            label, status, counts["markers"], counts["halo_only"], counts["stock"], violations,
            "".join(" %s=%d" % item for item in sorted(counts["violations"].items()))))
        if violations:
            failed = True
        results.append(dict(counts, window=job["window"]))
    print("%d windows: %d markers, %d in the halo only, %d in rules not judged, %d violations" % (
        len(jobs), total["markers"], total["halo_only"], total["stock"], total["violations"]))
    if arguments.json:
        arguments.json.write_text(json.dumps({"gds": str(arguments.gds), "sha256": digest, "deck": str(arguments.deck),
                                              "stock_rules": sorted(stock_rules), "windows": results,
                                              "total": total}, indent=1) + "\n")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
