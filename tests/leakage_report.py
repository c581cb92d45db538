#!/usr/bin/env python3
"""Leakage of a routed level by corner and threshold flavour, from its DEF and the kit's Liberty."""

import argparse
import gzip
import re
import sys
from collections import Counter
from fnmatch import fnmatch
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MASTER_FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
LEAKAGE_GROUP = re.compile(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
CELL_LEAKAGE = re.compile(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;")
VALUE = re.compile(r"\bvalue\s*:\s*([-0-9.eE+]+)\s*;")
UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?\s*1\s*(pW|nW|uW|mW)\s*\"?\s*;")
UNIT_NW = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}


class ReportError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_leakage(path):
    """Leakage in nW of each cell of one Liberty file: cell_leakage_power, or else the sum of
    the leakage_power groups that carry no 'when', which is the kit's state average."""
    text = read_text(path)
    unit = UNIT.search(text)
    if not unit:
        raise ReportError(f"{path}: no leakage_power_unit")
    scale = UNIT_NW[unit.group(1)]
    starts = list(CELL_START.finditer(text))
    if not starts:
        raise ReportError(f"{path}: no cell")
    cells = {}
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        # Cell-level attributes come ahead of the first pin group.
        pin = re.search(r"^\s*(pin|bus|ff|latch|statetable|test_cell)\s*\(", body, re.M)
        header = body[:pin.start()] if pin else body
        total = CELL_LEAKAGE.search(header)
        if total:
            cells[start.group(1)] = float(total.group(1)) * scale
            continue
        values = []
        for group in LEAKAGE_GROUP.finditer(header):
            if re.search(r"\bwhen\s*:", group.group(1)):
                continue
            value = VALUE.search(group.group(1))
            if not value:
                raise ReportError(f"{path}: cell {start.group(1)}: leakage_power group without a value")
            values.append(float(value.group(1)))
        if values:
            cells[start.group(1)] = sum(values) * scale
    return cells


def def_masters(path):
    """Master of every component of a DEF."""
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise ReportError(f"{path}: no COMPONENTS section")
    masters = Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReportError(f"{path}: unread COMPONENTS statement: {' '.join(words)[:80]}")
        masters[words[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        raise ReportError(f"{path}: {sum(masters.values())} components read, {section.group(1)} declared")
    return masters


def level_leakage(masters, libraries, physical, blocks):
    """Per corner and flavour: cells and nW. Blocks are counted apart; a master without leakage fails."""
    rows = {}
    missing = set()
    for corner, cells in libraries.items():
        table = {}
        for master, count in masters.items():
            if master in blocks:
                continue
            if any(fnmatch(master, pattern) for pattern in physical):
                flavour = "physical"
                leakage = 0.0
            else:
                match = MASTER_FLAVOUR.search(master)
                if master not in cells or not match:
                    missing.add(master)
                    continue
                flavour = FLAVOURS[match.group(1)]
                leakage = cells[master]
            cell_count, total = table.get(flavour, (0, 0.0))
            table[flavour] = (cell_count + count, total + count * leakage)
        rows[corner] = table
    if missing:
        raise ReportError("no leakage found for " + ", ".join(sorted(missing)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="the level's routed DEF")
    parser.add_argument("--name", help="the level's name in the report")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block placed in the level, counted once per instance")
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE",
                        help="a Liberty file of one corner (SS, TT or FF)")
    parser.add_argument("--physical", action="append", default=[], metavar="PATTERN",
                        help="masters without devices, counted with no leakage")
    parser.add_argument("--table", help="write each Liberty cell's leakage in nW by corner here and stop")
    args = parser.parse_args()
    if not args.table and not (args.def_file and args.name):
        parser.error("--def and --name are needed unless --table is given")

    try:
        libraries = {}
        for item in args.lib:
            corner, _, path = item.partition("=")
            if not path:
                raise ReportError(f"--lib {item}: expected CORNER=FILE")
            if not Path(path).is_file():
                raise ReportError(f"{path}: no such Liberty file")
            libraries.setdefault(corner, {}).update(liberty_leakage(path))

        if args.table:
            corners = sorted(libraries)
            names = sorted(set().union(*(set(cells) for cells in libraries.values())))
            with open(args.table, "w") as table:
                table.write("# Leakage in nW of each Liberty cell by corner, by tests/leakage_report.py\n")
                table.write("cell " + " ".join(corners) + "\n")
                for name in names:
                    values = [libraries[corner].get(name) for corner in corners]
                    if None in values:
                        raise ReportError(f"{name}: no leakage at every corner")
                    table.write(name + "".join(f" {value:.4f}" for value in values) + "\n")
            return 0

        masters = def_masters(args.def_file)
        blocks = {}
        for item in args.block:
            master, _, path = item.partition("=")
            if not path:
                raise ReportError(f"--block {item}: expected MASTER=DEF")
            if masters.get(master, 0) == 0:
                raise ReportError(f"{args.def_file}: no instance of block {master}")
            blocks[master] = (masters[master], level_leakage(def_masters(path), libraries, args.physical, {}))
        own = level_leakage(masters, libraries, args.physical, blocks)
    except (OSError, ReportError) as error:
        print(f"leakage: {error}", file=sys.stderr)
        return 1

    corners = [corner for corner in ("SS", "TT", "FF") if corner in libraries]
    corners += sorted(set(libraries) - set(corners))
    flavours = ["LVT", "RVT", "SLVT", "physical"]
    print(f"# Leakage in uW of {args.name} ({args.def_file}), by tests/leakage_report.py")
    print(f"{'level':<24} {'corner':<6} {'flavour':<9} {'cells':>8} {'leakage_uW':>12}")

    def print_level(label, rows):
        for corner in corners:
            total = 0.0
            for flavour in flavours:
                count, leakage = rows[corner].get(flavour, (0, 0.0))
                total += leakage
                print(f"{label:<24} {corner:<6} {flavour:<9} {count:>8} {leakage / 1e3:>12.3f}")
            print(f"{label:<24} {corner:<6} {'all':<9} {sum(c for c, _ in rows[corner].values()):>8} {total / 1e3:>12.3f}")

    print_level(args.name, own)
    for master, (copies, rows) in blocks.items():
        print_level(f"{master}", rows)
    if blocks:
        for corner in corners:
            total = sum(leakage for _, leakage in own[corner].values())
            total += sum(copies * sum(leakage for _, leakage in rows[corner].values())
                         for copies, rows in blocks.values())
            label = " + ".join([args.name] + [f"{copies} x {master}" for master, (copies, _) in blocks.items()])
            print(f"total {corner} {total / 1e3:.3f} uW ({label})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
