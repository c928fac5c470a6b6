# Short database with one pin moved
import os
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
name = sys.argv[3] if len(sys.argv) > 3 else "rpt_valid"
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
track = int(round(0.68 * dbu))

bterm = block.findBTerm(name)
if bterm is None:
    print(f"moved_pin: no pin {name} in {source}", flush=True)
    os._exit(1)
for bpin in bterm.getBPins():
    status = bpin.getPlacementStatus()
    boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    for box in list(bpin.getBoxes()):
        odb.dbBox.destroy(box)
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbBox.create(bpin, layer, x0, y0 + track, x1, y1 + track)
        print(f"moved_pin: {name} {layer.getName()} from y {y0 / dbu:.3f} to {(y0 + track) / dbu:.3f} um", flush=True)
    bpin.setPlacementStatus(status)
odb.write_db(db, target)
