#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
NAME = r"(\S+)"

LAYOUT_LINES = {
    "die": rf"die {NUMBER} {NUMBER} {NUMBER} {NUMBER}",
    "core": rf"core {NUMBER} {NUMBER} {NUMBER} {NUMBER}",
    "macro": rf"macro {NAME} {NAME} (R0|R90|R180|R270|MX|MY|MXR90|MYR90) {NUMBER} {NUMBER} {NUMBER} {NUMBER}"
             rf" +pins (east|west) clock (north|south|none) off_track (\d+) status (\w+)",
    "macro_rows": rf"macro_rows {NAME} {NUMBER} {NUMBER}",
    "macro_supply": rf"macro_supply {NAME} (VDD|VSS) (\d+)",
    "supply": rf"supply (VDD|VSS) (M\d) (\w+) (\d+)",
    "supply_faults": r"supply_faults (\d+)",
    "blockage": rf"blockage {NUMBER} {NUMBER} {NUMBER} {NUMBER} density {NUMBER}",
    "pin": rf"pin {NAME} (west|east|south|north|supply|none) (M\d|none) {NUMBER} {NUMBER}",
    "cells": r"cells placed (\d+) unplaced (\d+)",
    "scan_flops": r"scan_flops (\d+)",
    "chain": rf"chain (\d+) length (\d+) end {NAME} domain_changes (\d+) excluded (\d+)",
}

OUTLINE_LINES = {
    "netlist_cell_area": rf"netlist_cell_area {NUMBER}",
    "netlist_macro_area": rf"netlist_macro_area {NUMBER}",
    "channel_width": rf"channel_width {NUMBER}",
}

SETTINGS = ("common", "floorplan", "pdn", "scan", "place")

# the cell LEFs that flow/common.tcl reads, one for each flavor in vt_flavors;
# they define the placement site
CELL_LEF = "lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"

TOLERANCE = 0.002


class Report:
    def __init__(self, path, grammar):
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL missing report {path}")
        self.lines = {key: [] for key in grammar}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line:
                    continue
                key = line.split()[0]
                match = re.fullmatch(grammar.get(key, "(?!)"), line)
                if not match:
                    raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line}")
                self.lines[key].append(match.groups())

    def one(self, key):
        if len(self.lines[key]) != 1:
            raise SystemExit(f"FAIL report has {len(self.lines[key])} '{key}' lines, wants one")
        return self.lines[key][0]


def read_settings(folder):
    settings = {}
    for stage in SETTINGS:
        path = os.path.join(folder, f"{stage}.tcl")
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL missing settings {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = re.fullmatch(r"set (\w+) (\S.*)", line)
                if not match:
                    raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line}")
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_site(kit, name, flavors):
    """The size of the placement site from the kit's cell LEFs that the flow
    reads. Each must define it, and all alike."""
    if not kit or not os.path.isdir(kit):
        raise SystemExit(f"FAIL no kit folder ({kit!r}) to read the site {name} from; set PLATFORM_DIR or --kit")
    sizes = {}
    for vt in flavors:
        path = os.path.join(kit, CELL_LEF.format(vt=vt))
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL missing cell LEF {path}")
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf"^SITE {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
        size = match and re.search(rf"^\s*SIZE {NUMBER} BY {NUMBER} ;", match.group(1), re.M)
        if not size:
            raise SystemExit(f"FAIL {path} defines no site {name} with its size")
        sizes[path] = (float(size.group(1)), float(size.group(2)))
    if len(set(sizes.values())) != 1:
        raise SystemExit(f"FAIL the cell LEFs give the site {name} different sizes: {sizes}")
    return next(iter(sizes.values()))


def layer_number(name):
    return int(name.lstrip("M"))


class Check:
    def __init__(self):
        self.failures = 0

    def __call__(self, ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Holds the placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("--outline", default="build/floorplan/eutin_es.outline.rpt")
    parser.add_argument("--layout", default="build/place/eutin_es.layout.rpt")
    parser.add_argument("--kit", default=os.environ.get("PLATFORM_DIR"),
                        help="the platform folder, for the site size (default $PLATFORM_DIR)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    outline = Report(args.outline, OUTLINE_LINES)
    layout = Report(args.layout, LAYOUT_LINES)
    check = Check()

    # outline
    die = [float(v) for v in layout.one("die")]
    core = [float(v) for v in layout.one("core")]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["aspect_ratio"])
    check(abs(die_w / die_h - aspect) < 0.005 * aspect,
          f"die {die_w:.3f} x {die_h:.3f} um is {die_w / die_h:.4f}:1, target {aspect}:1")
    check(abs(core_w / core_h - aspect) < 0.005 * aspect,
          f"core {core_w:.3f} x {core_h:.3f} um is {core_w / core_h:.4f}:1, target {aspect}:1")

    # The core is the outline fixed at the RTL freeze of release 1.0, a grid of
    # core_rows rows of core_sites sites, and the die adds the margins.
    for name in ("core_rows", "core_sites", "margin_x", "margin_y", "frozen_cell_area", "site", "vt_flavors"):
        if name not in settings:
            raise SystemExit(f"FAIL the settings in {args.settings} set no {name}")
    site_w, site_h = read_site(args.kit, settings["site"], settings["vt_flavors"])
    rows, sites = int(settings["core_rows"]), int(settings["core_sites"])
    margin_x, margin_y = float(settings["margin_x"]), float(settings["margin_y"])
    check(abs(core_h - rows * site_h) <= TOLERANCE and abs(core_w - sites * site_w) <= TOLERANCE,
          f"core {core_w:.3f} x {core_h:.3f} um is {core_h / site_h:.2f} rows of {core_w / site_w:.2f} sites"
          f" ({site_w} x {site_h} um), frozen grid {rows} rows of {sites} sites"
          f" ({sites * site_w:.3f} x {rows * site_h:.3f} um)")
    check(abs(core[0] - die[0] - margin_x) <= TOLERANCE and abs(die[2] - core[2] - margin_x) <= TOLERANCE
          and abs(core[1] - die[1] - margin_y) <= TOLERANCE and abs(die[3] - core[3] - margin_y) <= TOLERANCE,
          f"die {die_w:.3f} x {die_h:.3f} um keeps {core[0] - die[0]:.3f} and {die[2] - core[2]:.3f} um"
          f" west and east of the core, {core[1] - die[1]:.3f} and {die[3] - core[3]:.3f} um south and north,"
          f" want {margin_x} and {margin_y}")

    # Utilization is judged as at the freeze: the freeze netlist's recorded
    # cell area with the macros over this core. A later netlist's own figure
    # is shown beside it, not judged.
    frozen = float(settings["frozen_cell_area"])
    cells = float(outline.one("netlist_cell_area")[0])
    macros = float(outline.one("netlist_macro_area")[0])
    utilization = 100.0 * (frozen + macros) / (core_w * core_h)
    target = float(settings["core_utilization"])
    check(abs(utilization - target) <= float(settings["utilization_tolerance"]),
          f"utilization of the release 1.0 freeze's netlist ({frozen:.1f} um2 of cells and {macros:.1f} um2"
          f" of macros) over this core {utilization:.2f} %, target {target} %")
    print(f"INFO utilization of this netlist ({cells:.1f} um2 of cells, {round(cells - frozen, 1) + 0.0:+.1f} um2 against the"
          f" freeze) at the floorplan {100.0 * (cells + macros) / (core_w * core_h):.2f} %, not judged")

    # macros
    placed = {}
    for name, master, orient, x0, y0, x1, y1, pins, clock, off_track, status in layout.lines["macro"]:
        placed[name] = (master, orient, float(x0), float(y0), float(x1), float(y1), pins, clock,
                        int(off_track), status)
    banks = {n: m for n, m in placed.items() if m[0] == settings["bank_master"]}
    regfiles = {n: m for n, m in placed.items() if m[0] == settings["regfile_master"]}
    check(len(banks) == 8 and len(regfiles) == 4,
          f"{len(banks)} data banks and {len(regfiles)} two-port macros, want 8 and 4")
    for name, (master, orient, x0, y0, x1, y1, *_rest) in placed.items():
        inside = (x0 >= core[0] - TOLERANCE and y0 >= core[1] - TOLERANCE
                  and x1 <= core[2] + TOLERANCE and y1 <= core[3] + TOLERANCE)
        check(inside, f"{name} lies inside the core")
        check(placed[name][8] == 0, f"{name} has {placed[name][8]} signal pins off the M4 tracks")
        check(placed[name][9] in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({placed[name][9]})")
    for (a, ma), (b, mb) in itertools.combinations(placed.items(), 2):
        overlap = ma[2] < mb[4] and mb[2] < ma[4] and ma[3] < mb[5] and mb[3] < ma[5]
        if overlap:
            check(False, f"{a} overlaps {b}")
    pairs = {}
    for name, (master, orient, x0, y0, x1, y1, pins, clock, *_rest) in banks.items():
        side = re.search(r"u_bank_([ab])", name)
        pair = re.search(r"(\d+)", name)
        if not side or not pair:
            check(False, f"{name} names no side and pair")
            continue
        side, pair = side.group(1), int(pair.group(1))
        pairs.setdefault(pair, {})[side] = (x0 + x1) / 2
        check(orient in ("R0", "R180", "MX", "MY") and y1 - y0 > x1 - x0, f"{name} stands upright")
        check(core[3] - y1 < 0.1, f"{name} stands on the north edge ({core[3] - y1:.3f} um below it)")
        facing = "east" if side == "a" else "west"
        check(pins == facing and clock == "south",
              f"{name} has its pins to the {pins} and its clock to the {clock}, want {facing} and south")
    order = [pairs[p].get("a", 0) for p in sorted(pairs)]
    check(sorted(pairs) == [0, 1, 2, 3] and order == sorted(order),
          "bank pairs 0 to 3 stand from west to east")
    for pair, sides in sorted(pairs.items()):
        check(sides.get("a", 0) < sides.get("b", 0), f"pair {pair} has bank A west of bank B")
    centre = (die[0] + die[2]) / 2
    for name, (master, orient, x0, y0, x1, y1, pins, clock, *_rest) in regfiles.items():
        facing = "east" if (x0 + x1) / 2 < centre else "west"
        check(pins == facing and clock == "north",
              f"{name} has its pins to the {pins} and its clock to the {clock}, want {facing} and north")

    # keep-outs
    rows = {name: (float(gx), float(gy)) for name, gx, gy in layout.lines["macro_rows"]}
    halo_x, halo_y = float(settings["pin_edge_halo"]), float(settings["macro_halo"])
    for name in placed:
        gap_x, gap_y = rows.get(name, (0.0, 0.0))
        check(gap_x >= halo_x - TOLERANCE and gap_y >= halo_y - TOLERANCE,
              f"{name} keeps rows {gap_x:.3f} um away at its sides and {gap_y:.3f} um at its ends,"
              f" want {halo_x} and {halo_y}")

    # supplies
    supply = {}
    for name, net, count in layout.lines["macro_supply"]:
        supply[(name, net)] = int(count)
    for name in placed:
        check(supply.get((name, "VDD"), 0) > 0 and supply.get((name, "VSS"), 0) > 0,
              f"{name} gets {supply.get((name, 'VDD'), 0)} VDD and {supply.get((name, 'VSS'), 0)}"
              " VSS via stacks on its M4 pins")
    straps = {layer for net, layer, kind, count in layout.lines["supply"] if kind == "STRIPE"}
    rails = {layer for net, layer, kind, count in layout.lines["supply"] if kind == "FOLLOWPIN"}
    power_layers = set(settings["power_layers"])
    check(power_layers == {"M8", "M9"} and straps == power_layers,
          f"power straps on {' '.join(sorted(straps))}, want M8 and M9")
    check(rails and rails <= {"M1", "M2"}, f"rails on {' '.join(sorted(rails))}")
    check(int(layout.one("supply_faults")[0]) == 0, "every supply pin is on its net")

    # routing layers
    low, high = settings["signal_layers"].split("-")
    clock_low, clock_high = settings["clock_layers"].split("-")
    check(layer_number(low) >= 1 and layer_number(high) == 7 and layer_number(clock_high) <= 7,
          f"signals on {low} to {high} and clocks on {clock_low} to {clock_high}, none above M7")
    pin_layers = {layer for name, side, layer, x, y in layout.lines["pin"] if side != "supply"}
    check(all(layer != "none" and layer_number(layer) <= 7 for layer in pin_layers),
          f"signal pins on {' '.join(sorted(pin_layers))}")

    # pins
    sides = {name: side for name, side, layer, x, y in layout.lines["pin"]}
    check(len(sides) > 0, f"{len(sides)} pins")
    for name, side in sorted(sides.items()):
        if side == "supply":
            continue
        if name.startswith("wr_"):
            want = "west"
        elif name.startswith(("rq_", "rd_")):
            want = "east"
        else:
            want = "south"
        if side != want:
            check(False, f"pin {name} on the {side} edge, want {want}")
    check(all(side in ("west", "supply") for name, side in sides.items() if name.startswith("wr_")),
          "wr_* on the west edge")
    check(all(side in ("east", "supply") for name, side in sides.items() if name.startswith(("rq_", "rd_"))),
          "rq_* and rd_* on the east edge")
    south = sorted((float(x), name) for name, side, layer, x, y in layout.lines["pin"] if side == "south")
    names = [name for x, name in south]
    adjacent = ("clk_sys" in names and "clk_otl" in names
                and abs(names.index("clk_sys") - names.index("clk_otl")) == 1)
    check(adjacent, "clk_sys and clk_otl on adjacent pins of the south edge")

    # placement
    placed_cells, unplaced = (int(v) for v in layout.one("cells"))
    check(unplaced == 0, f"{placed_cells} cells placed, {unplaced} not")

    # scan
    chains = layout.lines["chain"]
    lengths = [int(length) for index, length, end, changes, excluded in chains]
    wanted = int(settings["scan_chains"])
    check(len(chains) == wanted, f"{len(chains)} scan chains, want {wanted}")
    if lengths:
        check(max(lengths) - min(lengths) <= 1,
              f"scan chains of {min(lengths)} to {max(lengths)} flops, balanced within one")
    for index, length, end, changes, excluded in chains:
        check(end == f"scan_out[{index}]", f"chain {index} ends on {end}")
        check(int(excluded) == 0, f"chain {index} holds {excluded} clock mux or synchronizer flops")
        check(int(changes) <= 1, f"chain {index} changes clock domain {changes} times")
    scan_flops = int(layout.one("scan_flops")[0])
    check(sum(lengths) == scan_flops, f"{sum(lengths)} of {scan_flops} scan flops on the chains")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
