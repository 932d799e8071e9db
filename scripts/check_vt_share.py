#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py
# Share of SLVT cells among standard cells
# ============================================================================

import argparse
import collections
import os
import re
import sys

from design_files import ParseError, physical_only, read_def_placement, read_netlist

# ASAP7 cell names end in their threshold flavour.
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def cell_masters(path):
    if path.endswith(".def"):
        return [master for _, master, _ in read_def_placement(path)["components"]]
    return [cell for cell, _, _ in read_netlist(path)[3]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("design", help="final DEF or netlist")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.design):
        print(f"FAIL vt_share: cannot be measured (no file {arguments.design})")
        return 1
    try:
        masters = cell_masters(arguments.design)
    except (OSError, ParseError) as error:
        print(f"FAIL vt_share: cannot be measured ({error})")
        return 1

    counts = collections.Counter()
    for master in masters:
        if physical_only(master):
            continue
        flavour = FLAVOUR.search(master)
        counts[flavour.group(1) if flavour else "macro"] += 1
    cells = counts["R"] + counts["L"] + counts["SL"]
    if not cells:
        print(f"FAIL vt_share: cannot be measured (no standard cells in {arguments.design})")
        return 1

    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"  {name:<5} {counts[flavour]:7d}  {100 * counts[flavour] / cells:5.1f}%")
    print(f"  macros {counts['macro']:6d}")
    share = 100 * counts["SL"] / cells
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} vt_share: SLVT {share:.1f}% of {cells} cells "
          f"(at most {arguments.limit:g}%) in {arguments.design}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
