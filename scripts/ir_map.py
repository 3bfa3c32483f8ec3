# =============================================================================
# ir_map.py  Static drop map of both rails as a PNG
# =============================================================================

import csv
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from picture import save_picture  # noqa: E402

ir_dir, def_file, png_file = sys.argv[1:4]
lef_files = sys.argv[4:]

TILE_UM = 2.7
BANDS = ["#2040c0", "#2080e0", "#20c0c0", "#40c040", "#a0d020", "#f0d000", "#f08000", "#e02020"]

# Supply of the analysis, as its log gives it
with open(f"{ir_dir}/VDD.log") as log:
    supply = float(re.search(r"Supply voltage\s*:\s*(\S+)", log.read()).group(1))

# Worst drop of each tile, from the voltage at every cell's supply pin
maps = {}
for rail in ("VDD", "VSS"):
    tiles = {}
    worst = (0.0, None, 0.0, 0.0)
    with open(f"{ir_dir}/{rail}.voltage.csv") as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            key = (int(x // TILE_UM), int(y // TILE_UM))
            tiles[key] = max(tiles.get(key, 0.0), drop)
            if drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    maps[rail] = tiles
    print(f"{rail} worst {1e3 * worst[0]:.2f} mV ({100 * worst[0] / supply:.3f}%) "
          f"at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})")
top_drop = max(max(tiles.values()) for tiles in maps.values())
band_mv = 1e3 * top_drop / len(BANDS)
print(f"bands of {band_mv:.2f} mV from 0 to {1e3 * top_drop:.2f} mV")

# Die and SRAM outlines from the DEF and the LEF sizes
with open(def_file) as source:
    text = source.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        lef_text = lef.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text, re.S | re.M):
        sizes[name] = (float(width), float(height))
macros = []
for master, x, y, orient in re.findall(r"^\s*- \S+ (fakeram\S*) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text, re.M):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((float(x) / units, float(y) / units, width, height))

# Both rails side by side, each with its die, SRAMs and a legend row
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("ir_map")
band_layers = [picture.layer(10 + index, 0) for index in range(len(BANDS))]
outline = picture.layer(1, 0)
label = picture.layer(2, 0)


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / picture.dbu), round(y0 / picture.dbu), round(x1 / picture.dbu), round(y1 / picture.dbu))


gap = 12.0
for column, rail in enumerate(("VDD", "VSS")):
    offset = column * (die[2] - die[0] + gap)
    for (tx, ty), drop in maps[rail].items():
        band = min(len(BANDS) - 1, int(len(BANDS) * drop / top_drop))
        x0 = max(die[0], tx * TILE_UM) + offset
        y0 = max(die[1], ty * TILE_UM)
        x1 = min(die[2], (tx + 1) * TILE_UM) + offset
        y1 = min(die[3], (ty + 1) * TILE_UM)
        cell.shapes(band_layers[band]).insert(box(x0, y0, x1, y1))
    cell.shapes(outline).insert(box(die[0] + offset, die[1], die[2] + offset, die[3]))
    for x, y, width, height in macros:
        cell.shapes(outline).insert(box(x + offset, y, x + width + offset, y + height))
    cell.shapes(label).insert(db.Text(rail, db.Trans(db.Vector(round((offset + 2) / picture.dbu), round((die[3] + 3) / picture.dbu)))))
legend_width = (2 * (die[2] - die[0]) + gap) / len(BANDS)
for index in range(len(BANDS)):
    x0 = index * legend_width
    cell.shapes(band_layers[index]).insert(box(x0, -12, x0 + legend_width, -6))
    cell.shapes(label).insert(db.Text(f"{index * band_mv:.1f} mV", db.Trans(db.Vector(round((x0 + 1) / picture.dbu), round(-19 / picture.dbu)))))

styles = [(layer, color, 0) for layer, color in zip(band_layers, BANDS)]
styles += [(outline, "#000000", 1), (label, "#000000", 1)]
save_picture(picture, styles, png_file, 1000, 440, {"text-color": "#000000", "default-text-size": "3"})
