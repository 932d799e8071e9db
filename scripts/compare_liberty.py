#!/usr/bin/env python3
# ============================================================================
# compare_liberty.py
# Block timing model against flat timing of sampled ports
# ============================================================================

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--flat", required=True)
parser.add_argument("--load", type=float, required=True, help="output load of the SDC, fF")
parser.add_argument("--per-group", type=int, required=True, help="ports needed per edge and direction")
parser.add_argument("--tolerance-ps", type=float, default=10.0)
parser.add_argument("--tolerance-share", type=float, default=0.05)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL views_liberty: {message}")


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def groups(text, keyword):
    """(argument, body) of each group named keyword in text."""
    found = []
    braces = re.compile(r"[{}]")
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        depth = 1
        for brace in braces.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        found.append((match.group(1).strip().strip('"'), text[match.end():brace.start()]))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def table(body, keyword, templates):
    """The table as (index_1, index_2, rows) with the template's indices where it gives none."""
    for template, content in groups(body, keyword):
        index_1, index_2 = templates.get(template, ([], []))
        local = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", content)
        if local:
            index_1 = numbers(local.group(1))
        local = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", content)
        if local:
            index_2 = numbers(local.group(1))
        values = re.search(r"values\s*\((.*?)\)\s*;", content, re.S).group(1)
        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
        if template == "scalar":
            return [0.0], [0.0], [[rows[0][0]]]
        if not index_2:
            rows = [[value] for value in rows[0]]
            index_2 = [0.0]
        return index_1, index_2, rows
    return None


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(found, first, second):
    index_1, index_2, rows = found
    row_low, row_high, row_share = interpolate(index_1, first)
    column_low, column_high, column_share = interpolate(index_2, second)
    low = rows[row_low][column_low] + (rows[row_low][column_high] - rows[row_low][column_low]) * column_share
    high = rows[row_high][column_low] + (rows[row_high][column_high] - rows[row_high][column_low]) * column_share
    return low + (high - low) * row_share


with open(args.liberty) as stream:
    liberty = stream.read()

templates = {}
for name, body in groups(liberty, "lu_table_template"):
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    templates[name] = (numbers(index_1.group(1)) if index_1 else [],
                       numbers(index_2.group(1)) if index_2 else [])

# Ports are driven and clocked with ideal edges in the flat run, so every
# table is read at a transition of 0. An output's tables count the net's
# whole capacitance, so the pin's own (the wire inside the block) is added
# to the SDC's load.
model = defaultdict(dict)
cells = groups(liberty, "cell")
if len(cells) != 1:
    fail(f"{args.liberty} holds {len(cells)} cells, not one")
for pin, body in groups(cells[0][1], "pin"):
    own = float(attribute(body, "capacitance") or 0.0)
    for _, arc in groups(body, "timing"):
        related = attribute(arc, "related_pin")
        kind = attribute(arc, "timing_type")
        early = attribute(arc, "sdf_cond") is not None
        if kind in ("setup_rising", "hold_rising"):
            figure = kind.split("_")[0]
            values = [lookup(found, 0.0, 0.0) for found in
                      (table(arc, "rise_constraint", templates), table(arc, "fall_constraint", templates)) if found]
            model[(pin, related)][figure] = max(values)
        elif kind == "rising_edge":
            values = [lookup(found, 0.0, args.load + own) for found in
                      (table(arc, "cell_rise", templates), table(arc, "cell_fall", templates)) if found]
            if early:
                model[(pin, related)]["clock_to_output_min"] = min(values)
            else:
                model[(pin, related)]["clock_to_output_max"] = max(values)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

with open(args.flat, newline="") as stream:
    flat = list(csv.DictReader(stream, delimiter="\t"))
if not flat:
    fail(f"{args.flat} has no rows")

rows = []
failures = 0
ports = defaultdict(set)
for entry in flat:
    key = (entry["port"], entry["clock"])
    figure = entry["figure"]
    flat_value = float(entry["flat_ps"])
    ports[(entry["edge"], entry["direction"])].add(entry["port"])
    if figure not in model.get(key, {}):
        rows.append((entry, flat_value, None, None, "no arc"))
        failures += 1
        continue
    model_value = model[key][figure]
    difference = model_value - flat_value
    limit = min(args.tolerance_ps, args.tolerance_share * abs(flat_value))
    verdict = "ok" if abs(difference) <= max(limit, 0.01) else "DIFF"
    failures += verdict != "ok"
    rows.append((entry, flat_value, model_value, difference, verdict))

short = [f"{edge} {direction} {len(names)}" for (edge, direction), names in sorted(ports.items())
         if len(names) < args.per_group]
for edge in ("north", "south", "west"):
    for direction in ("input", "output"):
        if (edge, direction) not in ports:
            short.append(f"{edge} {direction} 0")

lines = [f"{'edge':<6} {'port':<22} {'clock':<8} {'figure':<20} {'flat':>9} {'model':>9} {'diff':>8}  verdict"]
for entry, flat_value, model_value, difference, verdict in rows:
    model_text = f"{model_value:9.2f}" if model_value is not None else f"{'-':>9}"
    difference_text = f"{difference:8.2f}" if difference is not None else f"{'-':>8}"
    lines.append(f"{entry['edge']:<6} {entry['port']:<22} {entry['clock']:<8} {entry['figure']:<20} "
                 f"{flat_value:9.2f} {model_text} {difference_text}  {verdict}")
worst = max((abs(row[3]) for row in rows if row[3] is not None), default=0.0)
summary = (f"{len(rows)} figures of {sum(len(names) for names in ports.values())} ports, "
           f"{failures} over the tolerance, largest difference {worst:.2f} ps")
if short:
    summary += f"; too few ports sampled: {', '.join(short)}"
lines.append("")
lines.append(summary)

with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))

if failures or short:
    fail(summary)
print(f"PASS views_liberty: {summary}")
