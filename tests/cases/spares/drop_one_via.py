#!/usr/bin/env python3
import argparse
import re

# A copy of a routed DEF without the first via of the given name on the named net.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("destination")
parser.add_argument("--net", required=True)
parser.add_argument("--via", default="VIA34")
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")
inside = False
for index, line in enumerate(lines):
    if line.startswith("    - "):
        inside = line.split()[1] == args.net
    if inside and re.match(rf"^\s+NEW M\d+ \( -?\d+ -?\d+ \) {args.via}$", line):
        print(f"dropped on {args.net}: {line.strip()}")
        del lines[index]
        break
else:
    raise SystemExit(f"error: no {args.via} inside the routing of net {args.net}")
with open(args.destination, "w") as handle:
    handle.write("\n".join(lines))
