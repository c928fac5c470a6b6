# GDS of the final layout
import os
import re
import sys

import pya

# build and platform come from klayout's -rd options
env = os.environ
final = f"{build}/9_final"
lef_files = [env["TECH_LEF"], env["SC_LEF"]] + env["SRAM_LEFS"].split()
gds_files = [env["CELL_GDS"]] + env["SRAM_GDS"].split()


def log(text):
    print(f"stream: {text}", flush=True)


# Copy the platform's technology with its LEF paths made absolute, since KLayout looks for them beside the DEF
# and would drop the signal vias with only a warning, and with metal fill on the kit's fill layers in place of
# the met1.FILL to met5.FILL layers that the stock map gives it
fill_layers = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}
technology = open(f"{platform}/sky130hd.lyt").read()
lef_text = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lef_files)
technology, count = re.subn(r"<lef-files>[^<]*</lef-files>", lef_text, technology)
if count != 1:
    sys.exit("stream: the platform's technology has no single LEF list")
fill_map = "".join(f";'{layer}.FILL : {target}'" for layer, target in fill_layers.items())
technology, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\([^<]*?)\)</layer-map>", rf"\1{fill_map})</layer-map>",
                            technology, flags=re.S)
if count != 1:
    sys.exit("stream: the platform's technology has no LEF and DEF layer map")

# Leave placement blockages and regions out, since they have no layer of the kit
for option in ("produce-placement-blockages", "produce-regions"):
    technology = technology.replace(f"<{option}>true</{option}>", f"<{option}>false</{option}>")
technology_file = f"{build}/9_final.lyt"
open(technology_file, "w").write(technology)

# Read the DEF with the LEF views
tech = pya.Technology()
tech.load(technology_file)
options = tech.load_layout_options
layout = pya.Layout()
layout.read(f"{final}.def", options)
top = layout.cell("pce")
log(f"read {final}.def with {len(lef_files)} LEF files")

# Replace the LEF views of the cells and SRAMs by their layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)
    log(f"merged {gds}")

# Keep the top cell and what it instantiates
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell("pce").copy_tree(layout.cell("pce"))
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"stream: cells without layout: {' '.join(empty[:10])}")

# Draw each block pin on its metal too, since a pin shape alone is no mask shape
result_top = result.cell("pce")
drawn = 0
for layer_number in (68, 69, 70, 71, 72):
    pin = result.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = result.layer(layer_number, 20)
    for shape in result_top.shapes(pin).each():
        if shape.is_box() or shape.is_polygon():
            result_top.shapes(drawing).insert(shape.polygon)
            drawn += 1
log(f"{drawn} pin shapes drawn on their metal")

# Check that the vias came through
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if not vias:
    sys.exit("stream: the layout has no via cells")
result.write(f"{final}.gds")
log(f"wrote {final}.gds with {vias} via cells")
