"""Splice the routing of changed nets into a routed DEF.

usage: def_splice.py START.def PRUNED.def ROUTED.def CHANGED_NETS.txt > OUT.def

START is the layout before the fix and PRUNED the one after the netlist edits,
with the branches that lead nowhere cut. ROUTED is the session in which only
the changed nets marked 'route' were routed and every other net was held as
special wiring. Each changed net's entry (connections and wiring) replaces its
entry in START, or is added if it is new, from ROUTED for a net marked 'route'
and from PRUNED for one marked 'hold'. Every other line of START is kept as it
is.
"""

import re
import sys


class SpliceError(Exception):
    pass


def net_section(lines):
    """Index of the NETS line, of END NETS, and the entries between them."""
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif line.startswith("END NETS"):
            end = index
    if start is None or end is None or end < start:
        raise SpliceError("no NETS section")
    entries = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip():
            continue
        if not current and not line.lstrip().startswith("- "):
            raise SpliceError(f"unexpected line in NETS: {line.rstrip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = []
    if current:
        raise SpliceError("a net entry has no end")
    return start, end, entries


def entry_name(entry):
    return entry[0].split()[1]


def plain(name):
    return name.replace("\\", "")


def main():
    start_path, pruned_path, routed_path, changed_path = sys.argv[1:5]
    with open(start_path) as file:
        lines = file.readlines()
    sources = {}
    for role, path in (("hold", pruned_path), ("route", routed_path)):
        with open(path) as file:
            _, _, source_entries = net_section(file.readlines())
        sources[role] = {plain(entry_name(entry)): entry for entry in source_entries}
    with open(changed_path) as file:
        changed = [line.split() for line in file if line.strip()]
    if not changed:
        raise SpliceError("no changed nets")
    if any(len(words) != 2 or words[1] not in sources for words in changed):
        raise SpliceError("each changed net needs a role, hold or route")

    start, end, entries = net_section(lines)
    declared = int(lines[start].split()[1])
    if declared != len(entries):
        raise SpliceError(f"NETS declares {declared} nets and holds {len(entries)}")

    replacements = {}
    for name, role in changed:
        entry = sources[role].get(plain(name))
        if entry is None:
            raise SpliceError(f"changed net {name} is not in the {role} DEF")
        if not any("ROUTED" in line for line in entry):
            raise SpliceError(f"changed net {name} has no wiring in the {role} DEF")
        replacements[plain(name)] = entry

    spliced = []
    replaced = set()
    for entry in entries:
        name = plain(entry_name(entry))
        if name in replacements:
            spliced.append(replacements[name])
            replaced.add(name)
        else:
            spliced.append(entry)
    added = [name for name in replacements if name not in replaced]
    for name in added:
        spliced.append(replacements[name])

    sys.stdout.writelines(lines[:start])
    sys.stdout.write(f"NETS {len(spliced)} ;\n")
    for entry in spliced:
        sys.stdout.writelines(entry)
    sys.stdout.writelines(lines[end:])
    print(f"def_splice: {len(replaced)} nets replaced, {len(added)} added: "
          + " ".join(sorted(replacements)), file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError, ValueError) as error:
        sys.exit(f"def_splice: {error}")
