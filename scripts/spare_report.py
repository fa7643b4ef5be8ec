#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
REQUIRED_UNITS = ["fft_lane_0", "fft_lane_1", "peak_lane_0", "peak_lane_1", "solver", "ingress",
                  "crossbar_read", "result_fifo"]


def read_lef_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        name = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = (float(fields[1]), float(fields[3]))
            elif name and len(fields) >= 2 and fields[0] == "CLASS":
                kinds[name] = fields[1]
    return sizes, kinds


def read_def(path):
    units = None
    components = []
    inside = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(pending)
        pending = ""
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units is None or not components:
        sys.exit(f"error: {path} has no units or no placed components")
    return units, components


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed design: counts, area and reach.")
    parser.add_argument("def_file")
    parser.add_argument("clusters", help="cluster list written by the placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="largest allowed distance in um")
    parser.add_argument("--area-limit", type=float, default=1.5, help="spare area in percent of the other cells")
    parser.add_argument("--types", required=True, help="comma-separated spare types that every cluster holds")
    args = parser.parse_args()

    sizes, kinds = read_lef_sizes(args.lef)
    units, components = read_def(args.def_file)
    labels = {}
    for line in open(args.clusters):
        fields = line.split("\t")
        if len(fields) >= 4:
            labels[int(fields[0])] = fields[3]
    types = args.types.split(",")

    failures = []
    spares = defaultdict(list)
    spare_area = Counter()
    spare_masters = Counter()
    cells = []
    cell_area = 0.0
    for name, master, x, y, _ in components:
        if master not in sizes:
            failures.append(f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        if kinds.get(master) != "CORE" or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        center = (x / units + width / 2, y / units + height / 2)
        match = SPARE.match(name)
        if match:
            cluster, kind = int(match.group(1)), match.group(2)
            spares[cluster].append((kind, center))
            spare_area[kind] += width * height
            spare_masters[master] += 1
        elif name.startswith("spare_"):
            failures.append(f"spare-like name that does not parse: {name}")
        else:
            cells.append(center)
            cell_area += width * height

    # CLUSTERS
    complete = []
    for cluster, members in sorted(spares.items()):
        held = {kind for kind, _ in members}
        missing = [kind for kind in types if kind not in held]
        if missing:
            failures.append(f"cluster {cluster} lacks {', '.join(missing)}")
            continue
        complete.append(cluster)
    if not complete:
        sys.exit("error: no complete spare cluster in " + args.def_file)

    # REACH
    # A cluster stands at the mean place of its cells. A cell is served by the nearest complete cluster,
    # and the distance to the farthest spare of that cluster is given as well.
    points = np.array(cells)
    centres = np.array([np.mean([center for _, center in spares[cluster]], axis=0) for cluster in complete])
    distance = np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])
    nearest_index = np.argmin(distance, axis=1)
    nearest = distance[np.arange(len(cells)), nearest_index]
    farthest = np.zeros(len(cells))
    for index, cluster in enumerate(complete):
        members = np.array([center for _, center in spares[cluster]])
        served = nearest_index == index
        for member in members:
            farthest[served] = np.maximum(farthest[served], np.abs(points[served] - member).sum(axis=1))
    spread = [max(abs(center[0] - centres[index][0]) + abs(center[1] - centres[index][1]) for _, center in spares[cluster])
              for index, cluster in enumerate(complete)]
    beyond = np.flatnonzero(nearest > args.reach)

    total_spare_area = sum(spare_area.values())
    share = 100.0 * total_spare_area / cell_area
    by_unit = Counter(labels.get(cluster, "unlabelled") for cluster in complete)
    print(f"spare clusters: {len(spares)}, complete {len(complete)}")
    print(f"spare cells: {sum(spare_masters.values())} " +
          " ".join(f"{master}={count}" for master, count in sorted(spare_masters.items())))
    print(f"spare area: {total_spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of other standard cells "
          f"(limit {args.area_limit}%)")
    print("clusters by unit: " + " ".join(f"{unit}={count}" for unit, count in sorted(by_unit.items())))
    print(f"reach to the nearest cluster: median {np.median(nearest):.1f} um, 99th percentile "
          f"{np.percentile(nearest, 99):.1f} um, largest {nearest.max():.1f} um at ({points[np.argmax(nearest)][0]:.1f}, "
          f"{points[np.argmax(nearest)][1]:.1f}), limit {args.reach} um, {len(beyond)} cells beyond")
    print(f"reach to every spare of that cluster: median {np.median(farthest):.1f} um, largest {farthest.max():.1f} um, "
          f"{int((farthest > args.reach).sum())} cells beyond {args.reach} um")
    print(f"cluster spread (farthest spare from the cluster's place): median {np.median(spread):.1f} um, "
          f"largest {max(spread):.1f} um")
    for unit in REQUIRED_UNITS:
        if by_unit[unit] == 0:
            failures.append(f"no cluster labelled {unit}")
    if len(beyond):
        failures.append(f"{len(beyond)} cells lie farther than {args.reach} um from a complete cluster")
    if share > args.area_limit:
        failures.append(f"spare area {share:.2f}% exceeds {args.area_limit}%")
    for failure in failures[:20]:
        print(f"FAILED: {failure}")
    if failures:
        sys.exit(1)
    print("spare report passed")


if __name__ == "__main__":
    main()
