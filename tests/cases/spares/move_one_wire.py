#!/usr/bin/env python3
import argparse
import re

# A copy of a routed DEF in which the first vertical segment of the named net on the given layer moves
# east by the given step (one M3 track by default).
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("destination")
parser.add_argument("--net", required=True)
parser.add_argument("--layer", default="M3")
parser.add_argument("--step", type=int, default=36)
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
    match = re.match(rf"^(\s+(?:\+ ROUTED|NEW) {args.layer} \( )(-?\d+)( -?\d+ \) \( \* -?\d+ \).*)$", line)
    if match:
        lines[index] = f"{match.group(1)}{int(match.group(2)) + args.step}{match.group(3)}"
        moved = lines[index].strip()
        break
if moved is None:
    raise SystemExit(f"error: no vertical {args.layer} segment on net {args.net}")
print(f"moved on {args.net}: {moved}")
with open(args.destination, "w") as handle:
    handle.write("\n".join(lines))
