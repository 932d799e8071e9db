#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds a placed DEF to the floorplan and scan targets
# ============================================================================
# Run through make, which exports the flow's settings from flow/config.mk.

import argparse
import fnmatch
import math
import os
import re
import sys

ROW_TOLERANCE = 1e-6
PIN_ACCESS = 0.08


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: {name} is not set; run the check through make")
    return os.environ[name]


def rect_union_area(rects):
    """Area covered by axis-aligned rectangles (x0, y0, x1, y1)."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


def clip(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Masters: size, class, pin shapes and obstructions, by layer."""
    masters = {}
    for path in paths:
        master = pin = None
        in_obs = False
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "pins": {}, "obs": {}, "use": {}, "direction": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                master["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {}
            elif words[0] == "USE" and pin:
                master["use"][pin] = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["direction"][pin] = words[1]
            elif words[0] == "OBS":
                in_obs, pin = True, None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                rect = tuple(float(v) for v in words[1:5])
                target = master["obs"] if in_obs else master["pins"][pin]
                target.setdefault(layer, []).append(rect)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in masters:
                    master, in_obs = None, False
            elif words[0] == "END" and in_obs:
                in_obs = False
    return masters


def transform(rect, size, orient, origin):
    """A master rectangle placed with a DEF orientation at a lower-left origin."""
    width, height = size
    x0, y0, x1, y1 = rect
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": [], "special": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] == "TRACKS":
            design.setdefault("tracks", {})[(words[-2], words[1])] = (float(words[2]), float(words[6]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += words
            if words[-1] == ";":
                take_statement(design, section, statement)
                statement = []
    dbu = design["dbu"]
    die = design["die"]
    design["die"] = (die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu)
    return design


def take_statement(design, section, words):
    dbu = design.get("dbu", 1000.0)
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5])
        design["components"][name] = {"master": words[2], "place": place}
    elif section == "PINS":
        pin = {"net": None, "layers": [], "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER":
                numbers = [float(w) for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
                pin["layers"].append((words[index + 1], [v / dbu for v in numbers[:4]]))
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
        design["pins"][name] = pin
    elif section in ("NETS", "SPECIALNETS"):
        text = " ".join(words)
        body = text.split("+", 1)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        if section == "NETS":
            design["nets"][name] = [(c.replace("\\", ""), p) for c, p in members]
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW|FIXED)\s+(M\d+)\s+(\d+)?\s*(?:\+ SHAPE \w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                text):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            half = float(width or 0) / dbu / 2
            previous = None
            for x, y in coords:
                x = previous[0] if x == "*" else float(x) / dbu
                y = previous[1] if y == "*" else float(y) / dbu
                if previous:
                    # Special wires end at their points; ordinary wires
                    # extend half their width past them.
                    along = 0.0 if section == "SPECIALNETS" else half
                    across_x = half if x == previous[0] else along
                    across_y = half if y == previous[1] else along
                    design["special" if section == "SPECIALNETS" else "wires"].append((name, layer, (
                        min(x, previous[0]) - across_x, min(y, previous[1]) - across_y,
                        max(x, previous[0]) + across_x, max(y, previous[1]) + across_y)))
                previous = (x, y)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def core_box(design):
    dbu = design["dbu"]
    boxes = []
    for row in design["rows"]:
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        count = int(row[7]) if row[6] == "DO" else 1
        step = float(row[11]) / dbu if "STEP" in row else 0
        boxes.append((x, y, x + count * step, y + 0.27))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def placed_box(component, masters):
    master = masters[component["master"]]
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(master, orient):
    """The edge that a macro's signal pins face once placed."""
    xs = [r[0] for pin, shapes in master["pins"].items() if master["use"].get(pin, "SIGNAL") == "SIGNAL"
          for rects in shapes.values() for r in rects]
    west = sum(xs) / len(xs) < master["size"][0] / 2
    return "west" if west != (orient in ("FN", "S")) else "east"


def check_sensor(report, design, masters, routed, legal):
    name = setting("SENSOR_INSTANCE")
    component = design["components"].get(name)
    report.check("sensor present", component is not None and component["place"] is not None,
                 f"{name} placed" if component else f"no component {name}")
    if not component or not component["place"]:
        return
    master = masters[component["master"]]
    box = placed_box(component, masters)
    die = design["die"]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    target = ((die[0] + die[2]) / 3, (die[1] + die[3]) / 2)
    tolerance = float(setting("SENSOR_TOLERANCE"))
    report.check("sensor position", abs(centre[0] - target[0]) <= tolerance and abs(centre[1] - target[1]) <= tolerance,
                 f"centre ({centre[0]:.3f}, {centre[1]:.3f}) um, target ({target[0]:.3f}, {target[1]:.3f}) "
                 f"within {tolerance} um")

    halo = float(setting("SENSOR_HALO"))
    keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    intruders = [n for n, c in design["components"].items()
                 if n != name and c["place"] and c["master"] in masters
                 and masters[c["master"]]["class"].startswith("CORE") and overlaps(placed_box(c, masters), keep_out)]
    if legal:
        report.check("sensor halo", not intruders,
                     f"{len(intruders)} cells within {halo} um of the sensor" + (f", such as {intruders[0]}" if intruders else ""))
    else:
        print("NOTE sensor halo: not judged before legalization")

    # Every signal layer is closed over the footprint but for the sensor's own
    # pins. A gap within PIN_ACCESS of a pin is narrower than any wire with its
    # spacing to both sides, so it counts as the pin's.
    open_layers = []
    footprint_area = (box[2] - box[0]) * (box[3] - box[1])
    for index in range(1, 8):
        layer = f"M{index}"
        shapes = [transform(r, master["size"], component["place"][2], box[:2]) for r in master["obs"].get(layer, [])]
        shapes += [transform((r[0] - PIN_ACCESS, r[1] - PIN_ACCESS, r[2] + PIN_ACCESS, r[3] + PIN_ACCESS),
                             master["size"], component["place"][2], box[:2])
                   for pin in master["pins"].values() for r in pin.get(layer, [])]
        covered = rect_union_area([c for c in (clip(s, box) for s in shapes) if c])
        if covered < footprint_area - 1e-6:
            open_layers.append(f"{layer} ({footprint_area - covered:.3f} um2 open)")
    report.check("sensor obstructions", not open_layers,
                 "M1 to M7 closed over the footprint" if not open_layers else "open on " + ", ".join(open_layers))

    # Pins and wires of other nets over the footprint
    own_nets = {net for net, members in design["nets"].items() if any(c == name for c, _ in members)}
    own_nets |= {setting("SENSOR_POWER_NET"), setting("GROUND_NET")}
    own_pins = [transform(r, master["size"], component["place"][2], box[:2])
                for pin in master["pins"].values() for rects in pin.values() for r in rects]
    foreign = []
    for pin_name, pin in design["pins"].items():
        if not pin["place"] or pin["net"] in own_nets:
            continue
        for layer, rect in pin["layers"]:
            shape = (pin["place"][0] + rect[0], pin["place"][1] + rect[1], pin["place"][0] + rect[2], pin["place"][1] + rect[3])
            if overlaps(shape, box):
                foreign.append(f"pin {pin_name}")
    for net, layer, shape in design["wires"] + design["special"]:
        if not overlaps(shape, box):
            continue
        if net in own_nets and any(overlaps(shape, p) for p in own_pins):
            continue
        if net in own_nets and (net, layer, shape) in design["special"]:
            continue
        foreign.append(f"{layer} wire of {net}")
    report.check("sensor footprint clear", not foreign,
                 f"{len(foreign)} shapes of other nets over the sensor" + (f", such as {foreign[0]}" if foreign else "")
                 + ("" if routed else ", no signal wires yet"))


def check_layers(report):
    signal = setting("SIGNAL_LAYERS").split("-")
    levels = [int(layer[1:]) for layer in signal]
    power = setting("POWER_LAYERS").split()
    report.check("routing layers", 1 <= levels[0] <= levels[-1] <= 7 and power == ["M8", "M9"],
                 f"signal {setting('SIGNAL_LAYERS')}, power {' '.join(power)}")


def check_utilization(report, design, masters, core):
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and not component["master"].startswith(("FILLER", "DECAP")):
            area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area
    target = float(setting("UTILIZATION_TARGET"))
    tolerance = float(setting("UTILIZATION_TOLERANCE"))
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{utilization:.1f}% of {core_area:.0f} um2, target {target}% +- {tolerance}")


def macro_groups():
    """Instance name -> planned side of its pins."""
    groups = [("STAGING_MACROS", None), ("TRAFFIC_MACROS", None), ("STORE_MACROS", "pair")]
    planned = []
    for variable, kind in groups:
        words = setting(variable).split()
        for master, pattern in zip(words[0::2], words[1::2]):
            planned.append((master, pattern, kind))
    return planned


def check_macros(report, design, masters, core, tracks):
    site, row = 0.054, 0.27
    edge_min = float(setting("MACRO_EDGE_MIN"))
    sensor = setting("SENSOR_INSTANCE")
    planned = macro_groups()
    placed = {n: c for n, c in design["components"].items()
              if c["master"] in masters and masters[c["master"]]["class"].startswith("BLOCK")}
    faults = []
    boxes = {}
    for name, component in sorted(placed.items()):
        if not component["place"]:
            faults.append(f"{name} unplaced")
            continue
        box = placed_box(component, masters)
        boxes[name] = box
        master = masters[component["master"]]
        if name != sensor:
            x, y = box[0] - core[0], box[1] - core[1]
            if abs(x / site - round(x / site)) > ROW_TOLERANCE or abs(y / row - round(y / row)) > ROW_TOLERANCE:
                faults.append(f"{name} off the site and row grid")
            offsets = [((r[1] + r[3]) / 2) for pin, shapes in master["pins"].items()
                       if master["use"].get(pin, "SIGNAL") == "SIGNAL" for r in shapes.get("M4", [])]
            flipped = component["place"][2] in ("FS", "S")
            for offset in offsets[:4]:
                centre = box[1] + (master["size"][1] - offset if flipped else offset)
                steps = (centre - tracks[0]) / tracks[1]
                if abs(steps - round(steps)) > 1e-3:
                    faults.append(f"{name} pins off the M4 tracks")
                    break
        for low, high, label in ((box[0] - core[0], core[2] - box[2], "west/east"), (box[1] - core[1], core[3] - box[3], "south/north")):
            for gap in (low, high):
                if row <= gap < edge_min - 1e-6 or gap < -1e-6:
                    faults.append(f"{name} {gap:.2f} um from the {label} core edge")
        kind = None
        for master_name, pattern, group_kind in planned:
            if component["master"] == master_name and fnmatch.fnmatchcase(name, pattern):
                kind = group_kind or "west"
        if name != sensor:
            if kind is None:
                faults.append(f"{name} in no planned group")
            elif kind == "west" and pin_side(master, component["place"][2]) != "west":
                faults.append(f"{name} pins face east, planned west")
    # Store pairs: pins face each other across the pair's channel.
    store = sorted((n for n in boxes if any(c[2] == "pair" and placed[n]["master"] == c[0] and fnmatch.fnmatchcase(n, c[1])
                                            for c in planned)),
                   key=lambda n: boxes[n][0])
    for west, east in zip(store[0::2], store[1::2]):
        sides = (pin_side(masters[placed[west]["master"]], placed[west]["place"][2]),
                 pin_side(masters[placed[east]["master"]], placed[east]["place"][2]))
        if sides != ("east", "west"):
            faults.append(f"store pair {west}, {east} faces {sides}, planned east and west")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append(f"{first} overlaps {second}")
    report.check("macros", not faults, f"{len(boxes)} macros placed as planned" if not faults
                 else f"{len(faults)} faults: " + "; ".join(faults[:6]))


def check_pins(report, design, core):
    die = design["die"]
    scale = (core[2] - core[0]) / float(setting("REGION_WIDTH"))
    planned = {
        "north": ["m_axi_*", "clk", "rst_n"],
        "south": ["pay_*", "cpl_*", "crd_*"],
        "west": ["s_axil_*", "ot_alarm", "ctl_clk", "ctl_rst_n", "sns_clk", "sns_rst_n", "scan_*", "test_mode"],
    }
    spans = {"m_axi_*": "TRAFFIC_REGION", "pay_data*": "STAGING_REGION", "cpl_entry*": "ENCODER_REGION"}
    faults = []
    order = {}
    for name, pin in design["pins"].items():
        if pin["net"] in (setting("POWER_NET"), setting("GROUND_NET"), setting("SENSOR_POWER_NET")):
            continue
        if not pin["place"]:
            faults.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        shapes = [(x + r[0], y + r[1], x + r[2], y + r[3]) for _, r in pin["layers"]]
        side = ("west" if min(r[0] for r in shapes) <= die[0] + 1e-3 else "east" if max(r[2] for r in shapes) >= die[2] - 1e-3
                else "south" if min(r[1] for r in shapes) <= die[1] + 1e-3
                else "north" if max(r[3] for r in shapes) >= die[3] - 1e-3 else "inside")
        edge = next((e for e, patterns in planned.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if edge != side:
            faults.append(f"{name} on the {side} edge, planned {edge}")
        for pattern, region in spans.items():
            if fnmatch.fnmatchcase(name, pattern):
                x0, x1 = (float(v) * scale + core[0] for v in setting(region).split())
                slack = max(20.0, (x1 - x0) / 2)
                if not x0 - slack <= x <= x1 + slack:
                    faults.append(f"{name} at x = {x:.1f} um, planned {x0:.1f} to {x1:.1f}")
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bus and side in ("north", "south"):
            order.setdefault(bus.group(1), []).append((int(bus.group(2)), x))
    for bus, bits in order.items():
        xs = [x for _, x in sorted(bits)]
        if xs != sorted(xs):
            faults.append(f"{bus} out of bit order along its edge")
    report.check("pins", not faults, f"{len(design['pins'])} ports on their planned edges in bit order" if not faults
                 else f"{len(faults)} faults: " + "; ".join(faults[:6]))


def single_stage(master):
    """Input and output pin of a buffer or inverter, or None."""
    signal = [p for p in master["pins"] if master["use"].get(p, "SIGNAL") == "SIGNAL"]
    inputs = [p for p in signal if master["direction"].get(p) == "INPUT"]
    outputs = [p for p in signal if master["direction"].get(p) == "OUTPUT"]
    return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None


def check_scan(report, design, masters):
    scan_cell, lockup = setting("SCAN_CELL"), setting("LOCKUP_CELL")
    out_gate = setting("SCAN_OUT_GATE").split()[0]
    excluded = setting("SCAN_EXCLUDE").split()
    not_last = setting("SCAN_NOT_LAST").split()
    chains = int(setting("SCAN_CHAINS"))
    components = design["components"]
    loads = {}
    pin_net = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            loads.setdefault(net, []).append((component, pin))
            pin_net[(component, pin)] = net

    stages = {name: single_stage(master) for name, master in masters.items()}

    def next_steps(net, depth=0):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found = []
        for component, pin in loads.get(net, []):
            master = components.get(component, {}).get("master")
            if component == "PIN" and pin.startswith("scan_out["):
                found.append(("PIN", pin))
            elif master == out_gate and pin == "A" and depth < 32:
                found += next_steps(pin_net.get((component, "Y")), depth + 1)
            elif (pin == "SI" and master == scan_cell) or (pin == "D" and master == lockup):
                found.append((component, pin))
            elif stages.get(master) and pin == stages[master][0] and depth < 32:
                found += next_steps(pin_net.get((component, stages[master][1])), depth + 1)
        return found

    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    lengths = []
    seen = set()
    faults = []
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        previous = None
        for _ in range(len(components) + 1):
            steps = next_steps(net)
            if len(steps) != 1:
                faults.append(f"chain {chain} has {len(steps)} scan loads on net {net}")
                break
            component, pin = steps[0]
            # A synchronizer's first stage may feed only its second stage
            # in functional mode, so no lockup latch or scan output follows it.
            if previous and pin != "SI" and any(fnmatch.fnmatchcase(previous, p) for p in not_last):
                turn = "ends" if component == "PIN" else "turns to a lockup latch"
                faults.append(f"chain {chain} {turn} at synchronizer first stage {previous}")
            previous = component if pin == "SI" else None
            if component == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if component in seen:
                faults.append(f"chain {chain} meets {component} twice")
                break
            seen.add(component)
            if pin == "SI":
                length += 1
                if any(fnmatch.fnmatchcase(component, p) for p in excluded):
                    faults.append(f"chain {chain} passes reset synchronizer stage {component}")
            net = pin_net.get((component, "QN" if pin == "SI" else "Q"))
        lengths.append(length)
    flops = sum(1 for c in components.values() if c["master"] == scan_cell)
    if sum(lengths) != flops:
        faults.append(f"{flops - sum(lengths)} scan flip-flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)}")
    plain = [n for n, c in components.items() if c["master"].startswith("DFF") and not any(fnmatch.fnmatchcase(n, p) for p in excluded)]
    if plain:
        faults.append(f"{len(plain)} plain flip-flops off the chains, such as {plain[0]}")
    report.check("scan chains", not faults, f"{chains} chains of {min(lengths)} to {max(lengths)} flip-flops" if not faults
                 else f"{len(faults)} faults: " + "; ".join(faults[:6]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=("place", "global", "case", "scan", "final"), default="place")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    lefs = [setting("TECH_LEF")] + setting("CELL_LEFS").split() + setting("MACRO_LEFS").split()
    masters = read_lefs(lefs[1:])
    design = read_def(arguments.def_file)
    routed = bool(design["wires"])
    report = Report()

    if arguments.stage == "scan":
        check_scan(report, design, masters)
        print(f"check_floorplan: {report.failed} checks failed")
        return 1 if report.failed else 0

    check_sensor(report, design, masters, routed, arguments.stage != "global")
    check_layers(report)
    if arguments.stage != "case":
        core = core_box(design)
        # Utilization is the placement's figure, so a routed layout skips it.
        if arguments.stage != "final":
            check_utilization(report, design, masters, core)
        origin, pitch = design["tracks"][("M4", "Y")]
        check_macros(report, design, masters, core, (origin / design["dbu"], pitch / design["dbu"]))
        check_pins(report, design, core)
        check_scan(report, design, masters)

    print(f"check_floorplan: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
