#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from cell_shim import CELL, fail, read_kit


def main():
    parser = argparse.ArgumentParser(description="kit cell models with their specify blocks, one module for each flavoured name")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        wanted = sorted(set(CELL.findall(handle.read())))
    if not wanted:
        fail("the netlist instantiates no kit cell")

    # The kit ships RVT models only. Each flavour gets a copy under its own name,
    # because the SDF names the cell type of every instance and its paths must
    # land on a specify block of that module.
    modules, primitives = read_kit(args.kit)
    missing = sorted({f"{base}_ASAP7_75t_R" for base, flavour in wanted} - set(modules))
    if missing:
        fail(f"the kit has no model of {', '.join(missing)}")
    parts = ["`timescale 1ns/1ps"]
    used_primitives = set()
    for base, flavour in wanted:
        kit_module = modules[f"{base}_ASAP7_75t_R"]
        text = kit_module.group(0)
        parts.append(re.sub(rf"^module\s+{base}_ASAP7_75t_R\b", f"module {base}_ASAP7_75t_{flavour}", text, count=1))
        used_primitives.update(name for name in primitives if re.search(rf"\b{name}\b", kit_module.group(3)))
    for name in sorted(used_primitives):
        parts.append(primitives[name])

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    print(f"timed cells: {len(wanted)} flavoured cell types with specify blocks, {args.out}")


if __name__ == "__main__":
    main()
