"""Which metal and via masks differ between two layouts.

usage: mask_diff.py START.gds FINAL.gds [MASK ...]

Each mask of the kit's GDS map (drawn layers only, datatype 0) is compared by
an XOR of the two layouts, whole hierarchy. A mask that has shapes in neither
layout is reported as empty. Given masks, the layouts may differ on those
alone, and a change on any other fails. Anything unreadable is an error
(exit 1).
"""

import sys

import klayout.db as kdb

MASKS = [("V0", 18), ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35),
         ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70),
         ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95)]


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def region(layout, top, number, store):
    index = layout.find_layer(number, 0)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index), store)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    allowed = sys.argv[3:]
    unknown = [name for name in allowed if name not in dict(MASKS)]
    if unknown:
        raise RuntimeError("unknown masks " + " ".join(unknown))
    start_layout, start_top = load(sys.argv[1])
    final_layout, final_top = load(sys.argv[2])
    if start_layout.dbu != final_layout.dbu:
        raise RuntimeError("the layouts have different database units")
    store = kdb.DeepShapeStore()
    store.threads = 4
    changed = []
    print(f"{'mask':6} {'start':>10} {'final':>10} {'xor um2':>10}")
    for name, number in MASKS:
        before = region(start_layout, start_top, number, store)
        after = region(final_layout, final_top, number, store)
        if before.is_empty() and after.is_empty():
            print(f"{name:6} {'empty':>10}")
            continue
        difference = before ^ after
        area = difference.area() * start_layout.dbu ** 2
        print(f"{name:6} {before.count():10d} {after.count():10d} {area:10.4f}")
        if not difference.is_empty():
            changed.append(name)
    print("changed masks: " + (" ".join(changed) if changed else "none"))
    print("unchanged masks: " + " ".join(name for name, _ in MASKS if name not in changed))
    if allowed:
        beyond = [name for name in changed if name not in allowed]
        if beyond:
            print("FAIL masks changed beyond " + " ".join(allowed) + ": " + " ".join(beyond))
            sys.exit(1)
        print("PASS only " + " ".join(allowed) + " may change")


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        sys.exit(f"mask_diff: {error}")
