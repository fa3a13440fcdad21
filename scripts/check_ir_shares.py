#!/usr/bin/env python3
"""Static IR drop shares of the levels"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import signoff_current  # noqa: E402


class CheckError(Exception):
    pass


# Read the drop of each supply net from a sign-off report
def read_drops(report):
    if not os.path.exists(report):
        raise CheckError(f"{report} is missing")
    try:
        result = json.load(open(report))
    except ValueError as error:
        raise CheckError(f"{report} cannot be read: {error}")
    check = result.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{report} has no ir check: sign-off has not judged this level's power grid")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{report}: the ir check did not run ({check.get('status')})")
    drops = {}
    printed = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if not value:
            raise CheckError(f"{report}: drop of {match.group(1)} not understood: '{item.get('text')}'")
        drops[match.group(1)] = (float(value.group(1)), item["text"])
        printed[match.group(1)] = value.group(1)
    if not drops:
        raise CheckError(f"{report}: the ir check names no net")

    # Compare the figure with the worst net's drop to the precision that the item prints it with
    worst = max(drops, key=lambda net: drops[net][0])
    text = printed[worst]
    decimals = len(text.split(".")[1]) if "." in text and "e" not in text else 6
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None or abs(figure - drops[worst][0]) > 0.5 * 10 ** -decimals + 1e-9:
        raise CheckError(f"{report}: ir_drop_pct {figure} is not the worst of its nets")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Hold each level's IR drop to its share and their sum to the limit.")
    parser.add_argument("--level", action="append", nargs="+", required=True, metavar="NAME REPORT [LAYOUT]",
                        help="a level, its sign-off report, and the layout that the report must have judged")
    parser.add_argument("--share", type=float, required=True, help="limit of each level, percent")
    parser.add_argument("--total", type=float, required=True, help="limit of the sum, percent")
    args = parser.parse_args()

    failures = []
    levels = {}
    try:
        for entry in args.level:
            if len(entry) not in (2, 3):
                raise CheckError(f"--level takes a name, a report and a layout: {' '.join(entry)}")
            name, report = entry[:2]
            print(f"ir drop: {name} from {report}", flush=True)
            levels[name] = read_drops(report)
            if len(entry) == 3:
                current, why = signoff_current(report, entry[2])
                if not current:
                    failures.append(f"{name}: {why}")
    except (CheckError, OSError) as error:
        print(f"ir drop: FAIL ({error})")
        return 1

    nets = sorted({net for drops in levels.values() for net in drops})
    print("%-8s %s %10s" % ("net", " ".join("%10s" % name for name in levels), "sum"))
    for net in nets:
        values = []
        for name, drops in levels.items():
            if net not in drops:
                failures.append(f"{name} reports no drop on {net}")
                values.append(None)
                continue
            drop = drops[net][0]
            values.append(drop)
            if drop > args.share:
                failures.append("%s %s %.3f%% over %.1f%%" % (name, net, drop, args.share))
        total = sum(value for value in values if value is not None)
        print("%-8s %s %9.3f%%" % (net, " ".join("%9.3f%%" % v if v is not None else "%10s" % "-" for v in values),
                                   total))
        if total > args.total:
            failures.append("%s sum %.3f%% over %.1f%%" % (net, total, args.total))
    for name, drops in levels.items():
        for net, (_, text) in sorted(drops.items()):
            print(f"{name} {net}: {text}")
    print("limits: %.1f%% each level, %.1f%% in sum" % (args.share, args.total))
    if failures:
        print("ir drop: FAIL (%s)" % "; ".join(failures))
        return 1
    print("ir drop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
