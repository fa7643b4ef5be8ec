#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import numpy as np

# UNITS
# A cluster takes the unit of most registers within its reach. The units named here must each have a
# cluster of their own, placed where that unit's registers are densest.
REQUIRED_UNITS = ["fft_lane_0", "fft_lane_1", "peak_lane_0", "peak_lane_1", "solver", "ingress",
                  "crossbar_read", "result_fifo"]


def read_sites(path):
    core = None
    macros = []
    cells = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "core":
            core = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[1:5]])
        elif fields[0] == "cell":
            cells.append((float(fields[1]), float(fields[2]), fields[3], fields[4]))
        else:
            sys.exit(f"error: unknown line in {path}: {line.strip()}")
    if core is None or not cells:
        sys.exit(f"error: {path} has no core or no cells")
    return core, macros, cells


# Cells within a Manhattan radius of every grid point, by summing shifted copies of the count grid.
def reach_counts(grid, radius):
    total = np.zeros_like(grid)
    height, width = grid.shape
    for dy in range(-radius, radius + 1):
        span = radius - abs(dy)
        for dx in range(-span, span + 1):
            ys = slice(max(0, dy), height + min(0, dy))
            yd = slice(max(0, -dy), height + min(0, -dy))
            xs = slice(max(0, dx), width + min(0, dx))
            xd = slice(max(0, -dx), width + min(0, -dx))
            total[yd, xd] += grid[ys, xs]
    return total


def main():
    parser = argparse.ArgumentParser(description="Place spare cell clusters so that every cell has one in reach.")
    parser.add_argument("sites", help="core, macro and cell lines from the placed design")
    parser.add_argument("clusters", help="output: one line per cluster")
    parser.add_argument("--reach", type=float, required=True, help="Manhattan radius in um that a cluster serves")
    parser.add_argument("--pitch", type=float, default=1.0, help="grid pitch in um")
    parser.add_argument("--area-reach", type=float, default=0.0, help="radius in um in which every row point has a cluster")
    args = parser.parse_args()

    core, macros, cells = read_sites(args.sites)
    pitch = args.pitch
    width = int((core[2] - core[0]) / pitch) + 1
    height = int((core[3] - core[1]) / pitch) + 1
    radius = int(args.reach / pitch)

    def index(x, y):
        return (min(height - 1, max(0, int((y - core[1]) / pitch))),
                min(width - 1, max(0, int((x - core[0]) / pitch))))

    # Candidate points lie in the rows, off the macros and their halos.
    allowed = np.ones((height, width), dtype=bool)
    for box in macros:
        (y0, x0), (y1, x1) = index(box[0], box[1]), index(box[2], box[3])
        allowed[y0:y1 + 1, x0:x1 + 1] = False

    places = np.array([index(x, y) for x, y, _, _ in cells])
    units = [unit for _, _, unit, _ in cells]
    clocks = [clock for _, _, _, clock in cells]
    uncovered = np.ones(len(cells), dtype=bool)

    def grid_of(mask):
        grid = np.zeros((height, width), dtype=np.int64)
        np.add.at(grid, (places[mask, 0], places[mask, 1]), 1)
        return grid

    def within(point):
        distance = np.abs(places[:, 0] - point[0]) + np.abs(places[:, 1] - point[1])
        return distance <= radius

    clusters = []

    def add(point):
        covered = within(point)
        uncovered[covered] = False
        near_units = Counter(units[i] for i in np.flatnonzero(covered) if units[i] != "-")
        near_clocks = Counter(clocks[i] for i in np.flatnonzero(covered) if clocks[i] != "-")
        unit = near_units.most_common(1)[0][0] if near_units else "logic"
        clock = near_clocks.most_common(1)[0][0] if near_clocks else "core_clk"
        clusters.append((core[0] + (point[1] + 0.5) * pitch, core[1] + (point[0] + 0.5) * pitch, unit, clock,
                         int(covered.sum())))

    # SEED CLUSTERS
    # One cluster for each required unit, at the point that reaches most of that unit's registers.
    for unit in REQUIRED_UNITS:
        mask = np.array([name == unit for name in units])
        if not mask.any():
            sys.exit(f"error: no registers of unit '{unit}' in {args.sites}")
        counts = np.where(allowed, reach_counts(grid_of(mask), radius), -1)
        add(np.unravel_index(np.argmax(counts), counts.shape))

    # COVER
    # Then the point that reaches most uncovered cells, until every cell is covered.
    while uncovered.any():
        counts = np.where(allowed, reach_counts(grid_of(uncovered), radius), -1)
        point = np.unravel_index(np.argmax(counts), counts.shape)
        if counts[point] <= 0:
            # Global placement leaves some cells over the macros, out of reach of any point in the rows.
            # Legalization moves them into the rows, where the distances are measured again.
            stranded = int(uncovered.sum())
            print(f"spare clusters: {stranded} cells over macros left to legalization")
            break
        add(point)

    # ROW AREA
    # Repair and the clock tree later add cells where the placement had none, mostly at the edges of
    # the rows and beside the macros. A few more clusters go where a stretch of the rows lies beyond
    # the area radius of every cluster, so that such cells are in reach too.
    area_radius = int(args.area_reach / pitch)
    grid_points = np.argwhere(allowed)
    centres = np.array([index(x, y) for x, y, _, _, _ in clusters])
    added = 0
    while args.area_reach > 0:
        nearest = np.min(np.abs(grid_points[:, None, 0] - centres[None, :, 0]) +
                         np.abs(grid_points[:, None, 1] - centres[None, :, 1]), axis=1)
        open_points = grid_points[nearest > area_radius]
        if not len(open_points):
            break
        grid = np.zeros((height, width), dtype=np.int64)
        np.add.at(grid, (open_points[:, 0], open_points[:, 1]), 1)
        counts = np.where(allowed, reach_counts(grid, area_radius), -1)
        point = np.unravel_index(np.argmax(counts), counts.shape)
        add(point)
        added += 1
        centres = np.vstack([centres, point])
    print(f"spare clusters: {added} added for the row area beyond {args.area_reach} um")

    with open(args.clusters, "w") as handle:
        for number, (x, y, unit, clock, count) in enumerate(clusters):
            handle.write(f"{number}\t{x:.3f}\t{y:.3f}\t{unit}\t{clock}\t{count}\n")
    print(f"spare clusters: {len(clusters)} at a reach of {args.reach} um over {len(cells)} cells")


if __name__ == "__main__":
    main()
