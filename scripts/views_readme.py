#!/usr/bin/env python3
# ============================================================================
# views_readme.py
# Contents list of the hand-off views folder
# ============================================================================

import argparse
import fnmatch
import os
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--empty", required=True, help="patterns of the cells left empty in the GDS")
parser.add_argument("--output", required=True)
args = parser.parse_args()

top = args.top
files = [(f"{top}.gds", "layout with the kit's cell layouts"),
         (f"{top}.lef", "abstract: outline, signal and supply pins, obstructions"),
         (f"{top}.v", "final netlist")]
files += [(f"{top}_{mode}.sdc", f"constraints of the {mode} mode") for mode in args.modes]
files += [(f"{top}_{corner}.lib", f"timing model at the {corner} corner") for corner in args.corners]
files += [(f"{top}_{corner}.spef", f"parasitics at the {corner} corner") for corner in args.corners]

missing = [name for name, _ in files if not os.path.isfile(os.path.join(args.views, name))]
if missing:
    sys.exit(f"views_readme: missing {', '.join(missing)}")

# ----------------------------------------------------------------------------
# Empty cells of the GDS
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(os.path.join(args.views, f"{top}.gds"))
if not layout.has_cell(top):
    sys.exit(f"views_readme: the GDS has no cell {top}")
patterns = args.empty.split()
empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
unexpected = sorted(name for name in empty if not any(fnmatch.fnmatchcase(name, p) for p in patterns))
if unexpected:
    sys.exit(f"views_readme: cells empty in the GDS that no pattern allows: {', '.join(unexpected)}")
placed = Counter(instance.cell.name for instance in layout.cell(top).each_inst()
                 if instance.cell.name in empty)

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

lines = [f"Hand-off views of {top}", ""]
width = max(len(name) for name, _ in files)
for name, description in files:
    size = os.path.getsize(os.path.join(args.views, name))
    lines.append(f"{name:<{width}}  {size:>11,d} bytes  {description}")
lines += ["", "The following cells are empty in the GDS, each to be replaced by its own",
          "layout by name at integration:", ""]
for name in sorted(empty):
    lines.append(f"  {name:<20} {placed[name]:>3} instances")
lines += ["", "The kit has one extraction model, so the three SPEF files carry the same",
          "parasitics. Port delays of the SDC files count from each clock's mean",
          "register arrival, late at SS and early at FF, as their headers give."]

with open(args.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
