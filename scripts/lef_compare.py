#!/usr/bin/env python3
"""Compares two block abstracts (LEF): the header, the MACRO's class, foreign,
origin, size, symmetry and site, every PIN with its direction, use, shape and
other attributes and the layer and coordinates of every RECT, POLYGON and VIA
of its ports, and the obstructions.

Ports, and the shapes within a port, may come in any order, and coordinates
are compared as numbers (160.11 equals 160.110). Anything else counts.

Exits 0 when the two are equal, 1 naming the first differences when they are
not, 2 on a missing file or a LEF that it cannot read in full.
"""
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN = 20


class LefError(Exception):
    pass


def tokens(path):
    """(line, token) pairs, with comments dropped and quoted strings kept whole."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LefError(f"can't read {path}: {error.strerror}")
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|#.*|[^\s"#]+|"', line):
            token = match.group(0)
            if token.startswith("#"):
                break
            if token == '"':
                raise LefError(f"{path}:{number}: unclosed quote")
            found.append((number, token))
    return found


def number(value, path, line):
    try:
        return Decimal(value)
    except InvalidOperation:
        raise LefError(f"{path}:{line}: '{value}' is not a number")


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.at = 0

    def line(self):
        if self.at < len(self.items):
            return self.items[self.at][0]
        return self.items[-1][0] if self.items else 0

    def peek(self):
        if self.at >= len(self.items):
            raise LefError(f"{self.path}: the file ends at line {self.line()} inside a statement or block,"
                           " it was cut short")
        return self.items[self.at][1]

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def statement(self):
        """The tokens up to the next ';', which is dropped."""
        start = self.line()
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            if token.endswith(";"):
                if token[:-1]:
                    words.append(token[:-1])
                return words
            if token in ("END", "PIN", "PORT", "OBS", "MACRO") and words:
                raise LefError(f"{self.path}:{start}: statement '{' '.join(words)}' has no ';'")
            words.append(token)

    def end(self, name):
        line = self.line()
        if self.take() != "END":
            raise LefError(f"{self.path}:{line}: END {name} expected")
        if name is not None:
            found = self.take()
            if found != name:
                raise LefError(f"{self.path}:{line}: END {name} expected, found END {found}")

    def fail(self, what):
        raise LefError(f"{self.path}:{self.line()}: {what}")


def geometry(reader, words, layer, line):
    """One shape of a port or of the obstructions, as a comparable tuple."""
    kind = words[0]
    rest = words[1:]
    mask = None
    if rest[:1] == ["MASK"]:
        if len(rest) < 2:
            raise LefError(f"{reader.path}:{line}: MASK without its number")
        mask, rest = rest[1], rest[2:]
    if kind in ("RECT", "POLYGON", "PATH") and layer is None:
        raise LefError(f"{reader.path}:{line}: {kind} before any LAYER")
    if kind == "RECT":
        if len(rest) != 4:
            raise LefError(f"{reader.path}:{line}: RECT wants four numbers: {' '.join(words)}")
        x0, y0, x1, y1 = (number(value, reader.path, line) for value in rest)
        coords = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        return (layer, "RECT", mask, coords)
    if kind in ("POLYGON", "PATH"):
        if len(rest) < 4 or len(rest) % 2:
            raise LefError(f"{reader.path}:{line}: {kind} wants pairs of numbers: {' '.join(words)}")
        return (layer, kind, mask, tuple(number(value, reader.path, line) for value in rest))
    if kind == "VIA":
        if len(rest) != 3:
            raise LefError(f"{reader.path}:{line}: VIA wants x, y and a via name: {' '.join(words)}")
        return (None, "VIA", mask, (number(rest[0], reader.path, line), number(rest[1], reader.path, line), rest[2]))
    raise LefError(f"{reader.path}:{line}: unknown shape statement {kind}")


def shapes(reader, allowed_class):
    """The body of a PORT or OBS up to its END: its class and a multiset of shapes."""
    layer = None
    width = None
    klass = None
    found = Counter()
    while reader.peek() != "END":
        line = reader.line()
        words = reader.statement()
        if not words:
            reader.fail("empty statement")
        if words[0] == "LAYER":
            if len(words) < 2:
                raise LefError(f"{reader.path}:{line}: LAYER without a name")
            layer = " ".join(words[1:])
            width = None
        elif words[0] == "WIDTH":
            if len(words) != 2:
                raise LefError(f"{reader.path}:{line}: WIDTH wants one number")
            width = number(words[1], reader.path, line)
        elif words[0] == "CLASS" and allowed_class:
            klass = " ".join(words[1:])
        elif words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
            shape = geometry(reader, words, layer, line)
            if words[0] == "PATH":
                shape = shape + (width,)
            found[shape] += 1
        else:
            raise LefError(f"{reader.path}:{line}: unknown statement {words[0]} in a port or OBS")
    reader.end(None)
    return klass, found


def read_pin(reader, name):
    pin = {"attributes": {}, "ports": Counter()}
    while True:
        token = reader.peek()
        if token == "END":
            reader.end(name)
            return pin
        line = reader.line()
        if token == "PORT":
            reader.take()
            klass, found = shapes(reader, True)
            pin["ports"][(klass, frozenset(found.items()))] += 1
            continue
        words = reader.statement()
        if not words:
            reader.fail("empty statement")
        key = words[0]
        if key in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                   "GROUNDSENSITIVITY") or key.startswith("ANTENNA") or key == "PROPERTY":
            if len(words) < 2:
                raise LefError(f"{reader.path}:{line}: {key} without a value")
            value = " ".join(words[1:])
            if key.startswith("ANTENNA") or key == "PROPERTY":
                pin["attributes"].setdefault(key, []).append(value)
            elif key in pin["attributes"]:
                raise LefError(f"{reader.path}:{line}: pin {name} has {key} twice")
            else:
                pin["attributes"][key] = value
        else:
            raise LefError(f"{reader.path}:{line}: unknown statement {key} in pin {name}")


def read_macro(reader, name):
    macro = {"name": name, "attributes": {}, "pins": {}, "obs": Counter()}
    while True:
        token = reader.peek()
        if token == "END":
            reader.end(name)
            return macro
        line = reader.line()
        if token == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                raise LefError(f"{reader.path}:{line}: pin {pin_name} is defined twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            continue
        if token == "OBS":
            reader.take()
            _, found = shapes(reader, False)
            macro["obs"].update(found)
            continue
        words = reader.statement()
        if not words:
            reader.fail("empty statement")
        key = words[0]
        if key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{reader.path}:{line}: SIZE wants 'w BY h': {' '.join(words)}")
            value = (number(words[1], reader.path, line), number(words[3], reader.path, line))
        elif key == "ORIGIN":
            if len(words) != 3:
                raise LefError(f"{reader.path}:{line}: ORIGIN wants x and y")
            value = (number(words[1], reader.path, line), number(words[2], reader.path, line))
        elif key == "FOREIGN":
            if len(words) not in (2, 4, 5):
                raise LefError(f"{reader.path}:{line}: FOREIGN wants a name, a point and an orientation")
            value = (words[1],) + tuple(number(v, reader.path, line) for v in words[2:4]) + tuple(words[4:])
        elif key in ("CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK") or key == "PROPERTY":
            value = " ".join(words[1:])
        else:
            raise LefError(f"{reader.path}:{line}: unknown statement {key} in macro {name}")
        if key == "PROPERTY":
            macro["attributes"].setdefault(key, []).append(value)
        elif key in macro["attributes"]:
            raise LefError(f"{reader.path}:{line}: macro {name} has {key} twice")
        else:
            macro["attributes"][key] = value


def read_lef(path):
    reader = Reader(path)
    if not reader.items:
        raise LefError(f"{path}: empty")
    header = {}
    macros = {}
    while True:
        if reader.at >= len(reader.items):
            raise LefError(f"{path}: no END LIBRARY, the file was cut short")
        token = reader.peek()
        line = reader.line()
        if token == "MACRO":
            reader.take()
            name = reader.take()
            if name in macros:
                raise LefError(f"{path}:{line}: macro {name} is defined twice")
            macros[name] = read_macro(reader, name)
        elif token == "UNITS":
            reader.take()
            while reader.peek() != "END":
                unit_line = reader.line()
                words = reader.statement()
                if len(words) != 3:
                    raise LefError(f"{path}:{unit_line}: unreadable unit {' '.join(words)}")
                header[f"UNITS {words[0]} {words[1]}"] = number(words[2], path, unit_line)
            reader.end("UNITS")
        elif token == "END":
            reader.end("LIBRARY")
            if reader.at != len(reader.items):
                raise LefError(f"{path}:{reader.line()}: text after END LIBRARY")
            break
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            words = reader.statement()
            if len(words) != 2:
                raise LefError(f"{path}:{line}: unreadable {token} statement")
            header[token] = words[1]
        else:
            raise LefError(f"{path}:{line}: unknown statement {token} at the top level")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, a block abstract has one")
    return header, next(iter(macros.values()))


def show(value):
    if isinstance(value, tuple):
        return " ".join(show(part) for part in value if part is not None)
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    return str(value)


def show_shape(shape):
    layer, kind, mask, coords = shape[:4]
    text = f"{kind} {show(coords)}"
    if mask is not None:
        text = f"{kind} MASK {mask} {show(coords)}"
    return f"LAYER {layer} {text}" if layer else text


def compare(a, b, supply_apart=False):
    """The differences of b against a, as lines, in file order of a, and apart from them the
    VDD and VSS shapes on M9 that differ, when supply_apart is set."""
    header_a, macro_a = a
    header_b, macro_b = b
    differences = []
    supply = []
    for key in sorted(set(header_a) | set(header_b)):
        if header_a.get(key) != header_b.get(key):
            differences.append(f"header {key}: {show(header_a.get(key, 'none'))} against"
                               f" {show(header_b.get(key, 'none'))}")
    if macro_a["name"] != macro_b["name"]:
        differences.append(f"MACRO {macro_a['name']} against {macro_b['name']}")
    for key in sorted(set(macro_a["attributes"]) | set(macro_b["attributes"]),
                      key=lambda k: (k != "SIZE", k)):
        va, vb = macro_a["attributes"].get(key), macro_b["attributes"].get(key)
        if va != vb:
            shown = [("none" if v is None else f"{show(v[0])} BY {show(v[1])}" if key == "SIZE" else show(v))
                     for v in (va, vb)]
            differences.append(f"MACRO {key}: {shown[0]} against {shown[1]}")
    pins_a, pins_b = macro_a["pins"], macro_b["pins"]
    for name in pins_a:
        if name not in pins_b:
            differences.append(f"PIN {name} only in the first")
    for name in pins_b:
        if name not in pins_a:
            differences.append(f"PIN {name} only in the second")
    for name, pin_a in pins_a.items():
        pin_b = pins_b.get(name)
        if pin_b is None:
            continue
        for key in sorted(set(pin_a["attributes"]) | set(pin_b["attributes"])):
            va, vb = pin_a["attributes"].get(key), pin_b["attributes"].get(key)
            if va != vb:
                differences.append(f"PIN {name} {key}: {va if va is not None else 'none'} against"
                                   f" {vb if vb is not None else 'none'}")
        if pin_a["ports"] != pin_b["ports"]:
            shapes_a = Counter()
            shapes_b = Counter()
            for (klass, found), count in pin_a["ports"].items():
                for shape, times in found:
                    shapes_a[(klass,) + shape] += times * count
            for (klass, found), count in pin_b["ports"].items():
                for shape, times in found:
                    shapes_b[(klass,) + shape] += times * count
            only_a = sorted(shapes_a - shapes_b, key=repr)
            only_b = sorted(shapes_b - shapes_a, key=repr)
            use = pin_a["attributes"].get("USE")
            for shape, side in [(shape, "first") for shape in only_a] + [(shape, "second") for shape in only_b]:
                line = (f"PIN {name} shape {show_shape(shape[1:])}"
                        f"{' CLASS ' + shape[0] if shape[0] else ''} only in the {side}")
                if supply_apart and use in ("POWER", "GROUND") and shape[1] == "M9":
                    supply.append((line, shape))
                else:
                    differences.append(line)
            if not only_a and not only_b:
                differences.append(f"PIN {name}: the same shapes, grouped into ports differently"
                                   f" ({sum(pin_a['ports'].values())} against {sum(pin_b['ports'].values())} ports)")
    for shape in sorted(macro_a["obs"] - macro_b["obs"], key=repr):
        differences.append(f"OBS {show_shape(shape)} only in the first")
    for shape in sorted(macro_b["obs"] - macro_a["obs"], key=repr):
        differences.append(f"OBS {show_shape(shape)} only in the second")
    return differences, supply


def summary(lef):
    header, macro = lef
    pins = macro["pins"]
    shapes = sum(count * sum(times for _, times in found)
                 for pin in pins.values() for (klass, found), count in pin["ports"].items())
    size = macro["attributes"].get("SIZE")
    return (f"MACRO {macro['name']} SIZE {show(size[0]) + ' BY ' + show(size[1]) if size else 'none'},"
            f" {len(pins)} pins with {shapes} shapes, {sum(macro['obs'].values())} obstruction shapes")


def main():
    parser = argparse.ArgumentParser(description="Compares two block LEFs: macro, pins and their shapes.")
    parser.add_argument("first", help="the LEF under test, such as build/views/eutin_es.lef")
    parser.add_argument("second", help="the LEF of reference, such as release 1.2's")
    parser.add_argument("--supply-apart", metavar="BUMPS",
                        help="list VDD and VSS shapes on M9 that differ apart, without failing on those that lie"
                        " inside a bump footprint; BUMPS is 'X0 Y0 PITCH_X PITCH_Y COLUMNS ROWS SIZE' in um")
    args = parser.parse_args()
    footprints = []
    if args.supply_apart:
        try:
            x0, y0, pitch_x, pitch_y, columns, rows, size = (Decimal(word) for word in args.supply_apart.split())
        except (ValueError, InvalidOperation):
            print(f"FAIL can't read the bump pattern '{args.supply_apart}'")
            return 2
        half = size / 2
        footprints = [(x0 + i * pitch_x - half, y0 + j * pitch_y - half, x0 + i * pitch_x + half, y0 + j * pitch_y + half)
                      for i in range(int(columns)) for j in range(int(rows))]
    lefs = []
    for path in (args.first, args.second):
        try:
            lefs.append(read_lef(path))
        except LefError as error:
            print(f"FAIL {error}")
            return 2
        print(f"{path}: {summary(lefs[-1])}")
    differences, supply = compare(*lefs, supply_apart=bool(args.supply_apart))
    if args.supply_apart:
        print(f"supply shapes on M9 that differ: {len(supply)}")
        for line, shape in supply[:SHOWN]:
            print(f"  {line}")
        for line, shape in supply:
            kind, coords = shape[2], shape[4]
            inside = kind == "RECT" and len(coords) == 4 and any(
                box[0] <= min(coords[0], coords[2]) and max(coords[0], coords[2]) <= box[2]
                and box[1] <= min(coords[1], coords[3]) and max(coords[1], coords[3]) <= box[3] for box in footprints)
            if not inside:
                differences.append(f"{line}, outside every bump footprint")
    if differences:
        print(f"FAIL {len(differences)} difference{'s' if len(differences) > 1 else ''} between {args.first} (first) and {args.second} (second),"
              f" the first {min(SHOWN, len(differences))}:")
        for line in differences[:SHOWN]:
            print(f"  {line}")
        return 1
    but = f", but for the {len(supply)} supply shapes on M9 listed apart" if supply else ""
    print(f"PASS {args.first} and {args.second} are equal: macro, size, pins, directions, uses, layers,"
          f" shapes and obstructions{but}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
