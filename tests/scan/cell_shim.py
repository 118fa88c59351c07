#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def fail(message):
    sys.exit(f"FAIL {message}")


def read_kit(folder):
    # The behavioural files come first. dff.v redefines some flops for two-state
    # tools and is skipped, empty.v gives only the physical cells.
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        fail(f"no cell models in {folder}")
    files.append(os.path.join(folder, "empty.v"))
    modules = {}
    primitives = {}
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing cell model file {path}")
        with open(path) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match)
    return modules, primitives


def function_only(kit_module):
    # The timing half of each model (path conditions, timing check wires and the
    # specify block) is left out and the delayed copies of the pins are tied to
    # the pins, because the simulator spends most of its time on the path
    # conditions even with specify paths turned off. Zero delay is the result either way.
    text = kit_module.group(0)
    if "// Timing" not in text:
        return text
    function, timing = text.split("// Timing", 1)
    timing_wires = set()
    for names in re.findall(r"^\s*wire\s+([^;]+);", timing, re.M):
        timing_wires.update(name.strip() for name in names.split(","))
    used = timing_wires & set(re.findall(r"\w+", function))
    if used:
        fail(f"{kit_module.group(1)}: the function uses timing wires {', '.join(sorted(used))}")
    ports = [port.strip() for port in (kit_module.group(2) or "").split(",") if port.strip()]
    delayed = [port for port in ports if re.search(rf"\bdelayed_{port}\b", function)]
    ties = "".join(f"\tassign delayed_{port} = {port};\n" for port in delayed)
    return function.rstrip() + "\n\n" + ties + "endmodule"


def wrapper(base, flavour, kit_module):
    ports = [port.strip() for port in (kit_module.group(2) or "").split(",") if port.strip()]
    directions = {}
    for direction, names in DECLARATION.findall(kit_module.group(3)):
        for name in names.split(","):
            directions[name.strip()] = direction
    lines = [f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});"]
    for port in ports:
        if port not in directions:
            fail(f"{kit_module.group(1)}: no direction for port {port}")
        lines.append(f"  {directions[port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines.append(f"  {base}_ASAP7_75t_R model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="cell models for the L and SL flavours of ASAP7")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+", help="netlists or RTL that instantiate kit cells")
    args = parser.parse_args()

    wanted = set()
    for path in args.sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
        with open(path) as handle:
            wanted.update(CELL.findall(handle.read()))
    if not wanted:
        fail("the sources instantiate no kit cell")

    modules, primitives = read_kit(args.kit)
    bases = sorted({base for base, flavour in wanted})
    missing = [f"{base}_ASAP7_75t_R" for base in bases if f"{base}_ASAP7_75t_R" not in modules]
    if missing:
        fail(f"the kit has no model of {', '.join(missing)}")

    # every flavour runs the RVT model, because only the timing differs
    parts = ["`timescale 1ns/1ps"]
    used_primitives = set()
    for base in bases:
        kit_module = modules[f"{base}_ASAP7_75t_R"]
        parts.append(function_only(kit_module))
        used_primitives.update(name for name in primitives if re.search(rf"\b{name}\b", kit_module.group(3)))
    for name in sorted(used_primitives):
        parts.append(primitives[name])
    for base, flavour in sorted(wanted):
        if flavour != "R":
            parts.append(wrapper(base, flavour, modules[f"{base}_ASAP7_75t_R"]))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")
    print(f"cell shim: {len(bases)} cell types, {len(wanted)} flavoured names, {args.out}")


if __name__ == "__main__":
    main()
