#!/usr/bin/env python3
"""Routed length and routed midpoint of two-pin nets in a DEF.

The closure stage of release 2.0 asks this for the nets that miss the slew
limit on their routed wires. For each net named it prints one line:

    net NAME pins X1 Y1 X2 Y2 routed LENGTH half_perimeter HPWL mid X Y

in microns, where the pins are the two ends of the routed path (the tree's
longest path) and the midpoint lies halfway along it. A net that is not in
the DEF, is not routed, or whose wires do not form one connected tree is
an error, so that the stage stops rather than skip it.
"""

import argparse
import collections
import heapq
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_routes(path, wanted):
    """Segments and via points of the wanted nets, in database units."""
    routes = {}
    units = None
    in_nets = False
    current = None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                current = name if name in wanted else None
                if current is not None:
                    routes[current] = []
                continue
            if current is None:
                continue
            match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", stripped)
            if match:
                body = match.group(2)
                if " RECT " in f" {body} ":
                    # A patch: its anchor point only
                    first = POINT.search(body)
                    routes[current].append(("point", int(first.group(1)), int(first.group(2))))
                    continue
                points = []
                last = None
                for found in POINT.finditer(body):
                    x, y = found.group(1), found.group(2)
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                if len(points) == 1:
                    routes[current].append(("point", *points[0]))
                for a, b in zip(points, points[1:]):
                    routes[current].append(("segment", a, b))
            if stripped.endswith(";"):
                current = None
    if units is None:
        raise SystemExit("route_midpoint: no UNITS line in the DEF")
    return units, routes


def build_graph(items):
    """Nodes at every end point, split where a point lies on a segment."""
    points = set()
    segments = []
    for item in items:
        if item[0] == "point":
            points.add((item[1], item[2]))
        else:
            a, b = item[1], item[2]
            points.add(a)
            points.add(b)
            if a != b:
                segments.append((a, b))
    graph = collections.defaultdict(dict)
    for node in points:
        graph[node]
    for a, b in segments:
        on = [p for p in points
              if min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])
              and (a[0] == b[0] == p[0] or a[1] == b[1] == p[1])]
        on.sort()
        for p, q in zip(on, on[1:]):
            length = abs(p[0] - q[0]) + abs(p[1] - q[1])
            graph[p][q] = length
            graph[q][p] = length
    return graph


def farthest(graph, start):
    distance = {start: 0}
    before = {start: None}
    queue = [(0, start)]
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance[node]:
            continue
        for other, length in graph[node].items():
            if d + length < distance.get(other, float("inf")):
                distance[other] = d + length
                before[other] = node
                heapq.heappush(queue, (d + length, other))
    end = max(distance, key=distance.get)
    return end, distance, before


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    units, routes = read_routes(args.def_file, set(args.nets))
    failed = False
    for name in args.nets:
        items = routes.get(name)
        if not items:
            print(f"route_midpoint: net {name} has no routed wires in {args.def_file}", file=sys.stderr)
            failed = True
            continue
        graph = build_graph(items)
        start = next(iter(graph))
        _, reach, _ = farthest(graph, start)
        if len(reach) != len(graph):
            print(f"route_midpoint: the wires of net {name} are not one connected tree", file=sys.stderr)
            failed = True
            continue
        one, _, _ = farthest(graph, start)
        two, distance, before = farthest(graph, one)
        total = distance[two]
        path = [two]
        while before[path[-1]] is not None:
            path.append(before[path[-1]])
        path.reverse()
        half = total / 2
        mid = path[0]
        for p, q in zip(path, path[1:]):
            if distance[q] >= half:
                share = half - distance[p]
                step = graph[p][q]
                t = share / step if step else 0
                mid = (p[0] + t * (q[0] - p[0]), p[1] + t * (q[1] - p[1]))
                break
        hpwl = abs(one[0] - two[0]) + abs(one[1] - two[1])
        routed = sum(graph[p][q] for p in graph for q in graph[p]) / 2
        print(f"net {name} pins {one[0] / units:.3f} {one[1] / units:.3f} {two[0] / units:.3f} {two[1] / units:.3f}"
              f" routed {routed / units:.3f} half_perimeter {hpwl / units:.3f}"
              f" mid {mid[0] / units:.3f} {mid[1] / units:.3f}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
