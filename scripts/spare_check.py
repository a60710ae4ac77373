"""Spare cells of the ECO: every set complete, and every point of each region near a set"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"spare_check.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_spares(path):
    """Sets by name, each a list of (kind, x, y) from the ECO stage's list"""
    sets = collections.defaultdict(list)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            match = re.fullmatch(r"spare_(.+)_(tie|\d+_[A-Za-z0-9]+)", words[0]) if len(words) == 4 else None
            if match is None:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                x, y = float(words[2]), float(words[3])
            except ValueError:
                fail(f"{path}:{number}: cannot read the place in '{line.rstrip()}'")
            sets[match.group(1)].append((words[1], x, y))
    if not sets:
        fail(f"{path}: no spare cells")
    return sets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="the ECO stage's list of spare cells: name, cell, x and y in um")
    parser.add_argument("--kinds", required=True, help="cells of one set and their counts, as CELL=COUNT,...")
    parser.add_argument("--reach", type=float, required=True, help="largest Manhattan distance to a set, um")
    parser.add_argument("--region", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        required=True, help="a region that needs a set within reach, repeated")
    parser.add_argument("--step", type=float, default=2.0, help="grid of points tried in each region, um")
    arguments = parser.parse_args()

    sets = read_spares(arguments.spares)
    kinds = {}
    for entry in arguments.kinds.split(","):
        cell, _, count = entry.partition("=")
        if not count.isdigit():
            fail(f"cannot read the kind {entry}")
        kinds[cell] = int(count)

    # Check that each set is whole
    failures = 0
    places = {}
    for name, cells in sorted(sets.items()):
        counts = collections.Counter(cell for cell, _, _ in cells)
        missing = {cell: count for cell, count in kinds.items() if counts.get(cell, 0) != count}
        if missing:
            print(f"FAIL set {name}: expected {missing}, found {dict(counts)}")
            failures += 1
        places[name] = (sum(x for _, x, _ in cells) / len(cells), sum(y for _, _, y in cells) / len(cells))
        spread = max(abs(x - places[name][0]) + abs(y - places[name][1]) for _, x, y in cells)
        print(f"set {name}: {len(cells)} cells at ({places[name][0]:.1f}, {places[name][1]:.1f}), within {spread:.1f} um")

    # Find the point of each region farthest from its nearest set
    for name, *corners in arguments.region:
        x0, y0, x1, y1 = (float(value) for value in corners)
        if x1 <= x0 or y1 <= y0:
            fail(f"region {name} is empty")
        worst = (0.0, x0, y0, "")
        steps_x = int((x1 - x0) / arguments.step) + 1
        steps_y = int((y1 - y0) / arguments.step) + 1
        for i in range(steps_x + 1):
            x = min(x0 + i * arguments.step, x1)
            for j in range(steps_y + 1):
                y = min(y0 + j * arguments.step, y1)
                nearest, distance = min(((set_name, abs(x - px) + abs(y - py)) for set_name, (px, py) in places.items()),
                                        key=lambda item: item[1])
                if distance > worst[0]:
                    worst = (distance, x, y, nearest)
        verdict = "PASS" if worst[0] <= arguments.reach else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict} region {name}: farthest point ({worst[1]:.1f}, {worst[2]:.1f}) is {worst[0]:.1f} um from "
              f"set {worst[3]}, reach {arguments.reach:.0f} um")
    print(f"{len(arguments.region) + len(sets) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
