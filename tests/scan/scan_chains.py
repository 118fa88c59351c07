#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", re.S)
ASSIGN = re.compile(rf"assign\s+(.+?)\s*=\s*(.+)", re.S)
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def fail(message):
    sys.exit(f"FAIL {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.port_loads = defaultdict(list)
        self.aliases = []
        modules = 0
        for statement in self.statements(text):
            word = statement.split(None, 1)[0]
            if word == "module":
                modules += 1
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif word == "assign":
                match = ASSIGN.fullmatch(statement)
                if not match:
                    fail(f"unparsed statement: {statement[:120]}")
                self.aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            else:
                self.instance(statement)
        if modules != 1:
            fail(f"{path} holds {modules} modules, wants one flat module")
        self.connect()

    @staticmethod
    def statements(text):
        # escaped names run to the next white space and may hold a semicolon
        statement = []
        position = 0
        for match in re.finditer(r"\\\S+\s|;|endmodule", text):
            if match.group(0) == ";" or match.group(0) == "endmodule":
                statement.append(text[position:match.start()])
                body = "".join(statement).strip()
                if match.group(0) == "endmodule":
                    if body:
                        fail(f"unparsed statement: {body[:120]}")
                    yield "endmodule"
                elif body:
                    yield body
                statement = []
                position = match.end()
        if text[position:].strip():
            fail(f"text after the last statement: {text[position:position + 120]}")

    def declare(self, statement):
        match = DECLARATION.fullmatch(statement)
        if not match:
            fail(f"unparsed declaration: {statement[:120]}")
        direction, high, low, names = match.groups()
        if direction == "wire":
            return
        for name in names.split(","):
            name = net_name(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def instance(self, statement):
        match = INSTANCE.fullmatch(statement)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in PIN.findall(body):
            pins[pin] = net_name(net) if net and not net.startswith("{") else None
        if body.strip() and not pins:
            fail(f"unparsed pins of {name}: {body[:120]}")
        self.cells[name] = cell
        self.pins[name] = pins

    def connect(self):
        # assigns join nets, so every name is mapped onto one representative
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in self.aliases:
            parent[find(target)] = find(source)
        self.find = find
        for name, pins in self.pins.items():
            scan = "SI" in pins
            buffer = bool(BUFFER.match(self.cells[name]))
            for pin, net in pins.items():
                if net is None:
                    continue
                net = find(net)
                if (scan and pin in ("QN", "Q")) or (buffer and pin == "Y"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.port_loads[find(port)].append(port)

    def is_scan(self, name):
        return "SI" in self.pins[name]

    def is_buffer(self, name):
        return bool(BUFFER.match(self.cells[name]))

    def inverts(self, name):
        return self.cells[name].startswith(("INV", "CKINV"))

    def sinks(self, net, inversion, depth=0):
        # loads of a net seen through buffers and inverters
        found = []
        if depth > 64:
            fail(f"buffer path from {net} runs in a loop")
        for name, pin in self.loads.get(net, []):
            if pin == "SI" and self.is_scan(name):
                found.append(("flop", name, inversion))
            elif pin == "A" and self.is_buffer(name) and self.pins[name].get("Y"):
                output = self.find(self.pins[name]["Y"])
                found.extend(self.sinks(output, inversion + self.inverts(name), depth + 1))
        for port in self.port_loads.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inversion))
        return found

    def output_of(self, name):
        for pin, invert in (("QN", 1), ("Q", 0)):
            net = self.pins[name].get(pin)
            if net:
                return self.find(net), invert
        return None, 0


def trace_forward(netlist, chain):
    net = netlist.find(f"scan_in[{chain}]")
    flops = []
    parity = 0
    while True:
        found = netlist.sinks(net, 0)
        next_flops = [item for item in found if item[0] == "flop"]
        ports = [item for item in found if item[0] == "port"]
        if len(next_flops) == 1 and not ports:
            kind, name, inversion = next_flops[0]
            if name in flops:
                return flops, parity, f"loop at {name}"
            output, invert = netlist.output_of(name)
            flops.append(name)
            parity += inversion + invert
            if output is None:
                return flops, parity, f"cut after {name}, no output"
            net = output
        elif not next_flops and len(ports) == 1:
            parity += ports[0][2]
            return flops, parity, ports[0][1]
        elif not found:
            return flops, parity, f"cut after {flops[-1] if flops else f'scan_in[{chain}]'}"
        else:
            names = ", ".join(item[1] for item in found[:4])
            return flops, parity, f"fork into {names}"


def trace_backward(netlist, chain, stop):
    # from scan_out back to a cut, so that a broken chain still gets its intended length
    net = netlist.find(f"scan_out[{chain}]")
    flops = []
    parity = 0
    while net and net in netlist.drivers:
        name, pin = netlist.drivers[net]
        if netlist.is_buffer(name):
            parity += netlist.inverts(name)
            net = netlist.pins[name].get("A")
            net = netlist.find(net) if net else None
            continue
        if name in stop or name in flops:
            break
        flops.append(name)
        parity += 1 if pin == "QN" else 0
        net = netlist.pins[name].get("SI")
        net = netlist.find(net) if net else None
    return flops, parity


def main():
    parser = argparse.ArgumentParser(description="scan chains of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True, help="number of chains required")
    parser.add_argument("--plusargs", required=True, help="chain lengths and parities for the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    inputs = sorted(port for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    outputs = sorted(port for port in netlist.ports if re.fullmatch(r"scan_out\[\d+\]", port))
    scan_flops = {name for name in netlist.cells if netlist.is_scan(name)}
    faults = []
    if len(inputs) != args.chains or len(outputs) != args.chains:
        faults.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, want {args.chains} each")

    on_chains = set()
    lengths = []
    plusargs = []
    for chain in range(min(len(inputs), len(outputs))):
        flops, parity, end = trace_forward(netlist, chain)
        length = len(flops)
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: {end}, {length} flops from scan_in[{chain}]")
            tail, tail_parity = trace_backward(netlist, chain, set(flops))
            length += len(tail)
            parity += tail_parity
            flops += tail
            print(f"chain {chain}: {len(tail)} more flops traced back from scan_out[{chain}]")
        for name in flops:
            if name in on_chains:
                faults.append(f"chain {chain}: {name} is on two chains")
        on_chains.update(flops)
        lengths.append(length)
        invert = parity % 2
        print(f"chain {chain}: {length} flops, {'inverting' if invert else 'not inverting'}, ends on {end}")
        plusargs += [f"+scan_length{chain}={length}", f"+scan_invert{chain}={invert}"]

    missing = scan_flops - on_chains
    if missing:
        faults.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops, want them balanced within one")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chains)}")

    with open(args.plusargs, "w") as handle:
        handle.write(f"+scan_chains={len(lengths)}\n" + "\n".join(plusargs) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("scan chains: PASS")


if __name__ == "__main__":
    main()
