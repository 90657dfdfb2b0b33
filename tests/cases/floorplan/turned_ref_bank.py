import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# u_ref_bank0 turned from MY to R0 in place, so its pins face the west edge
for inst in block.getInsts():
    if inst.getName().endswith("u_ref_bank0/u_macro"):
        origin = inst.getBBox()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(origin.xMin(), origin.yMin())
        inst.setPlacementStatus("FIRM")
odb.write_db(db, target)
