#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell groups, reach and isolation on a DEF
# ============================================================================

import argparse
import collections
import json
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs  # noqa: E402
from design_files import ParseError  # noqa: E402
from spare_plan import (FLAVOUR, Netlist, box, centre, is_spare, logic_cells, pairs, reach, read_def,  # noqa: E402
                        spare_groups, spare_master)


def trace_chains(design, netlist, count, scan_cell, lockup, out_gate):
    """Scan flip-flops of each chain from scan_in[i] to scan_out[i], and the faults met."""
    components = design["components"]

    def steps(net, depth=0):
        found = []
        for component, pin in netlist.loads.get(net, []):
            master = components.get(component, ("",))[0]
            stage = netlist.stages.get(master)
            if component == "PIN":
                if pin.startswith("scan_out["):
                    found.append((component, pin))
            elif master == out_gate and pin == "A" and depth < 32:
                found += steps(netlist.pin_net.get((component, "Y")), depth + 1)
            elif (master == scan_cell and pin == "SI") or (master == lockup and pin == "D"):
                found.append((component, pin))
            elif stage and pin == stage[0] and depth < 32:
                found += steps(netlist.pin_net.get((component, stage[1])), depth + 1)
        return found

    chains = []
    faults = []
    for chain in range(count):
        pin = design["pins"].get(f"scan_in[{chain}]")
        net = pin[0] if pin else None
        members = []
        for _ in range(len(components) + 1):
            found = steps(net)
            if len(found) != 1:
                faults.append(f"chain {chain} has {len(found)} scan loads on net {net}")
                break
            component, pin = found[0]
            if component == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if pin == "SI":
                members.append(component)
            net = netlist.pin_net.get((component, "QN" if pin == "SI" else "Q"))
        chains.append(members)
    return chains, faults


def isolation_faults(design, netlist, masters, groups, scan_cell, used=None):
    """Spare pins that reach logic, or inputs held by no tie cell of their own group.
    Spares that a metal fix has put to use are left out, and the gates that it
    swept may sit on their tie cells."""
    used = used or {"spares_used": {}, "gates_tied": {}}
    faults = []
    for number, members in groups.items():
        ties = {name for name in members if spare_master(name) == "tie"}
        for name in members:
            if name in used["spares_used"]:
                continue
            master = masters[design["components"][name][0]]
            for pin, direction in sorted(master["direction"].items()):
                if master["use"].get(pin, "SIGNAL") != "SIGNAL":
                    continue
                net = netlist.pin_net.get((name, pin))
                if name in ties:
                    strangers = [c for c, _ in netlist.loads.get(net, [])
                                 if c not in members and used["gates_tied"].get(c) != name]
                    if strangers:
                        faults.append(f"{name}/{pin} drives {strangers[0]}, outside group {number:03d}")
                    continue
                if spare_master(name) + FLAVOUR == scan_cell:
                    if pin != "D":
                        continue
                elif direction != "INPUT":
                    others = [member for member in netlist.loads.get(net, []) if member != (name, pin)]
                    if net is not None and others:
                        faults.append(f"{name}/{pin} drives net {net}")
                    continue
                source = netlist.driver.get(net, (None,))[0]
                if source not in ties:
                    held = f"net {net}" if net else "no net"
                    faults.append(f"{name}/{pin} is on {held}, not on a tie cell of group {number:03d}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--mix", nargs="+", required=True, help="master and count pairs of a group")
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um to a whole group")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-cell", required=True)
    parser.add_argument("--lockup-cell", required=True)
    parser.add_argument("--scan-out-gate", required=True)
    parser.add_argument("--keep-out", nargs=2, metavar=("INSTANCE", "UM"), required=True)
    parser.add_argument("--used", help="spares used and gates tied by a metal fix (JSON of spare_patch.py)")
    parser.add_argument("def_file", help="final DEF")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.def_file):
        print(f"FAIL spares: cannot be measured (no file {arguments.def_file})")
        return 1
    try:
        lines, passed = measure(arguments)
    except (OSError, ParseError, KeyError, ValueError) as error:
        print(f"FAIL spares: cannot be measured ({error.__class__.__name__}: {error})")
        return 1
    for line in lines:
        print(line)
    return 0 if passed else 1


def measure(arguments):
    mix = {master[:-len(FLAVOUR)] if master.endswith(FLAVOUR) else master: count
           for master, count in pairs(arguments.mix)}
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    netlist = Netlist(design, masters)
    groups = spare_groups(design)
    if not groups:
        raise ParseError(f"no spare cells in {arguments.def_file}")
    faults = []

    # Count by type and clock
    by_type = collections.Counter()
    by_clock = collections.Counter()
    flops = []
    for members in groups.values():
        for name in members:
            base = spare_master(name)
            by_type[base] += 1
            if base + FLAVOUR == arguments.scan_cell:
                clock = netlist.clock_port(name)
                by_clock[clock or "no clock"] += 1
                flops.append(name)
                if clock is None:
                    faults.append(f"{name} has no clock port behind its clock pin")

    # Whole groups and reach
    complete = {}
    for number, members in groups.items():
        have = collections.Counter(spare_master(name) for name in members)
        short = [base for base, count in sorted(mix.items()) if have[base] < count]
        if short or not have["tie"]:
            faults.append(f"group {number:03d} lacks {', '.join(short) or 'a tie cell'}")
        else:
            complete[number] = [centre(design, masters, name) for name in members]
    logic = logic_cells(design, masters)
    points = numpy.array([centre(design, masters, name) for name in logic])
    numbers = list(complete)
    distance, nearest = reach(points, [complete[number] for number in numbers])
    worst = int(numpy.argmax(distance))
    where = (f"{logic[worst]} at ({points[worst][0]:.1f}, {points[worst][1]:.1f}) um"
             + (f", group {numbers[nearest[worst]]:03d}" if nearest[worst] >= 0 else ""))
    if distance[worst] > arguments.reach:
        faults.append(f"{logic[worst]} is {distance[worst]:.2f} um from a whole group (at most {arguments.reach:g})")

    # Chains
    chains, chain_faults = trace_chains(design, netlist, arguments.chains, arguments.scan_cell,
                                        arguments.lockup_cell, arguments.scan_out_gate)
    faults += chain_faults
    on_chain = {name: index for index, members in enumerate(chains) for name in members}
    for name in flops:
        if name not in on_chain:
            faults.append(f"{name} is on no scan chain")

    # Spares put to use by a metal fix: each must have left its tie cells.
    used = None
    if arguments.used:
        used = json.load(open(arguments.used))
        for name in used["spares_used"]:
            if name not in design["components"]:
                faults.append(f"used spare {name} is not in the layout")
                continue
            view = masters[design["components"][name][0]]
            pins = [pin for pin, direction in view["direction"].items()
                    if direction == "INPUT" and view["use"].get(pin, "SIGNAL") == "SIGNAL"]
            if spare_master(name) + FLAVOUR == arguments.scan_cell:
                pins = ["D"]
            for pin in pins:
                source = netlist.driver.get(netlist.pin_net.get((name, pin)), ("",))[0]
                if is_spare(source) and spare_master(source) == "tie":
                    faults.append(f"used spare {name} still has {pin} on a tie cell")
                    break
        for gate, tie in used["gates_tied"].items():
            view = masters[design["components"][gate][0]]
            for pin, direction in view["direction"].items():
                if direction == "INPUT" and view["use"].get(pin, "SIGNAL") == "SIGNAL":
                    source = netlist.driver.get(netlist.pin_net.get((gate, pin)), (None,))[0]
                    if source != tie:
                        faults.append(f"swept gate {gate}/{pin} is not on tie cell {tie}")

    # Isolation and keep-out
    faults += isolation_faults(design, netlist, masters, groups, arguments.scan_cell, used)
    sensor, halo = arguments.keep_out[0], float(arguments.keep_out[1])
    if sensor not in design["components"]:
        raise ParseError(f"no instance {sensor}")
    x0, y0, x1, y1 = box(design, masters, sensor)
    keep_out = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
    for members in groups.values():
        for name in members:
            cell = box(design, masters, name)
            if cell[0] < keep_out[2] and keep_out[0] < cell[2] and cell[1] < keep_out[3] and keep_out[1] < cell[3]:
                faults.append(f"{name} lies in the keep-out of {sensor}")

    spares = sum(count for base, count in by_type.items() if base != "tie")
    left_lines = []
    if used:
        taken = collections.Counter(spare_master(name) for name in used["spares_used"])
        whole = [number for number in numbers if not set(groups[number]) & set(used["spares_used"])]
        left_distance, _ = reach(points, [complete[number] for number in whole])
        left_lines = [f"  spares used: {len(used['spares_used'])} ("
                      + ", ".join(f"{base} {count}" for base, count in sorted(taken.items()))
                      + f"), {spares - len(used['spares_used'])} left; swept gates tied: {len(used['gates_tied'])}",
                      f"  groups left whole: {len(whole)} of {len(groups)}, worst reach to one "
                      f"{float(numpy.max(left_distance)):.2f} um"]
    summary = (f"{len(groups)} groups, {spares} spares and {by_type['tie']} tie cells, {len(flops)} flip-flops "
               f"({', '.join(f'{clock} {count}' for clock, count in sorted(by_clock.items()))}), "
               f"worst reach {distance[worst]:.2f} um (at most {arguments.reach:g})")
    if faults:
        verdict = f"FAIL spares: {faults[0]}" + (f" and {len(faults) - 1} more faults" if len(faults) > 1 else "")
    else:
        isolated = "no spare pin on logic" if not used else \
            f"{len(used['spares_used'])} spares taken as listed and no other spare pin on logic"
        verdict = f"PASS spares: {summary}, every spare flip-flop on a chain, {isolated}"
    lines = [verdict, f"  {summary}", f"  worst reach at {where}"] + left_lines
    lines.append("  spares by type: " + ", ".join(f"{base} {count}" for base, count in sorted(by_type.items())))
    lines.append("  spare flip-flops by chain: " + ", ".join(
        f"{index} {sum(1 for name in members if name in flops)}" for index, members in enumerate(chains)))
    lines += [f"  fault: {fault}" for fault in faults[:20]]
    if len(faults) > 20:
        lines.append(f"  and {len(faults) - 20} more faults")
    return lines, not faults


if __name__ == "__main__":
    sys.exit(main())
