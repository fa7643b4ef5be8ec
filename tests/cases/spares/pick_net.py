#!/usr/bin/env python3
import argparse
import re

# The first of the listed nets whose name matches and whose routing in the DEF holds a line that
# matches, so that a case can be planted on a net of whatever layout was built.
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("nets")
parser.add_argument("--name", default=r"^spare_\w+_y$")
parser.add_argument("--line", required=True)
args = parser.parse_args()

with open(args.nets) as handle:
    listed = [name for name in handle.read().split() if re.match(args.name, name)]
routing = {name: [] for name in listed}
current = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("    - "):
            current = line.split()[1]
        if current in routing:
            routing[current].append(line.rstrip("\n"))
for name in listed:
    if any(re.match(args.line, line) for line in routing[name]):
        print(name)
        break
else:
    raise SystemExit(f"error: no listed net matching {args.name} has a line matching {args.line}")
