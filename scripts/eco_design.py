"""Design description of a patched copy of the sources.

usage: eco_design.py DESIGN.json COPY eco|release [RELEASED]

With eco, the RTL and the bench come from the copy. With release, only the
bench does, so the patched bench runs against the released RTL, which is the
project's own or that of the copy RELEASED.
"""

import json
import sys

source, copy, variant = sys.argv[1:4]
released = sys.argv[4] if len(sys.argv) > 4 else None
if variant not in ("eco", "release"):
    sys.exit(f"unknown variant {variant}")
prefixes = ("rtl/", "tb/") if variant == "eco" else ("tb/",)


def moved(path):
    if path.startswith(prefixes):
        return f"{copy}/{path}"
    if released and path.startswith("rtl/"):
        return f"{released}/{path}"
    return path


with open(source) as file:
    design = json.load(file)
rtl = set(design["files"])
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) if path not in rtl or variant == "eco" or released else path
                            for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
