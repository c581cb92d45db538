#!/usr/bin/env python3
"""Nets that an ECO routed again, and the drc check's windows that hold their wires and vias."""

import argparse
import hashlib
import math
import re
import sys
from pathlib import Path

# The drc check's windows, as flow/lib/drc_windows.py reads them back
WINDOW_UM = 10.0

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NO_SHAPES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
             "XTALK", "NONDEFAULTRULE", "SHIELDNET"}


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    raise SystemExit(1)


# Technology LEF: default widths and fixed vias
def read_lef(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    scale = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            scale = int(words[2])
        elif words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and layer is not None and words[1:] == [layer]:
            layer = None
        elif layer is not None and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            widths.setdefault(layer, float(words[1]))
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "END" and words[1:] == [via]:
            if not vias[via]:
                raise ParseError(f"{path}:{number}: via {via} has no RECT")
            via = None
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            if len(words) != 6 or words[5] != ";":
                raise ParseError(f"{path}:{number}: unread via RECT: {line.strip()}")
            vias[via].append((via_layer, *(float(word) for word in words[1:5])))
        elif via is not None and words[0] not in ("FOREIGN", "RESISTANCE", "PROPERTY"):
            raise ParseError(f"{path}:{number}: unread line in via {via}: {line.strip()}")
    if scale is None or not widths or not vias:
        raise ParseError(f"{path}: no DATABASE MICRONS, layer width or via")
    return scale, widths, vias


# DEF: header, sections as statements
def read_def(path):
    text = Path(path).read_text()
    design = {"path": path, "sections": {}, "digests": {}}
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not found or not area:
        raise ParseError(f"{path}: no UNITS or no rectangular DIEAREA")
    design["units"] = int(found[1])
    design["die"] = tuple(int(value) for value in area.groups())
    if design["die"][:2] != (0, 0):
        raise ParseError(f"{path}: the die does not start at the origin")
    for section in SECTIONS:
        block = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.M | re.S)
        if block is None:
            if section in ("VIAS", "NONDEFAULTRULES"):
                design["sections"][section] = {}
                design["digests"][section] = None
                continue
            raise ParseError(f"{path}: no {section} section")
        body = block[2]
        design["digests"][section] = hashlib.md5(body.encode()).hexdigest()
        statements = {}
        for statement in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            words = statement.split()
            if not words or words[-1] != ";":
                raise ParseError(f"{path}: {section} statement without ';': {statement[:80]!r}")
            if words[0] in statements:
                raise ParseError(f"{path}: {section} {words[0]} twice")
            statements[words[0]] = words[1:-1]
        if len(statements) != int(block[1]):
            raise ParseError(f"{path}: {section} holds {len(statements)} statements, its header says {block[1]}")
        design["sections"][section] = statements
    return design


def split_net(words):
    pins = []
    properties = []
    index = 0
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        pins.append(tuple(words[index + 1:end]))
        index = end + 1
    if index < len(words) and words[index] != "+":
        raise ParseError(f"unread net text at {words[index]!r}")
    current = None
    for word in words[index:]:
        if word == "+":
            current = []
            properties.append(current)
        else:
            current.append(word)
    return sorted(pins), properties


def wiring(properties):
    return [item for item in properties if item[0] in WIRING]


# Vias of the DEF's own VIAS section
def def_via(name, words, scale):
    if "RECT" in words:
        shapes = []
        index = 0
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                if words[index + 3] != "(" or words[index + 6] != ")" or words[index + 7] != "(" or words[index + 10] != ")":
                    raise ParseError(f"via {name}: unread RECT")
                values = [int(words[index + 4]), int(words[index + 5]), int(words[index + 8]), int(words[index + 9])]
                shapes.append((layer, *(value / scale for value in values)))
                index += 11
            else:
                raise ParseError(f"via {name}: unread word {words[index]!r}")
        return shapes
    fields = {}
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"via {name}: unread word {words[index]!r}")
        end = words.index("+", index + 1) if "+" in words[index + 1:] else len(words)
        fields[words[index + 1]] = words[index + 2:end]
        index = end
    known = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
    if set(fields) - known or "CUTSIZE" not in fields or "ENCLOSURE" not in fields:
        raise ParseError(f"via {name}: unsupported fields {sorted(set(fields) - known)}")
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    bottom, cut, top = fields["LAYERS"]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return [
        (bottom, -(half_x + bottom_x) / scale, -(half_y + bottom_y) / scale, (half_x + bottom_x) / scale, (half_y + bottom_y) / scale),
        (cut, -half_x / scale, -half_y / scale, half_x / scale, half_y / scale),
        (top, -(half_x + top_x) / scale, -(half_y + top_y) / scale, (half_x + top_x) / scale, (half_y + top_y) / scale),
    ]


# Wires and vias of one net, as rectangles in um
def net_shapes(name, properties, design, widths, vias, scale):
    units = design["units"]
    rules = design["sections"]["NONDEFAULTRULES"]
    rule_widths = {}
    for item in properties:
        if item[0] == "NONDEFAULTRULE":
            rule = rules.get(item[1])
            if rule is None:
                raise ParseError(f"net {name}: no rule {item[1]}")
            for index, word in enumerate(rule):
                if word == "LAYER" and rule[index + 2] == "WIDTH":
                    rule_widths[rule[index + 1]] = int(rule[index + 3]) / units
        elif item[0] not in WIRING and item[0] not in NO_SHAPES:
            raise ParseError(f"net {name}: unsupported + {item[0]}")
    shapes = []
    for item in wiring(properties):
        runs = []
        for word in item[1:]:
            if word == "NEW":
                runs.append([])
            elif not runs:
                runs.append([word])
            else:
                runs[-1].append(word)
        for words in runs:
            shapes += wire_run(name, words, design, widths, rule_widths, vias, scale)
    return shapes


def wire_run(name, words, design, widths, rule_widths, vias, scale):
    units = design["units"]
    layer = words[0]
    if layer not in widths:
        raise ParseError(f"net {name}: no width for layer {layer}")
    width = rule_widths.get(layer, widths[layer])
    shapes = []
    point = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise ParseError(f"net {name}: unread point {values}")
            x = point[0] if values[0] == "*" else int(values[0]) / units
            y = point[1] if values[1] == "*" else int(values[1]) / units
            extension = width / 2 if len(values) == 2 else int(values[2]) / units
            if point is not None:
                if point[0] != x and point[1] != y:
                    raise ParseError(f"net {name}: diagonal wire on {layer}")
                ends = sorted([(point[0], point[1], point_extension), (x, y, extension)])
                along_x = point[0] != x
                shapes.append((layer,
                               ends[0][0] - (ends[0][2] if along_x else width / 2),
                               ends[0][1] - (width / 2 if along_x else ends[0][2]),
                               ends[1][0] + (ends[1][2] if along_x else width / 2),
                               ends[1][1] + (width / 2 if along_x else ends[1][2])))
            point = (x, y)
            point_extension = extension
            index = end + 1
        elif word == "RECT":
            values = [int(value) / units for value in words[index + 2:index + 6]]
            if words[index + 1] != "(" or words[index + 6] != ")" or point is None:
                raise ParseError(f"net {name}: unread RECT")
            shapes.append((layer, point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            index += 7
        elif word in ("TAPER",):
            width = widths[layer]
            index += 1
        elif word in vias:
            if point is None:
                raise ParseError(f"net {name}: via {word} before any point")
            if index + 1 < len(words) and words[index + 1] in ("N", "R0"):
                index += 1
            elif index + 1 < len(words) and re.fullmatch(r"F?[NSEW]|M?[XY]|R\d+|MXR90|MYR90", words[index + 1]):
                raise ParseError(f"net {name}: turned via {word} {words[index + 1]}")
            for via_layer, left, bottom, right, top in vias[word]:
                shapes.append((via_layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            index += 1
        else:
            raise ParseError(f"net {name}: unread word {word!r} on {layer}")
    if point is None:
        raise ParseError(f"net {name}: a run on {layer} without a point")
    return shapes


# Each computed shape must lie on its layer in the GDS
def uncovered(gds, lyt, shapes):
    import klayout.db as db

    mapping = {name: (int(number), int(datatype))
               for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", Path(lyt).read_text())}
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    extent = db.DBox(min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
                     max(shape[3] for shape in shapes), max(shape[4] for shape in shapes)).to_itype(layout.dbu)
    missing = []
    for layer in sorted({shape[0] for shape in shapes}):
        index = layout.find_layer(*mapping[layer]) if layer in mapping else None
        if index is None:
            raise ParseError(f"{gds}: no layer {layer} by the map of {lyt}")
        metal = db.Region(top.begin_shapes_rec_touching(index, extent))
        for shape in shapes:
            if shape[0] == layer and not (db.Region(db.DBox(*shape[1:]).to_itype(layout.dbu)) - metal).is_empty():
                missing.append(shape)
    return missing


def grid_of(design):
    units = design["units"]
    width = design["die"][2] / units
    height = design["die"][3] / units
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    return columns, rows, width / columns, height / rows


def windows_of(shape, grid):
    columns, rows, pitch_x, pitch_y = grid
    _, left, bottom, right, top = shape
    found = set()
    for column in range(max(0, math.floor(left / pitch_x)), min(columns, math.ceil(right / pitch_x))):
        for row in range(max(0, math.floor(bottom / pitch_y)), min(rows, math.ceil(top / pitch_y))):
            if column * pitch_x < right and (column + 1) * pitch_x > left and row * pitch_y < top and (row + 1) * pitch_y > bottom:
                found.add((column, row))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--list", help="write the windows here, one a line")
    parser.add_argument("--gds", nargs=2, metavar=("GDS", "LYT"),
                        help="also find each wire and via in the GDS, by the layer map of the .lyt (needs klayout)")
    args = parser.parse_args()

    try:
        scale, widths, lef_vias = read_lef(args.lef)
        start = read_def(args.start)
        final = read_def(args.final)
        if start["die"] != final["die"] or start["units"] != final["units"]:
            raise ParseError("the two DEFs differ in die or units")
        vias = {name: shapes for name, shapes in lef_vias.items()}
        for name, words in final["sections"]["VIAS"].items():
            vias[name] = def_via(name, words, final["units"])

        # Sections other than NETS
        for section in SECTIONS:
            if section != "NETS" and start["digests"][section] != final["digests"][section]:
                print(f"section {section} differs")

        # Nets compared one by one
        before = start["sections"]["NETS"]
        after = final["sections"]["NETS"]
        removed = sorted(set(before) - set(after))
        rerouted = []
        rewired = []
        for name in sorted(after):
            pins, properties = split_net(after[name])
            if name not in before:
                rerouted.append(name)
                rewired.append(name)
                continue
            old_pins, old_properties = split_net(before[name])
            if wiring(properties) != wiring(old_properties):
                rerouted.append(name)
            if pins != old_pins:
                rewired.append(name)
            if [item for item in properties if item[0] not in WIRING] != \
                    [item for item in old_properties if item[0] not in WIRING]:
                print(f"net {name}: properties other than wiring differ")
        for name in removed:
            print(f"net {name}: removed")
        new = [name for name in rerouted if name not in before]
        print(f"{len(rerouted)} nets rerouted ({len(new)} new), {len(rewired)} with other pins, {len(removed)} removed")

        # Windows of the rerouted nets
        grid = grid_of(final)
        nets_of = {}
        every_shape = []
        for name in rerouted:
            _, properties = split_net(after[name])
            shapes = net_shapes(name, properties, final, widths, vias, scale)
            if not shapes:
                raise ParseError(f"net {name}: rerouted, but no wire or via in {args.final}")
            windows = set()
            for shape in shapes:
                windows |= windows_of(shape, grid)
            layers = sorted({shape[0] for shape in shapes})
            extent = (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
                      max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))
            print(f"net {name}{' (new)' if name in new else ''}: {len(shapes)} shapes on {' '.join(layers)}, "
                  f"extent {' '.join(f'{value:.3f}' for value in extent)}, "
                  f"windows {' '.join(f'{c},{r}' for c, r in sorted(windows))}")
            for window in windows:
                nets_of.setdefault(window, []).append(name)
            every_shape += shapes
        if args.gds:
            missing = uncovered(*args.gds, every_shape)
            for shape in missing:
                print(f"not in the GDS: {shape[0]} {' '.join(f'{value:.3f}' for value in shape[1:])}")
            print(f"{len(every_shape) - len(missing)} of {len(every_shape)} wires and vias lie on their layer in {args.gds[0]}")
            if missing:
                fail(f"{len(missing)} wires or vias of the rerouted nets are not in {args.gds[0]}")
    except ParseError as error:
        fail(error)
    except (ValueError, IndexError) as error:
        fail(f"unread input: {error!r}")

    columns, rows, pitch_x, pitch_y = grid
    print(f"{len(nets_of)} of {columns * rows} windows hold a rerouted net "
          f"(grid {columns} by {rows}, {pitch_x:.3f} by {pitch_y:.3f} um)")
    for row in reversed(range(rows)):
        print("  " + "".join("E" if (column, row) in nets_of else "." for column in range(columns)))
    if args.list:
        with open(args.list, "w") as out:
            out.write(f"grid {columns} {rows}\n")
            for window in sorted(nets_of):
                out.write(f"window {window[0]} {window[1]} {' '.join(sorted(nets_of[window]))}\n")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
