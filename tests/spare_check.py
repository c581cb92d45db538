#!/usr/bin/env python3
"""Holds a layout's spare cells to the committed list: each still there, of its master, in its place."""

import argparse
import sys


def read_list(path):
    cells = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            name, kind, master, x, y, orientation, used = line.split()
            cells[name] = {
                "kind": kind,
                "master": master,
                "place": (round(float(x), 3), round(float(y), 3), orientation),
                "used": used == "yes",
            }
    return cells


def place_text(place):
    return f"{place[0]:.3f} {place[1]:.3f} {place[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("golden", help="committed list, such as flow/viq_tile/spares.txt")
    parser.add_argument("layout", help="list of the layout, such as build/viq_tile/final/spares.txt")
    args = parser.parse_args()

    golden = read_list(args.golden)
    layout = read_list(args.layout)
    faults = 0
    used = 0
    for name, cell in golden.items():
        now = layout.get(name)
        if now is None:
            print(f"FAIL {name}: missing from the layout")
            faults += 1
            continue
        if now["master"] != cell["master"]:
            print(f"FAIL {name}: {now['master']}, listed as {cell['master']}")
            faults += 1
        if now["place"] != cell["place"]:
            print(f"FAIL {name}: moved to {place_text(now['place'])}, listed at {place_text(cell['place'])}")
            faults += 1
        if now["used"]:
            used += 1
            if not cell["used"]:
                print(f"used {name} ({now['kind']}), free in the list")
    for name in sorted(set(layout) - set(golden)):
        print(f"new {name} ({layout[name]['kind']}): not in the list")

    if faults:
        print(f"spares: FAIL, {faults} faults among {len(golden)} listed cells")
        return 1
    print(f"spares: PASS, {len(golden)} listed cells in place, {used} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
