#!/usr/bin/env python3
"""Antenna results of the stricter deck"""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

RATIO_KEYS = re.compile(r"^(m1_ratio|sum_m1_\w+)$")
POINT = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def read_markers(path):
    """Gate markers of a report, one per gate polygon, with the worst cumulative ratio of each"""
    root = ElementTree.parse(path).getroot()
    categories = [entry.findtext("name") for entry in root.iter("category")]
    markers = {}
    problems = []
    for item in root.find("items"):
        rule = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.find("values")]
        shapes = [value for value in values if value.startswith("polygon:") or value.startswith("box:")]
        if len(shapes) != 1:
            problems.append(f"{rule}: an item with {len(shapes)} shapes")
            continue
        points = [(float(x), float(y)) for x, y in POINT.findall(shapes[0])]
        centre = (round(sum(p[0] for p in points) / len(points), 3), round(sum(p[1] for p in points) / len(points), 3))
        ratios = []
        for value in values:
            match = VALUE.match(value)
            if match and RATIO_KEYS.match(match.group(1)):
                ratios.append(float(match.group(2)))
        marker = markers.setdefault(centre, {"rules": set(), "ratio": 0.0})
        marker["rules"].add(rule)

        # Only the cumulative metal ratio may stand a little over its limit
        if rule.startswith("Ant.b_") and ratios:
            marker["ratio"] = max(marker["ratio"], max(ratios))
        else:
            marker["ratio"] = math.inf
    return categories, markers, problems


def partition_boxes(layout_path, top, partition):
    """Outlines of the partition copies in a top's GDS"""
    layout = db.Layout()
    layout.read(layout_path)
    boxes = []
    for instance in layout.cell(top).each_inst():
        if layout.cell(instance.cell_index).name == partition:
            box = instance.bbox()
            boxes.append((instance, [box.left * layout.dbu, box.bottom * layout.dbu,
                                     box.right * layout.dbu, box.top * layout.dbu]))
    return layout, boxes


def place_of(centre, boxes):
    for index, (instance, box) in enumerate(boxes):
        if box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3]:
            return f"in partition copy {index}"
    return "at the top" if boxes else "in the block"


def report(args):
    categories, markers, problems = read_markers(args.report)
    if len(categories) == 0:
        problems.append("the report names no rule, so the deck did not run")
    boxes = []
    if args.layout:
        layout, boxes = partition_boxes(args.layout, args.top, args.partition)
        boxes.sort(key=lambda entry: entry[1][0])

    print(f"antenna: {args.name}: {len(categories)} rules judged, {len(markers)} gates over a limit")
    over = 0
    standing = 0
    for centre, marker in sorted(markers.items()):
        rules = ", ".join(sorted(marker["rules"]))
        verdict = "may stand" if marker["ratio"] <= args.allow else "over"
        if verdict == "over":
            over += 1
        else:
            standing += 1
        print(f"antenna: gate at ({centre[0]:.2f}, {centre[1]:.2f}) {place_of(centre, boxes)}, ratio {marker['ratio']:.1f}, "
              f"{verdict} ({rules})")

    # Match each diode of the diode layout to the gates shown
    if args.diodes:
        layout = db.Layout()
        layout.read(args.diodes)
        master = layout.cell(args.diode_master)
        diodes = []
        if master is not None:
            for instance in layout.cell(args.top).each_inst():
                if instance.cell_index == master.cell_index():
                    box = instance.bbox()
                    diodes.append(((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu))
        near = 0
        for diode in diodes:
            if any(math.hypot(diode[0] - centre[0], diode[1] - centre[1]) <= args.near for centre in markers):
                near += 1
        print(f"antenna: {near} of {len(diodes)} diodes of {args.diodes} lie within {args.near:g} um of a gate shown")

    for problem in problems:
        print(f"antenna: {args.name}: cannot read {problem}")
    if problems:
        print(f"antenna: {args.name}: FAIL, the report could not be read whole")
        return 1
    if over:
        print(f"antenna: {args.name}: FAIL, {over} gates over {args.allow:g}")
        return 1
    print(f"antenna: {args.name}: pass, {standing} gates between the limit and {args.allow:g}")
    return 0


def strip(args):
    layout = db.Layout()
    layout.read(args.input)
    master = layout.cell(args.diode_master)
    removed = 0
    if master is not None:
        for instance in list(layout.cell(args.top).each_inst()):
            if instance.cell_index == master.cell_index():
                instance.delete()
                removed += 1
    layout.write(args.output)
    print(f"antenna: removed {removed} {args.diode_master} from {args.top}, wrote {args.output}")
    return 0 if removed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    judge = commands.add_parser("report", help="list the gates of a report and judge their ratios")
    judge.add_argument("report")
    judge.add_argument("--name", required=True)
    judge.add_argument("--allow", type=float, default=220.0, help="ratio that may stand")
    judge.add_argument("--layout", help="GDS whose partition copies locate the gates")
    judge.add_argument("--top", default="prd_top")
    judge.add_argument("--partition", default="prd_rx")
    judge.add_argument("--diodes", help="GDS whose top-level diodes are matched to the gates")
    judge.add_argument("--diode-master", default="sg13g2_antennanp")
    judge.add_argument("--near", type=float, default=15.0, help="distance of a diode to the gate it serves, um")
    judge.set_defaults(run=report)

    remove = commands.add_parser("strip", help="remove the top-level diodes from a GDS")
    remove.add_argument("input")
    remove.add_argument("output")
    remove.add_argument("--top", default="prd_top")
    remove.add_argument("--diode-master", default="sg13g2_antennanp")
    remove.set_defaults(run=strip)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
