#!/usr/bin/env python3
# ============================================================================
# compare_lef.py
# Two abstracts of one block compared pin by pin
# ============================================================================

"""Passes when both LEF files hold the same statements outside their pins
and the same PIN blocks, whatever the order of the pins."""

import argparse
import re
import sys

PIN = re.compile(r"  PIN (\S+)\n.*?\n  END \1\n", re.S)


def read(path):
    text = open(path).read()
    pins = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    return pins, PIN.sub("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    reference_pins, reference_rest = read(arguments.reference)
    candidate_pins, candidate_rest = read(arguments.candidate)
    faults = []
    if reference_rest != candidate_rest:
        faults.append("the statements outside the pins differ")
    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins:
            faults.append(f"pin {name} is missing")
        elif name not in reference_pins:
            faults.append(f"pin {name} is new")
        elif reference_pins[name] != candidate_pins[name]:
            faults.append(f"pin {name} differs")
    if faults:
        print(f"FAIL compare_lef: {len(faults)} differences: " + "; ".join(faults[:8]))
        return 1
    print(f"PASS compare_lef: {len(reference_pins)} pins and the outline, obstructions and properties "
          f"equal in {arguments.candidate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
