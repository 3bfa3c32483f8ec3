# =============================================================================
# layout_image.py  Small PNG picture of a stage's DEF
# =============================================================================

import re
import sys

import klayout.db as db

from picture import save_picture

def_file, png_file = sys.argv[1:3]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_instance_names = True
options.lefdef_config.instance_property_name = "name"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Macro sizes from the LEF files
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = db.Box(0, 0, round(float(width) / source.dbu), round(float(height) / source.dbu))

# A flat picture: one box per instance by kind, and the M9 straps. Fill,
# decap and tap cells are left out, so that a final layout shows its logic.
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
layers = {
    "die":   picture.layer(1, 0),
    "cell":  picture.layer(2, 0),
    "flop":  picture.layer(6, 0),
    "clock": picture.layer(7, 0),
    "hold":  picture.layer(8, 0),
    "spare": picture.layer(9, 0),
    "macro": picture.layer(3, 0),
    "strap": picture.layer(4, 0),
    "pin":   picture.layer(5, 0),
}
cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    if name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    inst_name = str(instance.property("name") or "")
    if name.startswith("fakeram"):
        kind = "macro"
    elif inst_name.startswith("spare_"):
        kind = "spare"
    elif name.startswith(("SDF", "DFF", "ICG")):
        kind = "flop"
    elif inst_name.startswith("clkbuf") or inst_name.startswith("clkload"):
        kind = "clock"
    elif name.startswith("HB") or inst_name.startswith("hold"):
        kind = "hold"
    else:
        kind = "cell"
    cell.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name == "M9":
        cell.shapes(layers["strap"]).insert(top.shapes(index))
    elif name in ("M4.PIN", "M5.PIN"):
        cell.shapes(layers["pin"]).insert(top.shapes(index))

styles = [
    ("strap", "#c8c8ff", 0),
    ("cell",  "#3060c0", 0),
    ("flop",  "#30a040", 0),
    ("hold",  "#f0a000", 0),
    ("clock", "#e02020", 0),
    ("spare", "#000000", 0),
    ("macro", "#a0a0a0", 0),
    ("pin",   "#a000a0", 0),
    ("die",   "#000000", 1),
]
save_picture(picture, [(layers[kind], color, dither) for kind, color, dither in styles], png_file, 900, 660)
