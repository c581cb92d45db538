#!/usr/bin/env python3
"""Compares two abstracts of one hardened block in all that decides where an instance of it fits."""

import argparse
import collections
import decimal
import re
import sys

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
TOKEN = re.compile(r'\s+|#[^\n]*|"[^"]*"|;|[^\s;"#]+|.')
LIBRARY_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK")
LIBRARY_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
MACRO_IGNORED = ("EEQ", "LEQ", "SOURCE", "FIXEDMASK", "PROPERTY")
PIN_IGNORED = ("TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE", "MUSTJOIN",
               "PROPERTY")
DIRECTIONS = ("INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK")
LAYER_OPTIONS = {"EXCEPTPGNET": 0, "SPACING": 1, "DESIGNRULEWIDTH": 1, "WIDTH": 1}
LISTED = 12


class Failure(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = collections.defaultdict(set)
        self.others = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.sites = []
        self.foreign = []
        self.pins = {}
        self.obstructions = collections.defaultdict(set)
        self.skipped = 0


class Lef:
    """One LEF file, held as its macros. Statements of the technology are skipped."""

    def __init__(self, path):
        self.path = path
        self.macros = {}
        self.units = None
        self.tokens = []
        self.position = 0
        self.tokenize()
        self.read()

    def fail(self, line, message):
        raise Failure(f"{self.path}:{line}: {message}")

    def tokenize(self):
        try:
            with open(self.path, encoding="utf-8") as stream:
                text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read {self.path}: {getattr(error, 'strerror', None) or error}")
        line = 1
        for match in TOKEN.finditer(text):
            token = match.group()
            if token == '"':
                self.fail(line, "quote that is never closed")
            if not token[0].isspace() and token[0] != "#":
                self.tokens.append((token, line))
            line += token.count("\n")
        if not self.tokens:
            raise Failure(f"{self.path}: no LEF statements")

    # Token stream
    def next(self, inside):
        self.peek(inside)
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self, inside):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: file ends inside {inside}")
        return self.tokens[self.position][0]

    def statement(self, inside):
        words = []
        while True:
            word, _ = self.next(inside)
            if word == ";":
                return words
            words.append(word)

    def number(self, word, line):
        if not NUMBER.match(word):
            self.fail(line, f"{word} is not a number")
        return decimal.Decimal(word)

    def end(self, name, inside):
        word, line = self.next(inside)
        if word != name:
            self.fail(line, f"END {word} closes {inside}")

    def block(self, name, inside):
        while True:
            word, line = self.next(inside)
            if word == "END":
                self.end(name, inside)
                return
            yield word, line

    def skip_block(self, name, inside):
        while True:
            word, _ = self.next(inside)
            if word == "END" and self.next(inside)[0] == name:
                return

    # Library level
    def read(self):
        while self.position < len(self.tokens):
            word, line = self.next("the library")
            if word == "END":
                if self.next("END LIBRARY")[0] != "LIBRARY":
                    self.fail(line, "END outside any MACRO")
                # Whatever follows END LIBRARY is no part of the library.
                return
            if word == "MACRO":
                name, _ = self.next("MACRO")
                if name in self.macros:
                    self.fail(line, f"second MACRO {name}")
                self.macros[name] = self.read_macro(name)
            elif word == "UNITS":
                while self.peek("UNITS") != "END":
                    words = self.statement("UNITS")
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.units = " ".join(words[2:])
                self.next("UNITS")
                self.end("UNITS", "UNITS")
            elif word == "PROPERTYDEFINITIONS":
                self.skip_block("PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS")
            elif word in LIBRARY_BLOCKS:
                name, _ = self.next(word)
                self.skip_block(name, f"{word} {name}")
            elif word in LIBRARY_STATEMENTS:
                self.statement(word)
            else:
                self.fail(line, f"statement {word} not understood")

    def read_macro(self, name):
        macro = Macro(name)
        inside = f"MACRO {name}"
        for word, line in self.block(name, inside):
            if word == "PIN":
                pin_name, _ = self.next(inside)
                if pin_name in macro.pins:
                    self.fail(line, f"second PIN {pin_name} in {inside}")
                macro.pins[pin_name] = self.read_pin(pin_name)
            elif word == "OBS":
                macro.skipped += self.read_geometry(macro.obstructions, "OBS", strict=False)
            elif word == "DENSITY":
                while self.next("DENSITY")[0] != "END":
                    pass
            elif word in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
                if word in macro.fields:
                    self.fail(line, f"second {word} in {inside}")
                macro.fields[word] = self.macro_field(word, self.statement(word), line)
            elif word == "SITE":
                macro.sites.append(" ".join(self.statement(word)))
            elif word == "FOREIGN":
                macro.foreign.append(" ".join(self.statement(word)))
            elif word in MACRO_IGNORED:
                self.statement(word)
            else:
                self.fail(line, f"statement {word} in {inside} not understood")
        return macro

    def macro_field(self, word, words, line):
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                self.fail(line, f"{statement_text('SIZE', words)} not understood")
            return (self.number(words[0], line), self.number(words[2], line))
        if word == "ORIGIN":
            if len(words) != 2:
                self.fail(line, f"{statement_text('ORIGIN', words)} not understood")
            return (self.number(words[0], line), self.number(words[1], line))
        if word == "SYMMETRY":
            if not set(words) <= {"X", "Y", "R90"}:
                self.fail(line, f"{statement_text('SYMMETRY', words)} not understood")
            return frozenset(words)
        if not words:
            self.fail(line, "CLASS without a type")
        return tuple(words)

    # Pins and their shapes
    def read_pin(self, name):
        pin = Pin(name)
        inside = f"PIN {name}"
        for word, line in self.block(name, inside):
            if word == "PORT":
                self.read_geometry(pin.shapes, f"PORT of {inside}", strict=True)
            elif word == "DIRECTION":
                pin.direction = " ".join(self.statement(inside))
                if pin.direction not in DIRECTIONS:
                    self.fail(line, f"DIRECTION {pin.direction} not understood")
            elif word == "USE":
                pin.use = " ".join(self.statement(inside))
                if pin.use not in USES:
                    self.fail(line, f"USE {pin.use} not understood")
            elif word in PIN_IGNORED or word.startswith("ANTENNA"):
                pin.others.append(" ".join([word] + self.statement(inside)))
            else:
                self.fail(line, f"statement {word} in {inside} not understood")
        return pin

    def read_geometry(self, shapes, inside, strict):
        """Shapes by layer up to the END of a PORT or OBS. Outside a pin, unknown statements are skipped."""
        layer = None
        skipped = 0
        while True:
            word, line = self.next(inside)
            if word == "END":
                return skipped
            if word not in ("LAYER", "CLASS", "WIDTH", "RECT", "POLYGON"):
                if strict:
                    self.fail(line, f"statement {word} in {inside} not understood")
                self.statement(inside)
                skipped += 1
                continue
            words = self.statement(inside)
            if word == "LAYER":
                layer = self.layer(words, line, strict)
            elif word == "CLASS":
                if words not in (["NONE"], ["CORE"], ["BUMP"]):
                    self.fail(line, f"{statement_text('CLASS', words)} in {inside} not understood")
            elif word == "WIDTH":
                if len(words) != 1:
                    self.fail(line, f"{statement_text('WIDTH', words)} not understood")
                self.number(words[0], line)
            else:
                if layer is None:
                    self.fail(line, f"{word} before any LAYER in {inside}")
                shapes[layer].add(self.shape(word, words, line))

    def layer(self, words, line, strict):
        if not words:
            self.fail(line, "LAYER without a name")
        options = words[1:]
        while options and strict:
            count = LAYER_OPTIONS.get(options[0])
            if count is None or len(options) <= count:
                self.fail(line, f"{statement_text('LAYER', words)} not understood")
            for word in options[1:count + 1]:
                self.number(word, line)
            options = options[count + 1:]
        return words[0]

    def shape(self, word, words, line):
        mask = ""
        if words[:1] == ["MASK"] and len(words) > 1:
            mask = words[1]
            words = words[2:]
        if any(not NUMBER.match(item) for item in words):
            self.fail(line, f"{statement_text(word, words)} not understood")
        numbers = [self.number(item, line) for item in words]
        if word == "RECT":
            if len(numbers) != 4:
                self.fail(line, f"RECT with {len(numbers)} numbers")
            x1, y1, x2, y2 = numbers
            return ("RECT", mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if len(numbers) < 6 or len(numbers) % 2:
            self.fail(line, f"POLYGON with {len(numbers)} numbers")
        return ("POLYGON", mask, polygon_key(list(zip(numbers[::2], numbers[1::2]))))


def statement_text(word, words):
    shown = " ".join([word] + words[:6])
    return f"{shown} ..." if len(words) > 6 else shown


def polygon_key(points):
    # The same outline can be written from any corner and either way round, so key it by
    # its lowest point and the smaller of the two directions.
    if points[0] == points[-1]:
        points = points[:-1]
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = [forward[0]] + forward[:0:-1]
    return tuple(value for point in min(forward, backward) for value in point)


def text(value):
    return format(value.normalize(), "f")


def shape_text(shape):
    kind, mask, numbers = shape
    mask_text = f"MASK {mask} " if mask else ""
    return f"{kind} {mask_text}{' '.join(text(number) for number in numbers)}"


def field_text(word, value):
    if value is None:
        return "not given"
    if word == "SIZE":
        return f"{text(value[0])} by {text(value[1])}"
    if word == "ORIGIN":
        return f"{text(value[0])} {text(value[1])}"
    if word == "SYMMETRY":
        return " ".join(sorted(value)) or "none"
    return " ".join(value)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def pick(lef, name):
    if name is not None:
        if name not in lef.macros:
            raise Failure(f"{lef.path}: no MACRO {name}")
        return lef.macros[name]
    if not lef.macros:
        raise Failure(f"{lef.path}: no MACRO")
    if len(lef.macros) > 1:
        names = ", ".join(sorted(lef.macros))
        raise Failure(f"{lef.path}: {len(lef.macros)} macros ({names}), give one with --macro")
    return next(iter(lef.macros.values()))


class Report:
    def __init__(self):
        self.count = 0

    def group(self, title, differences, same):
        self.count += len(differences)
        if not differences:
            print(f"{title}: same, {same}")
            return
        print(f"{title}: {plural(len(differences), 'difference')}")
        for line in differences[:LISTED]:
            print(f"  {line}")
        if len(differences) > LISTED:
            print(f"  and {len(differences) - LISTED} more")


def compare(reference, candidate):
    report = Report()

    # Macro
    differences = []
    if reference.name != candidate.name:
        differences.append(f"{reference.name} in the reference, {candidate.name} in the candidate")
    report.group("MACRO", differences, reference.name)
    for word in ("SIZE", "CLASS", "ORIGIN", "SYMMETRY"):
        old = field_text(word, reference.fields.get(word))
        new = field_text(word, candidate.fields.get(word))
        differences = [] if old == new else [f"{old} in the reference, {new} in the candidate"]
        report.group(word, differences, old)
    old = "; ".join(sorted(reference.sites)) or "not given"
    new = "; ".join(sorted(candidate.sites)) or "not given"
    report.group("SITE", [] if old == new else [f"{old} in the reference, {new} in the candidate"], old)

    # Pin names
    names = [name for name in reference.pins if name in candidate.pins]
    differences = [f"{name} only in the reference" for name in reference.pins if name not in candidate.pins]
    differences += [f"{name} only in the candidate" for name in candidate.pins if name not in reference.pins]
    report.group("pin names", differences, f"{len(names)} pins")

    # Direction and use
    for title, attribute in (("DIRECTION", "direction"), ("USE", "use")):
        differences = []
        counts = collections.Counter()
        for name in names:
            old = getattr(reference.pins[name], attribute) or "not given"
            new = getattr(candidate.pins[name], attribute) or "not given"
            counts[old] += 1
            if old != new:
                differences.append(f"pin {name}: {old} in the reference, {new} in the candidate")
        summary = ", ".join(f"{count} {value}" for value, count in sorted(counts.items()))
        report.group(title, differences, summary or "no pins")

    # Port shapes
    differences = []
    shapes = 0
    layers = set()
    for name in names:
        old = reference.pins[name].shapes
        new = candidate.pins[name].shapes
        for layer in sorted(set(old) | set(new)):
            layers.add(layer)
            shapes += len(old.get(layer, ()))
            for shape in sorted(old.get(layer, set()) - new.get(layer, set())):
                differences.append(f"pin {name} {layer}: {shape_text(shape)} only in the reference")
            for shape in sorted(new.get(layer, set()) - old.get(layer, set())):
                differences.append(f"pin {name} {layer}: {shape_text(shape)} only in the candidate")
    report.group("PORT shapes", differences, f"{shapes} shapes on {', '.join(sorted(layers)) or 'no layer'}")

    # Notes, outside the verdict
    old = reference.obstructions
    new = candidate.obstructions
    changed = sorted(layer for layer in set(old) | set(new) if old.get(layer) != new.get(layer))
    skipped = reference.skipped + candidate.skipped
    skipped_text = f" ({plural(skipped, 'statement')} other than shapes skipped)" if skipped else ""
    if changed:
        print(f"note: OBS differs on {', '.join(changed)}{skipped_text}, which does not fail the comparison")
    else:
        print(f"note: OBS same on {plural(len(old), 'layer')}{skipped_text}, and is not part of the verdict")
    if reference.foreign != candidate.foreign:
        print(f"note: FOREIGN {'; '.join(reference.foreign) or 'not given'} in the reference, "
              f"{'; '.join(candidate.foreign) or 'not given'} in the candidate, not part of the verdict")
    others = [name for name in names if reference.pins[name].others != candidate.pins[name].others]
    if others:
        print(f"note: {plural(len(others), 'pin')} differ in statements outside the verdict (antenna, "
              f"SHAPE and the like), such as {others[0]}")
    return report.count


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status is 0 when the abstracts match, "
                                     "1 when they differ and 2 when a file cannot be read or parsed or "
                                     "lacks the macro.")
    parser.add_argument("reference", help="abstract of one grade, such as build/viq_tile/views/viq_tile.lef")
    parser.add_argument("candidate", help="abstract of the other grade")
    parser.add_argument("--macro", help="macro to compare, needed when a file holds more than one")
    args = parser.parse_args()

    try:
        reference_lef = Lef(args.reference)
        candidate_lef = Lef(args.candidate)
        reference = pick(reference_lef, args.macro)
        candidate = pick(candidate_lef, args.macro)
    except Failure as failure:
        print(f"lef compare: {failure}", file=sys.stderr)
        return 2

    print(f"reference: {args.reference}, MACRO {reference.name}, {len(reference.pins)} pins")
    print(f"candidate: {args.candidate}, MACRO {candidate.name}, {len(candidate.pins)} pins")
    if reference_lef.units != candidate_lef.units:
        print(f"note: DATABASE MICRONS {reference_lef.units} in the reference, {candidate_lef.units} "
              f"in the candidate, coordinates are compared in microns as written")
    count = compare(reference, candidate)
    if count:
        print(f"lef compare: FAIL ({count} differences)")
        return 1
    print("lef compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
