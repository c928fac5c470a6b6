"""Clock cells and routed clock wire by layer"""
import sys
from collections import Counter

import odb

if len(sys.argv) != 2:
    sys.exit("usage: clock_wires.py DB")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

cells = Counter()
lengths = Counter()
nets = 0
routed = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    nets += 1
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            cells[iterm.getInst().getMaster().getName().replace("sky130_fd_sc_hd__", "")] += 1
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif kind == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            if point is not None and layer is not None:
                lengths[layer.getName()] += (abs(x - point[0]) + abs(y - point[1])) / dbu
            point = (x, y)
        elif kind == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
            if point is not None and layer is not None:
                lengths[layer.getName()] += (abs(x - point[0]) + abs(y - point[1])) / dbu
            point = (x, y)
        elif kind == odb.dbWireDecoder.TECH_VIA or kind == odb.dbWireDecoder.VIA:
            via = decoder.getTechVia() if kind == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if layer is not None and via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()

print(f"clock_wires: {nets} clock nets, {sum(cells.values())} driving cells")
for master, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"clock_wires:   {count:6d} {master}")
if routed == 0:
    print("clock_wires: wire not routed")
else:
    print(f"clock_wires: routed wire on {routed} clock nets, {sum(lengths.values()):.0f} um")
    for layer in sorted(lengths):
        print(f"clock_wires:   {layer} {lengths[layer]:.0f} um")
