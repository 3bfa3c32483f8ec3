# =============================================================================
# write_gds.py  GDS of a routed DEF with the cells' layouts
# =============================================================================

import os
import re
import sys
import tempfile

import klayout.db as db

tech_file, def_file, gds_file, top_name = sys.argv[1:5]
lef_files = []
cell_gds_files = []
for path in sys.argv[5:]:
    (lef_files if path.endswith(".lef") else cell_gds_files).append(path)

# Layer numbers from the platform's technology, LEF paths given here
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# A wire may end in a segment of a few nanometres with no end extension,
# such as "( 84930 * ) ( 84933 * 0 )". Such a segment lies inside the
# extension of the collinear segment before it, but the DEF reader joins it
# to that segment and so drops the extension, and the GDS loses metal that
# the database has. A trailing segment on the same axis as the one before
# and shorter than the narrowest half width (9 nm) is removed, which leaves
# the drawn metal as it is.
def drop_covered_stubs(text):
    def along_x(match):
        a, b = int(match.group(1)), int(match.group(2))
        return match.group(0) if abs(b - a) >= 9 else f"( {a} * )"
    def along_y(match):
        a, b = int(match.group(1)), int(match.group(2))
        return match.group(0) if abs(b - a) >= 9 else f"( * {a} )"
    text, count_x = re.subn(r"\( (-?\d+) \* \) \( (-?\d+) \* 0 \)", along_x, text)
    text, count_y = re.subn(r"\( \* (-?\d+) \) \( \* (-?\d+) 0 \)", along_y, text)
    return text

with open(def_file) as source:
    def_text = drop_covered_stubs(source.read())
with tempfile.TemporaryDirectory() as folder:
    clean_def = os.path.join(folder, os.path.basename(def_file))
    with open(clean_def, "w") as target:
        target.write(def_text)
    layout = db.Layout()
    layout.read(clean_def, options)
top = layout.cell(top_name)

# Cell abstracts from the LEF are emptied and refilled from the cell GDS;
# vias that the DEF reader made stay as they are
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

# The SRAMs have no layout in the kit, only their LEF
empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
missing = [name for name in empty if not name.startswith("fakeram")]
for name in empty:
    print(f"empty cell {name}")
if missing:
    sys.exit(f"cells without layout: {' '.join(missing)}")

output.write(gds_file)
