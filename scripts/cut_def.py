#!/usr/bin/env python3
# Frozen start and supply shapes from a routed DEF

import argparse
import hashlib
from collections import Counter
import re
import sys

# Statements and sections that the cut keeps, as the source has them
KEPT_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW"}
DROPPED_STATEMENTS = {"TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}


def fail(message):
    print(f"cut_def: {message}", file=sys.stderr)
    sys.exit(1)


# Statements and sections at the top level, as (keyword, lines)
def split_top(lines):
    block = []
    section = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if section:
            block.append(line)
            if words[:2] == ["END", section]:
                yield section, block
                block, section = [], None
            continue
        if block:
            block.append(line)
            if line.rstrip().endswith(";"):
                yield block[0].split()[0], block
                block = []
            continue
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "END" and words[1:2] == ["DESIGN"]:
            yield "END DESIGN", [line]
            return
        if keyword in SECTIONS:
            block, section = [line], keyword
        elif keyword in KEPT_STATEMENTS or keyword in DROPPED_STATEMENTS:
            if line.rstrip().endswith(";"):
                yield keyword, [line]
            else:
                block = [line]
        else:
            fail(f"line {number}: unexpected '{keyword}'")
    fail("no END DESIGN")


# Entries of a section, each from its '- NAME' line
def entries(block):
    found = []
    for line in block[1:-1]:
        if line.split()[:1] == ["-"]:
            found.append([line])
        elif found:
            found[-1].append(line)
        elif line.strip():
            fail(f"unparsed line in {block[0].split()[0]}: {line.strip()}")
    return found


def cut(lines, masters):
    kept = []
    counts = {"ROW": 0, "PINS": 0, "COMPONENTS": 0, "masters": set()}
    for keyword, block in split_top(lines):
        if keyword == "ROW":
            counts["ROW"] += 1
        if keyword in KEPT_STATEMENTS or keyword == "END DESIGN":
            kept.extend(block)

        # Pins whole, with their count checked
        elif keyword == "PINS":
            pins = entries(block)
            declared = int(block[0].split()[1])
            if declared != len(pins):
                fail(f"PINS declares {declared} pins and holds {len(pins)}")
            counts["PINS"] = len(pins)
            kept.extend(block)

        # Keep the instances of the named masters (partitions and macros). Sign-off's frozen check stops on a start
        # whose netlist holds no cell, even when it keeps only the outline and the pins, and with placement kept it
        # holds exactly these instances in place.
        elif keyword == "COMPONENTS" and masters:
            components = [entry for entry in entries(block) if entry[0].split()[2] in masters]
            counts["COMPONENTS"] = len(components)
            counts["masters"] = {entry[0].split()[2] for entry in components}
            kept.append(f"COMPONENTS {len(components)} ;\n")
            for entry in components:
                kept.extend(entry)
            kept.append(block[-1])
    return kept, counts


# Shapes of one special wire path, each a line from its net and layer
def path_shapes(net, path):
    words = path.replace("(", " ( ").replace(")", " ) ").split()
    layer, width, shape = words[0], words[1], "-"
    shapes, point, at = [], None, 2
    while at < len(words):
        word = words[at]
        if word == "+" and words[at + 1] in ("SHAPE", "MASK", "STYLE"):
            shape = words[at + 2] if words[at + 1] == "SHAPE" else shape
            at += 3
        elif word in ("(", "VIRTUAL"):
            virtual = word == "VIRTUAL"
            at += virtual
            close = words.index(")", at)
            x, y = (point[index] if value == "*" else int(value) for index, value in enumerate(words[at + 1:at + 3]))
            if point and not virtual:
                first, last = sorted([point, (x, y)])
                shapes.append(f"{net} {layer} wire {width} {shape} {first[0]} {first[1]} {last[0]} {last[1]}")
            point, at = (x, y), close + 1
        elif word == "RECT":
            box = [int(value) for value in words[at + 2:at + 6]]
            shapes.append(f"{net} {layer} rect {shape} {point[0] + box[0]} {point[1] + box[1]} "
                          f"{point[0] + box[2]} {point[1] + box[3]}")
            at += 7
        elif word == "MASK":
            at += 2
        elif point and word.isidentifier():
            array = " ".join(words[at + 1:at + 7]) if words[at + 1:at + 2] == ["DO"] else ""
            shapes.append(f"{net} {layer} via {word} {shape} {point[0]} {point[1]} {array}".rstrip())
            at += 7 if array else 1
        else:
            fail(f"cannot read the special wiring of {net}: {' '.join(words)[:80]}")
    return layer, shapes


# Shapes of one supply pin, placed as its ports are
def pin_shapes(entry):
    words = "".join(entry).replace("(", " ( ").replace(")", " ) ").split()
    net, shapes, boxes = words[1], [], []
    for at, word in enumerate(words):
        if word == "LAYER":
            boxes.append((words[at + 1], [int(words[at + index]) for index in (3, 4, 7, 8)]))
        elif word in ("POLYGON", "VIA"):
            fail(f"pin {net} has a {word} shape, which the listing does not read")
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            if orientation != "N":
                fail(f"pin {net} has a port in orientation {orientation}, which the listing does not turn")
            shapes += [(layer, f"{net} {layer} pin {x + box[0]} {y + box[1]} {x + box[2]} {y + box[3]}")
                       for layer, box in boxes]
            boxes = []
    return shapes


# Supply pins and the supply nets' wires, vias and patches on the given layers, a via on the layer that its
# path names
def supply_shapes(lines, layers):
    found = []
    for keyword, block in split_top(lines):
        if keyword == "PINS":
            for entry in entries(block):
                if re.search(r"\+ USE (POWER|GROUND)\b", entry[0]):
                    found += [shape for layer, shape in pin_shapes(entry) if layer in layers]
        elif keyword == "SPECIALNETS":
            for entry in entries(block):
                text = "".join(entry).rstrip().rstrip(";")
                head, *paths = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\sNEW\s", text)
                if not re.search(r"\+ USE (POWER|GROUND)\b", head):
                    continue
                for path in paths:
                    layer, shapes = path_shapes(head.split()[1], path)
                    if layer in layers:
                        found += shapes
    return sorted(found, key=lambda shape: [int(word) if word.lstrip("-").isdigit() else word
                                            for word in shape.split()])


def main():
    parser = argparse.ArgumentParser(description="Write the outline, rows and pins of a routed DEF, or its supply "
                                                 "shapes")
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("--release", required=True, help="release of the source, for the first line")
    parser.add_argument("--master", action="append", default=[], help="keep the instances of this master")
    parser.add_argument("--supply-layer", action="append", default=[],
                        help="write the supply pins and special wiring on this layer in place of the cut")
    parser.add_argument("--out", required=True, help="cut DEF or list of supply shapes to write")
    args = parser.parse_args()

    # Read the source and its digest
    try:
        with open(args.source, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(f"cannot read {args.source}: {error.strerror}")
    digest = hashlib.sha256(data).hexdigest()
    lines = data.decode("ascii").splitlines(keepends=True)

    kept, counts = cut(lines, set(args.master))
    design = next((line.split()[1] for line in kept if line.startswith("DESIGN ")), None)
    if design is None or not any(line.startswith("DIEAREA ") for line in kept):
        fail(f"{args.source} has no DESIGN or DIEAREA")
    missing = [master for master in args.master if master not in counts["masters"]]
    if missing:
        fail(f"{args.source} has no instance of {' '.join(missing)}")

    # List the supply shapes under their one-line origin
    if args.supply_layer:
        shapes = supply_shapes(lines, set(args.supply_layer))
        layers = " and ".join(args.supply_layer)
        with open(args.out, "w") as handle:
            handle.write(f"# Supply shapes on {layers} of the routed DEF of {design} in release {args.release} "
                         f"(sha256 {digest})\n")
            handle.writelines(f"{shape}\n" for shape in shapes)
        print(f"cut_def: {args.out} from {args.source}, sha256 {digest}")
        for layer in args.supply_layer:
            kinds = Counter(f"wires ({words[4]})" if words[2] == "wire" else f"{words[2]}s"
                            for words in map(str.split, shapes) if words[1] == layer)
            if not kinds:
                fail(f"{args.source} has no supply shape on {layer}")
            listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
            print(f"cut_def: {design}, {layer}: {listed}")
        return

    # Write the cut under its one-line origin
    origin = (f"# Generated by scripts/cut_def.py from the routed DEF of {design} in release {args.release} "
              f"(sha256 {digest}). Do not edit by hand.\n")
    with open(args.out, "w", newline="") as handle:
        handle.write(origin)
        handle.writelines(kept)
    print(f"cut_def: {args.out} from {args.source}, sha256 {digest}")
    print(f"cut_def: {design}, {counts['ROW']} rows, {counts['COMPONENTS']} instances, {counts['PINS']} pins")


if __name__ == "__main__":
    main()
