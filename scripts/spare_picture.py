"""Picture of the spare clusters and patch cells of an ECO layout.

usage: spare_picture.py DEF OUT.ppm LEF...

Macros are grey, logic cells light grey, spare cells blue and patch cells red,
drawn from the DEF's placement at 4 pixels a micron.
"""

import re
import sys

SCALE = 4
COLOURS = {"macro": (150, 150, 150), "logic": (225, 225, 225), "spare": (30, 90, 220), "patch": (220, 30, 30)}
SIZES = {"fakeram_256x128": None, "fakeregfile_128x64": None}

def_path, out_path = sys.argv[1:3]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width = die[2] * SCALE // units + 1
height = die[3] * SCALE // units + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def box(x0, y0, x1, y1, colour):
    for y in range(max(0, y0), min(height, y1 + 1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1 + 1)):
            row[x] = colour


# sizes of the macros and cells from the LEF files
for lef in sys.argv[3:]:
    for name, w, h in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), flags=re.S | re.M):
        SIZES[name] = (float(w), float(h))

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M).group(1)
layers = {"macro": [], "logic": [], "spare": [], "patch": []}
for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    kind = "logic"
    if master.startswith("fake"):
        kind = "macro"
    elif name.startswith("spare_"):
        kind = "spare"
    elif name.startswith("eco_cell_"):
        kind = "patch"
    size = SIZES.get(master) or (0.5, 0.27)
    x0 = int(x) * SCALE // units
    y0 = int(y) * SCALE // units
    layers[kind].append((x0, y0, x0 + int(size[0] * SCALE), y0 + int(size[1] * SCALE)))

for kind in ("macro", "logic", "spare", "patch"):
    grow = 1 if kind in ("spare", "patch") else 0
    for x0, y0, x1, y1 in layers[kind]:
        box(x0 - grow, y0 - grow, x1 + grow, y1 + grow, COLOURS[kind])

with open(out_path, "wb") as out:
    out.write(f"P6 {width} {height} 255\n".encode())
    for row in pixels:
        out.write(bytes(value for pixel in row for value in pixel))
print(f"{len(layers['spare'])} spare and {len(layers['patch'])} patch cells drawn")
