# Floorplan and scan check
import os
import re
import sys

import odb

failures = []


def fail(text):
    failures.append(text)
    print(f"check_floorplan: FAIL {text}", flush=True)


def note(text):
    print(f"check_floorplan: {text}", flush=True)


# Read the flow settings
def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        found = re.match(r"^([A-Za-z_]\w*)\s*[:?]?=\s*(.*)$", line.strip())
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
settings = read_settings(os.path.join(root, "flow", "config.mk"))
revision = os.environ.get("REVISION", "base")
odb_path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "build", revision, "5_place.odb")
if not os.path.isfile(odb_path):
    print(f"check_floorplan: FAIL no database at {odb_path}", flush=True)
    os._exit(1)


def number(name):
    return float(settings[name])


# Open the database
note(f"reading {odb_path} for revision {revision}")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


die = block.getDieArea()
core = block.getCoreArea()
width, height = um(die.xMax()), um(die.yMax())
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
base_height = number("DIE_HEIGHT_base")

# Outline
expected_height = number(f"DIE_HEIGHT_{revision}")
if abs(width - number("DIE_WIDTH")) > 0.01 or abs(height - expected_height) > 0.01:
    fail(f"die is {width} x {height} um, the settings give {number('DIE_WIDTH')} x {expected_height}")
note(f"die {width} x {height} um, core {core_x0} {core_y0} {core_x1} {core_y1}")

# Keep-out size and position
keepout_width = number("KEEPOUT_WIDTH")
keepout_height = number("KEEPOUT_HEIGHT")
keepout = (0.0, 0.0, keepout_width, keepout_height)
share = 100 * keepout_width * keepout_height / (width * base_height)
note(f"keep-out {keepout_width} x {keepout_height} um at the south-west corner, {share:.2f}% of the base outline")
if not 3.8 <= share <= 4.2:
    fail(f"keep-out is {share:.2f}% of the outline, not 4%")


def overlaps(box, area):
    return um(box.xMin()) < area[2] and um(box.xMax()) > area[0] and um(box.yMin()) < area[3] and um(box.yMax()) > area[1]


def covers(box, area):
    return (um(box.xMin()) <= area[0] and um(box.yMin()) <= area[1]
            and um(box.xMax()) >= area[2] and um(box.yMax()) >= area[3])


if not any(covers(blockage.getBBox(), (core_x0, core_y0, keepout_width, keepout_height))
           and not blockage.isSoft() for blockage in block.getBlockages()):
    fail("no hard placement blockage covers the keep-out")
blocked_layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if covers(obstruction.getBBox(), keepout)}
for layer in ("met1", "met2", "met3", "met4"):
    if layer not in blocked_layers:
        fail(f"no {layer} routing obstruction covers the keep-out")

# No row in the keep-out, and no cell once the cells sit on rows
row_heights = {row.getOrigin()[1] for row in block.getRows()}
cells = [inst for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isBlock()]
legal = all(inst.getLocation()[1] in row_heights for inst in cells)
for row in block.getRows():
    if overlaps(row.getBBox(), keepout):
        fail(f"row {row.getName()} reaches into the keep-out")
inside = [inst.getName() for inst in cells if overlaps(inst.getBBox(), keepout)]
if inside and legal:
    fail(f"{len(inside)} cells lie in the keep-out, such as {inside[0]}")
elif inside:
    note(f"{len(inside)} cells overlap the keep-out before legalization, which moves them out since no row is there")
for inst in block.getInsts():
    if inst.getMaster().isBlock() and overlaps(inst.getBBox(), keepout):
        fail(f"{inst.getName()} lies in the keep-out")
low_layers = {"met1", "met2", "met3", "met4", "via", "via2", "via3", "mcon"}
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() and box.getTechLayer().getName() in low_layers and overlaps(box, keepout):
                fail(f"{net.getName()} has a {box.getTechLayer().getName()} shape in the keep-out")
                break
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() in low_layers and overlaps(box, keepout):
                fail(f"pin {bterm.getName()} has a {box.getTechLayer().getName()} shape in the keep-out")

# Utilization of cells, taps and macros over the core less the keep-out
cell_area = macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or "decap" in master.getName() or "fill" in master.getName():
        continue
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
free = (core_x1 - core_x0) * (core_y1 - core_y0) - max(0.0, keepout_width - core_x0) * max(0.0, keepout_height - core_y0)
utilization = 100 * (cell_area + macro_area) / free
target = number(f"UTILIZATION_{revision}")
limit = target + number("UTILIZATION_GROWTH") if revision == "base" else target
note(f"utilization {utilization:.2f}% (cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2), limit {limit:.1f}%")
if utilization > limit:
    fail(f"utilization {utilization:.2f}% is above {limit:.1f}%")

# Macros: orientation, gap to the core edge, spacing and top edge offset
channel = number("MACRO_CHANNEL")
pitch = number("SRAM_TOP_PITCH")
offset = number("SRAM_TOP_OFFSET")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
boxes = {}
for entry in settings["MACROS"].split():
    name, orient, row, edge, side = entry.split(":")
    found = [inst for inst in macros if inst.getName().startswith(name + ".")]
    if len(found) != 1:
        fail(f"{len(found)} macros under {name}")
        continue
    inst = found[0]
    box = inst.getBBox()
    x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
    boxes[name] = (x0, y0, x1, y1, row)
    note(f"{inst.getName()} {inst.getOrient()} at {x0:.2f} {y0:.2f} to {x1:.2f} {y1:.2f}")
    if inst.getOrient() != orient:
        fail(f"{inst.getName()} is {inst.getOrient()}, the floorplan needs {orient}")
    gap = core_y1 - y1 if row == "north" else y0 - core_y0
    if edge == "channel" and gap < channel:
        fail(f"{inst.getName()} leaves {gap:.2f} um to the {row} core edge, less than the {channel} um channel")
    if edge == "flush" and gap > pitch:
        fail(f"{inst.getName()} is {gap:.2f} um from the {row} core edge, not flush")
    if abs(((y1 - offset) / pitch) - round((y1 - offset) / pitch)) * pitch > 0.01:
        fail(f"{inst.getName()} top edge {y1:.2f} um is not {offset} um above a multiple of {pitch} um")
    west_limit = max(core_x0, keepout_width) if y0 < keepout_height else core_x0
    if x0 - west_limit < channel or core_x1 - x1 < channel:
        fail(f"{inst.getName()} leaves less than {channel} um to the side of the core or the keep-out")
names = sorted(boxes)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = boxes[first], boxes[second]
        dx = max(b[0] - a[2], a[0] - b[2])
        dy = max(b[1] - a[3], a[1] - b[3])
        if max(dx, dy) < channel:
            fail(f"{first} and {second} are {max(dx, dy):.2f} um apart, less than {channel} um")

# Pins: sides, layers and the height rule
sides = [
    ("west", r"rpt_.*"),
    ("east", r"trg_.*"),
    ("north", r"frame_strobe|tick|irq"),
    ("south", r"s_axi_.*|core_clk|axi_clk|core_rst_n|axi_rst_n|scan_en|test_mode|scan_in.*|scan_out.*"),
]
pin_layers = {settings["PIN_LAYER_VERTICAL"], settings["PIN_LAYER_HORIZONTAL"]}
height_limit = number("PIN_HEIGHT_LIMIT") * base_height
counts = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((side for side, pattern in sides if re.fullmatch(pattern, name)), None)
    pins = bterm.getBPins()
    if side is None or not pins:
        fail(f"pin {name} has no side or no place")
        continue
    for box in (box for bpin in pins for box in bpin.getBoxes()):
        layer = box.getTechLayer().getName()
        x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
        on_side = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}[side]
        if not on_side:
            fail(f"pin {name} is not on the {side} edge")
        if layer not in pin_layers:
            fail(f"pin {name} is on {layer}")
        if side in ("west", "east") and y1 > height_limit:
            fail(f"pin {name} at {y1:.2f} um is above {number('PIN_HEIGHT_LIMIT') * 100:.0f}% of the base height")
        if side == "north" and not width / 3 <= x0 <= 2 * width / 3:
            fail(f"pin {name} at {x0:.2f} um is outside the middle of the north edge")
    counts[side] = counts.get(side, 0) + 1
note("pins per side: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))

# Signal routing layers
top = tech.findLayer(settings["MAX_ROUTING_LAYER"])
if settings["MAX_ROUTING_LAYER"] != "met4":
    fail(f"signals may route up to {settings['MAX_ROUTING_LAYER']}, not met4")
if block.getMaxRoutingLayer() > top.getRoutingLevel():
    fail(f"the database allows signal routing above {top.getName()}")
routed = 0
for net in block.getNets():
    wire = net.getWire()
    if not wire or net.getSigType() in ("POWER", "GROUND"):
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    problem = None
    while problem is None:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer and layer.getRoutingLevel() > top.getRoutingLevel():
            problem = f"net {net.getName()} is routed on {layer.getName()}"
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if um(x) < keepout_width and um(y) < keepout_height:
                problem = f"net {net.getName()} is routed through the keep-out"
    if problem:
        fail(problem)
note(f"{routed} routed signal nets")


# Scan chains, traced from each scan_in pin through the scan data pins
def loads(net):
    found = []
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            inst = iterm.getInst()
            if inst.getMaster().getName().split("__")[-1].startswith(("buf", "clkbuf", "dlygate", "clkdlybuf")):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet():
                    found += loads(output.getNet())
            else:
                found.append(iterm)
    return found


def reaches_port(net, name):
    if any(bterm.getName() == name for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().split("__")[-1].startswith(("buf", "clkbuf", "dlygate")):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() and reaches_port(output.getNet(), name):
                return True
    return False


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")}
expected = int(settings["SCAN_CHAINS_CORE"]) + int(settings["SCAN_CHAINS_AXI"])
max_length = int(number("SCAN_MAX_LENGTH"))
stitched = set()
lengths = []
for index in range(expected):
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    chain = []
    while net is not None:
        scan_pins = [iterm for iterm in loads(net) if iterm.getMTerm().getName() == "SCD"]
        if len(scan_pins) != 1:
            break
        flop = scan_pins[0].getInst()
        if flop.getName() in stitched or flop.getName() in chain:
            fail(f"chain {index} loops back to {flop.getName()}")
            break
        chain.append(flop.getName())
        net = flop.findITerm("Q").getNet()
    if not chain:
        continue
    stitched.update(chain)
    lengths.append(len(chain))
    if net is None or not reaches_port(net, f"scan_out[{index}]"):
        fail(f"chain {index} does not end at scan_out[{index}]")
    if len(chain) > max_length:
        fail(f"chain {index} has {len(chain)} flops, more than {max_length}")
if lengths:
    note(f"{len(lengths)} scan chains of {', '.join(str(length) for length in lengths)} flops")
    if len(lengths) != expected:
        fail(f"{len(lengths)} scan chains, the floorplan needs {expected}")
    missing = scan_flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
else:
    note(f"no scan chains yet, {len(scan_flops)} scan flops")

# Exit without the interpreter's traceback, which openroad prints for sys.exit
if failures:
    print(f"check_floorplan: {len(failures)} failures", flush=True)
    os._exit(1)
print("check_floorplan: pass", flush=True)
