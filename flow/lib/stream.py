# ============================================================================
# stream.py
# Final DEF merged with the cells' GDS
# ============================================================================

import os
import sys

import pya

# Inputs from the caller (klayout -rd name=value)
def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
top_name = globals()["top_name"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
block_gds_files = globals().get("block_gds_files", "").split()
map_file = globals().get("map_file", "")

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, so the LEF files
# are given here with their full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
if map_file:
    config.map_file = map_file
options.lefdef_config = config

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF reader draws each cell from its LEF abstract; the kit's GDS
# replaces those drawings, cell by cell.
abstracts = {cell.name for cell in layout.each_cell() if cell.name != top_name}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds in gds_files:
    cells = pya.Layout()
    cells.read(gds)
    drawn |= {cell.name for cell in cells.each_cell()}
    layout.read(gds, merge)

# A hardened block's layout brings its own via cells, whose names the DEF
# reader gives this level's vias too, with other shapes. They take the
# block's name as a prefix, so that neither overwrites the other; the kit's
# cells and the block itself keep their names.
for gds in block_gds_files:
    block = pya.Layout()
    block.read(gds)
    top_cell = block.top_cell()
    for cell in block.each_cell():
        if cell.name not in drawn and cell.cell_index() != top_cell.cell_index():
            cell.name = "%s_%s" % (top_cell.name, cell.name)
    renamed = out_file + ".block.gds"
    block.write(renamed)
    drawn |= {cell.name for cell in block.each_cell()}
    layout.read(renamed, merge)
    os.remove(renamed)

macros = set()
for lef in lef_files:
    with open(lef) as handle:
        macros |= {line.split()[1] for line in handle if line.startswith("MACRO ")}
missing = sorted((abstracts & macros) - drawn)
if missing:
    print("stream: %d cells have no layout, such as %s" % (len(missing), missing[0]))
    sys.exit(1)

top = layout.cell(top_name)
if top is None:
    print("stream: no top cell %s" % top_name)
    sys.exit(1)

# Cells that the design does not place go, so the GDS holds one top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No timestamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print("stream: %s with %d kinds of cell" % (out_file, len(abstracts & macros)))
