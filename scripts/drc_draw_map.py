#!/usr/bin/env python3
"""Count how often each DRC window is drawn over probed seeds, and order seeds by new windows.

Reads the maps that scripts/drc_probe.sh writes (the output of drc_windows.py --no-report for one
seed each). Prints the number of probes that drew each window as a grid (row 8 on top), the windows
that no probe drew, and a greedy order of seeds, each adding the most windows not yet drawn, after
the windows of any --have map (such as the sign-off's own draw).

Fails on a map that does not hold exactly 80 placed windows or that reports an error.
"""
import argparse
import re
import sys
from pathlib import Path

COLUMNS = 44
ROWS = 9
WINDOWS_PER_DRAW = 80


class MapError(Exception):
    pass


def read_map(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("seed "):
        raise MapError("%s does not start with a seed line" % path)
    if any(line.strip().startswith("ERROR") for line in lines) or lines[-1] != "PASS":
        raise MapError("%s reports an error or does not end in PASS" % path)
    windows = set()
    for line in lines[1:]:
        if line.startswith("union"):
            break
        for token in line.split():
            match = re.fullmatch(r"(\d+),(\d+)", token)
            if not match:
                raise MapError("%s: %r is not a window" % (path, token))
            windows.add((int(match.group(1)), int(match.group(2))))
    if len(windows) != WINDOWS_PER_DRAW:
        raise MapError("%s holds %d windows, not %d" % (path, len(windows), WINDOWS_PER_DRAW))
    return lines[0].split()[1], windows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("maps", nargs="+", type=Path)
    parser.add_argument("--have", nargs="*", type=Path, default=[],
                        help="maps of draws already run, counted first")
    arguments = parser.parse_args()
    try:
        probes = dict(read_map(path) for path in arguments.maps)
        have = [read_map(path) for path in arguments.have]
    except MapError as error:
        print("ERROR %s" % error)
        print("FAIL")
        return 1

    counts = {(column, row): 0 for column in range(COLUMNS) for row in range(ROWS)}
    for windows in probes.values():
        for window in windows:
            counts[window] += 1
    print("%d probed seeds; draws of each window, row 8 on top, columns 0 to %d:" % (len(probes), COLUMNS - 1))
    for row in range(ROWS - 1, -1, -1):
        print("row %d %s" % (row, " ".join("%2d" % counts[(column, row)] for column in range(COLUMNS))))
    never = sorted(window for window, count in counts.items() if count == 0)
    print("never drawn by a probed seed: %d" % len(never))
    print("  " + " ".join("%d,%d" % window for window in never))

    covered = set()
    for label, windows in have:
        covered |= windows
    print("already drawn (%s): %d" % (", ".join(label for label, _ in have) or "none", len(covered)))
    order = []
    left = dict(probes)
    while left:
        seed = max(left, key=lambda name: (len(left[name] - covered), -int(name) if name.isdigit() else 0))
        gain = len(left[seed] - covered)
        if gain == 0:
            break
        covered |= left.pop(seed)
        order.append((seed, gain, len(covered)))
    print("greedy order (seed +new = total):")
    for start in range(0, len(order), 8):
        print("  " + "; ".join("%s +%d = %d" % item for item in order[start:start + 8]))
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
