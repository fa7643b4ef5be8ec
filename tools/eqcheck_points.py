#!/usr/bin/env python3
import json
import sys

with open(sys.argv[1]) as handle:
    report = json.load(handle)
comparison = report["comparison"]
golden = report["designs"][0]["compare_points"]
undecided = golden["open"] + golden["agreed_open"]
outcome = "proved" if report["verdict"] == "EQUIVALENT" else "compared"
print(f"{sys.argv[1]}: {report['verdict']}, {comparison['compare_points_compared']} of "
      f"{comparison['compare_points_comparable']} compare points {outcome}, {undecided} undecided, "
      f"{comparison['differences_found']} differences, {report['resources']['wall_s']:.0f} s")
