"""Which DRC windows a set of sign-off runs checked, and what they found.

The sign-off command checks the die's 10 um windows by a draw that its seed
decides, and notes only how many it checked. This script reads the window
clips of each run (drc/windowN.gds) and places each on the window grid by the box
of its via shapes, then prints each run's windows and markers and how
many distinct windows the runs covered together.

usage: drc_windows.py OUT_DIR [OUT_DIR ...]

Each OUT_DIR is a sign-off run's folder (its report.json and drc/). Anything it
cannot read or place is an error, and the exit code is 1.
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
    }


def main(folders):
    if not folders:
        print(__doc__.strip().splitlines()[-4], file=sys.stderr)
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
    if failed:
        print("FAIL a run's drc check did not pass")
        return 1
    print("PASS every run's drc check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
