#!/usr/bin/env python3
"""Static drop of both levels together at 1.25 times the power-virus power, per rail.

Sign-off's ir check reads each level alone at the virus power. The tile's drop and the
top's add, and a static drop scales with the current, so each rail's figure is
1.25 x (tile + top). Fails on a missing or unreadable ir item, and above the limit.
"""

import argparse
import json
import re
import sys

SCALE = 1.25
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % ")


def rail_drops(path):
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        raise SystemExit(f"{path}: no passed ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise SystemExit(f"{path}: unreadable ir item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise SystemExit(f"{path}: no ir item for {' '.join(missing)}")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("tile", help="report.json of the tile's sign-off run")
    parser.add_argument("top", help="report.json of the cluster's sign-off run")
    args = parser.parse_args()

    tile_name, tile = rail_drops(args.tile)
    top_name, top = rail_drops(args.top)
    print(f"# static drop in % of the supply: {tile_name} and {top_name} at virus power, "
          f"and both at {SCALE} times it")
    print(f"{'rail':6}{'tile':>9}{'top':>9}{'sum':>9}{'x1.25':>9}{'limit':>9}")
    over = 0
    for rail in RAILS:
        total = tile[rail] + top[rail]
        scaled = SCALE * total
        print(f"{rail:6}{tile[rail]:9.3f}{top[rail]:9.3f}{total:9.3f}{scaled:9.3f}{args.limit:9.2f}")
        if scaled > args.limit:
            over += 1
    if over:
        print(f"virus ir: {over} rail(s) over {args.limit}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
