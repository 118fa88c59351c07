"""Two small layouts that differ by one M4 wire, for the failing case of
mask_diff.py. usage: mask_pair.py START.gds FINAL.gds"""

import sys

import klayout.db as kdb

for path, wires in zip(sys.argv[1:3], ([(20, 0)], [(20, 0), (40, 0)])):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eutin_es")
    for number, datatype in wires:
        top.shapes(layout.layer(number, datatype)).insert(kdb.Box(0, 0, 2000, 24))
    layout.write(path)
