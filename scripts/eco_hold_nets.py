#!/usr/bin/env python3
# ============================================================================
# eco_hold_nets.py
# Held wiring for an ECO route, and the routed nets put back
# ============================================================================

"""hold: every routed net of a DEF that is not on the list becomes special
wiring of the same shapes, which the router keeps as it is, except nets
with wiring on the pin layers over a new cell, which the router may move.
The list of nets to put back grows by those.

splice: the listed nets' wiring from the routed DEF replaces theirs in the
placed DEF, whose other nets keep their own wiring, so that only the listed
nets differ from the released layout."""

import argparse
import re
import sys


def read_widths(tech_lef, dbu):
    widths = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
            routing = False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = round(float(words[1].rstrip(";")) * dbu)
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
    return widths


def nets_section(text):
    """Start and end of the NETS section, its first line and its entries."""
    start = text.index("\nNETS ") + 1
    end = text.index("END NETS")
    body = text[start:end]
    first = body.index("\n") + 1
    entries = [entry.rstrip() for entry in re.split(r"\n(?=    - )", body[first:]) if entry.strip()]
    return start, end, entries


def net_name(entry):
    return entry.split()[1]


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)"
                   r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


PIN_LAYERS = ("M1", "M2")


def over_cells(entry, widths, boxes):
    """Whether the net has wiring on the pin layers over one of the boxes."""
    routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split(None, 1)
        if len(words) < 2 or words[0] not in PIN_LAYERS:
            continue
        half = widths[words[0]] // 2 + 1
        points = []
        last_x = last_y = None
        for match in POINT.finditer(words[1]):
            if match.group(1) is None:
                continue
            x = last_x if match.group(1) == "*" else int(match.group(1))
            y = last_y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
            last_x, last_y = x, y
        if not points:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        left, right, bottom, top = min(xs) - half, max(xs) + half, min(ys) - half, max(ys) + half
        for x0, y0, x1, y1 in boxes:
            if left < x1 and right > x0 and bottom < y1 and top > y0:
                return True
    return False


def special_wiring(entry, widths):
    """A regular net's entry rewritten as special wiring with the same
    shapes: each segment keeps its layer width and its half-width
    extensions, vias stay, and patches become rectangles."""
    head = entry[:entry.index("+ ROUTED")]
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
    routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    statements = []
    rects = []
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1].replace("TAPER", "") if len(words) > 1 else ""
        if layer not in widths:
            sys.exit(f"eco_hold_nets: no width for layer {layer} in {net_name(entry)}")
        width = widths[layer]
        points = []
        via = None
        last_x = last_y = None
        for match in POINT.finditer(rest):
            if match.group(1) is not None:
                x = last_x if match.group(1) == "*" else int(match.group(1))
                y = last_y if match.group(2) == "*" else int(match.group(2))
                if match.group(3) is not None:
                    sys.exit(f"eco_hold_nets: an explicit extension in {net_name(entry)} is not handled")
                points.append((x, y))
                last_x, last_y = x, y
            elif match.group(4) is not None:
                x, y = points[-1]
                rects.append((layer, x + int(match.group(4)), y + int(match.group(5)),
                              x + int(match.group(6)), y + int(match.group(7))))
            elif match.group(8) in ("VIRTUAL", "MASK", "STYLE"):
                sys.exit(f"eco_hold_nets: {match.group(8)} in {net_name(entry)} is not handled")
            else:
                via = match.group(8)
        text = f"{layer} {width}"
        if len(points) >= 2:
            text += " " + " ".join(f"( {x} {y} {width // 2} )" for x, y in points)
        elif points:
            text += f" ( {points[0][0]} {points[0][1]} )"
        if via:
            text += " " + via
        if len(points) >= 2 or via:
            statements.append(text)
    result = head
    if statements:
        result += "\n      + ROUTED " + "\n      NEW ".join(statements)
    for layer, x0, y0, x1, y1 in rects:
        result += f"\n      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )"
    return result + " ;"


def hold(arguments):
    text = open(arguments.placed).read()
    touched = set(open(arguments.touched).read().split())
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = read_widths(arguments.tech_lef, dbu)
    margin = round(arguments.margin * dbu)
    boxes = []
    for line in open(arguments.new_cells):
        words = line.split()
        x0, y0, x1, y1 = (int(value) for value in words[1:5])
        boxes.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    start, end, entries = nets_section(text)
    regular = []
    special = []
    freed = []
    for entry in entries:
        if net_name(entry) in touched or "+ ROUTED" not in entry:
            regular.append(entry)
        elif over_cells(entry, widths, boxes):
            regular.append(entry)
            freed.append(net_name(entry))
        else:
            special.append(special_wiring(entry, widths))
    with open(arguments.routed_list, "w") as out:
        out.write("\n".join(sorted(touched | set(freed))) + "\n")
    nets = f"NETS {len(regular)} ;\n" + "\n".join(regular) + "\n"
    special_start = text.index("\nSPECIALNETS ") + 1
    special_end = text.index("END SPECIALNETS")
    section = text[special_start:special_end]
    count = int(section.split()[1])
    section = f"SPECIALNETS {count + len(special)} ;" + section[section.index("\n"):] + "\n".join(special) + "\n"
    if not special_end < start:
        sys.exit("eco_hold_nets: SPECIALNETS is expected before NETS")
    with open(arguments.output, "w") as out:
        out.write(text[:special_start] + section + text[special_end:start] + nets + text[end:])
    print(f"eco_hold_nets: {len(special)} nets held, {len(freed)} freed over the new cells, "
          f"{len(regular)} regular in all")
    return 0


def splice(arguments):
    touched = set(open(arguments.touched).read().split())
    _, _, routed_entries = nets_section(open(arguments.routed).read())
    routes = {net_name(entry): entry for entry in routed_entries if net_name(entry) in touched}
    missing = touched - set(routes)
    if missing:
        sys.exit(f"eco_hold_nets: {len(missing)} listed nets are missing from {arguments.routed}, "
                 f"such as {sorted(missing)[0]}")
    text = open(arguments.placed).read()
    start, end, entries = nets_section(text)
    first = text[start:text.index("\n", start) + 1]
    spliced = [routes.get(net_name(entry), entry) for entry in entries]
    with open(arguments.output, "w") as out:
        out.write(text[:start] + first + "\n".join(spliced) + "\n" + text[end:])
    print(f"eco_hold_nets: {len(routes)} routed nets put back into {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    holding = commands.add_parser("hold")
    holding.add_argument("--placed", required=True)
    holding.add_argument("--touched", required=True)
    holding.add_argument("--tech-lef", required=True)
    holding.add_argument("--new-cells", required=True, help="name and outline of each new cell")
    holding.add_argument("--margin", type=float, default=0.2, help="um around a new cell")
    holding.add_argument("--routed-list", required=True, help="written: the nets to put back after the route")
    holding.add_argument("--output", required=True)
    splicing = commands.add_parser("splice")
    splicing.add_argument("--placed", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--touched", required=True)
    splicing.add_argument("--output", required=True)
    arguments = parser.parse_args()
    return hold(arguments) if arguments.command == "hold" else splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
