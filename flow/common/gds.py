# ============================================================================
# gds.py : merge a routed DEF with the cells' layouts
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
# Every macro is read as an empty cell, so that it takes its drawing from the
# cell layouts alone, never from its LEF.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# A cell of the same name takes the drawing from each file.
for name in arguments.gds:
    layout.read(name)

# ----------------------------------------------------------------------------
# Missing cells
# ----------------------------------------------------------------------------
# Every cell under the top must have a drawing. The kit ships none for the
# table SRAM (fakeram_256x128), so the cells named by --allow-empty may stay
# empty; any other empty cell stops the merge.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in arguments.allow_empty:
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Only the top and the cells it places are written.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)
merged.write(arguments.out)
print("gds: wrote %s with %d cells" % (arguments.out, merged.cells()))
