#!/usr/bin/env python3
"""Stand-in instance power for comparing grids when no sign-off power report
of the layout exists: 90 mW of standard cells shared in proportion to cell
area, and 4.5 mW for each SRAM (flow/grid_trial.tcl adds the specification's
3.5 mW on top, 8 mW in all). Written in the form that grid_trial.tcl reads
from sign-off's power check: a header, then instance and watts.

    openroad -python -exit scripts/stand_in_power.py DATABASE.odb OUT.tsv

Drops from this power compare grids with one another; they are not the
layout's own drop, which sign-off's power check gives.
"""

import sys

import odb

CELLS_W = 0.090
SRAM_W = 0.0045

if len(sys.argv) != 3:
    sys.exit(__doc__)
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
insts = list(block.getInsts())
if not insts:
    sys.exit(f"stand_in_power: no instances in {sys.argv[1]}")


def is_sram(inst):
    return inst.getMaster().getName().startswith("fake")


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


cell_area = sum(area(i) for i in insts if not is_sram(i))
with open(sys.argv[2], "w") as out:
    out.write("instance\tpower\n")
    for inst in insts:
        watts = SRAM_W if is_sram(inst) else CELLS_W * area(inst) / cell_area
        out.write(f"{inst.getName().replace(chr(92), '')}\t{watts:.6e}\n")
print(f"{len(insts)} instances, {sum(is_sram(i) for i in insts)} SRAMs")
