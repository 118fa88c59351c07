"""Spare cells of a routed DEF: count, mix, ties and open outputs.

usage: spare_check.py DEF SETTINGS.tcl LEF... [--used USED.txt]

Spare instances are named spare_CLUSTER_INDEX_CELL, and the tie cell of a
cluster spare_CLUSTER_tie. Every cluster must hold the mix of the settings,
every spare input must be on its own cluster's tie net, no spare output may
be connected, and the spares must come to 0.8 to 1.5 % of the placed cells.
A spare that a metal fix used (first word of each line of USED) must instead
drive a net and have no input left on the tie net.
"""

import collections
import re
import sys

SHARE_PCT = (0.8, 1.5)


def settings(path):
    text = open(path).read()
    values = dict(re.findall(r"^set (\w+) (\S+)$", text, flags=re.M))
    mix = re.search(r"^set spare_mix \{(.*?)\}", text, flags=re.M | re.S).group(1).split()
    return values, {mix[index]: int(mix[index + 1]) for index in range(0, len(mix), 2)}


def outputs(paths):
    pins = collections.defaultdict(set)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                pins[master].add(pin)
    return pins


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, flags=re.S)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        else:
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, flags=re.S)
            if match:
                connections = match.group(2).split("+")[0]
                nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        statement = ""
    return components, nets


def main():
    arguments = sys.argv[1:]
    used = set()
    if "--used" in arguments:
        at = arguments.index("--used")
        used = {line.split()[0] for line in open(arguments[at + 1]) if line.strip()}
        if not used:
            sys.exit("FAIL the list of used spares is empty")
        del arguments[at:at + 2]
    sys.argv[1:] = arguments
    def_path, settings_path = sys.argv[1:3]
    values, mix = settings(settings_path)
    flavor = values["spare_flavor"]
    tie = f"{values['spare_tie']}_ASAP7_75t_{flavor}"
    clusters_wanted = int(values["spare_clusters"])
    output_pins = outputs(sys.argv[3:])
    components, nets = read_def(def_path)
    if not components or not nets:
        sys.exit(f"FAIL {def_path}: no components or no nets read")

    faults = []
    clusters = collections.defaultdict(collections.Counter)
    ties = {}
    spares = {}
    for name, (master, x, y) in components.items():
        match = re.fullmatch(r"spare_(\d+)_(tie|\d+_\w+)", name)
        if not match:
            continue
        cluster = int(match.group(1))
        if match.group(2) == "tie":
            if master != tie:
                faults.append(f"{name} is {master}, not {tie}")
            ties[cluster] = name
        else:
            clusters[cluster][master.replace(f"_ASAP7_75t_{flavor}", "")] += 1
            spares[name] = (cluster, master)

    if len(clusters) != clusters_wanted:
        faults.append(f"{len(clusters)} clusters, not {clusters_wanted}")
    for cluster, counts in sorted(clusters.items()):
        if dict(counts) != mix:
            faults.append(f"cluster {cluster} holds {dict(counts)}")
        if cluster not in ties:
            faults.append(f"cluster {cluster} has no tie cell")

    on_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            on_net[(instance, pin)] = net
    for name in sorted(used - set(spares)):
        faults.append(f"used spare {name} is not a spare of the layout")
    for name, (cluster, master) in sorted(spares.items()):
        if name in used:
            pins = [(pin, net) for (instance, pin), net in on_net.items() if instance == name]
            if not any(pin in output_pins[master] for pin, _ in pins):
                faults.append(f"used spare {name} drives no net")
            for pin, net in pins:
                if net == f"spare_{cluster:02d}_low":
                    faults.append(f"used spare {name}/{pin} is still on its tie net")
            continue
        for (instance, pin), net in on_net.items():
            if instance != name:
                continue
            if pin in output_pins[master]:
                faults.append(f"{name}/{pin} drives net {net}")
            elif net != f"spare_{cluster:02d}_low":
                faults.append(f"{name}/{pin} is on {net}, not on its cluster's tie net")
    for cluster, name in sorted(ties.items()):
        if on_net.get((name, "L")) != f"spare_{cluster:02d}_low":
            faults.append(f"{name}/L does not drive spare_{cluster:02d}_low")
        loads = [pin for pin in nets.get(f"spare_{cluster:02d}_low", []) if pin[0] != name]
        if not loads or any(not instance.startswith(f"spare_{cluster:02d}_") for instance, _ in loads):
            faults.append(f"spare_{cluster:02d}_low reaches {len(loads)} pins, some outside its cluster")

    placed = sum(1 for master, _, _ in components.values()
                 if not master.startswith(("FILLER", "DECAP", "TAPCELL")) and not master.startswith("fake"))
    share = 100.0 * (len(spares) + len(ties)) / placed
    print(f"spare cells {len(spares)} and {len(ties)} tie cells in {len(clusters)} clusters, "
          f"{share:.2f} % of {placed} placed cells, {len(used)} used")
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        faults.append(f"spares are {share:.2f} % of the placed cells")
    for fault in faults[:20]:
        print(fault)
    if faults:
        sys.exit(f"FAIL spare cells: {len(faults)} faults")
    print("PASS spare cells")


if __name__ == "__main__":
    main()
