#!/usr/bin/env python3
"""Compare the tile model's slack at the tile's ports with flat timing, by port group and corner."""

import argparse
import pathlib
import sys

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Failure(Exception):
    pass


def read_rows(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    rows = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            raise Failure(f"{path}: line not understood: {line}")
        group, direction, check, mode, slack, count, start, end = fields
        if int(count) == 0:
            raise Failure(f"{path}: no {check} path for {group} {direction}")
        rows[(group, direction, check)] = {
            "mode": mode, "slack": float(slack), "count": int(count), "start": start, "end": end}
    if not rows:
        raise Failure(f"{path}: no port group")
    return rows


def compare(folder, corner, modes):
    table = []
    for mode in modes:
        model = read_rows(folder / f"model_{mode}_{corner}.txt")
        flat = read_rows(folder / f"flat_{mode}_{corner}.txt")
        if model.keys() != flat.keys():
            unmatched = sorted(model.keys() ^ flat.keys())
            raise Failure(f"{mode} {corner}: rows in one view only: {unmatched}")
        for key, row in model.items():
            table.append((*key, mode, row["slack"], flat[key]["slack"], row["slack"] - flat[key]["slack"],
                          row["count"], flat[key]["count"]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="results of tests/model_accuracy.tcl")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    lines = []
    worst = {}
    try:
        for corner in args.corners:
            name = CORNER_NAMES.get(corner, corner)
            lines.append(f"{name}: slack in ps, difference = model minus flat (positive: the model is optimistic)")
            lines.append(f"  {'group':<12} {'dir':<6} {'mode':<6} {'check':<6} {'model':>9} {'flat':>9} "
                         f"{'diff':>7}  ends (model/flat)")
            for group, direction, check, mode, model, flat, difference, model_ends, flat_ends in \
                    compare(args.folder, corner, args.modes):
                lines.append(f"  {group:<12} {direction:<6} {mode:<6} {check:<6} {model:9.2f} {flat:9.2f} "
                             f"{difference:+7.2f}  {model_ends}/{flat_ends}")
                if (name, check) not in worst or difference > worst[(name, check)][0]:
                    worst[(name, check)] = (difference, group, direction, mode)
            lines.append("")
    except Failure as failure:
        print(f"model accuracy: {failure}", file=sys.stderr)
        return 1

    lines.append("largest optimism of the model")
    for (name, check), (difference, group, direction, mode) in worst.items():
        lines.append(f"  {name} {check:<5} {difference:+7.2f} ps at {group} {direction} ({mode})")
    print("\n".join(lines))
    return 0

if __name__ == "__main__":
    sys.exit(main())
