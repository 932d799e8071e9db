#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Pin order and port budgets of the final layout
# ============================================================================

import argparse
import csv
import io
import re
import shlex
import sys
import textwrap

EDGES = (
    ("north", "North edge, west to east", "offset from the west edge"),
    ("south", "South edge, west to east", "offset from the west edge"),
    ("west", "West edge, south to north", "offset from the south edge"),
)
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
HEADER = ["Pin", "Bits", "Dir", "Layer", "Offset (um)", "Pitch (um)", "Clock"]
RANGE_MINIMUM = 3


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

# Offset of a shape centre from the pin origin in each orientation
ROTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Units, die box and the PINS section of a DEF."""
    design = {"dbu": None, "die": None, "pins": []}
    in_pins = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    if len(numbers) != 4:
                        raise ParseError(f"{path}: DIEAREA is not a rectangle")
                    design["die"] = numbers
                elif words[0] == "PINS":
                    in_pins = True
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] == ";":
                design["pins"].append(parse_pin(path, statement))
                statement = []
    if design["dbu"] is None or design["die"] is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    if not design["pins"]:
        raise ParseError(f"{path}: no PINS section")
    return design


def parse_pin(path, words):
    if words[0] != "-" or len(words) < 3:
        raise ParseError(f"{path}: unreadable pin statement: {' '.join(words)[:120]}")
    pin = {"name": words[1].replace("\\", ""), "direction": "INPUT", "use": "SIGNAL", "ports": []}
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            if shapes:
                pin["ports"].append(shapes)
            shapes = []
        elif word == "LAYER":
            start = words.index("(", index)
            box = [int(words[start + 1]), int(words[start + 2]), int(words[start + 5]), int(words[start + 6])]
            shapes.append({"layer": words[index + 1], "box": box, "at": None})
            index = start + 7
            continue
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orientation not in ROTATIONS:
                raise ParseError(f"{path}: pin {pin['name']} has orientation {orientation}")
            for shape in shapes:
                if shape["at"] is None:
                    shape["at"] = (x, y, orientation)
            index += 6
            continue
        index += 1
    if shapes:
        pin["ports"].append(shapes)
    return pin


def place_shape(shape):
    """Absolute box of a placed shape in DEF units."""
    x, y, orientation = shape["at"]
    x0, y0, x1, y1 = shape["box"]
    corners = [ROTATIONS[orientation](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def signal_pins(design):
    """Each signal pin with its edge, layer and offset in DEF units."""
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    found = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        if not shapes or any(shape["at"] is None for shape in shapes):
            raise ParseError(f"pin {pin['name']} is not placed")
        box = place_shape(shapes[0])
        edge, offset = "inside", None
        if box[3] == die_y1:
            edge, offset = "north", (box[0] + box[2]) // 2 - die_x0
        elif box[1] == die_y0:
            edge, offset = "south", (box[0] + box[2]) // 2 - die_x0
        elif box[0] == die_x0:
            edge, offset = "west", (box[1] + box[3]) // 2 - die_y0
        elif box[2] == die_x1:
            edge = "east"
        found.append({"name": pin["name"], "direction": pin["direction"], "layer": shapes[0]["layer"],
                      "edge": edge, "offset": offset})
    return found


# ----------------------------------------------------------------------------
# SDC budgets
# ----------------------------------------------------------------------------

class Ports:
    def __init__(self, patterns):
        self.patterns = patterns

    def matches(self, name):
        return any(re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name)
                   for pattern in self.patterns)


class Clock:
    def __init__(self, name):
        self.name = name


class Unknown:
    def __init__(self, text):
        self.text = text


def tcl_commands(text):
    """Commands of a Tcl file as lists of raw words, comments dropped."""
    text = text.replace("\\\n", " ")
    commands, words, word = [], [], ""
    depth = 0
    comment = False
    for char in text + "\n":
        if comment:
            comment = char != "\n"
            continue
        if depth == 0 and not words and not word and char == "#":
            comment = True
            continue
        if depth == 0 and char in " \t":
            if word:
                words.append(word)
                word = ""
            continue
        if depth == 0 and char in "\n;":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append(words)
            words = []
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                raise ParseError(f"unbalanced '{char}' after: {' '.join(words)[:80]}")
        word += char
    if depth:
        raise ParseError("unbalanced braces or brackets at the end of the file")
    return commands


def evaluate(word, variables):
    """Value of one word: a number, a string, a port set, a clock or Unknown."""
    if word.startswith("{*}"):
        return evaluate(word[3:], variables)
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1].strip()
    if word.startswith("$"):
        name = word[1:]
        if name not in variables:
            raise ParseError(f"variable {word} is not set")
        return variables[name]
    if word.startswith("[") and word.endswith("]"):
        inner = tcl_commands(word[1:-1])
        if len(inner) != 1:
            return Unknown(word)
        head, arguments = inner[0][0], [evaluate(w, variables) for w in inner[0][1:]]
        if head == "get_ports":
            return Ports([p for a in arguments if isinstance(a, str) for p in a.split()])
        if head in ("get_clocks", "at_mean_arrival") and len(arguments) == 1 and isinstance(arguments[0], str):
            return Clock(arguments[0])
        return Unknown(word)
    return word


def number(value, command):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise ParseError(f"'{value if isinstance(value, str) else type(value).__name__}' "
                         f"is not a number in: {' '.join(command)[:120]}") from None


def read_budgets(path):
    """Clocks, delays, case values and path bounds of one SDC file, by port pattern."""
    with open(path) as stream:
        commands = tcl_commands(stream.read())
    variables = {}
    sdc = {"clocks": [], "delays": [], "cases": [], "bounds": []}
    for command in commands:
        head = command[0]
        try:
            if head == "set" and len(command) == 3:
                variables[command[1]] = evaluate(command[2], variables)
            elif head == "create_clock":
                read_clock(command, variables, sdc)
            elif head in ("set_input_delay", "set_output_delay"):
                read_delay(command, variables, sdc)
            elif head == "set_case_analysis":
                value, ports = [evaluate(w, variables) for w in command[1:]] + [None] * (3 - len(command))
                if len(command) != 3 or not isinstance(ports, Ports) or value not in ("0", "1"):
                    raise ParseError(f"unreadable case value: {' '.join(command)[:120]}")
                sdc["cases"].append((ports, value))
            elif head == "set_max_delay":
                read_bound(command, variables, sdc)
        except ParseError as error:
            raise ParseError(f"{path}: {error}") from None
        except StopIteration:
            raise ParseError(f"{path}: an option lacks its value in: {' '.join(command)[:120]}") from None
    return sdc


def read_clock(command, variables, sdc):
    name = period = ports = None
    words = iter(command[1:])
    for word in words:
        if word == "-name":
            name = evaluate(next(words), variables)
        elif word == "-period":
            period = number(evaluate(next(words), variables), command)
        elif word == "-waveform":
            next(words)
        elif word == "-add":
            continue
        else:
            ports = evaluate(word, variables)
    if not isinstance(ports, Ports) or period is None:
        raise ParseError(f"unreadable clock: {' '.join(command)[:120]}")
    sdc["clocks"].append((ports, name or ports.patterns[0], period))


def read_delay(command, variables, sdc):
    kind = "input" if command[0] == "set_input_delay" else "output"
    clock = value = ports = None
    limits = set()
    words = []
    for word in command[1:]:
        value_of = evaluate(word, variables)
        if word.startswith("{*}") and isinstance(value_of, str):
            words += value_of.split()
        elif word.startswith("{*}") and isinstance(value_of, Clock):
            words += ["-clock", value_of]
        else:
            words.append(value_of if word.startswith(("[", "$")) else word)
    items = iter(words)
    for item in items:
        if item == "-clock":
            target = next(items)
            clock = target.name if isinstance(target, Clock) else target
        elif item in ("-max", "-min"):
            limits.add(item[1:])
        elif item in ("-reference_pin",):
            next(items)
        elif item in ("-add_delay", "-network_latency_included", "-source_latency_included"):
            continue
        elif isinstance(item, str) and item.startswith("-") and not re.fullmatch(r"-[\d.]+(e-?\d+)?", item):
            raise ParseError(f"option {item} is not read: {' '.join(command)[:120]}")
        elif value is None:
            value = number(item, command)
        else:
            ports = item
    if not isinstance(clock, str) or not isinstance(ports, Ports) or value is None:
        raise ParseError(f"unreadable budget: {' '.join(command)[:120]}")
    sdc["delays"].append((ports, kind, clock, limits or {"max", "min"}, value))


def read_bound(command, variables, sdc):
    value = source = None
    items = iter(command[1:])
    for item in items:
        if item in ("-from", "-to", "-through"):
            target = evaluate(next(items), variables)
            if item == "-from":
                source = target
        elif item.startswith("-"):
            continue
        else:
            value = number(evaluate(item, variables), command)
    if isinstance(source, Ports):
        if value is None:
            raise ParseError(f"unreadable path bound: {' '.join(command)[:120]}")
        sdc["bounds"].append((source, value))


def budget(pin, sdc):
    """(clock, text) that one mode gives a pin, or None."""
    name = pin["name"]
    for ports, clock, period in reversed(sdc["clocks"]):
        if ports.matches(name):
            return clock, f"clock {period:,g}"
    for ports, value in reversed(sdc["cases"]):
        if ports.matches(name):
            return "none", f"tied {value}"
    kind = "input" if pin["direction"] == "INPUT" else "output"
    found = {}
    for ports, delay_kind, clock, limits, value in sdc["delays"]:
        if delay_kind == kind and ports.matches(name):
            for limit in limits:
                found[limit] = (clock, value)
    if set(found) != {"max", "min"} or found["max"][0] != found["min"][0]:
        return None
    text = f"{found['max'][1]:,g} / {found['min'][1]:,g}"
    bounds = [value for ports, value in sdc["bounds"] if ports.matches(name)]
    if bounds:
        text += f", path {bounds[-1]:,g}"
    return found["max"][0], text


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def split_bus(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def microns(value, dbu):
    digits = len(str(dbu)) - 1
    return f"{value / dbu:.{digits}f}"


def fits_run(run, pin):
    last = run[-1]
    base, bit = split_bus(pin["name"])
    last_base, last_bit = split_bus(last["name"])
    if bit is None or base != last_base or last_bit is None:
        return False
    if any(pin[key] != last[key] for key in ("direction", "layer", "clock", "budgets")):
        return False
    if len(run) == 1:
        return abs(bit - last_bit) == 1
    step = last_bit - split_bus(run[-2]["name"])[1]
    pitch = last["offset"] - run[-2]["offset"]
    return bit - last_bit == step and pin["offset"] - last["offset"] == pitch


def edge_rows(pins, dbu):
    runs = []
    for pin in sorted(pins, key=lambda p: (p["offset"], p["name"])):
        if runs and fits_run(runs[-1], pin):
            runs[-1].append(pin)
        else:
            runs.append([pin])
    rows = []
    for run in runs:
        if len(run) < RANGE_MINIMUM:
            rows += [[pin] for pin in run]
        else:
            rows.append(run)
    table = []
    for run in rows:
        first = run[0]
        if len(run) == 1:
            name, bits, pitch = first["name"], "1", ""
        else:
            base, low = split_bus(first["name"])
            high = split_bus(run[-1]["name"])[1]
            name = f"{base}[{low}:{high}]"
            bits = f"{len(run)}, {'ascending' if high > low else 'descending'}"
            pitch = microns(run[1]["offset"] - first["offset"], dbu)
        table.append([name, bits, DIRECTIONS.get(first["direction"], first["direction"].lower()), first["layer"],
                      microns(first["offset"], dbu), pitch, first["clock"]] + list(first["budgets"]))
    return table


def supply_rows(design):
    dbu = design["dbu"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = [place_shape(s) for port in pin["ports"] for s in port if s["at"] is not None]
        layers = sorted({s["layer"] for port in pin["ports"] for s in port})
        if not boxes:
            raise ParseError(f"supply pin {pin['name']} has no placed shape")
        rows.append([pin["name"], pin["use"].lower(), " ".join(layers), str(len(boxes)),
                     f"{microns(min(b[0] for b in boxes), dbu)} to {microns(max(b[2] for b in boxes), dbu)}",
                     f"{microns(min(b[1] for b in boxes), dbu)} to {microns(max(b[3] for b in boxes), dbu)}"])
    return rows


def csv_table(title, header, rows, widths=None):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerows(rows)
    lines = [f".. csv-table:: {title}",
             "   :header: " + ", ".join(f'"{h}"' for h in header)]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    lines += ["   " + line for line in buffer.getvalue().splitlines()]
    return "\n".join(lines) + "\n"


def render(design, pins, modes, sdc_paths, command):
    dbu = design["dbu"]
    die = design["die"]
    counts = {edge: sum(1 for p in pins if p["edge"] == edge) for edge, _, _ in EDGES}
    mode_names = list(modes)
    header = HEADER + [f"{mode} max / min (ps)" for mode in mode_names]
    sources = " and ".join(f"``{path}`` ({mode})" for mode, path in sdc_paths.items())
    text = [
        ".. Generated by scripts/pin_order.py; edit the generator or its inputs, not this file.",
        f"   Command: {command}",
        "",
        f"The die is {microns(die[2] - die[0], dbu)} x {microns(die[3] - die[1], dbu)} um, with "
        f"{counts['north']:,} signal pins on the north edge, {counts['south']:,} on the south edge and "
        f"{counts['west']:,} on the west edge. Offsets are pin centres in um from the die's west edge "
        "for the north and south edges and from its south edge for the west edge.",
        "",
        "A range row stands for a bus whose bits lie at exactly equal spacing. Its offset is that of "
        "the bit named first, the other bits follow at the given pitch in the order stated, and "
        "the name gives the first and the last bit. Every other pin has a row of its own.",
        "",
        f"Budgets are read from {sources}. For a data pin they are the external delay of its "
        "``set_input_delay`` or ``set_output_delay``, maximum and minimum in ps, against the clock "
        "named. The SDC places that clock at its mean arrival at the block's registers "
        "(``at_mean_arrival``), so the delays count from the mean clock arrival and the block's "
        "insertion delay is not charged against them. The block has the rest of the period, less "
        "the setup uncertainty, for its own part of the path. Clock ports show their period, ports "
        "held by ``set_case_analysis`` show the value they are tied to, and a port with a "
        "``set_max_delay`` from it also shows that bound (path).",
        "",
    ]
    for edge, title, measure in EDGES:
        rows = edge_rows([p for p in pins if p["edge"] == edge], dbu)
        text.append(f"The {edge} edge holds {counts[edge]:,} pins in {len(rows):,} rows, in order along "
                    f"the edge by {measure}.")
        text.append("")
        text.append(csv_table(title, header, rows))
    supplies = supply_rows(design)
    text.append(f"The {len(supplies)} supply ports are not on an edge. Each is a set of shapes, "
                "listed with its extent in um from the die origin.")
    text.append("")
    text.append(csv_table("Supply ports", ["Port", "Use", "Layer", "Shapes", "x (um)", "y (um)"], supplies))
    return "\n".join(line if line.startswith((".. ", "   ")) else textwrap.fill(line, 78) for line in text)


# ----------------------------------------------------------------------------
# Accounting
# ----------------------------------------------------------------------------

def read_tables(text):
    """Rows of each csv-table in a rendered document, by title."""
    tables = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        found = re.match(r"\.\. csv-table:: (.*)", lines[index])
        index += 1
        if not found:
            continue
        body = []
        while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
            if lines[index].startswith("   ") and not lines[index].strip().startswith(":"):
                body.append(lines[index][3:])
            index += 1
        tables[found.group(1)] = list(csv.reader(body))
    return tables


def expand(row, dbu):
    """Pins that one table row stands for: (name, offset in DEF units)."""
    name, bits = row[0], row[1]
    offset = round(float(row[4]) * dbu)
    found = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if bits == "1" or not found:
        return [(name, offset)]
    base, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    count = int(bits.split(",")[0])
    step = 1 if last > first else -1
    if abs(last - first) + 1 != count:
        raise ParseError(f"row {name} claims {count} bits")
    pitch = round(float(row[5]) * dbu)
    return [(f"{base}[{first + k * step}]", offset + k * pitch) for k in range(count)]


def account(text, design, pins):
    """Faults of a rendered document against the DEF: pins missing, doubled or misplaced."""
    dbu = design["dbu"]
    faults = []
    tables = read_tables(text)
    expected = {p["name"]: p for p in pins}
    seen = {}
    for edge, title, _ in EDGES:
        if title not in tables:
            faults.append(f"no table '{title}'")
            continue
        for row in tables[title]:
            try:
                members = expand(row, dbu)
            except (ParseError, ValueError, IndexError) as error:
                faults.append(f"unreadable row {row[:2]} in '{title}': {error}")
                continue
            for name, offset in members:
                pin = expected.get(name)
                if name in seen:
                    faults.append(f"{name} listed twice")
                seen[name] = True
                if pin is None:
                    faults.append(f"{name} is in the tables but not a signal pin of the DEF")
                elif (pin["edge"], pin["offset"], pin["layer"], pin["clock"]) != (edge, offset, row[3], row[6]) \
                        or list(pin["budgets"]) != row[7:]:
                    faults.append(f"{name} in '{title}' does not match the DEF and SDC")
    supplies = {row[0] for row in tables.get("Supply ports", [])}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") and pin["name"] not in supplies:
            faults.append(f"supply pin {pin['name']} is missing from the tables")
    for name, pin in expected.items():
        if name not in seen:
            where = f"on the {pin['edge']} edge" if pin["edge"] != "inside" else "off every edge"
            faults.append(f"{name} ({where}) is missing from the tables")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare the existing output with the DEF and SDC instead of writing it")
    arguments = parser.parse_args()
    command = "python3 scripts/pin_order.py " + " ".join(shlex.quote(a) for a in sys.argv[1:])

    try:
        sdc_paths = dict(item.split("=", 1) for item in arguments.sdc)
        modes = {mode: read_budgets(path) for mode, path in sdc_paths.items()}
        design = read_def_pins(arguments.def_file)
        pins = signal_pins(design)
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL pin_order: cannot be read ({error})")
        return 1

    # Budgets
    faults = []
    for pin in pins:
        clocks, texts = [], []
        for mode, sdc in modes.items():
            found = budget(pin, sdc)
            if found is None:
                faults.append(f"{pin['name']} has no budget in {mode}")
                continue
            texts.append(found[1])
            if found[0] != "none" and found[0] not in clocks:
                clocks.append(found[0])
        pin["clock"] = ", ".join(clocks) or "none"
        pin["budgets"] = tuple(texts)
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL pin_order: {faults[0]}" + (f", and {len(faults) - 1} more" if len(faults) > 1 else ""))
        return 1

    # Tables, written or compared
    try:
        text = render(design, pins, modes, sdc_paths, command)
        if arguments.check:
            with open(arguments.output) as stream:
                written = stream.read()
        else:
            written = text
        faults = account(written, design, pins)
    except (OSError, ParseError) as error:
        print(f"FAIL pin_order: cannot be checked ({error})")
        return 1
    if arguments.check and not faults and written.split("\n", 2)[2:] != text.split("\n", 2)[2:]:
        faults.append(f"{arguments.output} differs from what the DEF and SDC give")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL pin_order: {faults[0]}" + (f", and {len(faults) - 1} more" if len(faults) > 1 else ""))
        return 1
    if not arguments.check:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    supplies = sum(1 for p in design["pins"] if p["use"] in ("POWER", "GROUND"))
    print(f"PASS pin_order: {len(pins)} signal and {supplies} supply pins of {arguments.def_file} "
          f"accounted for in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
