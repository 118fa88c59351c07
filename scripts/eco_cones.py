"""Fan-in cones of changed registers, taken from a synthesized flat netlist.

Writes a Tcl file for the layout's ECO stage. A cone runs back from a register's
data pin through combinational cells and stops at register, macro and port
outputs, which the routed database already has under the same names.

usage: eco_cones.py NETLIST REGISTERS OUT.tcl LEF...
"""

import re
import sys


def read_lef(paths):
    """Pin directions of every cell, and the cells that hold state."""
    directions = {}
    stateful = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    stateful.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                    if pin == "CLK":
                        stateful.add(master)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions, stateful


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Ports and instances of the first module of a flat netlist."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        raise SystemExit(f"{path}: assign statements are not read")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            net = unescape(net)
            if net:
                pins[pin] = net
        instances[unescape(name)] = (master, pins)
    return ports, instances


def main():
    netlist_path, registers_path, out_path = sys.argv[1:4]
    directions, stateful = read_lef(sys.argv[4:])
    ports, instances = read_netlist(netlist_path)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit(f"{netlist_path}: no LEF for {master} ({name})")
        for pin, net in pins.items():
            if pin not in directions[master]:
                raise SystemExit(f"{netlist_path}: {master} has no pin {pin} ({name})")
            if directions[master][pin] == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"{netlist_path}: net {net} has two drivers")
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)

    with open(registers_path) as listing:
        targets = [line.split() for line in listing if line.strip() and not line.startswith("#")]
    if not targets:
        raise SystemExit(f"{registers_path}: no register")

    # buffers only repeat a signal, so a cone reads through them
    def resolve(net):
        while net in drivers and drivers[net][0] is not None:
            driver, _ = drivers[net]
            master, pins = instances[driver]
            if not master.startswith("BUF") or "A" not in pins:
                break
            net = pins["A"]
        return net

    cells = []
    inputs = {}
    seen = set()
    outputs = []
    for register, pin in targets:
        if register not in instances:
            raise SystemExit(f"{netlist_path}: no register {register}")
        master, pins = instances[register]
        if master not in stateful or pin not in pins:
            raise SystemExit(f"{register}: not a register with pin {pin}")
        outputs.append((register, pin, resolve(pins[pin])))
        stack = [resolve(pins[pin])]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                raise SystemExit(f"{register}: constant {net} in the cone")
            if net not in drivers:
                raise SystemExit(f"{netlist_path}: net {net} has no driver")
            driver, driver_pin = drivers[net]
            if driver is None:
                inputs[net] = ("port", driver_pin, "")
                continue
            driver_master, driver_pins = instances[driver]
            if driver_master in stateful:
                inputs[net] = ("instance", driver, driver_pin)
                continue
            driver_pins = {
                cell_pin: resolve(cell_net) if directions[driver_master][cell_pin] == "INPUT" else cell_net
                for cell_pin, cell_net in driver_pins.items()}
            cells.append((driver, driver_master, driver_pins))
            for cell_pin, cell_net in driver_pins.items():
                if directions[driver_master][cell_pin] == "INPUT":
                    stack.append(cell_net)

    # nets inside a cone get new names; boundary nets are found in the database
    inner = {}
    for _, _, pins in cells:
        for pin, net in pins.items():
            if net not in inputs and net not in inner:
                inner[net] = f"eco_net_{len(inner)}"

    def brace(text):
        return "{" + text + "}"

    with open(out_path, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {netlist_path} and {registers_path}\n")
        out.write("set eco_inputs {\n")
        for net, (kind, owner, pin) in sorted(inputs.items()):
            out.write(f"  {{{brace(net)} {kind} {brace(owner)} {pin}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for index, (name, master, pins) in enumerate(sorted(cells)):
            connections = " ".join(
                f"{pin} {brace(inner[net] if net in inner else net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{eco_cell_{index} {master} {brace(name)} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_outputs {\n")
        for register, pin, net in outputs:
            out.write(f"  {{{brace(register)} {pin} {brace(inner.get(net, net))}}}\n")
        out.write("}\n")
    print(f"{len(targets)} registers, {len(cells)} cells, {len(inputs)} boundary nets")


if __name__ == "__main__":
    main()
