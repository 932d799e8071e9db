#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Dry mapping of a patch onto spares near its unit
# ============================================================================

import argparse
import collections
import fnmatch
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs, single_stage  # noqa: E402
from design_files import ParseError, read_netlist  # noqa: E402
from spare_plan import (FLAVOUR, Netlist, box_distance, centre, control_region, logic_cells,  # noqa: E402
                        read_def, spare_groups, spare_master)

_CREATE = re.compile(r"odb::dbInst_create \$eco_block \[\$eco_db findMaster (\S+)\] \{(.+?)\}\]")
_CONNECT = re.compile(r"^eco_connect \{(.+?)\} (\S+) \{(.+?)\}")
_NEW_NET = re.compile(r"^odb::dbNet_create \$eco_block \{(.+?)\}")


def plain(name):
    return name.replace("\\", "")


def read_patch(path):
    """New cells (name -> master), new nets, and (cell, pin, net) connections of a patch script."""
    cells, nets, connections = {}, set(), []
    for line in open(path):
        created = _CREATE.search(line)
        connected = _CONNECT.match(line)
        new_net = _NEW_NET.match(line)
        if created:
            cells[plain(created.group(2))] = created.group(1)
        elif connected:
            connections.append(tuple(plain(v) for v in connected.groups()))
        elif new_net:
            nets.add(new_net.group(1))
    if not cells or not connections:
        raise ParseError(f"{path}: no cells or connections")
    return cells, nets, connections


def released_registers(netlist_path, masters, wanted):
    """For each wanted net of the released netlist, the register behind it through buffers and inverters."""
    instances = read_netlist(netlist_path)[3]
    driver = {}
    for master, name, pins in instances:
        view = masters.get(master)
        if not view:
            continue
        for pin, net in pins.items():
            if view["direction"].get(pin) == "OUTPUT":
                driver[net] = (master, plain(name), pins)
    stages = {name: single_stage(view) for name, view in masters.items()}
    found = {}
    for net in wanted:
        current = net
        for _ in range(16):
            if current not in driver:
                break
            master, name, pins = driver[current]
            if {"CLK", "D"} <= set(masters[master]["pins"]):
                found[net] = name
                break
            if not stages.get(master):
                break
            current = pins.get(stages[master][0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--patch", required=True, help="the patch's summary (JSON)")
    parser.add_argument("--patch-tcl", required=True, help="the patch's script, for its connections")
    parser.add_argument("--released", required=True, help="netlist that the patch's net names come from")
    parser.add_argument("--reach", type=float, required=True, help="um from the control unit's region")
    parser.add_argument("--control", nargs=2, metavar=("PATTERNS", "CLOCK"), required=True,
                        help="cells of the region, glob patterns with commas between them, and their clock")
    parser.add_argument("--scan-cell", required=True)
    parser.add_argument("--output", help="written: each patch cell's spare, as JSON")
    parser.add_argument("def_file", help="DEF with spare cells")
    arguments = parser.parse_args()

    try:
        lines, passed = mapping(arguments)
    except (OSError, ParseError, KeyError, ValueError) as error:
        print(f"FAIL spare_map: cannot be mapped ({error.__class__.__name__}: {error})")
        return 1
    for line in lines:
        print(line)
    return 0 if passed else 1


def write_mapping(path, mapped, cells):
    with open(path, "w") as out:
        json.dump({"generator": "scripts/spare_map.py",
                   "cells": {cell: {"master": cells[cell], "spare": name, "x_um": round(place[0], 3),
                                    "y_um": round(place[1], 3)}
                             for cell, (name, place) in sorted(mapped.items())}}, out, indent=2)
        out.write("\n")


def mapping(arguments):
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    netlist = Netlist(design, masters)
    summary = json.load(open(arguments.patch))
    cells, new_nets, connections = read_patch(arguments.patch_tcl)

    # The script and its summary must agree on the patch's size.
    registers = {plain(name) for name in summary["new_registers"]}
    gates = collections.Counter(master for name, master in cells.items() if name not in registers)
    if gates != collections.Counter(summary["gates_by_master"]) or not registers <= set(cells):
        raise ParseError(f"{arguments.patch_tcl} and {arguments.patch} list different cells")

    # Region and the spares near it
    pattern, clock = arguments.control
    names = {plain(name): name for name in design["components"]}
    control = [name for name in logic_cells(design, masters)
               if any(fnmatch.fnmatchcase(plain(name), part) for part in pattern.split(","))]
    region = control_region([centre(design, masters, name) for name in control])
    if region is None:
        raise ParseError(f"no placed cell matches {pattern}")
    free = collections.defaultdict(list)
    for members in spare_groups(design).values():
        for name in members:
            base = spare_master(name)
            if base == "tie":
                continue
            place = centre(design, masters, name)
            if box_distance(place, region) > arguments.reach:
                continue
            if base + FLAVOUR == arguments.scan_cell and netlist.clock_port(name) != clock:
                continue
            free[base + FLAVOUR].append((name, place))

    # Known places: registers that the patch names and keep their names,
    # and those behind the released nets that it joins.
    released = {net for _, _, net in connections if net not in new_nets}
    behind = released_registers(arguments.released, masters, released)
    anchor = {}
    for cell, _, net in connections:
        if cell not in cells and cell in names:
            anchor.setdefault(net, []).append(centre(design, masters, names[cell]))
    for net, register in behind.items():
        if register in names:
            anchor.setdefault(net, []).append(centre(design, masters, names[register]))
    nets_of = collections.defaultdict(set)
    for cell, _, net in connections:
        if cell in cells:
            nets_of[cell].add(net)

    # Cells take the free spare of their own master nearest to the places
    # already known on their nets, those with the most known neighbours
    # first; no other master stands in.
    mapped = {}
    region_centre = ((region[0] + region[2]) / 2, (region[1] + region[3]) / 2)
    while len(mapped) < len(cells):
        def known(cell):
            places = [p for net in nets_of[cell] for p in anchor.get(net, [])]
            places += [mapped[other][1] for net in nets_of[cell] for other, _, n in connections
                       if n == net and other in mapped and other != cell]
            return places
        waiting = sorted((cell for cell in cells if cell not in mapped), key=lambda cell: (-len(known(cell)), cell))
        cell = waiting[0]
        places = known(cell) or [region_centre]
        target = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        options = free[cells[cell]]
        if not options:
            need = sum(1 for master in cells.values() if master == cells[cell])
            have = need - sum(1 for c in cells if c not in mapped and cells[c] == cells[cell])
            wanted = collections.Counter(cells.values())
            near = {master: len(free[master]) + sum(1 for c in mapped if cells[c] == master) for master in wanted}
            short = [f"{master} {count} needed, {near[master]} near" for master, count in sorted(wanted.items())
                     if near[master] < count]
            return [f"FAIL spare_map: no spare {cells[cell]} left for {cell} ({need} needed, {have} near the "
                    f"{pattern} region)",
                    f"  {len(cells)} patch cells of {len(wanted)} types; {len(short)} types short within "
                    f"{arguments.reach:g} um of the region: " + "; ".join(short)], False
        best = min(options, key=lambda option: (math.dist(option[1], target), option[0]))
        options.remove(best)
        mapped[cell] = best

    # Longest new wire: the half-perimeter of each net over its mapped
    # spares and the registers it reaches. For a released net the register
    # stands for the whole net, so its figure is an upper bound.
    spans = {True: [], False: []}
    for net in sorted({net for _, _, net in connections}):
        places = [mapped[cell][1] for cell, _, n in connections if n == net and cell in mapped]
        places += anchor.get(net, [])
        if len(places) > 1:
            xs, ys = [p[0] for p in places], [p[1] for p in places]
            spans[net in new_nets].append((max(xs) - min(xs) + max(ys) - min(ys), net, len(places)))
    own = max(spans[True], default=(0.0, "none", 0))
    joined = max(spans[False], default=(0.0, "none", 0))
    farthest = max(box_distance(place, region) for _, place in mapped.values())

    if arguments.output:
        write_mapping(arguments.output, mapped, cells)
    lines = [f"PASS spare_map: {len(cells)} patch cells on spares within {arguments.reach:g} um of the {pattern} "
             f"region, longest new net {own[1]} at {own[0]:.1f} um, longest join {joined[1]} at {joined[0]:.1f} um",
             f"  {pattern} region ({region[0]:.1f}, {region[1]:.1f}) to ({region[2]:.1f}, {region[3]:.1f}) um, "
             f"10th to 90th percentile of the {len(control)} {pattern} cells; no master substitution",
             f"  {len(released)} released nets joined, {len(behind)} of them behind a named register; "
             f"farthest spare taken {farthest:.1f} um from the region",
             f"  {'patch cell':<42} {'master':<20} {'spare':<24} {'x (um)':>8} {'y (um)':>8}"]
    for cell in sorted(cells, key=lambda c: (cells[c], c)):
        name, (x, y) = mapped[cell]
        lines.append(f"  {cell:<42} {cells[cell][:-len(FLAVOUR)]:<20} {name:<24} {x:8.1f} {y:8.1f}")
    for new, title in ((True, "new nets"), (False, "joins to released nets, to the register behind each")):
        lines.append(f"  longest {title}: " + ", ".join(
            f"{net} {span:.1f} um ({count} pins)" for span, net, count in sorted(spans[new], reverse=True)[:5]))
    return lines, True


if __name__ == "__main__":
    sys.exit(main())
