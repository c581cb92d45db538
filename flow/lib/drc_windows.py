#!/usr/bin/env python3
"""Windows that sign-off's drc check ran the deck on, by draw, and their union.

Run with a Python that has the klayout module:
    python3 flow/lib/drc_windows.py [--blocks DEF WIDTH HEIGHT] [--eco LIST] [--drawn RUN] build/signoff/RUN1 ...
With --blocks, windows whose centre lies in a placed viq_tile of the DEF are
counted apart, since the tile's own runs check that layout. With --eco, the
windows of tests/eco_windows.py's list are followed draw by draw. A run given
with --drawn may still be running: only its window GDS files are read, and its
windows are shown as drawn, never as checked, and those that none of the runs
checked are listed.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# A window's clip carries a halo, and some straps run through it die-wide, so
# the window is taken from the layers whose extent is about a window's size.
MIN_SHAPES = 100
BOUNDARY = (235, 0)
WINDOW_UM = 10.0


def window_box(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = None
    box = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = extent
        elif region.count() >= MIN_SHAPES and max(extent.width(), extent.height()) <= 1.5 * WINDOW_UM:
            box = extent if box is None else box + extent
    if die is None or box is None or box.empty():
        raise SystemExit(f"{path}: no boundary or no clipped layers")
    return die, box


def block_boxes(def_file, width, height):
    boxes = []
    for line in Path(def_file).read_text().splitlines():
        found = re.match(r"\s*- (\S+) viq_tile \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
        if found:
            x, y = int(found[2]) / 1000, int(found[3]) / 1000
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise SystemExit(f"{def_file}: no placed viq_tile")
    return boxes


def eco_list(path):
    grid = None
    windows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["grid"] and len(words) == 3 and grid is None:
            grid = (int(words[1]), int(words[2]))
        elif words[:1] == ["window"] and len(words) >= 4 and grid is not None:
            windows[(int(words[1]), int(words[2]))] = words[3:]
        else:
            raise SystemExit(f"{path}:{number}: unread line: {line!r}")
    if grid is None or not windows:
        raise SystemExit(f"{path}: no grid or no window")
    return grid, windows


def run_windows(run, grid):
    windows = set()
    for path in sorted((run / "drc").glob("window*.gds")):
        die, box = window_box(path)
        columns = math.ceil(die.width() / WINDOW_UM)
        rows = math.ceil(die.height() / WINDOW_UM)
        if grid is None:
            grid = (columns, rows)
        elif grid != (columns, rows):
            raise SystemExit(f"{run}: a {columns} by {rows} grid, another run or the list has {grid}")
        column = int(box.center().x / (die.width() / columns))
        row = int(box.center().y / (die.height() / rows))
        windows.add((column, row))
    if not windows:
        raise SystemExit(f"{run}: no window GDS")
    return windows, grid, die


def names(windows):
    return " ".join(f"{column},{row}" for column, row in sorted(windows)) or "none"


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--blocks", nargs=3, metavar=("DEF", "WIDTH", "HEIGHT"))
    parser.add_argument("--eco", metavar="LIST")
    parser.add_argument("--drawn", action="append", default=[], metavar="RUN")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    if not args.runs and not args.drawn:
        raise SystemExit(__doc__)
    boxes = block_boxes(args.blocks[0], float(args.blocks[1]), float(args.blocks[2])) if args.blocks else []
    grid, eco = eco_list(args.eco) if args.eco else (None, {})
    reached_by = {}

    union = set()
    for run in args.runs:
        run = Path(run)
        report = json.loads((run / "report.json").read_text())
        check = report["checks"]["drc"]
        notes = " ".join(check.get("notes", []))
        sampled = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if check["status"] != "pass" or not sampled:
            raise SystemExit(f"{run}: drc status {check['status']}, no window note")
        windows, grid, die = run_windows(run, grid)
        if len(windows) != int(sampled[1]) or grid[0] * grid[1] != int(sampled[2]):
            raise SystemExit(f"{run}: {len(windows)} windows found, the note says {sampled[1]} of {sampled[2]}")
        markers = check["figures"]["drc_violations"]["value"]
        union |= windows
        print(f"{run}: {len(windows)} of {grid[0] * grid[1]} windows, {markers} markers judged, "
              f"{len(union)} in all so far")
        if eco:
            for window in windows & set(eco):
                reached_by.setdefault(window, []).append(str(run))
            print(f"  ECO windows checked: {names(windows & set(eco))}; "
                  f"{len(set(eco) & union)} of {len(eco)} in all so far")
    if args.runs:
        print(f"union: {len(union)} of {grid[0] * grid[1]} windows ({100 * len(union) / (grid[0] * grid[1]):.0f}%)")

    for run in args.drawn:
        run = Path(run)
        windows, grid, die = run_windows(run, grid)
        line = f"{run}: {len(windows)} windows drawn, not checked, {len(windows - union)} that no run checked"
        if eco:
            line += f"; ECO windows drawn: {names(windows & set(eco))}, not yet checked among them: " \
                    f"{names(windows & set(eco) - union)}"
        print(line)
        print(f"  drawn: {names(windows)}")
        print(f"  not yet checked: {names(windows - union)}")

    if boxes and args.runs:
        pitch = (die.width() / grid[0], die.height() / grid[1])

        def in_block(window):
            x, y = (window[0] + 0.5) * pitch[0], (window[1] + 0.5) * pitch[1]
            return any(left <= x < right and bottom <= y < top for left, bottom, right, top in boxes)

        own = [(column, row) for column in range(grid[0]) for row in range(grid[1]) if not in_block((column, row))]
        checked = [window for window in own if window in union]
        print(f"outside the {len(boxes)} blocks: {len(checked)} of {len(own)} windows "
              f"({100 * len(checked) / len(own):.0f}%)")
        inside = [window for window in eco if in_block(window)]
        if eco:
            print(f"ECO windows inside the blocks: {names(inside)}")
    if eco:
        for window in sorted(eco):
            print(f"ECO window {window[0]},{window[1]}: checked by {' '.join(reached_by.get(window, [])) or 'no run'}")
        print(f"ECO windows not checked: {names(set(eco) - union)}")
    if args.runs:
        for row in reversed(range(grid[1])):
            print("  " + "".join(("E" if (column, row) in eco else "#") if (column, row) in union
                                 else ("e" if (column, row) in eco else ".") for column in range(grid[0])))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
