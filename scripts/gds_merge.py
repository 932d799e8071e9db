# ============================================================================
# gds_merge.py
# GDS of the final DEF with the kit's cell layouts
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Reader settings from the platform's technology file
# ----------------------------------------------------------------------------

technology = ElementTree.parse(args.layer_map).getroot()
lefdef = technology.find("reader-options/lefdef")
mapping = re.fullmatch(r"layer_map\((.*)\)", lefdef.findtext("layer-map").strip()).group(1)
entries = [entry.strip().strip("'") for entry in mapping.split(";")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.layer_map = db.LayerMap.from_string("\n".join(entries))
config.read_all_layers = False
config.dbu = float(lefdef.findtext("dbu"))

# Relative LEF paths count from the DEF's folder, and a DEF read from
# elsewhere loses its vias without an error, so every LEF is named here by
# its absolute path.
config.lef_files = [os.path.abspath(path) for path in args.lef]

config.produce_via_geometry = True
config.via_geometry_datatype = 0
config.produce_routing = True
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_datatype = 0
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

# Cells are placed as instances whose layout comes from the kit's GDS, never
# from their LEF abstracts.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    sys.exit(f"gds_merge: {args.def_file} has no design {args.top}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for path in args.gds:
    layout.read(path)

top = layout.cell(args.top)
used = {top.cell_index()} | set(top.called_cells())

# The fakerams have no layout and the sensor is a black box: their cells stay
# empty, and sign-off compares them at their LEF pins.
allowed = [pattern for pattern in args.allow_empty.split() if pattern]
missing = []
for index in sorted(used):
    cell = layout.cell(index)
    if not cell.is_ghost_cell():
        continue
    if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed):
        cell.ghost_cell = False
        print(f"gds_merge: {cell.name} left empty")
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no layout for {', '.join(sorted(missing))}")

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
top.write(args.output, save)
print(f"gds_merge: wrote {args.output} with {len(used)} cells")
