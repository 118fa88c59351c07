"""Picture of a metal fix: the changed nets' wiring before and after.

usage: metal_picture.py START.def FINAL.def CHANGED_NETS.txt USED.txt OUT.ppm LEF...

The window holds the changed nets' wiring with a margin, at 40 pixels a
micron. Cells are outlined in grey, spare cells in blue and the spare the fix
used in red. Wiring that the fix kept is dark grey, wiring it removed is
orange and new wiring is green on M2 and purple on M3 (other layers black).
"""

import re
import sys

from def_prune import parse_wiring
from def_splice import net_section, entry_name, plain

SCALE = 40
MARGIN_UM = 2.0
WHITE = (255, 255, 255)
COLOURS = {"cell": (170, 170, 170), "spare": (30, 90, 220), "used": (220, 30, 30), "kept": (90, 90, 90),
           "removed": (240, 140, 20), "M2": (20, 160, 60), "M3": (140, 40, 180), "other": (0, 0, 0)}
WIDTHS = {"M1": 18, "M2": 18, "M3": 18}


def wiring(path, names):
    with open(path) as file:
        lines = file.readlines()
    _, _, entries = net_section(lines)
    pieces = {}
    for entry in entries:
        name = plain(entry_name(entry))
        if name in names:
            parsed = parse_wiring(entry)
            pieces[name] = {piece["text"]: piece for piece in (parsed[1] if len(parsed) == 3 else [])}
    return lines, pieces


def main():
    start_path, final_path, changed_path, used_path, out_path = sys.argv[1:6]
    names = {plain(line.split()[0]) for line in open(changed_path) if line.strip()}
    used = {line.split()[0] for line in open(used_path) if line.strip()}
    _, before = wiring(start_path, names)
    lines, after = wiring(final_path, names)
    text = "".join(lines)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    points = [point for net in after.values() for piece in net.values() for point in piece["points"]]
    points += [point for net in before.values() for piece in net.values() for point in piece["points"]]
    if not points:
        sys.exit("metal_picture: the changed nets have no wiring")
    margin = int(MARGIN_UM * units)
    x0 = min(x for x, _ in points) - margin
    y0 = min(y for _, y in points) - margin
    x1 = max(x for x, _ in points) + margin
    y1 = max(y for _, y in points) + margin
    width = (x1 - x0) * SCALE // units + 1
    height = (y1 - y0) * SCALE // units + 1
    pixels = [[WHITE] * width for _ in range(height)]

    def fill(bx0, by0, bx1, by1, colour):
        px0, py0 = (bx0 - x0) * SCALE // units, (by0 - y0) * SCALE // units
        px1, py1 = (bx1 - x0) * SCALE // units, (by1 - y0) * SCALE // units
        for y in range(max(0, py0), min(height, py1 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, px0), min(width, px1 + 1)):
                row[x] = colour

    def outline(bx0, by0, bx1, by1, colour):
        edge = units // SCALE
        fill(bx0, by0, bx1, by0 + edge, colour)
        fill(bx0, by1 - edge, bx1, by1, colour)
        fill(bx0, by0, bx0 + edge, by1, colour)
        fill(bx1 - edge, by0, bx1, by1, colour)

    used_boxes = []
    sizes = {}
    for lef in sys.argv[6:]:
        master = None
        for line in open(lef):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M):
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        x, y = int(x), int(y)
        w, h = (int(value * units) for value in sizes[master])
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if name in used:
            used_boxes.append((x, y, x + w, y + h))
            continue
        outline(x, y, x + w, y + h, COLOURS["spare" if name.startswith("spare_") else "cell"])
    for box in used_boxes:
        fill(*box, COLOURS["used"])

    def draw(piece, colour):
        if piece["via"] or piece["rect"] is not None:
            x, y = piece["points"][0]
            fill(x - 20, y - 20, x + 20, y + 20, colour)
            return
        (ax, ay), (bx, by) = piece["points"]
        half = WIDTHS.get(piece["layer"], 20) // 2
        fill(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, colour)

    for name in sorted(names):
        old = before.get(name, {})
        new = after.get(name, {})
        for key, piece in old.items():
            draw(piece, COLOURS["kept" if key in new else "removed"])
        for key, piece in new.items():
            if key not in old:
                draw(piece, COLOURS.get(piece["layer"] if not piece["via"] else "other", COLOURS["other"]))

    with open(out_path, "wb") as file:
        file.write(b"P6\n%d %d\n255\n" % (width, height))
        for row in pixels:
            file.write(bytes(value for pixel in row for value in pixel))


if __name__ == "__main__":
    main()
