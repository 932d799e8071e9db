#!/usr/bin/env python3
# ============================================================================
# eco_plan.py
# Clock leaves and scan positions of an ECO's new registers
# ============================================================================
# Run through make, which exports the flow's settings from flow/config.mk.

import argparse
import fnmatch
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs, setting, single_stage  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Plans the clock leaves and chain positions of new registers")
    parser.add_argument("--def", dest="def_file", required=True, help="released DEF")
    parser.add_argument("--patch", required=True, help="summary of eco_patch.py")
    parser.add_argument("--clock", required=True, help="clock port of the new registers")
    parser.add_argument("--anchor", required=True, help="instance whose place the new registers take")
    parser.add_argument("--leaf-sinks", type=int, default=2, help="new sinks a leaf may take")
    parser.add_argument("--chains", type=int, nargs="+", required=True, help="chains that may take a register")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    scan_cell, lockup = setting("SCAN_CELL"), setting("LOCKUP_CELL")
    out_gate = setting("SCAN_OUT_GATE").split()[0]
    not_last = setting("SCAN_NOT_LAST").split()
    lefs = setting("CELL_LEFS").split() + setting("MACRO_LEFS").split()
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    components = design["components"]
    patch = json.load(open(arguments.patch))
    registers = [name.replace("\\", "") for name in patch["new_registers"]]

    loads = {}
    pin_net = {}
    driver = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            pin_net[(component, pin)] = net
            master = masters.get(components.get(component, {}).get("master"))
            direction = master["direction"].get(pin) if master else None
            if component == "PIN" or direction != "OUTPUT":
                loads.setdefault(net, []).append((component, pin))
            if direction == "OUTPUT":
                driver[net] = (component, pin)
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    stages = {name: single_stage(master) for name, master in masters.items()}

    def place(component):
        x, y = components[component]["place"][:2]
        return x, y

    # ------------------------------------------------------------------------
    # Clock domain of each register
    # ------------------------------------------------------------------------

    port_of_net = {net: name for name, net in port_net.items()}

    def root_clock(net, through_gates=True, depth=0):
        while depth < 64:
            if net in port_of_net:
                return port_of_net[net]
            source = driver.get(net)
            if source is None:
                return None
            component, _ = source
            master = components[component]["master"]
            if master.startswith("ICG"):
                if not through_gates:
                    return None
                net = pin_net.get((component, "CLK"))
            elif stages.get(master):
                net = pin_net.get((component, stages[master][0]))
            else:
                return None
            depth += 1
        return None

    # ------------------------------------------------------------------------
    # Chains in order
    # ------------------------------------------------------------------------

    def next_step(net, depth=0):
        found = []
        for component, pin in loads.get(net, []):
            master = components.get(component, {}).get("master")
            if component == "PIN" and pin.startswith("scan_out["):
                found.append(("PIN", pin))
            elif master == out_gate and pin == "A" and depth < 32:
                found += next_step(pin_net.get((component, "Y")), depth + 1)
            elif (pin == "SI" and master == scan_cell) or (pin == "D" and master == lockup):
                found.append((component, pin))
            elif stages.get(master) and pin == stages[master][0] and depth < 32:
                found += next_step(pin_net.get((component, stages[master][1])), depth + 1)
        return found

    chains = {}
    for chain in range(int(setting("SCAN_CHAINS"))):
        net = port_net[f"scan_in[{chain}]"]
        order = []
        while True:
            steps = next_step(net)
            if len(steps) != 1:
                sys.exit(f"eco_plan: chain {chain} has {len(steps)} scan loads on {net}")
            component, pin = steps[0]
            if component == "PIN":
                break
            order.append((component, pin))
            net = pin_net[(component, "QN" if pin == "SI" else "Q")]
        chains[chain] = order
    lengths = {chain: sum(1 for _, pin in order if pin == "SI") for chain, order in chains.items()}

    # ------------------------------------------------------------------------
    # Chain positions: between two registers of the clock, next to each other
    # on the chain, as near the anchor as the chain passes
    # ------------------------------------------------------------------------

    anchor = place(arguments.anchor.replace("\\", ""))

    def distance(point):
        return abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])

    candidates = []
    for chain in arguments.chains:
        best = None
        order = chains[chain]
        for (before, before_pin), (after, after_pin) in zip(order, order[1:]):
            if before_pin != "SI" or after_pin != "SI":
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for name in (before, after) for pattern in not_last):
                continue
            clocks = {root_clock(pin_net.get((name, "CLK"))) for name in (before, after)}
            if clocks != {arguments.clock}:
                continue
            cost = distance(place(before)) + distance(place(after))
            if best is None or cost < best[0]:
                best = (cost, before, after)
        if best:
            candidates.append((best[0], chain, best[1], best[2]))
    candidates.sort()
    if len(candidates) < len(registers):
        sys.exit(f"eco_plan: only {len(candidates)} chains pass {arguments.clock} registers")
    if len({lengths[chain] for chain in arguments.chains}) != 1:
        sys.exit("eco_plan: the chains offered differ in length")

    # ------------------------------------------------------------------------
    # Clock leaves: the nearest leaf buffers of the clock, at most
    # leaf-sinks new registers each
    # ------------------------------------------------------------------------

    leaves = {}
    for net, members in loads.items():
        if net not in driver:
            continue
        clocked = [component for component, pin in members
                   if pin == "CLK" and components.get(component, {}).get("master") == scan_cell]
        # The new registers are clocked as synthesis clocks them, without a
        # gate, so a leaf behind a clock gate is never taken.
        if not clocked or root_clock(net, through_gates=False) != arguments.clock:
            continue
        source = driver[net][0]
        leaves[net] = {"driver": source, "place": place(source), "sinks": [c + "/CLK" for c in clocked]}

    plan = []
    taken = {}
    for index, register in enumerate(registers):
        _, chain, before, after = candidates[index]
        target = place(before)
        ranked = sorted(leaves, key=lambda net: (abs(leaves[net]["place"][0] - target[0])
                                                 + abs(leaves[net]["place"][1] - target[1]), net))
        leaf = next(net for net in ranked if taken.get(net, 0) < arguments.leaf_sinks)
        taken[leaf] = taken.get(leaf, 0) + 1
        plan.append({
            "register": register,
            "chain": chain,
            "after": before,
            "before": after,
            "scan_in_net": pin_net[(after, "SI")],
            "scan_enable_net": pin_net[(after, "SE")],
            "leaf": leaf,
            "leaf_driver": leaves[leaf]["driver"],
            "target_um": [round(target[0], 3), round(target[1], 3)],
        })

    def tcl_word(text):
        return "{" + text + "}"

    def db_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_plan.py from %s; do not edit.\n\n" % arguments.def_file)
        out.write("set eco_plan {}\n")
        for item in plan:
            out.write("lappend eco_plan [dict create register %s chain %d after %s before %s "
                      "leaf %s target {%s %s}]\n"
                      % (tcl_word(db_name(item["register"])), item["chain"], tcl_word(db_name(item["after"])),
                         tcl_word(db_name(item["before"])), tcl_word(item["leaf"]),
                         item["target_um"][0], item["target_um"][1]))
        out.write("set eco_leaves {%s}\n" % " ".join(sorted(taken)))
    with open(arguments.report, "w") as out:
        json.dump({
            "generator": "scripts/eco_plan.py",
            "chain_lengths": lengths,
            "anchor": arguments.anchor,
            "anchor_um": [round(anchor[0], 3), round(anchor[1], 3)],
            "registers": plan,
            "leaves": {net: {"driver": leaves[net]["driver"], "new_sinks": taken[net],
                             "sinks": leaves[net]["sinks"]} for net in sorted(taken)},
        }, out, indent=2)
        out.write("\n")
    for item in plan:
        print("eco_plan: %s on chain %d between %s and %s, clock leaf %s"
              % (item["register"], item["chain"], item["after"], item["before"], item["leaf"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
