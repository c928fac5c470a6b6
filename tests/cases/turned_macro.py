# Floorplan with the timers SRAM turned the wrong way
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Turn the timers SRAM from MX to R0 in place, which puts its port 0 pins on the band side
inst = next(inst for inst in block.getInsts() if inst.getName().startswith("u_timers.") and inst.getMaster().isBlock())
x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
inst.setPlacementStatus("PLACED")
inst.setOrient("R0")
inst.setLocation(x, y)
inst.setPlacementStatus("FIRM")
print(f"turned_macro: {inst.getName()} is now {inst.getOrient()}")
odb.write_db(db, target)
