#!/usr/bin/env python3
# ============================================================================
# spare_plan.py
# Spare cell groups placed on the global placement
# ============================================================================

import argparse
import collections
import fnmatch
import gzip
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs, single_stage  # noqa: E402
from design_files import ParseError  # noqa: E402

SPARE_NAME = re.compile(r"^spare_g(\d+)_(.+)_(\d+)$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")
FLAVOUR = "_ASAP7_75t_L"
ODB_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}

# Free sites between neighbours in a group, pitch of the candidate windows
# and side of the cover's bins, in um
GAP_SITES = 1
CANDIDATE_PITCH = 4.0
BIN = 1.0


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty_pins(paths, wanted):
    """Cell -> pin -> (direction, capacitance, max_capacitance) for the wanted cells."""
    cells = {}
    for path in paths:
        if set(wanted) <= set(cells):
            break
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as stream:
            text = stream.read()
        starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if name not in wanted or name in cells:
                continue
            body = text[start:end]
            pins = {}
            heads = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for head, after in zip(heads, heads[1:] + [None]):
                block = body[head.end():after.start() if after else len(body)]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", block)
                capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", block)
                limit = re.search(r"\bmax_capacitance\s*:\s*([\d.eE+-]+)", block)
                pins[head.group(1)] = (direction.group(1) if direction else None,
                                       float(capacitance.group(1)) if capacitance else 0.0,
                                       float(limit.group(1)) if limit else None)
            cells[name] = pins
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ParseError(f"no Liberty view of {', '.join(missing)}")
    return cells


def wire_capacitance(set_rc):
    """Signal wire capacitance per um from the kit's RC settings."""
    for line in open(set_rc):
        found = re.search(r"set_wire_rc\s+-signal\b.*-capacitance\s+([\d.eE+-]+)", line)
        if found:
            return float(found.group(1))
    raise ParseError(f"{set_rc}: no signal wire capacitance")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
_PLACE = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
_HALO = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")


def read_def(path):
    """Rows, components, pins, hard placement blockages and net connections of a DEF, in DEF units."""
    design = {"dbu": None, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    section = None
    statement = []
    net = None
    with open(path) as stream:
        for line in stream:
            if section == "NETS":
                text = line.strip()
                if text.startswith("- "):
                    net = design["nets"].setdefault(text.split(None, 2)[1], [])
                if net is not None:
                    net.extend(_CONNECTION.findall(text.split("+", 1)[0]))
                    if "+" in text or text.endswith(";"):
                        net = None
                elif text.startswith("END NETS"):
                    section = None
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            take_statement(design, section, " ".join(statement))
            statement = []
    if design["dbu"] is None or not design["components"] or not design["rows"]:
        raise ParseError(f"{path}: no UNITS, ROW or COMPONENTS")
    return design


def take_statement(design, section, text):
    words = text.split()
    if section == "COMPONENTS":
        place = _PLACE.search(text)
        halo = _HALO.search(text)
        design["components"][words[1]] = (
            words[2], place.group(1) if place else "UNPLACED",
            int(place.group(2)) if place else 0, int(place.group(3)) if place else 0,
            place.group(4) if place else "N",
            tuple(int(v) for v in halo.groups()) if halo else None)
    elif section == "PINS":
        net = re.search(r"\+\s*NET\s+(\S+)", text)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
        place = _PLACE.search(text)
        design["pins"][words[1]] = (net.group(1) if net else None, direction.group(1) if direction else None,
                                    (int(place.group(2)), int(place.group(3))) if place else None)
    # Partial and soft blockages only thin out the movable cells, so spares
    # may stand in them.
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT" and "PARTIAL" not in words and "SOFT" not in words:
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            design["blockages"].append(tuple(int(v) for v in box))


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    """Pins, drivers and loads of each net, read from a DEF."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, members in design["nets"].items():
            for component, pin in members:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    drives = design["pins"].get(pin, (None, None))[1] == "INPUT"
                else:
                    master = masters.get(design["components"].get(component, ("",))[0])
                    drives = bool(master) and master["direction"].get(pin) == "OUTPUT"
                if drives:
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))
        self.stages = {name: single_stage(master) for name, master in masters.items()}

    def master(self, component):
        return self.design["components"][component][0]

    def clock_port(self, component, pin="CLK"):
        """The clock port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.pin_net.get((component, pin))
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            if "CLK" in self.masters[master]["pins"]:
                step = "CLK"
            elif self.stages.get(master):
                step = self.stages[master][0]
            else:
                return None
            net = self.pin_net.get((source[0], step))
        return None


def is_flop(master):
    return master is not None and {"CLK", "D"} <= set(master["pins"]) and bool({"Q", "QN"} & set(master["pins"]))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def centre(design, masters, name):
    master, _, x, y, orient, _ = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return x / dbu + width / 2, y / dbu + height / 2


def box(design, masters, name):
    master, _, x, y, orient, _ = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def is_spare(name):
    return bool(SPARE_NAME.match(name))


def logic_cells(design, masters):
    """Every placed standard cell that is not a tap, fill, decap, tie or spare."""
    found = []
    for name, (master, status, *_) in design["components"].items():
        view = masters.get(master)
        if (view and view["class"].startswith("CORE") and not master.startswith(NOT_LOGIC)
                and not is_spare(name) and status != "UNPLACED"):
            found.append(name)
    return sorted(found)


def hull(points):
    """Convex hull of points, which holds the farthest of them from anywhere."""
    points = sorted(set(points))
    if len(points) < 3:
        return points

    def cross(o, a, b):
        return (a[0] - o[0]) * (b[1] - o[1]) - (a[1] - o[1]) * (b[0] - o[0])

    lower, upper = [], []
    for point in points:
        while len(lower) >= 2 and cross(lower[-2], lower[-1], point) <= 0:
            lower.pop()
        lower.append(point)
    for point in reversed(points):
        while len(upper) >= 2 and cross(upper[-2], upper[-1], point) <= 0:
            upper.pop()
        upper.append(point)
    return lower[:-1] + upper[:-1]


def farthest(points, members):
    """Distance from each point to the farthest of a group's members."""
    squared = numpy.zeros(len(points))
    for x, y in hull(members):
        squared = numpy.maximum(squared, (points[:, 0] - x) ** 2 + (points[:, 1] - y) ** 2)
    return numpy.sqrt(squared)


def reach(points, groups):
    """For each point, the distance to its nearest complete group and that group's index."""
    best = numpy.full(len(points), numpy.inf)
    which = numpy.full(len(points), -1)
    for index, members in enumerate(groups):
        distance = farthest(points, members)
        nearer = distance < best
        best[nearer] = distance[nearer]
        which[nearer] = index
    return best, which


def box_distance(point, region):
    dx = max(region[0] - point[0], 0.0, point[0] - region[2])
    dy = max(region[1] - point[1], 0.0, point[1] - region[3])
    return math.hypot(dx, dy)


def control_region(points):
    """Box from the 10th to the 90th percentile of the points in x and in y."""
    if not len(points):
        return None
    xs, ys = numpy.array(points).T
    x0, x1 = numpy.percentile(xs, [10, 90])
    y0, y1 = numpy.percentile(ys, [10, 90])
    return (float(x0), float(y0), float(x1), float(y1))


def spare_groups(design):
    """Group number -> member instance names, from the names alone."""
    groups = collections.defaultdict(list)
    for name in design["components"]:
        found = SPARE_NAME.match(name)
        if found:
            groups[int(found.group(1))].append(name)
    return dict(sorted(groups.items()))


def spare_master(name):
    """Master base name of a spare, or 'tie' for a tie cell of its group."""
    return SPARE_NAME.match(name).group(2)


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

class Sites:
    """Free sites of every row, after macros, halos, blockages and fixed cells."""

    def __init__(self, design, masters, macro_halo, keep_out):
        dbu = design["dbu"]
        rows = design["rows"]
        self.step = rows[0][4]
        self.origin_x = min(row[0] for row in rows)
        ys = sorted({row[1] for row in rows})
        self.height = min(b - a for a, b in zip(ys, ys[1:]))
        self.origin_y = ys[0]
        count = (max(row[0] + row[3] * self.step for row in rows) - self.origin_x) // self.step
        self.free = numpy.zeros((len(ys), count), dtype=bool)
        self.orient = {}
        for x, y, orient, sites, _ in rows:
            row = (y - self.origin_y) // self.height
            first = (x - self.origin_x) // self.step
            self.free[row, first:first + sites] = True
            self.orient[row] = orient

        blocked = [tuple(v / dbu for v in box) for box in design["blockages"]]
        for name, (master, status, *_, halo) in design["components"].items():
            view = masters.get(master)
            if view is None:
                continue
            if view["class"].startswith("BLOCK"):
                x0, y0, x1, y1 = box(design, masters, name)
                margins = [max(macro_halo, (halo[i] if halo else 0) / dbu) for i in range(4)]
                if name in keep_out:
                    margins = [max(m, keep_out[name]) for m in margins]
                blocked.append((x0 - margins[0], y0 - margins[1], x1 + margins[2], y1 + margins[3]))
            elif status in ("FIXED", "FIRM", "COVER"):
                blocked.append(box(design, masters, name))
        for x0, y0, x1, y1 in blocked:
            self.block(x0 * dbu, y0 * dbu, x1 * dbu, y1 * dbu)
        self.dbu = dbu
        self.runs()

    def block(self, x0, y0, x1, y1):
        rows = self.free.shape[0]
        row0 = max(0, int(math.floor((y0 - self.origin_y) / self.height)))
        row1 = min(rows, int(math.ceil((y1 - self.origin_y) / self.height)))
        site0 = max(0, int(math.floor((x0 - self.origin_x) / self.step)))
        site1 = min(self.free.shape[1], int(math.ceil((x1 - self.origin_x) / self.step)))
        if row0 < row1 and site0 < site1:
            self.free[row0:row1, site0:site1] = False

    def runs(self):
        """Free sites from each site on, up to the next blocked one."""
        count = self.free.shape[1]
        self.run = numpy.zeros(self.free.shape, dtype=numpy.int32)
        for row, line in enumerate(self.free):
            blocked = numpy.append(numpy.flatnonzero(~line), count)
            self.run[row] = blocked[numpy.searchsorted(blocked, numpy.arange(count))] - numpy.arange(count)

    def fit(self, row, start, end, size):
        """First site at or after start where size sites are free, ending by end."""
        run = self.run[row]
        site = start
        while site + size <= end:
            free = int(run[site])
            if free >= size:
                return site
            site += free + 1
        return None

    def bins(self):
        """Square bins that hold the centre of a free site."""
        rows, columns = numpy.nonzero(self.free)
        x = ((self.origin_x + (columns + 0.5) * self.step) / self.dbu // BIN).astype(int)
        y = ((self.origin_y + (rows + 0.5) * self.height) / self.dbu // BIN).astype(int)
        return set(zip(x.tolist(), y.tolist()))

    def location(self, row, site):
        return self.origin_x + site * self.step, self.origin_y + row * self.height


# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------

class Layout:
    """The cells of one group, packed row by row into a window of sites."""

    def __init__(self, mix, sizes, loads, padded, tie, tie_size, rows):
        self.cells = []
        for master, count in mix:
            for _ in range(count):
                self.cells.append((master, sizes[master], loads[master], 1 if master in padded else 0))
        self.cells.sort(key=lambda cell: (-cell[1], cell[0]))
        self.tie = tie
        self.tie_size = tie_size
        self.budget = None
        self.rows = rows

        # A fifth more than the cells take leaves room for the taps that a
        # window may hold.
        total = sum(size + GAP_SITES + 2 * pad for _, size, _, pad in self.cells)
        total += rows * (tie_size + GAP_SITES)
        self.width = int(math.ceil(1.2 * total / rows))

    def pack(self, sites, row0, site0):
        """(master, row, site, tie index) of every cell, or None where the window is too full."""
        placed = []
        queue = list(self.cells)
        ties = 0
        end = site0 + self.width
        for row in range(row0, row0 + self.rows):
            if not queue:
                break
            if row >= sites.free.shape[0]:
                return None
            cursor = site0
            load = None
            while queue:
                master, size, cap, pad = queue[0]

                # A padded cell's padding must be free of fixed cells too,
                # since the legality check counts it against them.
                if cap > 0 and (load is None or load + cap > self.budget):
                    tie_site = sites.fit(row, cursor, end, self.tie_size)
                    if tie_site is None:
                        break
                    site = sites.fit(row, tie_site + self.tie_size + GAP_SITES, end, size + 2 * pad)
                    if site is None:
                        break
                    placed.append((self.tie, row, tie_site, ties))
                    ties += 1
                    load = 0.0
                else:
                    site = sites.fit(row, cursor, end, size + 2 * pad)
                    if site is None:
                        break
                placed.append((master, row, site + pad, ties - 1 if cap > 0 else None))
                load = (load or 0.0) + cap
                cursor = site + size + 2 * pad + GAP_SITES
                queue.pop(0)
        return None if queue else placed


def member_centres(layout_cells, sites, sizes):
    dbu = sites.dbu
    return [((sites.origin_x + (site + sizes[master] / 2) * sites.step) / dbu,
             (sites.origin_y + (row + 0.5) * sites.height) / dbu) for master, row, site, _ in layout_cells]


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def pairs(words):
    if len(words) % 2:
        raise ParseError(f"expected master and count pairs: {' '.join(words)}")
    return [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]


def candidate_windows(sites, layout, sizes):
    """Every window on a coarse grid of the rows that holds a whole group."""
    candidates = []
    row_step = max(1, layout.rows // 2)
    site_step = max(1, int(round(CANDIDATE_PITCH * sites.dbu / sites.step)))
    for row0 in range(0, sites.free.shape[0] - layout.rows + 1, row_step):
        for site0 in range(0, sites.free.shape[1] - layout.width + 1, site_step):
            if not sites.free[row0:row0 + layout.rows, site0:site0 + layout.width].any(axis=1).all():
                continue
            cells = layout.pack(sites, row0, site0)
            if cells is None:
                continue
            members = member_centres(cells, sites, sizes)
            xs, ys = [m[0] for m in members], [m[1] for m in members]
            candidates.append({"cells": cells, "members": members,
                               "centre": ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2),
                               "box": (min(xs), min(ys), max(xs), max(ys)),
                               "window": (row0, site0, row0 + layout.rows - 1, site0 + layout.width - 1)})
    if not candidates:
        raise ParseError("no window of the core holds a group")
    return candidates


def overlapping(windows, window):
    """Windows (row0, site0, row1, site1) that touch the given one."""
    return ((windows[:, 0] < window[2] + 1) & (window[0] < windows[:, 2] + 1)
            & (windows[:, 1] < window[3] + GAP_SITES) & (window[1] < windows[:, 3] + GAP_SITES))


def cover(bins, candidates, reach_um):
    """Windows that put every bin within reach of a whole group, and the bins left bare."""
    keys = sorted(bins)
    bx = numpy.array([k[0] * BIN for k in keys])
    by = numpy.array([k[1] * BIN for k in keys])
    order = numpy.argsort(bx, kind="stable")
    sorted_x = bx[order]

    # The farthest point of a bin from the farthest member of a window lies
    # at corners of the bin and of the members' box.
    reached = []
    for x0, y0, x1, y1 in (candidate["box"] for candidate in candidates):
        low = numpy.searchsorted(sorted_x, x1 - reach_um - BIN, side="left")
        high = numpy.searchsorted(sorted_x, x0 + reach_um, side="right")
        near = order[low:high]
        dx = numpy.maximum(bx[near] + BIN - x0, x1 - bx[near])
        dy = numpy.maximum(by[near] + BIN - y0, y1 - by[near])
        reached.append(numpy.sort(near[dx * dx + dy * dy <= reach_um * reach_um]))
    sizes = numpy.array([len(r) for r in reached])
    flat = numpy.concatenate(reached)
    indptr = numpy.concatenate([[0], numpy.cumsum(sizes)])
    owner = numpy.repeat(numpy.arange(len(candidates)), sizes)
    by_bin = numpy.argsort(flat, kind="stable")
    bin_start = numpy.searchsorted(flat[by_bin], numpy.arange(len(keys) + 1))

    # The bins are taken west to east: the westmost bin still bare gets the
    # window among those that reach it which covers most new area. A plain
    # greedy cover leaves slivers at the edges of the strip that cost more
    # groups.
    bare = numpy.ones(len(keys), dtype=bool)
    blocked = numpy.zeros(len(candidates), dtype=bool)
    windows = numpy.array([candidate["window"] for candidate in candidates])
    picked = []
    for target in numpy.lexsort((by, bx)):
        if not bare[target]:
            continue
        options = owner[by_bin[bin_start[target]:bin_start[target + 1]]]
        options = options[~blocked[options]]
        if not len(options):
            continue
        gains = [bare[flat[indptr[option]:indptr[option + 1]]].sum() for option in options]
        best = int(options[int(numpy.argmax(gains))])
        picked.append(best)
        bare[flat[indptr[best]:indptr[best + 1]]] = False
        blocked |= overlapping(windows, windows[best])

    # Windows whose every bin another window also reaches go again, last
    # picked first.
    depth = numpy.zeros(len(keys), dtype=int)
    for index in picked:
        depth[flat[indptr[index]:indptr[index + 1]]] += 1
    kept = []
    for index in reversed(picked):
        own = flat[indptr[index]:indptr[index + 1]]
        if len(own) and (depth[own] > 1).all():
            depth[own] -= 1
        else:
            kept.append(index)
    return list(reversed(kept)), [keys[index] for index in numpy.nonzero(bare)[0]]


def group_depth(points, groups, reach_um):
    """Whole groups within reach of each point."""
    depth = numpy.zeros(len(points), dtype=int)
    for group in groups:
        depth += farthest(points, group["members"]) <= reach_um
    return depth


def flop_clocks(group, scan_cell, flop_points, flop_clock, clocks, overall, reach_um):
    """Clocks of a group's flip-flops, from the flip-flops in its reach."""
    distance = farthest(flop_points, group["members"])
    near = collections.Counter(flop_clock[i] for i in numpy.flatnonzero(distance <= reach_um)
                               if flop_clock[i] in clocks)
    share = near if sum(near.values()) else overall
    count = sum(1 for master, *_ in group["cells"] if master == scan_cell)
    present = [clock for clock in clocks if share[clock]]
    taken = {clock: int(clock in present and count >= len(present)) for clock in clocks}
    rest = count - sum(taken.values())
    quotas = {clock: rest * share[clock] / sum(share.values()) for clock in clocks}
    for clock in clocks:
        taken[clock] += int(quotas[clock])
    for clock in sorted(clocks, key=lambda c: (-(quotas[c] - int(quotas[c])), clocks.index(c))):
        if sum(taken.values()) < count:
            taken[clock] += 1
    return [clock for clock in clocks for _ in range(taken[clock])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="global placement")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow cell libraries")
    parser.add_argument("--set-rc", required=True, help="the kit's wire RC settings")
    parser.add_argument("--mix", nargs="+", required=True, help="master and count pairs of a group")
    parser.add_argument("--tie", required=True, help="tie cell that holds the spares' inputs")
    parser.add_argument("--scan-cell", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports that take spare flip-flops")
    parser.add_argument("--reach", type=float, required=True, help="um from a logic cell to a whole group")
    parser.add_argument("--rows", type=int, required=True, help="rows that a group spans")
    parser.add_argument("--padded", nargs="*", default=[], help="masters that keep a free site to each side")
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--keep-out", nargs=2, metavar=("INSTANCE", "UM"), required=True)
    parser.add_argument("--control", nargs=2, metavar=("PATTERN", "CLOCK"), required=True,
                        help="the control unit's cells and clock")
    parser.add_argument("--control-need", nargs="+", required=True,
                        help="master and count pairs that spares near the control unit must hold")
    parser.add_argument("--plan", required=True, help="plan to write for the stage")
    arguments = parser.parse_args()

    try:
        return plan(arguments)
    except (OSError, ParseError, KeyError) as error:
        print(f"spare_plan: {error}", file=sys.stderr)
        return 1


def plan(arguments):
    mix = pairs(arguments.mix)
    need = dict(pairs(arguments.control_need))
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    netlist = Netlist(design, masters)
    sites = Sites(design, masters, arguments.macro_halo, {arguments.keep_out[0]: float(arguments.keep_out[1])})
    reach_um = arguments.reach
    scan_cell = arguments.scan_cell

    # ------------------------------------------------------------------------
    # Group layout and tie loads
    # ------------------------------------------------------------------------

    names = [master for master, _ in mix] + [arguments.tie]
    for master in names:
        if master not in masters:
            raise ParseError(f"no LEF view of {master}")
    liberty = read_liberty_pins(arguments.liberty, names + ["INVx1" + FLAVOUR])
    limit = next((pin[2] for pin in liberty[arguments.tie].values() if pin[0] == "output" and pin[2]), None)
    limit_source = arguments.tie
    if limit is None:
        # The kit's tie cells carry no limit of their own, so the x1
        # inverter's, the same output stage, stands in.
        limit = liberty["INVx1" + FLAVOUR]["Y"][2]
        limit_source = f"INVx1{FLAVOUR}, since {arguments.tie} has none"
    sizes = {master: int(round(masters[master]["size"][0] * dbu / sites.step)) for master in names}
    loads = {}
    for master in names:
        tied = ["D"] if master == scan_cell else [
            pin for pin, direction in masters[master]["direction"].items()
            if direction == "INPUT" and masters[master]["use"].get(pin, "SIGNAL") == "SIGNAL"]
        loads[master] = sum(liberty[master][pin][1] for pin in tied)

    # A tie cell drives one row of its window at most, so that row's length
    # is its wire.
    wire = wire_capacitance(arguments.set_rc)
    layout = Layout(mix, sizes, loads, set(arguments.padded), arguments.tie, sizes[arguments.tie], arguments.rows)
    wire_fF = wire * (layout.width * sites.step + sites.height) / dbu
    layout.budget = limit - wire_fF
    if max(loads.values()) > layout.budget:
        raise ParseError("one spare's inputs exceed a tie cell's load limit")

    # ------------------------------------------------------------------------
    # Logic, flip-flops and the control unit
    # ------------------------------------------------------------------------

    logic = logic_cells(design, masters)
    points = numpy.array([centre(design, masters, name) for name in logic])
    flops = [name for name in logic if is_flop(masters[design["components"][name][0]])]
    flop_points = numpy.array([centre(design, masters, name) for name in flops])
    flop_clock = [netlist.clock_port(name) for name in flops]

    control_pattern, control_clock = arguments.control
    control_cells = [name for name in logic if fnmatch.fnmatchcase(name.replace("\\", ""), control_pattern)]
    region = control_region([centre(design, masters, name) for name in control_cells])
    if region is None:
        raise ParseError(f"no placed cell matches {control_pattern}")
    region_centre = ((region[0] + region[2]) / 2, (region[1] + region[3]) / 2)

    # ------------------------------------------------------------------------
    # Floor
    # ------------------------------------------------------------------------

    # Every site of the rows is covered, not only the logic of the global
    # placement, because port, tree and repair buffers come later.
    candidates = candidate_windows(sites, layout, sizes)
    bins = {(int(x // BIN), int(y // BIN)) for x, y in points} | sites.bins()
    chosen, bare_bins = cover(bins, candidates, reach_um)

    # A cell that global placement leaves in a channel of macro halos, on no
    # free site, can end beyond reach of every window. Legalization puts it
    # on the nearest free site, so a cell in such a bin that stays bare is
    # taken there and the floor is covered again.
    free_bins = sites.bins()
    off_rows = [index for index, (x, y) in enumerate(points)
                if (int(x // BIN), int(y // BIN)) in set(bare_bins) - free_bins]
    if off_rows:
        free_centres = numpy.array(sorted(free_bins), dtype=float) * BIN + BIN / 2
        for index in off_rows:
            points[index] = free_centres[numpy.argmin(((free_centres - points[index]) ** 2).sum(axis=1))]
        bins = {(int(x // BIN), int(y // BIN)) for x, y in points} | free_bins
        chosen, bare_bins = cover(bins, candidates, reach_um)
    bare = len(bare_bins)
    floor = len(chosen)
    windows = numpy.array([candidate["window"] for candidate in candidates])
    blocked = numpy.zeros(len(candidates), dtype=bool)
    for index in chosen:
        blocked |= overlapping(windows, windows[index])

    def take(index):
        chosen.append(index)
        blocked[:] |= overlapping(windows, windows[index])

    # ------------------------------------------------------------------------
    # Control unit
    # ------------------------------------------------------------------------

    # Spares count for the control unit's patch when their centre is within
    # reach of its region. Where too few are, the free window wholly within
    # reach nearest to the region's centre takes another group.
    def near_control():
        have = collections.Counter()
        for index in chosen:
            for (master, *_), member in zip(candidates[index]["cells"], candidates[index]["members"]):
                if box_distance(member, region) <= reach_um:
                    have[master] += 1
        return have

    def short():
        have = near_control()
        return [master for master, count in need.items() if have[master] < count]

    while short():
        options = [index for index in numpy.flatnonzero(~blocked)
                   if all(box_distance(m, region) <= reach_um for m in candidates[index]["members"])]
        if not options:
            raise ParseError(f"no room near the control unit for {', '.join(short())}")
        take(min(options, key=lambda index: (math.dist(region_centre, candidates[index]["centre"]), index)))
    control_groups = len(chosen) - floor

    # ------------------------------------------------------------------------
    # Port-register rows
    # ------------------------------------------------------------------------

    # In each column of twice the reach, the port registers of a long edge
    # must have as many groups in reach, on average, as the other logic of
    # that column and half of the strip has from the groups so far. Where
    # they have fewer, a group is added at the window that reaches most of
    # that band's port registers. The figure of the other logic is taken
    # once, so that a group added for one band cannot raise another band's
    # figure.
    ports = port_registers(design, netlist, masters)
    is_port = numpy.array([name in ports for name in logic])
    north = points[:, 1] >= (sites.origin_y + sites.free.shape[0] * sites.height / 2) / dbu
    column = ((points[:, 0] - sites.origin_x / dbu) // (2 * reach_um)).astype(int)
    band = column * 2 + north
    depth = group_depth(points, [candidates[index] for index in chosen], reach_um)
    centres = numpy.array([candidate["centre"] for candidate in candidates])
    around = {}
    for key in sorted(set(band[is_port].tolist())):
        others = (band == key) & ~is_port
        if others.any():
            around[key] = depth[others].mean()

    def thin_bands():
        return [key for key, figure in around.items() if depth[(band == key) & is_port].mean() < figure]

    thin = thin_bands()
    while thin:
        targets = points[is_port & (band == thin[0])]
        options = [index for index in numpy.flatnonzero(~blocked)
                   if numpy.hypot(*(targets - centres[index]).T).min() <= reach_um]
        scores = [((farthest(targets, candidates[index]["members"]) <= reach_um).sum(), -index) for index in options]
        best = max(scores, default=(0, 0))
        if best[0] == 0:
            break
        take(-best[1])
        depth += farthest(points, candidates[-best[1]]["members"]) <= reach_um
        thin = thin_bands()
    port_groups = len(chosen) - floor - control_groups

    # ------------------------------------------------------------------------
    # Clock domains
    # ------------------------------------------------------------------------

    # Group numbers run west to east, then south to north.
    groups = [candidates[index] for index in sorted(chosen, key=lambda i: candidates[i]["window"][1::-1])]

    # A group's flip-flops follow the clocks of the flip-flops in its reach:
    # each clock found there gets one, so that a fix in a small domain finds
    # a flip-flop of its own clock nearby, and the rest go by largest
    # remainder. A group with no flip-flop in reach follows the whole design.
    overall = collections.Counter(clock for clock in flop_clock if clock in arguments.clocks)
    for group in groups:
        group["clocks"] = flop_clocks(group, scan_cell, flop_points, flop_clock, arguments.clocks, overall,
                                      reach_um)
        group["flop_places"] = [m for (master, *_), m in zip(group["cells"], group["members"])
                                if master == scan_cell]

    def control_flops():
        return sum(1 for group in groups for clock, place in zip(group["clocks"], group["flop_places"])
                   if clock == control_clock and box_distance(place, region) <= reach_um)

    # Where the control unit's patch still lacks flip-flops of its clock,
    # the groups nearest to the region's centre give theirs over.
    switched = 0
    for group in sorted(groups, key=lambda group: math.dist(group["centre"], region_centre)):
        for index, place in enumerate(group["flop_places"]):
            if control_flops() < need.get(scan_cell, 0) and box_distance(place, region) <= reach_um \
                    and group["clocks"][index] != control_clock:
                group["clocks"][index] = control_clock
                switched += 1

    # ------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------

    by_master = collections.Counter()
    by_clock = collections.Counter()
    area = 0.0
    lines = []
    for number, group in enumerate(groups):
        serial = collections.Counter()
        clocks = list(group["clocks"])
        tie_names = {}
        for master, row, site, tie in sorted(group["cells"], key=lambda c: (c[0] != arguments.tie, c[1], c[2])):
            x, y = sites.location(row, site)
            orient = ODB_ORIENT[sites.orient[row]]
            area += masters[master]["size"][0] * masters[master]["size"][1]
            if master == arguments.tie:
                name = tie_names[tie] = f"spare_g{number:03d}_tie_{tie}"
                lines.append(f"tie {name} {master} {x} {y} {orient}")
                by_master["tie"] += 1
                continue
            base = master[:-len(FLAVOUR)] if master.endswith(FLAVOUR) else master
            name = f"spare_g{number:03d}_{base}_{serial[base]}"
            serial[base] += 1
            by_master[base] += 1
            if master == scan_cell:
                clock = clocks.pop(0)
                by_clock[clock] += 1
                lines.append(f"flop {name} {master} {x} {y} {orient} {tie_names[tie]} {clock}")
            else:
                lines.append(f"gate {name} {master} {x} {y} {orient} {tie_names.get(tie, '-')}")
    with open(arguments.plan, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    distance, nearest = reach(points, [group["members"] for group in groups])
    worst = int(numpy.argmax(distance))
    core_area = sites.free.shape[1] * sites.step * sites.free.shape[0] * sites.height / dbu / dbu
    have = near_control()
    tightest = sorted(need, key=lambda master: (have[master] / need[master], master))[:3]
    print(f"spare_plan: {len(groups)} groups, {floor} for the floor, {control_groups} near the control unit and "
          f"{port_groups} for the port registers")
    print(f"spare_plan: a group spans {layout.rows} rows by {layout.width} sites; a tie cell drives at most "
          f"{layout.budget:.1f} fF of inputs (limit {limit:g} fF from {limit_source}, less {wire_fF:.1f} fF of wire)")
    print("spare_plan: cells " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    print("spare_plan: flip-flops " + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items()))
          + (f", {switched} of them given to {control_clock} for the control unit" if switched else ""))
    print(f"spare_plan: control unit region ({region[0]:.1f}, {region[1]:.1f}) to ({region[2]:.1f}, "
          f"{region[3]:.1f}) um, the 10th to 90th percentile of the {len(control_cells)} {control_pattern} cells; "
          "near it " + ", ".join(f"{have[master]} {master[:-len(FLAVOUR)]} for {need[master]}" for master in tightest)
          + f", {control_flops()} {control_clock} flip-flops for {need.get(scan_cell, 0)}")
    print(f"spare_plan: worst reach {distance[worst]:.2f} um, from {logic[worst]} at ({points[worst][0]:.1f}, "
          f"{points[worst][1]:.1f}) to group {nearest[worst]:03d}, over {len(logic)} logic cells"
          + (f", {len(off_rows)} of them taken at the nearest free site" if off_rows else "")
          + (f"; {bare} um2 of rows beyond reach" if bare else ""))
    print(f"spare_plan: {int(is_port.sum())} port registers in {len(around)} bands, {depth[is_port].mean():.2f} "
          f"groups in reach on average against {depth[~is_port].mean():.2f} for the other logic"
          + (f"; {len(thin)} bands still below" if thin else ""))
    print(f"spare_plan: spare area {area:.1f} um2, {100 * area / core_area:.2f}% of the core ({core_area:.1f} um2)")
    if control_flops() < need.get(scan_cell, 0):
        raise ParseError(f"too few {control_clock} spare flip-flops near the control unit")
    return 0 if not bare and distance[worst] <= reach_um else 1


def port_registers(design, netlist, masters):
    """Flip-flops whose data input or output reaches a north or south port through buffers and inverters."""
    die = design["die"]
    found = set()
    for pin, (net, direction, place) in design["pins"].items():
        if net is None or place is None or min(place[1] - die[1], die[3] - place[1]) > design["dbu"]:
            continue
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                if direction == "INPUT":
                    steps = netlist.loads.get(current, [])
                else:
                    steps = [netlist.driver[current]] if current in netlist.driver else []
                for component, cell_pin in steps:
                    if component == "PIN":
                        continue
                    master = netlist.master(component)
                    if is_flop(masters.get(master)) and cell_pin in ("D", "Q", "QN"):
                        found.add(component)
                    elif netlist.stages.get(master):
                        stage_in, stage_out = netlist.stages[master]
                        if direction == "INPUT" and cell_pin == stage_in:
                            following.append(netlist.pin_net.get((component, stage_out)))
                        elif direction != "INPUT" and cell_pin == stage_out:
                            following.append(netlist.pin_net.get((component, stage_in)))
            frontier = [net for net in following if net]
    return found


if __name__ == "__main__":
    sys.exit(main())
