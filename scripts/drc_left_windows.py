#!/usr/bin/env python3
"""Run the flow's KLayout DRC deck on chosen windows of a GDS.

This is the project's own stand-in for the windows that the sign-off's seeded drc draws did not
reach (runs/drc-coverage-1.1.rst says why). It cuts each window out of the GDS with a halo, runs the
flow's ASAP7 deck on the cut, and keeps the markers that touch the window itself: a marker that lies
only in the halo can come from the cut edge. A marker counts as a violation unless its rule is among
those that the sign-off counts as rules that stock blocks break too: the rules that a passing
sign-off drc run of the same GDS listed in its violations.txt, and the STOCK set that the sign-off's
help names for the kit (read at run time from the installed command, never copied here).

A rule that looks farther than the halo (ACTIVE.LUP.1: a device with no tap within 30 um) is judged
again where the first cut shows it: a deck reduced to that rule alone, written at run time from the
flow's deck into the output folder, runs on wider cuts of the window (8, then 14, then 32 um), and
stops at the first cut that shows no marker of the rule in the window. The rule merges every device
grown by 30 um and flags a merged region that holds no tap, so a cut that holds less of the layout can
only flag more: a window clear in a narrower cut is clear in the whole die. Markers of the rule that
the 32 um cut still shows are violations. The other rules are judged from the first cut.

Fails on: a window outside the die, a deck that does not finish or leaves no report, a report item
that cannot be read, a missing or empty reference violations.txt, a STOCK set that cannot be read,
a deck without the long-reach rule's outputs, and any violation.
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
WIDER_HALOS_UM = (8.0, 14.0)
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


def read_signoff_stock(path):
    """The STOCK set of the installed sign-off's ASAP7 module, evaluated from its own assignment."""
    import ast
    if not path.is_file():
        raise CheckError("sign-off module %s is missing" % path)
    try:
        tree = ast.parse(path.read_text())
    except (SyntaxError, ValueError) as error:
        raise CheckError("%s cannot be read as Python: %s" % (path, error))
    assignments = [node for node in tree.body if isinstance(node, ast.Assign)
                   and any(isinstance(target, ast.Name) and target.id == "STOCK" for target in node.targets)]
    if len(assignments) != 1:
        raise CheckError("%s has %d assignments to STOCK, not one" % (path, len(assignments)))
    try:
        stock = eval(compile(ast.Expression(assignments[0].value), str(path), "eval"), {"__builtins__": {"range": range}})
    except Exception as error:  # any failure to evaluate it is a check that cannot run
        raise CheckError("STOCK in %s cannot be evaluated: %s" % (path, error))
    if not isinstance(stock, (set, frozenset)) or not stock or not all(isinstance(rule, str) for rule in stock):
        raise CheckError("STOCK in %s is not a set of rule names" % path)
    return set(stock)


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


def write_rule_deck(deck, rules, path):
    """The flow's deck cut down to its header, its layer definitions and the given rules' outputs."""
    lines = deck.read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.startswith("# DRC section")]
    ends = [index for index, line in enumerate(lines) if line.strip() == "</text>"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise CheckError("deck %s: no single '# DRC section' ahead of its </text>" % deck)
    kept = {rule: 0 for rule in rules}
    body = []
    for line in lines[starts[0]:ends[0]]:
        for rule in rules:
            if '.output("%s"' % rule in line.replace(" ", ""):
                body.append(line)
                kept[rule] += 1
    missing = [rule for rule, count in kept.items() if not count]
    if missing:
        raise CheckError("deck %s has no output of %s" % (deck, " ".join(missing)))
    path.write_text("".join(lines[:starts[0]] + body + lines[ends[0]:]))
    return kept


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
        # Two outputs of the flow's deck lack the comma between rule and description, so their
        # category is "RULERULE : description": the rule is the doubled word ahead of the colon.
        doubled = re.fullmatch(r"(\S+?)\1 : .*", name)
        if doubled:
            name = doubled.group(1)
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
    parser.add_argument("--signoff-stock", type=Path, default=Path("/opt/signoff/signoff/asap7.py"),
                        help="the installed sign-off's ASAP7 module, whose STOCK set lists the rules it does not judge")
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
        stock_rules |= read_signoff_stock(arguments.signoff_stock)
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

    # WIDER CUTS for markers in rules that reach beyond the halo: those rules alone, on growing cuts
    wide = {}
    for index, (job, failure) in enumerate(zip(jobs, failures)):
        if failure:
            continue
        try:
            counts = read_report(job, stock_rules)
        except CheckError:
            continue
        rules = sorted(rule for rule in counts["violations"] if rule in LONG_REACH_UM)
        if rules and max(LONG_REACH_UM[rule] for rule in rules) + 2.0 > arguments.halo:
            wide[index] = rules
    rules_wide = sorted({rule for rules in wide.values() for rule in rules})
    if rules_wide:
        rule_deck = arguments.out / "long_reach.lydrc"
        try:
            kept = write_rule_deck(arguments.deck, rules_wide, rule_deck)
        except (CheckError, OSError) as error:
            print("ERROR %s" % error)
            print("FAIL")
            return 1
        print("deck for the rules that reach beyond the halo: %s (%s)" % (
            rule_deck, ", ".join("%s %d outputs" % item for item in sorted(kept.items()))))
        reach = max(LONG_REACH_UM[rule] for rule in rules_wide) + 2.0
        halos = [halo for halo in WIDER_HALOS_UM if arguments.halo < halo < reach] + [reach]
        for halo in halos:
            if not wide:
                break
            folder = arguments.out / ("halo_%.0f" % halo)
            folder.mkdir(exist_ok=True)
            for old in folder.glob("w*_*.*"):
                old.unlink()
            order = sorted(wide)
            print("cut again with %.0f um for %s: %s" % (halo, " ".join(rules_wide),
                                                         " ".join("%d,%d" % jobs[index]["window"] for index in order)))
            try:
                wide_jobs = cut_windows(arguments.gds, [jobs[index]["window"] for index in order], folder, halo)
            except (CheckError, OSError, RuntimeError) as error:
                print("ERROR %s" % error)
                print("FAIL")
                return 1
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.j) as pool:
                wide_failures = list(pool.map(lambda job: run_deck(rule_deck, job), wide_jobs))
            for index, wide_job, wide_failure in zip(order, wide_jobs, wide_failures):
                rules = wide.pop(index)
                job = jobs[index]
                if wide_failure:
                    failures[index] = "%s in the %.0f um cut" % (wide_failure, halo)
                    continue
                try:
                    wide_counts = read_report(wide_job, set())
                except CheckError as error:
                    failures[index] = "%s in the %.0f um cut" % (error, halo)
                    continue
                left_rules = sorted(rule for rule in rules if wide_counts["violations"].get(rule))
                job.setdefault("wide", []).append((halo, wide_job, {rule: wide_counts["violations"].get(rule, 0)
                                                                  for rule in rules}))
                if left_rules and halo < halos[-1]:
                    wide[index] = left_rules

    failed = False
    total = {"markers": 0, "halo_only": 0, "stock": 0, "violations": 0}
    results = []
    print("GDS %s SHA-256 %s, deck %s, halo %.1f um" % (arguments.gds, digest[:12], arguments.deck, arguments.halo))
    print("rules not judged, as in the reference run %s and the sign-off's STOCK set %s: %s" % (
        arguments.reference, arguments.signoff_stock, " ".join(sorted(stock_rules))))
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
        for halo, wide_job, wide_counts in job.get("wide", []):
            # the long-reach rule is judged by the last (widest) cut that ran for it
            for rule, count in wide_counts.items():
                first = counts["violations"].pop(rule, 0)
                counts.setdefault("first_cut", {})[rule] = first
                if count:
                    counts["violations"][rule] = count
            counts.setdefault("cuts", []).append({"halo": halo, "markers": wide_counts})
        violations = sum(counts["violations"].values())
        total["markers"] += counts["markers"]
        total["halo_only"] += counts["halo_only"]
        total["stock"] += counts["stock"]
        total["violations"] += violations
        status = "pass" if not violations else "FAIL"
        if "wide" in job:
            label += " (%s: %s)" % (" ".join(sorted(job["wide"][0][2])), ", ".join(
                "%.0f um cut %d" % (halo, sum(markers.values())) for halo, _, markers in job["wide"]))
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
