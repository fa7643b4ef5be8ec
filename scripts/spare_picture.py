#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_report import SPARE, read_def, read_lef_sizes  # noqa: E402

# COLOURS
BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
MACRO = (90, 90, 90)
REACH = (255, 215, 215)
SPARE_CELL = (200, 0, 0)


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare clusters on the placed design.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--reach", type=float, default=0.0, help="draw each cluster's reach (um)")
    args = parser.parse_args()

    sizes, kinds = read_lef_sizes(args.lef)
    units, components = read_def(args.def_file)
    boxes = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"error: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((name, master, x / units, y / units, width, height))
    right = max(x + width for _, _, x, _, width, _ in boxes)
    top = max(y + height for _, _, _, y, _, height in boxes)
    scale = args.scale
    image = np.zeros((int(top * scale) + 2, int(right * scale) + 2, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def fill(x, y, width, height, colour):
        x0, x1 = int(x * scale), max(int(x * scale) + 1, int((x + width) * scale))
        y0, y1 = int(y * scale), max(int(y * scale) + 1, int((y + height) * scale))
        image[image.shape[0] - y1:image.shape[0] - y0, x0:x1] = colour

    # Reach of each cluster (a diamond around its mean place), then the cells, macros and spares.
    clusters = {}
    for name, master, x, y, width, height in boxes:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((x + width / 2, y + height / 2))
    rows, columns = np.mgrid[0:image.shape[0], 0:image.shape[1]]
    xs = columns / scale
    ys = (image.shape[0] - rows) / scale
    for members in clusters.values():
        if args.reach <= 0:
            break
        cx, cy = np.mean(members, axis=0)
        image[np.abs(xs - cx) + np.abs(ys - cy) <= args.reach] = REACH
    for name, master, x, y, width, height in boxes:
        if kinds.get(master) == "BLOCK":
            fill(x, y, width, height, MACRO)
        elif kinds.get(master) == "CORE" and not master.startswith("FILLER") and not SPARE.match(name):
            fill(x, y, width, height, CELL)
    for name, master, x, y, width, height in boxes:
        if SPARE.match(name):
            fill(x - 0.6, y - 0.6, width + 1.2, height + 1.2, SPARE_CELL)

    ppm = Path(args.png).with_suffix(".ppm")
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        handle.write(image.tobytes())
    subprocess.run(["convert", str(ppm), args.png], check=True)
    ppm.unlink()
    print(f"{args.png}: {len(clusters)} clusters, {image.shape[1]} x {image.shape[0]} pixels")


if __name__ == "__main__":
    main()
