#!/usr/bin/env python3
"""Layout comparison with an earlier release: DEF and netlist by content, GDS by geometry"""

import argparse
import hashlib
import sys


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def first_difference(left, right):
    with open(left) as a, open(right) as b:
        for number, (line_a, line_b) in enumerate(zip(a, b), start=1):
            if line_a != line_b:
                return f"line {number}: {line_a.strip()[:80]!r} against {line_b.strip()[:80]!r}"
    return "one file is longer"


def same_geometry(left, right, top):
    """Compare every cell's shapes, layer by layer, and the placements of the top cell"""
    import klayout.db as db

    layouts = []
    for path in (left, right):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    diff = db.LayoutDiff()
    flags = db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Silent
    a, b = layouts
    if a.cell(top) is None or b.cell(top) is None:
        return False, f"no cell {top} in both files"
    same = diff.compare(a, b, flags)
    layers = sum(not a.cell(top).begin_shapes_rec(layer).at_end() for layer in a.layer_indexes())
    return same, f"{a.cells()} cells against {b.cells()}, {layers} layers with shapes under {top}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="level, for the messages")
    parser.add_argument("--text", nargs=2, action="append", default=[], metavar=("NOW", "BEFORE"),
                        help="text files that must be equal byte for byte")
    parser.add_argument("--gds", nargs=2, metavar=("NOW", "BEFORE"), help="GDS files that must hold the same geometry")
    parser.add_argument("--top", help="top cell of the GDS")
    args = parser.parse_args()

    failed = 0
    for now, before in args.text:
        if digest(now) == digest(before):
            print(f"compare: {args.name}: {now} equals {before} (sha256 {digest(now)[:16]})")
        else:
            print(f"compare: {args.name}: {now} differs from {before}, {first_difference(now, before)}")
            failed += 1
    if args.gds:
        now, before = args.gds
        same, detail = same_geometry(now, before, args.top)
        if same:
            print(f"compare: {args.name}: {now} holds the geometry of {before}, {detail}")
        else:
            print(f"compare: {args.name}: {now} and {before} differ in geometry, {detail}")
            failed += 1
    print(f"COMPARE {'PASS' if failed == 0 else 'FAIL'} {args.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
