"""The ECO netlist against the release's: differences only where intended.

usage: eco_compare.py CHANGED_REGISTERS DIFFERENCES

CHANGED_REGISTERS lists the registers that the new RTL changes, one
'INSTANCE PIN' a line. DIFFERENCES is the list of the equivalence step between
the two routed netlists. Every changed register must differ, no other point
may, and a register without a partner must be a spare flop of the ECO.
"""

import fnmatch
import sys

SPARE_FLOPS = "spare_*_dffhqnx1"

with open(sys.argv[1]) as file:
    changed = {tuple(line.split()) for line in file if line.strip() and not line.startswith("#")}
if not changed:
    sys.exit(f"FAIL {sys.argv[1]} lists no register")

differs = set()
faults = []
spares = 0
with open(sys.argv[2]) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "differs" and len(words) == 3:
            differs.add((words[1], words[2]))
        elif words[0] == "unmatched" and len(words) == 4:
            if words[1] == "candidate" and fnmatch.fnmatch(words[2], SPARE_FLOPS) and words[3] == "dead":
                spares += 1
            else:
                faults.append(f"register without a partner: {' '.join(words[1:])}")
        else:
            sys.exit(f"FAIL {sys.argv[2]}: unread line: {line.rstrip()}")

for register, pin in sorted(differs - changed):
    faults.append(f"differs but is not changed: {register} {pin}")
for register, pin in sorted(changed - differs):
    faults.append(f"changed but does not differ: {register} {pin}")
for fault in faults:
    print(fault)
if faults:
    sys.exit(f"FAIL the ECO netlist differs from the release's elsewhere than intended ({len(faults)} faults)")
print(f"PASS the ECO netlist differs from the release's at exactly {len(changed)} changed registers; "
      f"{spares} spare flops have no partner")
