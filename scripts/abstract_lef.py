#!/usr/bin/env python3
# ============================================================================
# abstract_lef.py
# Supply pins and signal-layer blockage of the block's LEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True)
parser.add_argument("--shapes", required=True)
parser.add_argument("--blocked-layers", nargs="+", required=True)
parser.add_argument("--supply-layers", nargs="+", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"abstract_lef: {message}")


# ----------------------------------------------------------------------------
# Supply straps and the sensor keep-out from the layout
# ----------------------------------------------------------------------------

supply = defaultdict(lambda: defaultdict(list))
keepouts = []
with open(args.shapes) as stream:
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "pin":
            net, layer = fields[1], fields[2]
            supply[net][layer].append(tuple(float(value) for value in fields[3:7]))
        elif fields[0] == "keepout":
            keepouts.append(tuple(float(value) for value in fields[1:5]))
        else:
            fail(f"{args.shapes}: unknown line {line.strip()}")

for net, layers in supply.items():
    missing = [layer for layer in args.supply_layers if layer not in layers]
    if missing:
        fail(f"supply net {net} has no strap on {', '.join(missing)}")
if not keepouts:
    fail(f"{args.shapes} gives no sensor keep-out")

# ----------------------------------------------------------------------------
# Raw abstract
# ----------------------------------------------------------------------------

with open(args.raw) as stream:
    lines = stream.read().splitlines()

macro = next((line.split()[1] for line in lines if line.startswith("MACRO ")), None)
if macro is None:
    fail(f"{args.raw} holds no MACRO")
size = next((line for line in lines if line.strip().startswith("SIZE ")), None)
if size is None:
    fail(f"{args.raw} gives no SIZE")
width, height = (float(value) for value in re.findall(r"[\d.]+", size)[:2])


def rect(box):
    return "        RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


def supply_pin(net, use):
    block = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in args.supply_layers:
        block.append(f"      LAYER {layer} ;")
        block.extend(rect(box) for box in sorted(supply[net][layer]))
    block.extend(["    END", f"  END {net}"])
    return block


output = []
signal_pins = 0
pin_layers = {}
written = set()
index = 0
while index < len(lines):
    line = lines[index]
    stripped = line.strip()

    # Pins: supply pins get the straps on the supply layers, signal pins are
    # kept as they are.
    if stripped.startswith("PIN "):
        pin = stripped.split()[1]
        end = index
        while lines[end].strip() != f"END {pin}":
            end += 1
        block = lines[index:end + 1]
        use = next((entry.split()[1] for entry in block if entry.strip().startswith("USE ")), "SIGNAL")
        if use in ("POWER", "GROUND"):
            if pin not in supply:
                fail(f"supply pin {pin} has no straps in {args.shapes}")
            output.extend(supply_pin(pin, use))
            written.add(pin)
        else:
            layers = [entry.split()[1] for entry in block if entry.strip().startswith("LAYER ")]
            rects = [entry for entry in block if entry.strip().startswith(("RECT", "POLYGON"))]
            if not layers or not rects:
                fail(f"signal pin {pin} has no shape")
            pin_layers[pin] = layers[0]
            signal_pins += 1
            output.extend(block)
        index = end + 1
        continue

    # Obstructions: the signal layers only, each also over the sensor and its
    # keep-out. The raw abstract blocks the supply layers and implants too.
    if stripped == "OBS":
        for net, layers in supply.items():
            if net not in written:
                use = "GROUND" if "VSS" in net else "POWER"
                output.extend(supply_pin(net, use))
                written.add(net)
        end = index
        while lines[end].strip() != "END":
            end += 1
        obstructions = defaultdict(list)
        layer = None
        for entry in lines[index + 1:end]:
            entry = entry.strip()
            if entry.startswith("LAYER "):
                layer = entry.split()[1]
            elif entry.startswith("RECT") and layer in args.blocked_layers:
                obstructions[layer].append(entry)
        output.append("  OBS")
        for layer in args.blocked_layers:
            output.append(f"    LAYER {layer} ;")
            output.extend(f"     {entry}" for entry in obstructions[layer])
            output.extend(rect(box).replace("        ", "     ") for box in keepouts)
        output.append("  END")
        index = end + 1
        continue

    output.append(line)
    index += 1

if "OBS" not in (line.strip() for line in lines):
    fail(f"{args.raw} has no obstructions")

with open(args.output, "w") as stream:
    stream.write("\n".join(output) + "\n")

by_layer = defaultdict(int)
for layer in pin_layers.values():
    by_layer[layer] += 1
print(f"abstract_lef: {macro} {width:g} x {height:g} um, {signal_pins} signal pins "
      f"({', '.join(f'{count} on {layer}' for layer, count in sorted(by_layer.items()))})")
for net in sorted(supply):
    print(f"abstract_lef: {net} on " + ", ".join(f"{layer} ({len(supply[net][layer])} straps)"
                                                 for layer in args.supply_layers))
print(f"abstract_lef: obstructions on {' '.join(args.blocked_layers)}, sensor keep-out "
      + " ".join(f"{value:g}" for value in keepouts[0]))
