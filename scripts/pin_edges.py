#!/usr/bin/env python3
# Pin centres by edge

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET")
RECT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


# Read the die, the units and the signal pins as (name, layer, x, y) with the centre in um
def read_def(path):
    units, die, pins = None, None, []
    name, layer, rect, special = None, None, None, False
    in_pins = False
    for line in open(path):
        if not in_pins:
            if UNITS.match(line):
                units = int(UNITS.match(line).group(1))
            elif DIE.match(line):
                die = [int(value) for value in DIE.match(line).groups()]
            elif line.startswith("PINS "):
                in_pins = True
            continue
        if line.startswith("END PINS"):
            break
        match = PIN.match(line)
        if match:
            name, special = match.group(1), "+ SPECIAL" in line
            continue
        match = RECT.search(line)
        if match:
            layer, rect = match.group(1), [int(value) for value in match.groups()[1:]]
        match = PLACE.search(line)
        if match and not special:
            if match.group(3) != "N":
                sys.exit(f"pin edges: {name} has orientation {match.group(3)}, which this script does not turn")
            x = int(match.group(1)) + (rect[0] + rect[2]) / 2
            y = int(match.group(2)) + (rect[1] + rect[3]) / 2
            pins.append((name, layer, x / units, y / units, [int(match.group(1)) + rect[0], int(match.group(2)) + rect[1],
                                                             int(match.group(1)) + rect[2], int(match.group(2)) + rect[3]]))
    if units is None or die is None:
        sys.exit(f"pin edges: {path} has no UNITS or DIEAREA")
    return units, die, pins


# Name the edge that a pin's shape touches
def edge_of(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Print the span of signal pin centres on each edge of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--groups", action="store_true", help="also print the span of each bus and single pin")
    args = parser.parse_args()
    units, die, pins = read_def(args.def_file)
    print("pin edges: die %.2f x %.2f um, %d signal pins" % ((die[2] - die[0]) / units, (die[3] - die[1]) / units,
                                                               len(pins)))

    # Span of each edge, along x on south and north and along y on west and east
    for edge in ("south", "west", "north", "east", "inside"):
        on_edge = [pin for pin in pins if edge_of(pin[4], die) == edge]
        if not on_edge:
            print("%-6s none" % edge)
            continue
        along = 3 if edge in ("west", "east") else 2
        axis = "y" if along == 3 else "x"
        layers = sorted({pin[1] for pin in on_edge})
        low = min(pin[along] for pin in on_edge)
        high = max(pin[along] for pin in on_edge)
        print("%-6s %3d pins on %s, %s = %.3f to %.3f um" % (edge, len(on_edge), " ".join(layers), axis, low, high))
        if not args.groups:
            continue
        groups = {}
        for pin in on_edge:
            groups.setdefault(group_of(pin[0]), []).append(pin[along])
        for group, places in sorted(groups.items(), key=lambda item: min(item[1])):
            print("       %-22s %3d  %s = %.3f to %.3f um" % (group, len(places), axis, min(places), max(places)))
    return 1 if any(edge_of(pin[4], die) == "inside" for pin in pins) else 0


if __name__ == "__main__":
    sys.exit(main())
