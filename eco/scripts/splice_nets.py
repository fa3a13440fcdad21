#!/usr/bin/env python3
"""Net splice between two DEFs

Writes a copy of the base DEF in which the named nets take their entries, wiring included, from a second
DEF of the same design, and every other line stays as it is.
"""

import argparse
import re
import sys


def net_entries(lines):
    """Entries of the NETS section by net name, each as its lines, and the section's span"""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for index in range(start + 1, end):
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if match:
            name = match.group(1)
            order.append(name)
            entries[name] = []
        if name is None:
            raise SystemExit(f"splice: line {index + 1} lies outside any net")
        entries[name].append(lines[index])
    return start, end, order, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as base:
        lines = base.readlines()
    with open(args.routed) as routed:
        routed_lines = routed.readlines()
    with open(args.nets) as names:
        wanted = [name.strip() for name in names if name.strip()]

    start, end, order, entries = net_entries(lines)
    routed_start, routed_end, routed_order, routed_entries = net_entries(routed_lines)

    # DEF escapes brackets in names
    def def_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    replaced = 0
    for name in wanted:
        key = def_name(name)
        if key not in entries or key not in routed_entries:
            raise SystemExit(f"splice: net {name} is missing from one of the DEFs")
        text = "".join(routed_entries[key])
        header = text.split("+")[0]
        if "ROUTED" not in text and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) > 1:
            raise SystemExit(f"splice: net {name} joins pins but has no wiring in {args.routed}")
        entries[key] = routed_entries[key]
        replaced += 1

    with open(args.out, "w") as out:
        out.writelines(lines[:start + 1])
        for name in order:
            out.writelines(entries[name])
        out.writelines(lines[end:])
    print(f"splice: {replaced} nets taken from {args.routed}, {len(order) - replaced} kept", flush=True)


if __name__ == "__main__":
    sys.exit(main())
