#!/usr/bin/env python3
# ============================================================================
# compare_chains.py
# Scan chains of two layouts compared flop by flop
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs  # noqa: E402
from check_spares import trace_chains  # noqa: E402
from design_files import ParseError  # noqa: E402
from spare_plan import Netlist, read_def  # noqa: E402


def chains_of(path, masters, arguments):
    design = read_def(path)
    chains, faults = trace_chains(design, Netlist(design, masters), arguments.chains, arguments.scan_cell,
                                  arguments.lockup_cell, arguments.scan_out_gate)
    if faults:
        raise ParseError(f"{path}: {faults[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-cell", required=True)
    parser.add_argument("--lockup-cell", required=True)
    parser.add_argument("--scan-out-gate", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("before", help="DEF of the earlier release")
    parser.add_argument("after", help="DEF of the fix")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        before = chains_of(arguments.before, masters, arguments)
        after = chains_of(arguments.after, masters, arguments)
    except (OSError, ParseError, KeyError, ValueError) as error:
        print(f"FAIL chains: cannot be compared ({error.__class__.__name__}: {error})")
        return 1

    differences = []
    for index, (old, new) in enumerate(zip(before, after)):
        if old != new:
            first = next((position for position, pair in enumerate(zip(old, new)) if pair[0] != pair[1]),
                         min(len(old), len(new)))
            differences.append(f"chain {index} differs at position {first} ({len(old)} and {len(new)} flip-flops)")
    flops = sum(len(members) for members in after)
    if differences:
        print(f"FAIL chains: {differences[0]}" + (f" and {len(differences) - 1} more" if len(differences) > 1 else ""))
        return 1
    print(f"PASS chains: {len(after)} chains, {flops} scan flip-flops in the order of {arguments.before}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
