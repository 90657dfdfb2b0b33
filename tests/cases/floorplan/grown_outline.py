import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Die 2.16 um wider than the fixed outline
step = block.micronsToDbu(2.16)
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + step, die.yMax()))
odb.write_db(db, target)
