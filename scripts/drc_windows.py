"""Which DRC windows a set of sign-off runs checked, and what they found.

The sign-off command checks the die's 10 um windows by a draw that its seed
decides, and notes only how many it checked. This script reads the window
clips of each run (drc/windowN.gds) and places each on the window grid by the box
of its via shapes, then prints each run's windows and markers and how
many distinct windows the runs covered together.

usage: drc_windows.py [--def DEF LEF...] OUT_DIR [OUT_DIR ...]

Each OUT_DIR is a sign-off run's folder (its report.json and drc/). Anything it
cannot read or place is an error, and the exit code is 1. With --def, the
windows that no run checked are sorted into those wholly over a macro of the
DEF (sizes from the LEF files) and those that reach standard cells or routing
outside the macros.
"""

import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

# via layers V1 to V6 of the kit's GDS map: wiring only, small shapes, so
# their box is close to the window that the clip kept (V0 lies inside the
# cells, which the clip keeps whole)
VIA_LAYERS = [21, 25, 35, 45, 55, 65]
BOUNDARY_LAYER = 235
WINDOW_UM = 10.0
# The windows are spread evenly over the die, each WINDOW_UM wide around its
# centre; a clip keeps the shapes that reach into it, so its vias may stand
# out by up to HALO_UM.
HALO_UM = 0.8


class WindowError(Exception):
    pass


def die_box(layout):
    index = layout.find_layer(BOUNDARY_LAYER, 0)
    if index is None:
        raise WindowError("no boundary layer %d/0" % BOUNDARY_LAYER)
    box = layout.top_cell().dbbox_per_layer(index)
    if box.empty():
        raise WindowError("the boundary layer is empty")
    return box


def via_box(layout):
    """Box of the via shapes of a clip."""
    top = layout.top_cell()
    union = kdb.DBox()
    for layer in VIA_LAYERS:
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        union += top.dbbox_per_layer(index)
    if union.empty():
        raise WindowError("no via shapes in the clip")
    return union


def grid_index(low, high, start, length, count):
    """The one window of a row or column of the grid whose span, a window
    wide around its centre and widened by HALO_UM, holds [low, high]."""
    pitch = length / count
    found = [i for i in range(count)
             if start + (i + 0.5) * pitch - WINDOW_UM / 2 - HALO_UM <= low
             and high <= start + (i + 0.5) * pitch + WINDOW_UM / 2 + HALO_UM]
    if len(found) != 1:
        raise WindowError("via shapes from %.3f to %.3f um fit %d windows" % (low, high, len(found)))
    return found[0]


def checked_count(report):
    notes = report["checks"]["drc"].get("notes", [])
    for note in notes:
        match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise WindowError("report.json has no note of the windows checked")


def read_run(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    drc = report["checks"].get("drc")
    if drc is None:
        raise WindowError("report.json has no drc check")
    checked, total = checked_count(report)
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(clips) != checked:
        raise WindowError("%d window clips, the report says %d" % (len(clips), checked))
    windows = set()
    columns = rows = None
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        box = die_box(layout)
        columns = math.ceil(round(box.width() / WINDOW_UM, 6))
        rows = math.ceil(round(box.height() / WINDOW_UM, 6))
        if columns * rows != total:
            raise WindowError("%s: a %.3f x %.3f um die gives %d windows, the report %d"
                              % (clip, box.width(), box.height(), columns * rows, total))
        try:
            vias = via_box(layout)
            column = grid_index(vias.left, vias.right, box.left, box.width(), columns)
            row = grid_index(vias.bottom, vias.top, box.bottom, box.height(), rows)
        except WindowError as error:
            raise WindowError("%s: %s" % (clip, error))
        if (column, row) in windows:
            raise WindowError("%s: window (%d, %d) is placed twice" % (clip, column, row))
        windows.add((column, row))
    figures = drc.get("figures", {})
    for name in ("drc_violations", "drc_stock_markers"):
        if name not in figures:
            raise WindowError("report.json has no figure %s" % name)
    return {
        "status": drc["status"],
        "windows": windows,
        "total": total,
        "violations": figures["drc_violations"]["value"],
        "stock": figures["drc_stock_markers"]["value"],
        "grid": (columns, rows, box.width(), box.height()),
    }


def macro_region(def_path, lef_paths):
    """Boxes of the DEF's macros (masters with a CLASS BLOCK in the LEF files)
    and the die's lower left corner, in um."""
    sizes = {}
    blocks = set()
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and master:
                blocks.add(master)
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    sizes = {master: size for master, size in sizes.items() if master in blocks}
    if not sizes:
        raise WindowError("no block macro in the LEF files")
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise WindowError("%s has no units or die area" % def_path)
    scale = float(units.group(1))
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            text, flags=re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append(kdb.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    if not boxes:
        raise WindowError("%s places no macro" % def_path)
    return boxes, (int(die.group(1)) / scale, int(die.group(2)) / scale)


def sort_unchecked(union, columns, rows, width, height, boxes, origin):
    """Windows no run checked, wholly over macros or not."""
    dbu = 0.001
    macros = kdb.Region()
    for box in boxes:
        macros.insert(box.to_itype(dbu))
    macros.merge()
    over, outside = [], []
    for column in range(columns):
        for row in range(rows):
            if (column, row) in union:
                continue
            x = origin[0] + (column + 0.5) * width / columns
            y = origin[1] + (row + 0.5) * height / rows
            window = kdb.Region(kdb.DBox(x - WINDOW_UM / 2, y - WINDOW_UM / 2,
                                         x + WINDOW_UM / 2, y + WINDOW_UM / 2).to_itype(dbu))
            (over if (window - macros).is_empty() else outside).append((column, row))
    return over, outside


def main(arguments):
    layout_files = None
    if arguments[:1] == ["--def"]:
        split = next((index for index, value in enumerate(arguments) if index > 1
                      and not value.endswith(".lef")), len(arguments))
        layout_files = arguments[1:split]
        arguments = arguments[split:]
        if len(layout_files) < 2:
            print("--def needs a DEF and LEF files", file=sys.stderr)
            return 2
    folders = arguments
    if not folders:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    union = set()
    total = None
    failed = False
    print("%-40s %-6s %8s %6s %11s %13s" % ("run", "drc", "windows", "new", "violations", "stock markers"))
    for folder in folders:
        try:
            run = read_run(folder)
        except (OSError, ValueError, KeyError, WindowError) as error:
            print("ERROR %s: %s" % (folder, error))
            return 1
        if total is not None and run["total"] != total:
            print("ERROR %s: %d windows in the die, other runs %d" % (folder, run["total"], total))
            return 1
        total = run["total"]
        new = run["windows"] - union
        union |= run["windows"]
        print("%-40s %-6s %8d %6d %11d %13d" % (os.path.basename(os.path.normpath(folder)), run["status"],
                                               len(run["windows"]), len(new), run["violations"], run["stock"]))
        failed = failed or run["status"] != "pass" or run["violations"] != 0
    print("distinct windows checked: %d of %d (%.1f %%)" % (len(union), total, 100.0 * len(union) / total))
    if layout_files:
        try:
            boxes, origin = macro_region(layout_files[0], layout_files[1:])
            columns, rows, width, height = run["grid"]
            over, outside = sort_unchecked(union, columns, rows, width, height, boxes, origin)
        except (OSError, ValueError, WindowError) as error:
            print("ERROR %s: %s" % (layout_files[0], error))
            return 1
        if len(over) + len(outside) != total - len(union):
            print("ERROR the unchecked windows do not add up")
            return 1
        print("windows never checked: %d, wholly over a macro %d, with cells or routing outside the macros %d"
              % (total - len(union), len(over), len(outside)))
        print("never checked outside the macros: " + " ".join("(%d,%d)" % window for window in outside))
    if failed:
        print("FAIL a run's drc check did not pass")
        return 1
    print("PASS every run's drc check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
