"""Deliberate test bug: ties the test enable of every register clock gate in a
netlist to 0, as if the gates' SE pins were cut from scan_en.

usage: cut_gate_test_enable.py NETLIST (rewritten in place)
"""

import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(ICG\w+\s+\\(?!u_clk\.)\S+\s*\([^;]*?\.SE\()([^)]*)(\))", re.S)
text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
if count == 0:
    sys.exit(f"no register clock gate in {path}")
open(path, "w").write(text)
print(f"{count} clock gate test enables tied to 0 in {path}")
