#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "SLOTS", "STYLES"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY"}


def fail(message):
    sys.exit(f"FAIL {message}")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (kind.group(1), kind.group(2), float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                fail(f"{path}: site {name} has no SIZE")
            sites[name] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    units = None
    die = None
    rows = []
    components = []
    declared = None
    section = None
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    section = None
                    continue
                pending = f"{pending} {text}".strip()
                if not pending.endswith(";"):
                    continue
                match = re.fullmatch(r"- (\S+) (\S+)((?: \+ [^;]*)?) ;", pending)
                if not match:
                    fail(f"{path}:{number}: unparsed component: {pending[:120]}")
                components.append((match.group(1), match.group(2)))
                pending = ""
            elif section:
                if words[:2] == ["END", section]:
                    section = None
            elif words[0] == "COMPONENTS":
                match = re.fullmatch(r"COMPONENTS (\d+) ;", text)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {text}")
                declared = int(match.group(1))
                section = "COMPONENTS"
            elif words[0] in DEF_SECTIONS:
                section = words[0]
            elif words[0] == "UNITS":
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {text}")
                units = int(match.group(1))
            elif words[0] == "DIEAREA":
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {text}")
                die = [int(value) for value in match.groups()]
            elif words[0] == "ROW":
                match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (F?[NSEW]) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                                     text)
                if not match:
                    fail(f"{path}:{number}: unparsed line: {text}")
                name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
                rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
            elif text == "END DESIGN":
                break
            elif words[0] in DEF_STATEMENTS:
                continue
            else:
                fail(f"{path}:{number}: unparsed line: {text[:120]}")
    if section:
        fail(f"{path}: section {section} has no END")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not rows:
        fail(f"{path}: no rows")
    if declared is None or declared != len(components):
        fail(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization of a placed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of standard cells, percent")
    parser.add_argument("--floorplan", required=True, help="floorplan settings with core_utilization")
    args = parser.parse_args()

    if not os.path.isfile(args.floorplan):
        fail(f"missing floorplan settings {args.floorplan}")
    with open(args.floorplan) as handle:
        target = re.search(r"^set core_utilization ([\d.]+)\s*$", handle.read(), re.M)
    if not target:
        fail(f"{args.floorplan} sets no core_utilization")
    target = float(target.group(1))

    masters, sites = read_lef(args.lef)
    units, die, rows, components = read_def(args.def_file)

    # cells by kind and flavour
    counts = {"SL": 0, "L": 0, "R": 0}
    areas = {"SL": 0.0, "L": 0.0, "R": 0.0}
    physical = 0
    physical_area = 0.0
    macros = 0
    macro_area = 0.0
    for name, master in components:
        if master not in masters:
            fail(f"component {name}: master {master} is in no LEF")
        kind, subclass, width, height = masters[master]
        if kind == "BLOCK":
            macros += 1
            macro_area += width * height
            continue
        if kind != "CORE":
            fail(f"component {name}: master {master} of class {kind}")
        if subclass in PHYSICAL_CLASSES:
            physical += 1
            physical_area += width * height
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            fail(f"component {name}: master {master} names no threshold voltage")
        counts[flavour.group(1)] += 1
        areas[flavour.group(1)] += width * height

    cells = sum(counts.values())
    if cells == 0:
        fail("no standard cells in the DEF")
    share = 100.0 * counts["SL"] / cells
    print(f"standard cells: {cells} (LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}), "
          f"not counted: fill, tap and decap {physical}, macros {macros}")
    print(f"SLVT share: {share:.2f} % of cells, {100.0 * areas['SL'] / sum(areas.values()):.2f} % of cell area, "
          f"limit {args.limit:g} %")

    # The core is the bounding box of the rows, which are cut around the macros.
    left = bottom = None
    right = top = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        site_width, site_height = sites[site]
        end_x = x + (count_x - 1) * step_x + round(site_width * units)
        end_y = y + (count_y - 1) * step_y + round(site_height * units)
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = end_x if right is None else max(right, end_x)
        top = end_y if top is None else max(top, end_y)
    core_width = (right - left) / units
    core_height = (top - bottom) / units
    cell_area = sum(areas.values())
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    print(f"core: {core_width:.3f} x {core_height:.3f} um, die: {(die[2] - die[0]) / units:.3f} x "
          f"{(die[3] - die[1]) / units:.3f} um")
    print(f"utilization: {utilization:.2f} % (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"without {physical_area:.1f} um2 of fill, tap and decap), floorplan target {target:g} %")

    if share > args.limit:
        fail(f"SLVT share {share:.2f} % is above the limit of {args.limit:g} %")
    print("vt share: PASS")


if __name__ == "__main__":
    main()
