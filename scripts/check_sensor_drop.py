#!/usr/bin/env python3
# ============================================================================
# check_sensor_drop.py
# Static drop of the sensor supply from the sign-off IR files
# ============================================================================

import argparse
import csv
import os
import sys

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Unreadable(Exception):
    pass


def read_table(path, columns):
    if not os.path.exists(path):
        raise Unreadable(f"no file {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [name.strip() for name in rows[0]] != columns:
        raise Unreadable(f"{path} does not start with the header {','.join(columns)}")
    if len(rows) < 2:
        raise Unreadable(f"{path} has no rows")
    values = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            values.append((row, float(row[-1])))
        except (IndexError, ValueError):
            raise Unreadable(f"{path} line {number} is not readable: {','.join(row)[:80]}")
        if len(row) != len(columns):
            raise Unreadable(f"{path} line {number} has {len(row)} fields")
    return values


def worst_drop(folder, net, supply, ground):
    """Largest drop in volts, where it lies, and the largest segment current in amperes."""
    voltages = read_table(os.path.join(folder, f"{net}.voltage.csv"), VOLTAGE_COLUMNS)
    currents = read_table(os.path.join(folder, f"{net}.current.csv"), CURRENT_COLUMNS)
    rail = 0.0 if ground else supply
    drop, row = max((abs(volts - rail), row) for row, volts in voltages)
    largest = max(abs(amperes) for _, amperes in currents)
    return drop, f"{row[0]}/{row[1]} ({row[3]}, {row[4]})", largest, len(voltages), len(currents)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--supply", type=float, required=True, help="supply at the corner, volts")
    parser.add_argument("--limit", type=float, required=True, help="largest drop on the sensor supply, percent")
    parser.add_argument("--net", default="VDD_SENSOR")
    parser.add_argument("--reference", nargs="*", default=["VDD", "VSS"], help="nets printed alongside")
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("run", help="sign-off output folder, holding ir/")
    arguments = parser.parse_args()
    folder = os.path.join(arguments.run, "ir")

    results = {}
    try:
        for net in [arguments.net] + arguments.reference:
            results[net] = worst_drop(folder, net, arguments.supply, net in arguments.ground)
    except Unreadable as error:
        print(f"FAIL sensor_drop: cannot be measured ({error})")
        return 1

    for net, (drop, place, largest, pins, segments) in results.items():
        print(f"  {net:<11} {1e3 * drop:7.2f} mV  {100 * drop / arguments.supply:5.2f}%  at {place}, "
              f"{pins} pins, {segments} segments, largest segment current {1e3 * largest:.3f} mA")

    # A net that carries no current shows no drop whatever its grid.
    drop, place, largest, _, _ = results[arguments.net]
    if largest <= 0:
        print(f"FAIL sensor_drop: cannot be measured (no current on {arguments.net})")
        return 1
    share = 100 * drop / arguments.supply
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'} sensor_drop: {arguments.net} {share:.2f}% ({1e3 * drop:.2f} mV) "
          f"of {arguments.supply:g} V (at most {arguments.limit:g}%) in {folder}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
