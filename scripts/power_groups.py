"""Flop, gate and clock-buffer power by group from the sign-off command's
per-instance power, for one or more runs side by side.

usage: power_groups.py NAME=instances.tsv [NAME=instances.tsv ...]
"""

import re
import sys

GROUPS = [
    ("write-queue entries", r"^g_pair\[\d\]\.u_wq\.(beats|rows|g_entry\[\d+\]\.(beat|row))\b", 4224),
    ("tributary table entries", r"^u_trib\.(entries|g_entry\[\d+\]\.entry)\b", 3584),
    ("bank write data", r"^u_sched\.bank_wdata\b", 1024),
    ("alarm bits", r"^u_alarm\.(overflow|underflow_alarm|g_group\[\d+\]\.(overflow|underflow)_bits)\b", 512),
]
UNITS = ["g_pair", "u_trib", "u_sched", "u_alarm", "u_ingress", "u_egress"]


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: not a per-instance power table")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: can't read the line")
            try:
                watts = float(fields[total])
            except ValueError:
                sys.exit(f"{path}:{number}: can't read the power '{fields[total]}'")
            rows.append((fields[0].replace("\\", ""), fields[1], watts))
    if not rows:
        sys.exit(f"{path}: no instance")
    return rows


def summary(rows):
    figures = {}
    for name, cell, watts in rows:
        if re.match(r"^(SDF|DFF)", cell):
            kind = "flops"
            group = next((label for label, pattern, _ in GROUPS if re.match(pattern, name)), None)
            unit = name.split(".")[0].split("[")[0]
            if unit in UNITS:
                figures[f"flops {unit}"] = figures.get(f"flops {unit}", 0.0) + watts
            if group:
                figures[f"flops {group}"] = figures.get(f"flops {group}", 0.0) + watts
                figures[f"count {group}"] = figures.get(f"count {group}", 0) + 1
        elif cell.startswith("ICG") and not name.startswith("u_clk."):
            kind = "register clock gates"
        elif name.startswith("clkbuf") or name.startswith("clkload") or name.startswith("macro_clock"):
            kind = "clock tree buffers"
        else:
            kind = None
        if kind:
            figures[kind] = figures.get(kind, 0.0) + watts
    return figures


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    runs = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        if not path:
            sys.exit(f"'{argument}' is not NAME=FILE")
        figures = summary(read(path))
        empty = [label for label, _, _ in GROUPS if not figures.get(f"count {label}")]
        if empty:
            sys.exit(f"{path}: no flop matches the group '{empty[0]}'")
        for label, _, expected in GROUPS:
            if figures[f"count {label}"] != expected:
                sys.exit(f"{path}: the group '{label}' counts {figures[f'count {label}']} flops where the RTL has {expected}")
        runs.append((name, figures))
    keys = ["flops"] + [f"flops {unit}" for unit in UNITS] + [f"flops {label}" for label, _, _ in GROUPS] \
        + ["register clock gates", "clock tree buffers"]
    print("power in mW".ljust(40) + "".join(name.rjust(14) for name, _ in runs))
    for key in keys:
        print(key.ljust(40) + "".join(f"{figures.get(key, 0.0) * 1e3:14.2f}" for _, figures in runs))
    for label, _, _ in GROUPS:
        print(f"count {label}".ljust(40) + "".join(f"{figures.get('count ' + label, 0):14d}" for _, figures in runs))


main()
