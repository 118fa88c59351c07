"""Design description of a patched copy of the sources.

usage: eco_design.py DESIGN.json COPY eco|release

With eco, the RTL and the bench come from the copy. With release, only the
bench does, so the patched bench runs against the released RTL.
"""

import json
import sys

source, copy, variant = sys.argv[1:4]
if variant not in ("eco", "release"):
    sys.exit(f"unknown variant {variant}")
prefixes = ("rtl/", "tb/") if variant == "eco" else ("tb/",)


def moved(path):
    return f"{copy}/{path}" if path.startswith(prefixes) else path


with open(source) as file:
    design = json.load(file)
rtl = set(design["files"])
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [path if path in rtl and variant == "release" else moved(path)
                            for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
