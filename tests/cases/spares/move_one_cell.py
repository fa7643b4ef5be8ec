#!/usr/bin/env python3
import argparse

import klayout.db as db

# A copy of a GDS with its first standard cell moved one site (54 nm) to the east.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("destination")
parser.add_argument("--top", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
for instance in top.each_inst():
    if instance.cell.name.endswith("_ASAP7_75t_R") and not instance.is_regular_array():
        instance.transform(db.DTrans(0.054, 0.0))
        print(f"moved {instance.cell.name} by 0.054 um")
        break
else:
    raise SystemExit("error: no cell instance to move")
layout.write(args.destination)
