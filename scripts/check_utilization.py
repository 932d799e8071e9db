#!/usr/bin/env python3
# ============================================================================
# check_utilization.py
# Cell, tap and macro area over the core
# ============================================================================

import argparse
import sys

from design_files import ParseError, core_area, read_def_placement, read_lef_masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="percentage points")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lef_masters(arguments.lef)
        design = read_def_placement(arguments.def_file)
        core = core_area(design, sites)
    except (OSError, ParseError) as error:
        print(f"FAIL utilization: cannot be measured ({error})")
        return 1

    # Fill and decap cells are left out; taps count.
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = sorted({master for _, master, _ in design["components"] if master not in masters})
    unplaced = [name for name, _, status in design["components"] if status == "UNPLACED"]
    for _, master, _ in design["components"]:
        if master in unknown or master.startswith(("FILLER", "DECAP")):
            continue
        width, height, kind = masters[master]
        group = "macros" if kind.startswith("BLOCK") else "taps" if master.startswith("TAPCELL") else "cells"
        areas[group] += width * height

    core_um2 = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * sum(areas.values()) / core_um2
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_um2:.0f} um2")
    for group, area in areas.items():
        print(f"  {group:<7} {area:10.1f} um2  {100 * area / core_um2:5.1f}%")

    if unknown or unplaced:
        reason = (f"{len(unknown)} masters without a LEF, such as {unknown[0]}" if unknown
                  else f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
        print(f"FAIL utilization: cannot be measured ({reason})")
        return 1
    passed = abs(utilization - arguments.target) <= arguments.tolerance
    print(f"{'PASS' if passed else 'FAIL'} utilization: {utilization:.1f}% "
          f"(target {arguments.target:g}% +- {arguments.tolerance:g}) in {arguments.def_file}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
