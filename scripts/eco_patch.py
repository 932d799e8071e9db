#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch of a routed netlist from a resynthesized one
# ============================================================================

"""Derives the cells to add and the connections to change on the released
netlist, so that every register, macro and output port gets the function
that the resynthesized netlist gives it.

Both netlists are simulated with the same random words on their shared
sources (input ports, register and macro outputs by instance name). A pin
whose driving function differs is a root of the patch. The new netlist's
cone of each root is copied, except where a net of the released netlist
already carries the same function (or its complement, through one
inverter), and released gates that then drive nothing are swept. The
result is a Tcl script of database edits and a JSON summary. The sign-off
equivalence check proves the patched netlist afterwards; the random words
only choose what to reuse.
"""

import argparse
import fnmatch
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.buses = {}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)[ \t]*:[ \t]*"?([^";\n]*)"?[ \t]*;?|(\{)|(\})')
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for match in token.finditer(text):
            group, group_name, attribute, value, open_brace, close_brace = match.groups()
            if group:
                stack.append((group, group_name))
                if group == "cell":
                    cell = Cell(group_name)
                    cells[group_name] = cell
                elif group in ("pin", "bus") and cell is not None:
                    pin = {"name": group_name, "kind": group, "direction": None, "function": None}
                elif group in ("ff", "latch", "statetable", "clock_gating_integrated_cell") and cell is not None:
                    cell.sequential = True
            elif attribute and stack:
                if attribute == "clock_gating_integrated_cell" and cell is not None:
                    cell.sequential = True
                if pin is not None and stack[-1][0] in ("pin", "bus"):
                    if attribute == "direction":
                        pin["direction"] = value.strip()
                    elif attribute == "function":
                        pin["function"] = value.strip()
            elif open_brace:
                stack.append(("?", ""))
            elif close_brace:
                if not stack:
                    continue
                group, group_name = stack.pop()
                if group in ("pin", "bus") and cell is not None and pin is not None:
                    inner = [entry for entry in stack if entry[0] in ("pin", "bus")]
                    if group == "bus":
                        cell.buses[group_name] = pin["direction"]
                    if not inner and group == "pin":
                        if pin["direction"] == "input":
                            cell.inputs.append(group_name)
                        elif pin["direction"] == "output":
                            cell.outputs[group_name] = pin["function"]
                    pin = None
                elif group == "cell":
                    cell = None
    return cells


def function_expression(text, inputs, verilog=False):
    """Liberty function as a Python expression over the input words, or as a
    Verilog one over the pin names. Operators from the tightest: postfix '
    and prefix !, then ^, then * & or a space, then + |."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'^*&+|]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("(~%s)" if verilog else "(mask ^ %s)") % primary()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise SystemExit("eco_patch: unbalanced function %r" % text)
            result = "(%s)" % inner
        elif token == "0":
            result = "1'b0" if verilog else "0"
        elif token == "1":
            result = "1'b1" if verilog else "mask"
        elif re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                raise SystemExit("eco_patch: function %r names %s, not an input" % (text, token))
            result = "{%s}" % token if verilog else "v[%r]" % token
        else:
            raise SystemExit("eco_patch: unparsed function %r" % text)
        while peek() == "'":
            take()
            result = ("(~%s)" if verilog else "(mask ^ %s)") % result
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, conjunction())
        return result

    expression = disjunction()
    if peek() is not None:
        raise SystemExit("eco_patch: unparsed function %r" % text)
    return expression


def compile_function(text, inputs):
    return eval("lambda v, mask: %s" % function_expression(text, inputs), {})


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []


def net_name(token):
    """A connection token as the database names it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return token


def split_concat(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return [part.strip() for part in parts if part.strip()]
    return [text]


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statement = re.compile(r"((?:\\\S+\s|[^;\\])+);", re.S)
    declaration = re.compile(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)
    for match in statement.finditer(body):
        line = " ".join(match.group(1).split())
        if not line:
            continue
        found = declaration.match(line)
        if found:
            kind, _, high, low, names = found.groups()
            for name in re.findall(r"\\\S+|[^\s,]+", names):
                bits = [net_name(name)]
                if high is not None:
                    step = 1 if int(high) >= int(low) else -1
                    bits = ["%s[%d]" % (net_name(name), index)
                            for index in range(int(low), int(high) + step, step)]
                if kind == "input":
                    netlist.inputs.extend(bits)
                elif kind == "output":
                    netlist.outputs.extend(bits)
            continue
        if line.startswith("assign "):
            left, right = line[len("assign "):].split("=", 1)
            netlist.assigns.append((net_name(left), net_name(right)))
            continue
        found = instance.match(line)
        if not found:
            raise SystemExit("eco_patch: unparsed statement in %s: %s" % (path, line[:120]))
        master, name, pins = found.groups()
        connections = {}
        for pin, value in connection.findall(pins):
            parts = split_concat(value)
            if len(parts) == 1:
                connections[pin] = net_name(parts[0]) if parts[0] else None
            else:
                width = len(parts)
                for position, part in enumerate(parts):
                    connections["%s[%d]" % (pin, width - 1 - position)] = net_name(part)
        netlist.instances[net_name(name)] = (master, connections)
    return netlist


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

CONSTANTS = {"1'b0": 0, "1'b1": None}


def base_pin(pin):
    return pin.split("[")[0]


def simulate(netlist, cells, source_words, mask, held):
    """Words of every net. Sources are input ports and outputs of
    sequential cells and macros, keyed by port name or instance/pin."""
    drivers = {}
    functions = {}
    words = {}
    sources = {}
    for port in netlist.inputs:
        words[port] = held[port] if port in held else source_words(port)
        sources[port] = ("1'b1" if held[port] else "1'b0") if port in held else port
    for name, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            raise SystemExit("eco_patch: no Liberty view of %s (%s)" % (master, name))
        for pin, net in connections.items():
            if net is None:
                continue
            is_output = pin in cell.outputs or cell.buses.get(base_pin(pin)) == "output"
            if not is_output:
                continue
            if cell.sequential or cell.outputs.get(pin) is None:
                words[net] = source_words("%s/%s" % (name, pin))
                sources[net] = "%s/%s" % (name, pin)
            else:
                drivers[net] = (name, pin)
        if not cell.sequential:
            for pin, function in cell.outputs.items():
                if function is not None:
                    functions[(master, pin)] = functions.get((master, pin)) or compile_function(function, cell.inputs)
    for left, right in netlist.assigns:
        drivers[left] = ("=", right)

    def value_of(net):
        if net in words:
            return words[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in words:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                words[current] = 0
                stack.pop()
                continue
            if driver[0] == "=":
                needed = [driver[1]]
            else:
                master, connections = netlist.instances[driver[0]]
                needed = [connections.get(pin) for pin in cells[master].inputs]
            pending = [item for item in needed
                       if item is not None and item not in words and item not in ("1'b0", "1'b1")]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if driver[0] == "=":
                words[current] = value_of(driver[1])
                continue
            master, connections = netlist.instances[driver[0]]
            values = {}
            for pin in cells[master].inputs:
                item = connections.get(pin)
                values[pin] = 0 if item is None or item == "1'b0" else (mask if item == "1'b1" else words[item])
            words[current] = functions[(master, driver[1])](values, mask)
        return words[net]

    return value_of, drivers, sources


# ----------------------------------------------------------------------------
# Proof of reuses
# ----------------------------------------------------------------------------

def prove_reuses(reuses, patched, released, cells, new_drivers, old_drivers, new_sources, old_sources,
                 folder, round_number):
    """Pairs of a new net and its released match that a miter refutes. Register and macro
    outputs and ports are free inputs, so a proof holds in every state."""
    if not reuses:
        return set()
    os.makedirs(folder, exist_ok=True)
    inputs = {}
    assigns = []

    def writer(netlist, drivers, sources, prefix):
        names = {}

        def name_of(net):
            if net is None or net == "1'b0":
                return "1'b0"
            if net == "1'b1":
                return "1'b1"
            if net in sources:
                key = sources[net]
                if key in ("1'b0", "1'b1"):
                    return key
                return inputs.setdefault(key, "s%d" % len(inputs))
            if net not in names:
                names[net] = "%s%d" % (prefix, len(names))
            return names[net]

        emitted = set()

        def emit(top):
            stack = [top]
            while stack:
                net = stack.pop()
                if net in emitted or net in sources or net in (None, "1'b0", "1'b1"):
                    continue
                emitted.add(net)
                driver = drivers.get(net)
                if driver is None:
                    assigns.append("assign %s = 1'b0;" % name_of(net))
                    continue
                if driver[0] == "=":
                    assigns.append("assign %s = %s;" % (name_of(net), name_of(driver[1])))
                    stack.append(driver[1])
                    continue
                master, connections = netlist.instances[driver[0]]
                cell = cells[master]
                expression = function_expression(cell.outputs[driver[1]], cell.inputs, verilog=True)
                for pin in cell.inputs:
                    expression = expression.replace("{%s}" % pin, name_of(connections.get(pin)))
                    stack.append(connections.get(pin))
                assigns.append("assign %s = %s;" % (name_of(net), expression))
            return name_of(top)

        return emit

    new_cone = writer(patched, new_drivers, new_sources, "n")
    old_cone = writer(released, old_drivers, old_sources, "r")
    outputs = []
    for index, (new_net, old_net, inverted) in enumerate(reuses):
        left = new_cone(new_net)
        right = old_cone(old_net)
        outputs.append("assign d%d = %s ^ %s%s;" % (index, left, right, " ^ 1'b1" if inverted else ""))
    wires = sorted({line.split()[1] for line in assigns})
    path = os.path.join(folder, "miter_%d.v" % round_number)
    with open(path, "w") as out:
        ports = ["input " + name for name in inputs.values()] + ["output d%d" % index for index in range(len(reuses))]
        out.write("module miter (\n    %s\n);\n" % ",\n    ".join(ports))
        for name in wires:
            out.write("wire %s;\n" % name)
        out.write("\n".join(assigns + outputs) + "\nendmodule\n")
    script = os.path.join(folder, "miter_%d.ys" % round_number)
    with open(script, "w") as out:
        out.write("read_verilog %s\nhierarchy -top miter\nproc\n" % path)
        for index in range(len(reuses)):
            out.write("sat -prove d%d 0\n" % index)
    log = os.path.join(folder, "miter_%d.log" % round_number)
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-l", log + ".full", script], stdout=out, stderr=subprocess.STDOUT)
    text = open(log + ".full").read()
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", text)
    if status.returncode != 0 or len(verdicts) != len(reuses):
        raise SystemExit("eco_patch: the miter proof of round %d did not finish (%d of %d verdicts), see %s"
                         % (round_number, len(verdicts), len(reuses), log + ".full"))
    return {reuses[index][:2] for index, verdict in enumerate(verdicts) if "FAIL" in verdict}


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def read_def_places(path):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                found = component.match(line)
                if found:
                    places[found.group(1)] = (int(found.group(3)), int(found.group(4)))
    return places


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def is_macro(cell):
    return all(function is None for function in cell.outputs.values())


def tcl_name(name):
    return "{%s}" % name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="routed netlist of the release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="released DEF, for distances")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--scan-flop", required=True, help="master of new registers")
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--anchor", required=True, help="instance near which new registers go")
    parser.add_argument("--spares", default=None,
                        help="glob of the release's spare cells, which the patch neither reads nor sweeps")
    parser.add_argument("--join", nargs="*", default=[], metavar="INSTANCE/PIN=MASTER:NET",
                        help="a gate of MASTER between a pin and its released net, whose other input is a "
                             "released net; the cones are derived from the joined netlist")
    parser.add_argument("--words", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--proof-dir", required=True, help="folder for the miters of the reuses")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    released = read_verilog(arguments.released)
    if arguments.spares:
        spares = [name for name in released.instances if fnmatch.fnmatchcase(name, arguments.spares)]
        if not spares:
            raise SystemExit("eco_patch: no cell of %s matches %s" % (arguments.released, arguments.spares))
        for name in spares:
            del released.instances[name]

    # Joins: each pin takes a new gate of its released net and another one
    joins = []
    for index, item in enumerate(arguments.join, 1):
        target, _, gate = item.partition("=")
        instance, _, pin = target.rpartition("/")
        master, _, other = gate.partition(":")
        if instance not in released.instances or master not in cells or not other:
            raise SystemExit("eco_patch: join %s names no released pin, master or net" % item)
        connections = released.instances[instance][1]
        if pin not in connections or len(cells[master].inputs) != 2 or len(cells[master].outputs) != 1:
            raise SystemExit("eco_patch: join %s needs a connected pin and a two-input gate" % item)
        name = "%s_join_%d" % (arguments.prefix, index)
        net = "%s_join_net_%d" % (arguments.prefix, index)
        first, second = cells[master].inputs
        output = next(iter(cells[master].outputs))
        joins.append((name, master, [(first, connections[pin]), (second, other), (output, net)], instance, pin))
        released.instances[name] = (master, {first: connections[pin], second: other, output: net})
        connections[pin] = net
    patched = read_verilog(arguments.new)
    places = read_def_places(arguments.def_file)
    mask = (1 << arguments.words) - 1
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = mask if value == "1" else 0

    generator = random.Random(arguments.seed)
    source_cache = {}

    def source_words(key):
        if key not in source_cache:
            source_cache[key] = generator.getrandbits(arguments.words)
        return source_cache[key]

    old_value, old_drivers, old_sources = simulate(released, cells, source_words, mask, held)
    new_value, new_drivers, new_sources = simulate(patched, cells, source_words, mask, held)

    # Loads of the released netlist
    old_loads = defaultdict(list)
    for name, (master, connections) in released.instances.items():
        cell = cells[master]
        for pin, net in connections.items():
            if net is None or pin in cell.outputs or cell.buses.get(base_pin(pin)) == "output":
                continue
            old_loads[net].append((name, pin))
    clock_nets = set()
    for name, (master, connections) in released.instances.items():
        for pin in ("CLK", "GCLK"):
            if connections.get(pin):
                clock_nets.add(connections[pin])

    # ------------------------------------------------------------------------
    # Roots: sink pins whose function differs, and new registers
    # ------------------------------------------------------------------------

    # Nets of the new netlist that read a new register differ from every
    # released net however rarely that register matters, so they are never
    # matched by their words.
    new_registers = [name for name, (master, _) in sorted(patched.instances.items())
                     if cells[master].sequential and name not in released.instances]
    new_loads = defaultdict(list)
    for name, (master, connections) in patched.instances.items():
        cell = cells[master]
        if cell.sequential or is_macro(cell):
            continue
        for pin in cell.inputs:
            if connections.get(pin):
                new_loads[connections[pin]].append(name)
    dependent = set()
    frontier = []
    for register in new_registers:
        master, connections = patched.instances[register]
        frontier.extend(net for pin, net in connections.items() if pin in cells[master].outputs and net)
    while frontier:
        net = frontier.pop()
        if net in dependent:
            continue
        dependent.add(net)
        for name in new_loads.get(net, []):
            master, connections = patched.instances[name]
            frontier.extend(connections[pin] for pin in cells[master].outputs if connections.get(pin))

    roots = []
    for name, (master, connections) in sorted(patched.instances.items()):
        cell = cells[master]
        data_pins = [pin for pin in connections
                     if not (pin in cell.outputs or cell.buses.get(base_pin(pin)) == "output")
                     and pin not in ("CLK", "SE", "SI")]
        if not cell.sequential and not is_macro(cell):
            continue
        if name not in released.instances:
            if not cell.sequential:
                raise SystemExit("eco_patch: new macro %s is not supported" % name)
            for pin in data_pins:
                roots.append((name, pin, connections[pin]))
            continue
        old_connections = released.instances[name][1]
        for pin in data_pins:
            new_net = connections[pin]
            old_net = old_connections.get(pin)
            if old_net is None:
                raise SystemExit("eco_patch: %s/%s is not connected in the released netlist" % (name, pin))
            if new_net in dependent or new_value(new_net) != old_value(old_net):
                roots.append((name, pin, new_net))
    old_port_driver = {}
    for name, (master, connections) in released.instances.items():
        for pin, net in connections.items():
            if net in released.outputs:
                old_port_driver[net] = True
    for port in patched.outputs:
        if port.startswith("scan_out"):
            continue
        if port in dependent or new_value(port) != old_value(port):
            raise SystemExit("eco_patch: output port %s changes function; port patches are not supported" % port)
    for name in released.instances:
        master = released.instances[name][0]
        if cells[master].sequential and name not in patched.instances and not name.startswith("scan_lockup"):
            raise SystemExit("eco_patch: register %s of the release is gone from the new netlist" % name)

    # ------------------------------------------------------------------------
    # Released nets by function
    # ------------------------------------------------------------------------

    by_word = defaultdict(list)
    released_nets = set(old_drivers) | set(released.inputs)
    for name, (master, connections) in released.instances.items():
        for pin, net in connections.items():
            if net is not None:
                released_nets.add(net)
    for net in released_nets:
        if net in clock_nets or net.startswith("scan_") or net in ("1'b0", "1'b1"):
            continue
        by_word[old_value(net)].append(net)

    def driver_place(net):
        driver = old_drivers.get(net)
        if driver is None or driver[0] == "=":
            return None
        return places.get(driver[0])

    anchor = places[arguments.anchor]

    def nearest(candidates, target):
        def distance(net):
            place = driver_place(net)
            if place is None:
                return float("inf")
            return abs(place[0] - target[0]) + abs(place[1] - target[1])
        return min(candidates, key=lambda net: (distance(net), net))

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------

    # A net that is almost always 0 or 1 under random words may differ from
    # its match only in the rare case, so it is built rather than reused.
    least = arguments.words // 64

    def decisive(word):
        ones = bin(word).count("1")
        return least <= ones <= arguments.words - least

    def build(banned):
        created_cells = []
        created_nets = []
        connections_out = []
        resolved = {}
        reuses = []
        gates = {}
        register_nets = {}
        counter = [0]

        def new_net():
            counter[0] += 1
            name = "%s_net_%d" % (arguments.prefix, counter[0])
            created_nets.append(name)
            return name

        def new_cell(master):
            counter[0] += 1
            name = "%s_cell_%d" % (arguments.prefix, counter[0])
            created_cells.append((name, master))
            return name

        for register in new_registers:
            master, connections = patched.instances[register]
            output = register_nets.setdefault(register, new_net())
            for pin, net in connections.items():
                if pin in cells[master].outputs:
                    resolved[net] = output

        def resolve(net, target):
            if net in ("1'b0", "1'b1"):
                raise SystemExit("eco_patch: a constant reaches the patch; synthesis must tie it with a cell")
            if net in resolved:
                return resolved[net]
            word = new_value(net)
            if net in new_sources and new_sources[net] in released_source_nets:
                choice = released_source_nets[new_sources[net]]
                resolved[net] = choice
                return choice
            same = [candidate for candidate in by_word.get(word, []) if (net, candidate) not in banned]
            inverse = [candidate for candidate in by_word.get(word ^ mask, []) if (net, candidate) not in banned]
            if net in dependent or not decisive(word):
                pass
            elif same:
                choice = nearest(same, target)
                resolved[net] = choice
                reuses.append((net, choice, False))
                return choice
            elif inverse:
                source = nearest(inverse, target)
                reuses.append((net, source, True))
                inverter = new_cell(arguments.inverter)
                output = new_net()
                connections_out.append((inverter, "A", source))
                connections_out.append((inverter, "Y", output))
                resolved[net] = output
                return output
            driver = new_drivers.get(net)
            if driver is None:
                raise SystemExit("eco_patch: %s has no driver and no released equal" % net)
            if driver[0] == "=":
                result = resolve(driver[1], target)
                resolved[net] = result
                return result
            if driver[0] in gates:
                gate, outputs = gates[driver[0]]
            else:
                master, connections = patched.instances[driver[0]]
                cell = cells[master]
                gate = new_cell(master)
                outputs = {}
                gates[driver[0]] = (gate, outputs)
                for pin in cell.inputs:
                    item = connections.get(pin)
                    if item is None:
                        continue
                    connections_out.append((gate, pin, resolve(item, target)))
            output = new_net()
            resolved[net] = output
            outputs[driver[1]] = output
            connections_out.append((gate, driver[1], output))
            return output

        reconnect = []
        for register, pin, net in roots:
            target = places.get(register, anchor)
            reconnect.append((register, pin, resolve(net, target)))
        return created_cells, created_nets, connections_out, register_nets, reconnect, reuses

    # Each reuse is proved by a miter of the two cones over their shared
    # sources. A reuse that fails is banned and the patch built again.
    released_source_nets = {key: net for net, key in old_sources.items()}
    banned = set()
    for round_number in range(1, 21):
        created_cells, created_nets, connections_out, register_nets, reconnect, reuses = build(banned)
        failed = prove_reuses(reuses, patched, released, cells, new_drivers, old_drivers,
                              new_sources, old_sources, arguments.proof_dir, round_number)
        print("eco_patch: round %d, %d reuses, %d refuted" % (round_number, len(reuses), len(failed)))
        if not failed:
            break
        banned |= failed
    else:
        raise SystemExit("eco_patch: reuses still refuted after 20 rounds")

    # ------------------------------------------------------------------------
    # Dead released gates
    # ------------------------------------------------------------------------

    loads = {net: len(items) for net, items in old_loads.items()}
    for net in released.outputs:
        loads[net] = loads.get(net, 0) + 1
    for register, pin, net in reconnect:
        if register in released.instances:
            old_net = released.instances[register][1][pin]
            loads[old_net] -= 1
    for name, pin, net in connections_out:
        if not net.startswith(arguments.prefix):
            loads[net] = loads.get(net, 0) + 1
    for register, pin, net in reconnect:
        if not net.startswith(arguments.prefix):
            loads[net] = loads.get(net, 0) + 1
    removed = []
    queue = [old_drivers[register_net][0] for register_net in
             [released.instances[register][1][pin] for register, pin, _ in reconnect if register in released.instances]
             if register_net in old_drivers and old_drivers[register_net][0] != "="]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        master, connections = released.instances[name]
        cell = cells[master]
        if cell.sequential or is_macro(cell):
            continue
        outputs = [connections.get(pin) for pin in cell.outputs if connections.get(pin)]
        if any(loads.get(net, 0) > 0 for net in outputs):
            continue
        seen.add(name)
        removed.append((name, master))
        for pin in cell.inputs:
            net = connections.get(pin)
            if net is None or net in ("1'b0", "1'b1"):
                continue
            loads[net] -= 1
            if loads[net] == 0 and net in old_drivers and old_drivers[net][0] != "=":
                queue.append(old_drivers[net][0])

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    released_touched = set()
    for register, pin, net in reconnect:
        if register in released.instances:
            released_touched.add(released.instances[register][1][pin])
        released_touched.add(net)
    for name, pin, net in connections_out:
        if not net.startswith(arguments.prefix):
            released_touched.add(net)
    for name, master in removed:
        for pin, net in released.instances[name][1].items():
            if net and net not in ("1'b0", "1'b1"):
                released_touched.add(net)

    for name, master, pins, instance, pin in joins:
        created_cells.append((name, master))
        created_nets.append(pins[-1][1])
        connections_out.extend((name, gate_pin, net) for gate_pin, net in pins)
        released_touched.update(net for _, net in pins[:-1])

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from %s and %s; do not edit.\n\n"
                  % (arguments.released, arguments.new))
        out.write("set eco_db [ord::get_db]\n")
        out.write("set eco_block [ord::get_db_block]\n\n")
        out.write("# New registers, to be clocked and stitched by the ECO stage\n")
        out.write("set eco_registers {}\n")
        for register in new_registers:
            out.write("set inst [odb::dbInst_create $eco_block [$eco_db findMaster %s] %s]\n"
                      % (arguments.scan_flop, tcl_name(register)))
            out.write("lappend eco_registers $inst\n")
        out.write("\n# Nets\n")
        for net in created_nets:
            out.write("odb::dbNet_create $eco_block %s\n" % tcl_name(net))
        out.write("\n# Gates\n")
        out.write("set eco_cells {}\n")
        for name, master in created_cells:
            out.write("lappend eco_cells [odb::dbInst_create $eco_block [$eco_db findMaster %s] %s]\n"
                      % (master, tcl_name(name)))
        out.write("\n# Connections of the new cells\n")
        for name, pin, net in connections_out:
            out.write("eco_connect %s %s %s\n" % (tcl_name(name), pin, tcl_name(net)))
        for register in new_registers:
            master, connections = patched.instances[register]
            for pin in cells[master].outputs:
                if connections.get(pin):
                    out.write("eco_connect %s %s %s\n" % (tcl_name(register), pin, tcl_name(register_nets[register])))
        out.write("\n# Register pins moved to the new cones\n")
        for register, pin, net in reconnect:
            out.write("eco_connect %s %s %s\n" % (tcl_name(register), pin, tcl_name(net)))
        if joins:
            out.write("\n# Pins moved onto the joined nets\n")
            for name, master, pins, instance, pin in joins:
                out.write("eco_connect %s %s %s\n" % (tcl_name(instance), pin, tcl_name(pins[-1][1])))
        out.write("\n# Released gates that drive nothing once the cones are moved\n")
        out.write("set eco_removed {}\n")
        for name, master in removed:
            out.write("lappend eco_removed %s\n" % tcl_name(name))

    masters = defaultdict(int)
    for name, master in created_cells:
        masters[master] += 1
    summary = {
        "generator": "scripts/eco_patch.py",
        "released": arguments.released,
        "new": arguments.new,
        "roots": [{"instance": register, "pin": pin} for register, pin, _ in roots],
        "joins": [{"cell": name, "master": master, "pin": "%s/%s" % (instance, pin)}
                  for name, master, _, instance, pin in joins],
        "new_registers": new_registers,
        "cells_added": len(created_cells) + len(new_registers),
        "gates_added": len(created_cells),
        "gates_by_master": dict(sorted(masters.items())),
        "cells_removed": len(removed),
        "removed": [name for name, _ in removed],
        "nets_created": len(created_nets),
        "released_nets_touched": len(released_touched),
        "released_nets_reused": len({net for _, _, net in connections_out if not net.startswith(arguments.prefix)}),
    }
    with open(arguments.summary, "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")
    print("eco_patch: %d roots, %d new registers, %d gates added, %d released gates removed, %d released nets touched"
          % (len(roots), len(new_registers), len(created_cells), len(removed), len(released_touched)))


if __name__ == "__main__":
    main()
