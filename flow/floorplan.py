# Floorplan of pce
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD_DIR"]


def number(name):
    return float(env[name])


def log(text):
    print(f"floorplan: {text}", flush=True)


# Read the kit views and the netlist
tech = Tech()
tech.readLef(env["TECH_LEF"])
tech.readLef(env["SC_LEF"])
for lef in env["SRAM_LEFS"].split():
    tech.readLef(lef)
tech.readLiberty(env["LIB_SLOW"])
for lib in env["SRAM_LIBS"].split():
    tech.readLiberty(lib)
# A revision that starts from the frozen netlist reads it as the flow copied it after checking its digest: scan
# replaced, chains stitched, and nothing in it may change here
frozen = env["NETLIST_START"] == "frozen"
netlist = f"{build}/1_frozen.v" if frozen else f"{build}/1_synth.v"
design = Design(tech)
design.readVerilog(netlist)
design.link("pce")
tcl = design.evalTclString
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
log(f"netlist {netlist}" + (", frozen: no scan replacement, flop swap or synchronizer change" if frozen else ""))


def to_dbu(value):
    return int(round(value * dbu))


def to_um(value):
    return value / dbu


def replace_master(inst, master_name):
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    replacement = odb.dbInst_create(block, tech.getDB().findMaster(master_name), name)
    for term, net in nets.items():
        replacement.findITerm(term).connect(net)


def scan_insert():
    # Replace flops by scan flops, one clock to a chain
    tcl(f"set_dft_config -max_length {int(number('SCAN_MAX_LENGTH'))} -clock_mixing no_mix")
    tcl("scan_replace")

    # Swap the scan flops that scan_replace gave an unused inverted output for their smaller twins
    twins = {"sky130_fd_sc_hd__sdfrbp_1": "sky130_fd_sc_hd__sdfrtp_1",
             "sky130_fd_sc_hd__sdfsbp_1": "sky130_fd_sc_hd__sdfstp_1",
             "sky130_fd_sc_hd__sdfxbp_1": "sky130_fd_sc_hd__sdfxtp_1"}
    swapped = 0
    for inst in list(block.getInsts()):
        target = twins.get(inst.getMaster().getName())
        if target and not inst.findITerm("Q_N").getNet():
            replace_master(inst, target)
            swapped += 1
    log(f"{swapped} scan flops swapped for the twin without an inverted output")

    # Keep the reset synchronizers out of the chains, so that each first stage feeds only its second stage
    async_nets = {block.findBTerm(name).getNet().getName() for name in env["ASYNC_INPUTS"].split()}
    first_stages = [inst for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")
                    and any(iterm.getNet() and iterm.getNet().getName() in async_nets
                            for iterm in inst.getITerms() if iterm.getMTerm().getName() in ("D", "RESET_B", "SET_B"))]
    second_stages = [iterm.getInst() for stage in first_stages for iterm in stage.findITerm("Q").getNet().getITerms()
                     if iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]
    synchronizers = sorted(inst.getName() for inst in first_stages + second_stages)
    for inst in first_stages + second_stages:
        replace_master(inst, inst.getMaster().getName().replace("__sdf", "__df"))
    log(f"{len(synchronizers)} synchronizer flops left without scan: {' '.join(synchronizers)}")


def cell_list():
    return sorted((inst.getName(), inst.getMaster().getName()) for inst in block.getInsts())


if frozen:
    frozen_cells = cell_list()
else:
    scan_insert()
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf"))
log(f"{scan_flops} scan flops")

# Sum the areas
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight()) for inst in macros)
log(f"{len(macros)} macros, {macro_area:.0f} um2; {len(block.getInsts()) - len(macros)} cells "
    f"{'in the frozen netlist' if frozen else 'after scan replacement'}, {cell_area:.0f} um2")

# Make the die and the rows
width = number("DIE_WIDTH")
height = number("DIE_HEIGHT")
margin = number("CORE_MARGIN")
tcl(f"initialize_floorplan -die_area {{0 0 {width} {height}}} "
    f"-core_area {{{margin} {margin} {width - margin} {height - margin}}} -site unithd")
tcl(f"source {env['PLATFORM_DIR']}/make_tracks.tcl")
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (to_um(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
log(f"die {width} x {height} um, core {core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}")

# Remove the rows from the keep-out in the south-west corner
keepout_width = number("KEEPOUT_WIDTH")
keepout_height = number("KEEPOUT_HEIGHT")
keepout = odb.Rect(0, 0, to_dbu(keepout_width), to_dbu(keepout_height))
cut = 0
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMin() >= keepout.yMax() or box.xMin() >= keepout.xMax():
        continue
    site = row.getSite()
    site_width = site.getWidth()
    origin_x, origin_y = row.getOrigin()
    start = origin_x + math.ceil((keepout.xMax() - origin_x) / site_width) * site_width
    sites = (box.xMax() - start) // site_width
    name, orient = row.getName(), row.getOrient()
    odb.dbRow.destroy(row)
    odb.dbRow_create(block, name, site, start, origin_y, orient, "HORIZONTAL", sites, site_width)
    cut += 1
log(f"{cut} rows start east of the keep-out")

# Block cells and met1 to met4 in the keep-out
odb.dbBlockage_create(block, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())
for name in ("met1", "met2", "met3", "met4"):
    layer = tech.getDB().getTech().findLayer(name)
    odb.dbObstruction_create(block, layer, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())

# Place the SRAMs in two rows along the north and south core edges
channel = number("MACRO_CHANNEL")
halo = number("MACRO_HALO")
top_pitch = number("SRAM_TOP_PITCH")
top_offset = number("SRAM_TOP_OFFSET")
site_width = to_um(block.getRows()[0].getSite().getWidth())


def top_at_or_below(value):
    return math.floor((value - top_offset) / top_pitch + 1e-9) * top_pitch + top_offset


def top_at_or_above(value):
    return math.ceil((value - top_offset) / top_pitch - 1e-9) * top_pitch + top_offset


def snap_x(value, direction):
    steps = (value - core_x0) / site_width
    steps = math.ceil(steps - 1e-9) if direction > 0 else math.floor(steps + 1e-9)
    return round(core_x0 + steps * site_width, 3)


plan = []
for entry in env["MACROS"].split():
    name, orient, row, edge, side = entry.split(":")
    found = [inst for inst in macros if inst.getName().startswith(name + ".")]
    if len(found) != 1:
        sys.exit(f"floorplan: expected one macro under {name}, found {len(found)}")
    plan.append(dict(inst=found[0], name=name, orient=orient, row=row, edge=edge, side=side,
                     width=to_um(found[0].getMaster().getWidth()), height=to_um(found[0].getMaster().getHeight())))

placed = []
for row in ("north", "south"):
    west_limit = core_x0 if row == "north" else max(core_x0, keepout_width)
    east_limit = core_x1
    members = [item for item in plan if item["row"] == row]
    x = west_limit + channel
    for item in [m for m in members if m["side"] == "west"]:
        item["x"] = snap_x(x, 1)
        x = item["x"] + item["width"] + channel
    x = east_limit - channel
    for item in reversed([m for m in members if m["side"] == "east"]):
        item["x"] = snap_x(x - item["width"], -1)
        x = item["x"] - channel
    for item in members:
        gap = 0.0 if item["edge"] == "flush" else channel
        if row == "north":
            top = top_at_or_below(core_y1 - gap)
        else:
            top = top_at_or_above(core_y0 + gap + item["height"])
        item["y"] = round(top - item["height"], 3)
        inst = item["inst"]
        inst.setOrient(item["orient"])
        inst.setLocation(to_dbu(item["x"]), to_dbu(item["y"]))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        log(f"{inst.getName()} {inst.getMaster().getName()} {item['orient']} at "
            f"{to_um(box.xMin()):.2f} {to_um(box.yMin()):.2f} to {to_um(box.xMax()):.2f} {to_um(box.yMax()):.2f}")
        placed.append(item)

# Check spacing between SRAMs in a row
for row in ("north", "south"):
    members = sorted((m for m in placed if m["row"] == row), key=lambda m: m["x"])
    for left, right in zip(members, members[1:]):
        space = right["x"] - (left["x"] + left["width"])
        if space < channel - 1e-6:
            sys.exit(f"floorplan: {left['name']} and {right['name']} are {space:.2f} um apart")

# Halos around the SRAMs, reaching the core edge where they sit flush
for item in placed:
    box = item["inst"].getBBox()
    x0, y0, x1, y1 = to_um(box.xMin()) - halo, to_um(box.yMin()) - halo, to_um(box.xMax()) + halo, to_um(box.yMax()) + halo
    if item["edge"] == "flush":
        y0, y1 = (y0, core_y1) if item["row"] == "north" else (core_y0, y1)
    odb.dbBlockage_create(block, to_dbu(max(x0, core_x0)), to_dbu(max(y0, core_y0)),
                          to_dbu(min(x1, core_x1)), to_dbu(min(y1, core_y1)))


# Keep global placement out of the channels, which carry the SRAM pin wiring
def soft_blockage(x0, y0, x1, y1):
    if x1 - x0 < 1 or y1 - y0 < 1:
        return
    blockage = odb.dbBlockage_create(block, to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
    blockage.setSoft()


for row in ("north", "south"):
    members = sorted((m for m in placed if m["row"] == row), key=lambda m: m["x"])
    west_limit = core_x0 if row == "north" else max(core_x0, keepout_width)
    edges = [west_limit] + [v for m in members for v in (m["x"], m["x"] + m["width"])] + [core_x1]
    for index, item in enumerate(members):
        y0, y1 = item["y"], item["y"] + item["height"]
        left_gap_end = item["x"]
        left_gap_start = edges[2 * index]
        if left_gap_end - left_gap_start <= channel * 1.5:
            soft_blockage(left_gap_start, y0, left_gap_end, y1)
        if index == len(members) - 1 and core_x1 - (item["x"] + item["width"]) <= channel * 1.5:
            soft_blockage(item["x"] + item["width"], y0, core_x1, y1)
        if item["edge"] == "channel":
            if row == "north":
                soft_blockage(item["x"] - halo, y1, item["x"] + item["width"] + halo, core_y1)
            else:
                soft_blockage(item["x"] - halo, core_y0, item["x"] + item["width"] + halo, y0)

# Place the pins
vertical_layer = env["PIN_LAYER_VERTICAL"]
horizontal_layer = env["PIN_LAYER_HORIZONTAL"]
base_height = number("DIE_HEIGHT_base")
height_limit = number("PIN_HEIGHT_LIMIT") * base_height


def bit_order(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


ports = sorted((bterm.getName() for bterm in block.getBTerms()), key=bit_order)


def matching(*patterns):
    return [name for pattern in patterns for name in ports if re.fullmatch(pattern, bit_order(name)[0])]


def snap_track(value, pitch, offset):
    return round((value - offset) / pitch) * pitch + offset


def place_pin(name, layer, x, y):
    size = "0.28 1.0" if layer == vertical_layer else "1.0 0.30"
    x = min(max(x, 0.5), width - 0.5) if layer == horizontal_layer else x
    y = min(max(y, 0.5), height - 0.5) if layer == vertical_layer else y
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size}}} -force_to_die_boundary")


def place_column(names, x, centre, pitch):
    first = centre + (len(names) - 1) * pitch / 2
    for index, name in enumerate(names):
        y = snap_track(first - index * pitch, 0.68, 0.34)
        if y > height_limit or y < keepout_height:
            sys.exit(f"floorplan: pin {name} at y {y:.2f} is outside its edge range")
        place_pin(name, horizontal_layer, x, y)


def place_line(names, start, pitch, y):
    for index, name in enumerate(names):
        x = snap_track(start + index * pitch, 0.46, 0.23)
        if x < keepout_width:
            sys.exit(f"floorplan: pin {name} at x {x:.2f} is in the keep-out")
        place_pin(name, vertical_layer, x, y)


side_pitch = number("PIN_PITCH_SIDE")
south_pitch = number("PIN_PITCH_SOUTH")

# West: defect reports, east: triggers, both centred on the base outline
place_column(matching("rpt_valid", "rpt_ready", "rpt_data"), 0.0, base_height / 2, side_pitch)
place_column(matching("trg_valid", "trg_ready", "trg_data"), width, base_height / 2, side_pitch)

# South: test ports, AXI write side, clocks and resets at the centre, AXI read side
test = matching("scan_en", "test_mode", "scan_in", "scan_out")
write = matching("s_axi_aw.*", "s_axi_w.*", "s_axi_b.*")
clocks = matching("core_rst_n", "core_clk", "axi_clk", "axi_rst_n")
read = matching("s_axi_ar.*", "s_axi_r.*")
south = test + write + clocks + read
start = width / 2 - (len(test) + len(write) + (len(clocks) - 1) / 2) * south_pitch
place_line(south, start, south_pitch, 0.0)

# North: strobes and interrupt, at fixed fractions of the width
for entry in env["NORTH_PIN_X"].split():
    name, fraction = entry.split(":")
    place_pin(name, vertical_layer, snap_track(float(fraction) * width, 0.46, 0.23), height)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit("floorplan: pins without a place: " + " ".join(unplaced))
log(f"{len(ports)} pins placed")

# Split the tie cells, one per load, now that the SRAM pins have places. The frozen netlist has them split
# already; splitting again would replace every tie by a new one of another name, so there it is only checked
tie_cell = env["TIE_CELL"]
if frozen:
    shared = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == tie_cell
              and any(iterm.getNet() and sum(1 for load in iterm.getNet().getITerms() if load.isInputSignal()) > 1
                      for iterm in inst.getITerms() if iterm.isOutputSignal())]
    if shared:
        sys.exit(f"floorplan: {len(shared)} tie cells of the frozen netlist have more than one load, such as {shared[0]}")
    changed = sorted(set(cell_list()) ^ set(frozen_cells))
    if changed:
        sys.exit(f"floorplan: the frozen netlist changed in {len(changed)} cells, such as {changed[0][0]} ({changed[0][1]})")
    log(f"frozen netlist unchanged, {len(frozen_cells)} cells, each tie cell with one load")
else:
    tie_library = tcl(f"get_name [get_property [lindex [get_lib_cell {tie_cell}] 0] library]")
    for port in ("LO", "HI"):
        tcl(f"repair_tie_fanout -separation 0 {tie_library}/{tie_cell}/{port}")

# Insert taps, cutting rows around the SRAMs
tcl(f"tapcell -distance {number('TAP_DISTANCE')} -tapcell_master {env['TAP_CELL']} "
    f"-halo_width_x {halo} -halo_width_y {halo} -row_min_width {number('TAP_DISTANCE')}")

# Report utilization and the outline that the target gives
taps = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP"]
tap_area = sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight()) for inst in taps)
row_area = sum(to_um(row.getBBox().dx()) * to_um(row.getBBox().dy()) for row in block.getRows())
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
keepout_core = max(0.0, keepout_width - core_x0) * max(0.0, keepout_height - core_y0)
used = cell_area + tap_area + macro_area
utilization = 100 * used / (core_area - keepout_core)
log(f"{len(taps)} taps, {tap_area:.0f} um2")
log(f"utilization {utilization:.2f}% = (cells {cell_area:.0f} + taps {tap_area:.0f} + macros {macro_area:.0f}) "
    f"/ (core {core_area:.0f} - keep-out {keepout_core:.0f}) um2")

target = number("UTILIZATION_TARGET") / 100
density = tap_area / row_area
needed = (cell_area + macro_area * (1 - density)) / (target - density)
aspect = width / height
fraction = keepout_width / width
quadratic = aspect - (fraction * aspect) * (keepout_height / height)
linear = -margin * (2 * (aspect + 1) - fraction * aspect - keepout_height / height)
constant = 3 * margin * margin - needed
outline_height = (-linear + math.sqrt(linear * linear - 4 * quadratic * constant)) / (2 * quadratic)
log(f"outline for {target * 100:.0f}%: core less keep-out {needed:.0f} um2, "
    f"die {aspect * outline_height:.1f} x {outline_height:.1f} um at {aspect:.2f}:1")

design.writeDb(f"{build}/2_floorplan.odb")
