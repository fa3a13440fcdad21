#!/usr/bin/env python3
"""DC electromigration of the supply grid"""

import argparse
import csv
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import signoff_current  # noqa: E402

SCRIPT = "scripts/supply_shapes.tcl"
TIMEOUT_S = 600
BIN_UM = 20.0
# Points are printed to 0.1 nm and shapes lie on the 1 nm grid
TOLERANCE_UM = 0.0015
# The solver puts a via's node on the grid of the wire it joins, which may lie up to a rail's half width
# outside the via's cuts
VIA_REACH_UM = 0.5
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


# Read each layer's order, kind and DC current limit from the technology LEF
def read_limits(path):
    layers = []
    limits = {}
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if not density:
            continue
        value = density.group(1).split()
        if len(value) != 1:
            raise CheckError(f"{path}: the DC current limit of {name} is a table, which this check does not read")
        limits[name] = float(value[0])
    if not layers:
        raise CheckError(f"{path}: no layers")
    return layers, limits


class Shapes:
    def __init__(self):
        self.bins = {}

    def add(self, key, box, item):
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins.setdefault((key, column, row), []).append(item)

    def at(self, key, x, y, reach=0.0):
        found = []
        for column in range(int((x - reach) // BIN_UM), int((x + reach) // BIN_UM) + 1):
            for row in range(int((y - reach) // BIN_UM), int((y + reach) // BIN_UM) + 1):
                for item in self.bins.get((key, column, row), []):
                    box = item[0]
                    margin = reach + TOLERANCE_UM
                    if box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin:
                        if item not in found:
                            found.append(item)
        return found


def read_shapes(path):
    shapes = Shapes()
    count = 0
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != ["kind", "net", "layer", "x0", "y0", "x1", "y1", "cuts"]:
            raise CheckError(f"{path}: unexpected header")
        for number, fields in enumerate(rows, 2):
            try:
                kind, net, layer = fields[:3]
                box = tuple(float(value) for value in fields[3:7])
                cuts = int(fields[7])
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: not understood")
            if kind == "via":
                shapes.add((net, layer), box, (box, cuts))
            else:
                shapes.add((net, layer), box, (box, 0))
            count += 1
    if not count:
        raise CheckError(f"{path}: no supply shape")
    return shapes


def touches(one, other):
    margin = TOLERANCE_UM
    return (one[0] - margin <= other[2] and other[0] - margin <= one[2] and one[1] - margin <= other[3]
            and other[1] - margin <= one[3])


def inside(box, point):
    margin = TOLERANCE_UM
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


# Width of a wire segment: the widest shape that holds both ends, across the segment's direction. The solver
# merges touching shapes, so where no one shape holds both ends, two touching shapes that hold one end each
# serve, at the narrower of the two.
def wire_width(shapes, net, layer, a, b):
    def across(box):
        width, height = box[2] - box[0], box[3] - box[1]
        if abs(a[1] - b[1]) < TOLERANCE_UM <= abs(a[0] - b[0]):
            return height
        if abs(a[0] - b[0]) < TOLERANCE_UM <= abs(a[1] - b[1]):
            return width
        return min(width, height)

    at_a = [box for box, _ in shapes.at((net, layer), *a)]
    best = max((across(box) for box in at_a if inside(box, b)), default=0.0)
    if best > 0:
        return best
    at_b = [box for box, _ in shapes.at((net, layer), *b)]
    for one in at_a:
        for other in at_b:
            if touches(one, other):
                best = max(best, min(min(one[2] - one[0], one[3] - one[1]), min(other[2] - other[0],
                                                                                 other[3] - other[1])))
    return best


# Cuts of the vias that join the two nodes: every via on the cut layer that holds either node
def via_cuts(shapes, net, layer, a, b):
    found = shapes.at((net, layer), *a, reach=VIA_REACH_UM) + shapes.at((net, layer), *b, reach=VIA_REACH_UM)
    unique = {item[0]: item[1] for item in found}
    return sum(unique.values())


def check_level(name, directory, shapes, layers, limits, worst, failures):
    order = [layer for layer, _ in layers]
    kinds = dict(layers)
    files = sorted(glob.glob(os.path.join(directory, "*.current.csv")))
    if not files:
        raise CheckError(f"{name}: no current file in {directory}")
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        unmatched = []
        count = 0
        with open(path) as handle:
            rows = csv.reader(handle)
            if next(rows, None) != HEADER:
                raise CheckError(f"{path}: unexpected header")
            for number, fields in enumerate(rows, 2):
                try:
                    layer0, x0, y0, layer1, x1, y1, current = fields
                    a, b = (float(x0), float(y0)), (float(x1), float(y1))
                    milliamps = abs(float(current)) * 1000.0
                    low, high = sorted((order.index(layer0), order.index(layer1)))
                except ValueError:
                    raise CheckError(f"{path}:{number}: not understood")
                count += 1
                if low == high:
                    layer = layer0
                    width = wire_width(shapes, net, layer, a, b)
                    if width <= 0:
                        unmatched.append(f"{layer} {x0},{y0} to {x1},{y1}")
                        continue
                    load = milliamps / width
                    what = "%.3f um wide" % width
                else:
                    cut = [order[index] for index in range(low + 1, high) if kinds[order[index]] == "CUT"]
                    if len(cut) != 1:
                        raise CheckError(f"{path}:{number}: {layer0} and {layer1} are not neighbours")
                    layer = cut[0]
                    cuts = via_cuts(shapes, net, layer, a, b)
                    if cuts <= 0:
                        unmatched.append(f"{layer} {x0},{y0} to {x1},{y1}")
                        continue
                    load = milliamps / cuts
                    what = "%d cuts" % cuts
                if layer not in limits:
                    raise CheckError(f"{path}:{number}: the technology LEF gives {layer} no DC current limit")
                ratio = load / limits[layer]
                key = (name, layer)
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, net, "%.4f mA, %s, at %s,%s to %s,%s" % (milliamps, what, x0, y0, x1, y1))
        if not count:
            raise CheckError(f"{path}: no segment")
        print(f"em: {name} {net}: {count} segments and vias, {len(unmatched)} without a shape", flush=True)
        if unmatched:
            failures.append(f"{name} {net}: {len(unmatched)} segments match no shape, first {unmatched[0]}")


def check_entry(entry, args, layers, limits, worst, failures):
    if len(entry) not in (3, 4):
        raise CheckError(f"--level takes a name, a folder, a layout and a report: {' '.join(entry)}")
    name, directory, layout = entry[:3]
    if len(entry) == 4:
        current, why = signoff_current(entry[3], layout)
        if not current:
            raise CheckError(f"{name}: {why}")
    if not os.path.isdir(directory):
        raise CheckError(f"{name}: {directory} is missing")
    if not os.path.exists(layout):
        raise CheckError(f"{name}: {layout} is missing")

    # Write the supply shapes of the layout in a session of the router
    path = os.path.join(args.out, name + ".shapes.tsv")
    log = os.path.join(args.out, name + ".shapes.log")
    environment = dict(os.environ, SHAPES_LEFS=" ".join([args.tech_lef] + args.lef), SHAPES_DEF=layout,
                       SHAPES_OUT=path)
    print(f"em: {name}: supply shapes of {layout}", flush=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(args.router) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: time-out after {TIMEOUT_S} s writing the shapes, log {log}")
    if status != 0 or not re.search(r"^shapes: ", open(log).read(), re.M):
        raise CheckError(f"{name}: the shapes were not written (exit {status}), log {log}")
    check_level(name, directory, read_shapes(path), layers, limits, worst, failures)


def main():
    parser = argparse.ArgumentParser(description="Hold every supply segment and via to the DC current limit.")
    parser.add_argument("--router", required=True, help="command line of the router, less the script")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level", action="append", nargs="+", required=True,
                        metavar="NAME CURRENTS DEF [REPORT]",
                        help="a level, sign-off's ir folder, its layout, and the report that must have judged it")
    parser.add_argument("--lef", action="append", default=[], help="views besides the technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    worst = {}
    try:
        layers, limits = read_limits(args.tech_lef)
        print("em: limits from %s: %s" % (args.tech_lef, ", ".join("%s %g" % item for item in limits.items())))
        os.makedirs(args.out, exist_ok=True)
        for entry in args.level:
            try:
                check_entry(entry, args, layers, limits, worst, failures)
            except (CheckError, OSError) as error:
                print(f"em: {error}")
                failures.append(str(error))
    except (CheckError, OSError) as error:
        print(f"em: FAIL ({error})")
        return 1

    print("%-8s %-10s %8s %6s  %s" % ("level", "layer", "ratio", "net", "worst"))
    order = [layer for layer, _ in layers]
    for (name, layer), (ratio, net, where) in sorted(worst.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
        print("%-8s %-10s %8.4f %6s  %s" % (name, layer, ratio, net, where))
        if ratio > 1.0:
            failures.append("%s %s %.3f of the limit on %s" % (name, layer, ratio, net))
    print("limits: mA per um of width on routing layers and mA per cut on cut layers, as the LEF states them")
    if failures:
        print("em: FAIL (%s)" % "; ".join(failures))
        return 1
    print("em: PASS (worst %.4f of the limit)" % max(ratio for ratio, _, _ in worst.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
