#!/usr/bin/env python3
"""Print the [power] sources of signoff/sebastopol_mshr.toml for a floorplan:
the bumps sit on a checkerboard of BUMP_PITCH from the die origin (VDD where
the row and column numbers add up even), and each feeds the M9 straps of its
own net whose centre lines pass under its 16 um pad, at four points along each.

    openroad -python -exit scripts/bump_sources.py FLOORPLAN.odb 50
"""

import sys

import odb

PAD_HALF = 8.0
POINTS = (-6.0, -2.0, 2.0, 6.0)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
pitch = float(sys.argv[2])
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()

straps = {"VDD": [], "VSS": []}
for name in straps:
    for swire in block.findNet(name).getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                straps[name].append((wire.xMin() / scale, wire.yMin() / scale, wire.xMax() / scale, wire.yMax() / scale))

sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
for i in range(int(die.xMax() / scale // pitch) + 1):
    for j in range(int(die.yMax() / scale // pitch) + 1):
        x, y = i * pitch, j * pitch
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        points = []
        for left, bottom, right, top in straps[net]:
            centre = round((left + right) / 2, 3)
            if abs(centre - x) < PAD_HALF:
                points += [["M9", centre, y + step] for step in POINTS if bottom < y + step < top]
        if points:
            bumps[net] += 1
            sources[net] += points

print(f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps over the straps, written by scripts/bump_sources.py")
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for layer, x, y in sources[net]:
        print(f'  ["{layer}", {x:g}, {y:g}],')
    print("]")
