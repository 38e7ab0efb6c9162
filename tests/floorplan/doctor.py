"""Write a copy of a placed database with two floorplan faults: the first
parked-load SRAM turned to face west, and lsu_wb_data[0] moved to M4 on the
east edge. Run inside OpenROAD: openroad -python -exit doctor.py IN.odb OUT.odb"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

parked = sorted(i.getName() for i in block.getInsts() if i.getMaster().getName() == "fakeram7_128x64")
turned = block.findInst(parked[0])
turned.setPlacementStatus("PLACED")
turned.setOrient("R0")
turned.setPlacementStatus("FIRM")

bterm = block.findBTerm("lsu_wb_data[0]")
for pin in bterm.getBPins():
    odb.dbBPin.destroy(pin)
die = block.getDieArea()
pin = odb.dbBPin.create(bterm)
odb.dbBox.create(pin, db.getTech().findLayer("M4"), die.xMax() - 240, die.yMin() + 10012, die.xMax(), die.yMin() + 10036)
pin.setPlacementStatus("FIRM")

odb.write_db(db, sys.argv[2])
