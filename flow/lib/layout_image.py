# =============================================================================
# layout_image.py  Small PNG picture of a stage's DEF
# =============================================================================

import re
import sys

import klayout.db as db

from picture import save_picture

def_file, png_file = sys.argv[1:3]
lef_files = sys.argv[3:]

# With --units FILE each standard cell is colored by the unit that
# scripts/count_units.tcl gives it, with a key beside the core
units = None
if lef_files[:1] == ["--units"]:
    units = {}
    with open(lef_files[1]) as unit_file:
        for line in unit_file:
            if not line.startswith("#"):
                name, unit = line.split()
                units[name.replace("\\", "")] = unit
    lef_files = lef_files[2:]

# With --mark FILE the cells named in the file's first column are drawn in
# magenta over the rest, such as the spares that a change has used
marked = set()
if lef_files[:1] == ["--mark"]:
    with open(lef_files[1]) as mark_file:
        for line in mark_file:
            if line.strip() and not line.startswith("#"):
                marked.add(line.split()[0].replace("\\", ""))
    lef_files = lef_files[2:]

# Unit groups of the key, along the data flow
unit_groups = [
    ("stream_in",  "#000080", ["u_stream_in"]),
    ("ctrl",       "#808000", ["u_ctrl"]),
    ("linebuf",    "#9467bd", ["u_linebuf"]),
    ("window",     "#17becf", ["u_window"]),
    ("detect",     "#2ca02c", ["u_detect"]),
    ("regress",    "#1f77b4", ["u_regress"]),
    ("dividers",   "#d62728", ["u_div0", "u_div1", "u_div2", "u_div3"]),
    ("coef_rf",    "#ff7f0e", ["u_coef_rf"]),
    ("row_delay",  "#8c564b", ["u_row_delay"]),
    ("lanes",      "#e377c2", ["u_lane0", "u_lane1"]),
    ("tile_acc",   "#bcbd22", ["u_tile_acc"]),
    ("tile_map",   "#ffd700", ["u_tile_map"]),
    ("stream_out", "#800000", ["u_stream_out"]),
    ("apb",        "#006060", ["u_apb_regs"]),
    ("other",      "#c0c0c0", ["top", "u_rst_sync_core", "u_rst_sync_apb"]),
]
group_of = {unit: group for group, _color, members in unit_groups for unit in members}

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
    "marked": picture.layer(10, 0),
    "macro": picture.layer(3, 0),
    "strap": picture.layer(4, 0),
    "pin":   picture.layer(5, 0),
}
if units is not None:
    layers = {"die": layers["die"], "macro": layers["macro"], "pin": layers["pin"]}
    for index, (group, _color, _members) in enumerate(unit_groups):
        layers[group] = picture.layer(20 + index, 0)
    layers["key"] = picture.layer(19, 0)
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
    elif inst_name.replace("\\", "") in marked:
        kind = "marked"
    elif units is not None:
        unit = units.get(inst_name.replace("\\", ""))
        if unit is None or unit not in group_of:
            sys.exit(f"layout_image: no unit group for {inst_name} ({unit})")
        kind = group_of[unit]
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
    shape = sizes[name].transformed(instance.trans)
    if kind == "marked":
        # a few cells among thousands: drawn 1.5 um larger to be seen
        shape = shape.enlarged(int(1.5 / picture.dbu), int(1.5 / picture.dbu))
    cell.shapes(layers[kind]).insert(shape)
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name == "M9" and units is None:
        cell.shapes(layers["strap"]).insert(top.shapes(index))
    elif name in ("M4.PIN", "M5.PIN"):
        cell.shapes(layers["pin"]).insert(top.shapes(index))

# Key, one swatch and name for each group, right of the die
if units is not None:
    die = top.bbox()
    step = die.height() // (len(unit_groups) + 1)
    size = step * 6 // 10
    left = die.right + step
    for index, (group, _color, _members) in enumerate(unit_groups):
        bottom = die.top - (index + 1) * step
        cell.shapes(layers[group]).insert(db.Box(left, bottom, left + size, bottom + size))
        label = db.Text(group, db.Trans(left + step, bottom + size // 2))
        label.valign = db.Text.VAlignCenter
        cell.shapes(layers["key"]).insert(label)

styles = [
    ("strap", "#c8c8ff", 0),
    ("cell",  "#3060c0", 0),
    ("flop",  "#30a040", 0),
    ("hold",  "#f0a000", 0),
    ("clock", "#e02020", 0),
    ("spare", "#000000", 0),
    ("macro", "#a0a0a0", 0),
    ("pin",   "#a000a0", 0),
    ("marked", "#ff00ff", 0),
    ("die",   "#000000", 1),
]
if units is not None:
    styles = [(group, color, 0) for group, color, _members in unit_groups]
    styles += [("macro", "#e8e8e8", 0), ("pin", "#a000a0", 0), ("die", "#000000", 1), ("key", "#000000", 1)]
zoom = None
height = 660
if units is not None:
    zoom = db.Box(die.left, die.bottom, left + 7 * step, die.top).to_dtype(picture.dbu).enlarged(2, 2)
    height = 560
save_picture(picture, [(layers[kind], color, dither) for kind, color, dither in styles], png_file, 900, height,
             zoom=zoom)
