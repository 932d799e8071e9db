#!/usr/bin/env python3
# ============================================================================
# derate_liberty.py
# OCV derates on the delay arcs of a block model
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# The router's timing model takes the SDC's derates into its setup and hold
# arcs but leaves them out of clock-to-output and combinational arcs, which
# then read 5% short at the late side and 5% long at the early side against
# flat timing. Only the design-wide derates apply, since no port path passes
# a macro.
derates = {}
with open(args.sdc) as stream:
    for line in stream:
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
if set(derates) != {"early", "late"}:
    sys.exit(f"derate_liberty: {args.sdc} gives no design-wide early and late derate")

with open(args.raw) as stream:
    text = stream.read()

braces = re.compile(r"[{}]")


def group_end(start):
    depth = 1
    for brace in braces.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if not depth:
            return brace.start()
    sys.exit("derate_liberty: unbalanced braces")


def scaled(values, factor):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                  lambda number: f"{float(number.group()) * factor:.2f}", values)


pieces = []
position = 0
arcs = {"early": 0, "late": 0}
for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
    end = group_end(timing.end())
    body = text[timing.end():end]
    kind = re.search(r"timing_type\s*:\s*(\w+)", body)
    if kind is None or kind.group(1) not in ("rising_edge", "falling_edge", "combinational"):
        continue
    side = "early" if re.search(r"\bsdf_cond\s*:", body) else "late"
    arcs[side] += 1
    for table in re.finditer(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{", body):
        table_end = timing.end() + table.end() + (body.index("}", table.end()) - table.end())
        values = re.search(r"values\s*\((.*?)\)\s*;", text[timing.end() + table.end():table_end], re.S)
        start = timing.end() + table.end() + values.start(1)
        stop = timing.end() + table.end() + values.end(1)
        pieces.append(text[position:start])
        pieces.append(scaled(text[start:stop], derates[side]))
        position = stop
pieces.append(text[position:])

with open(args.output, "w") as stream:
    stream.write("".join(pieces))
print(f"derate_liberty: {arcs['late']} late arcs by {derates['late']}, "
      f"{arcs['early']} early arcs by {derates['early']}")
