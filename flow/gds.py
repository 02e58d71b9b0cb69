# ----------------------------------------------------------------------------
# gds.py
# GDS stream-out of a routed DEF
# ----------------------------------------------------------------------------

# klayout -zz -r flow/gds.py -rd routed=DEF -rd out=GDS -rd tech=LYT
#   -rd lefs="LEF ..." -rd layouts="GDS ..." -rd empty=REGEX

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def words(text):
    return [word for word in text.split() if word]


# ---- cell layouts -----------------------------------------------------------

# Every layout is read into one library, so that a cell which several files
# hold (the engine's standard cells) exists once. The first file to define
# it wins.
library = pya.Layout()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in words(layouts):
    library.read(path, merge)

# ---- DEF --------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so the full paths are given here instead, or the vias of the
# routing would be lost with no more than a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = words(lefs)
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = [library]
options.lefdef_config = config

layout = pya.Layout()
layout.read(routed, options)

# ---- checks -----------------------------------------------------------------

tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    fail(f"{len(tops)} top cells: {' '.join(tops)}")

# A via that both the design and a block's own stream define comes in twice,
# the second time under a new name. That is harmless where both are drawn
# alike. Anything else would leave two layouts for one cell.
def drawing(cell):
    return {layer: cell.shapes(layer).size() for layer in layout.layer_indexes() if cell.shapes(layer).size()}, \
        cell.bbox().to_s()


renamed = []
for cell in layout.each_cell():
    if "$" not in cell.name:
        continue
    original = layout.cell(cell.name.split("$")[0])
    if original is None or drawing(original) != drawing(cell):
        renamed.append(cell.name)
if renamed:
    fail(f"{len(renamed)} cells came in twice under new names and drawn otherwise, such as {renamed[0]}")

# A cell with no layout is allowed only where its name matches empty (the
# SRAM and register file models, which the platform draws no layout for).
allowed = re.compile(empty)
missing = []
for cell in layout.each_cell():
    if cell.name == tops[0] or cell.child_cells() > 0:
        continue
    if all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
        if not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {' '.join(sorted(missing)[:5])}")

# ---- stream-out -------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: wrote {out}, top cell {tops[0]}, {layout.cells()} cells")
