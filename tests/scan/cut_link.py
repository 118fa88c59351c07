#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, fail, trace_forward


def read_cuts(path):
    if not os.path.isfile(path):
        fail(f"missing cut list {path}")
    cuts = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"chain (\d+) flop (\d+)", line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line}")
            cuts.append((int(match.group(1)), int(match.group(2))))
    if not cuts:
        fail(f"{path} names no cut")
    return cuts


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with scan links cut")
    parser.add_argument("netlist")
    parser.add_argument("cuts")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    with open(args.netlist) as handle:
        text = handle.read()
    for chain, position in read_cuts(args.cuts):
        flops, parity, end = trace_forward(netlist, chain)
        if not 1 <= position <= len(flops):
            fail(f"chain {chain} has {len(flops)} flops, no flop {position}")
        name = flops[position - 1]
        written = re.escape(f"\\{name} " if re.search(r"[^\w$]", name) else name)
        instance = re.search(rf"(?<![\w\\]){written}\s*\(", text)
        if not instance:
            fail(f"instance {name} not found in the text")
        end_of_statement = text.index(";", instance.end())
        statement = text[instance.end():end_of_statement]
        cut, count = re.subn(r"\.SI\((?:\\\S+\s|[^()\\])*\)", ".SI()", statement)
        if count != 1:
            fail(f"{name} has {count} SI pins")
        text = text[:instance.end()] + cut + text[end_of_statement:]
        print(f"cut chain {chain} at flop {position}, the scan input of {name}")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
