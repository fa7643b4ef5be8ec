#!/usr/bin/env python3
import argparse
import re

# A copy of a routed DEF in which the first M3 segment of the named net moves one track (36 nm) east.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("destination")
parser.add_argument("--net", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")
inside = False
moved = None
for index, line in enumerate(lines):
    if line.startswith("    - "):
        inside = line.split()[1] == args.net
    if not inside:
        continue
    match = re.match(r"^(\s+(?:\+ ROUTED|NEW) M3 \( )(-?\d+)( -?\d+ \) \( \* -?\d+ \).*)$", line)
    if match:
        lines[index] = f"{match.group(1)}{int(match.group(2)) + 36}{match.group(3)}"
        moved = lines[index].strip()
        break
if moved is None:
    raise SystemExit(f"error: no vertical M3 segment on net {args.net}")
print(f"moved on {args.net}: {moved}")
with open(args.destination, "w") as handle:
    handle.write("\n".join(lines))
