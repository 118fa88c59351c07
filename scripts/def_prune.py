"""Cut the branches of changed nets that no longer lead to a pin.

usage: def_prune.py EDITED.def CHANGED_PINS.txt > PRUNED.def

EDITED is the layout after the netlist edits of a metal fix, with every wire
as it was. CHANGED_PINS lists, for each changed net, the pins it now holds and
their boxes (net, instance/pin, x0 y0 x1 y1 in database units). A piece of a
changed net's wiring (segment, via or patch) with an end that meets neither
another piece nor one of the net's pins is cut, until none is left, so a branch
to a pin that the net lost goes and the rest stays as it was. A patch (RECT)
holds no other piece.
"""

import collections
import re
import sys

from def_splice import SpliceError, net_section, entry_name, plain


def parse_pins(path):
    pins = collections.defaultdict(list)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 6:
            raise SpliceError(f"unreadable pin line: {line.rstrip()}")
        pins[plain(words[0])].append(tuple(int(value) for value in words[2:]))
    return pins


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise SpliceError(f"unknown routing layer {name}")
    return int(match.group(1))


def parse_wiring(lines):
    """Connections text and wiring pieces of one net entry."""
    text = "".join(lines)
    if "+ ROUTED" not in text:
        return text, []
    head, wiring = text.split("+ ROUTED", 1)
    wiring = wiring.rstrip().rstrip(";")
    tail = ""
    if re.search(r"\+ (?!ROUTED)", wiring):
        wiring, tail = re.split(r"(?=\+ (?!ROUTED))", wiring, maxsplit=1)
    pieces = []
    for chunk in re.split(r"\bNEW\b", wiring):
        words = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        via = rect = None
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if rect is not None:
                    rect = [int(value) for value in values]
                else:
                    x = values[0]
                    y = values[1]
                    previous = points[-1] if points else None
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if len(values) > 2:
                        raise SpliceError(f"extension values are not handled: {chunk.strip()}")
                    points.append((x, y))
                index = close + 1
            elif words[index] == "RECT":
                rect = []
                index += 1
            else:
                if via is not None:
                    raise SpliceError(f"unreadable wiring: {chunk.strip()}")
                via = words[index]
                index += 1
        if via is not None and len(points) != 1:
            raise SpliceError(f"a via at more than one point: {chunk.strip()}")
        if rect is not None and len(points) != 1:
            raise SpliceError(f"a patch at more than one point: {chunk.strip()}")
        if via is None and rect is None and len(points) != 2:
            raise SpliceError(f"a segment of {len(points)} points: {chunk.strip()}")
        pieces.append({"layer": layer, "points": points, "via": via, "rect": rect, "text": chunk.strip()})
    return head, pieces, tail


def terminals(piece):
    level = layer_number(piece["layer"])
    if piece["via"]:
        x, y = piece["points"][0]
        return [(level, x, y), (level + 1, x, y)]
    if piece["rect"] is not None:
        return [(level, *piece["points"][0])]
    return [(level, *point) for point in piece["points"]]


def on_segment(terminal, piece):
    if piece["via"] or piece["rect"] is not None:
        return False
    level, x, y = terminal
    if layer_number(piece["layer"]) != level:
        return False
    (x0, y0), (x1, y1) = piece["points"]
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)


def prune(pieces, boxes):
    alive = list(range(len(pieces)))
    while True:
        cut = []
        for index in alive:
            piece = pieces[index]
            for terminal in terminals(piece):
                level, x, y = terminal
                if level == 1 or piece["via"] and level == layer_number(piece["layer"]):
                    if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                        continue
                met = False
                for other in alive:
                    if other == index or pieces[other]["rect"] is not None:
                        continue
                    if terminal in terminals(pieces[other]) or on_segment(terminal, pieces[other]):
                        met = True
                        break
                if not met:
                    cut.append(index)
                    break
        if not cut:
            return alive
        alive = [index for index in alive if index not in cut]


def main():
    edited_path, pins_path = sys.argv[1:3]
    with open(edited_path) as file:
        lines = file.readlines()
    pins = parse_pins(pins_path)
    start, end, entries = net_section(lines)
    output = []
    for entry in entries:
        name = plain(entry_name(entry))
        if name not in pins:
            output.append(entry)
            continue
        parsed = parse_wiring(entry)
        if len(parsed) == 2 or not parsed[1]:
            output.append(entry)
            print(f"def_prune: {name} has no wiring", file=sys.stderr)
            continue
        head, pieces, tail = parsed
        alive = prune(pieces, pins[name])
        print(f"def_prune: {name} keeps {len(alive)} of {len(pieces)} pieces", file=sys.stderr)
        if not alive:
            output.append([head.rstrip() + (" " + tail.strip() if tail.strip() else "") + " ;\n"])
            continue
        wiring = "\n      NEW ".join(pieces[index]["text"] for index in alive)
        text = head + "+ ROUTED " + wiring + (" " + tail.strip() if tail.strip() else "") + " ;\n"
        output.append([text])
    missing = set(pins) - {plain(entry_name(entry)) for entry in entries}
    for name in sorted(missing):
        print(f"def_prune: {name} is new", file=sys.stderr)
    sys.stdout.writelines(lines[:start + 1])
    for entry in output:
        sys.stdout.writelines(entry)
    sys.stdout.writelines(lines[end:])


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError, ValueError) as error:
        sys.exit(f"def_prune: {error}")
