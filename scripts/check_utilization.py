#!/usr/bin/env python3
"""Utilization of a level by stage"""

import argparse
import fnmatch
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import TARGETS, placed_size, read_def, read_lef, read_settings  # noqa: E402

# Rounding of the utilization at the floorplan, in square microns
AREA_TOLERANCE = 1.0

# Points by which a later netlist may fill a frozen outline beyond the target that sized it
FROZEN_GROWTH = 1.0


class CheckError(Exception):
    pass


def box_of(component, masters):
    width, height = placed_size(masters[component["master"]]["size"], component["orient"] or "N")
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def row_height(design):
    steps = {round(abs(b[1] - a[1]), 4) for a, b in zip(design["rows"], design["rows"][1:])} - {0}
    if not steps:
        raise CheckError("no row height")
    return min(steps)


# Cells and macros over the placeable area, as the specification defines it for the level
def utilization(level, design, masters, fillers):
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        raise CheckError("no LEF for " + " ".join(unknown[:5]))
    die = design["die"]
    partitions = TARGETS["top"]["partitions"]
    cells = macros = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if any(fnmatch.fnmatchcase(master["name"], pattern) for pattern in fillers):
            continue
        if level == "top" and name in partitions:
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height

    # The partition's core is the span of its rows
    if level == "rx":
        if not design["rows"]:
            raise CheckError("no rows")
        x0 = min(row[0] for row in design["rows"])
        y0 = min(row[1] for row in design["rows"])
        x1 = max(row[0] + row[2] for row in design["rows"])
        y1 = max(row[1] for row in design["rows"]) + row_height(design)
        placeable = (x1 - x0) * (y1 - y0)
        return cells, macros, placeable, (x1 - x0, row_height(design)), "core %.2f x %.2f um" % (
            x1 - x0, y1 - y0)

    # The top's core is its die. The row of partitions takes the full width up to their north edge, with the
    # channels and the margins beside and below it, and the keep-out comes off the strip above.
    missing = [name for name in partitions if design["components"].get(name, {}).get("origin") is None]
    if missing:
        raise CheckError("partitions not placed: " + " ".join(missing))
    row_top = max(box_of(design["components"][name], masters)[3] for name in partitions)
    keepout = TARGETS["top"]["keepout"]
    placeable = (die[2] - die[0]) * (die[3] - row_top) - keepout * keepout
    return cells, macros, placeable, (die[2] - die[0], row_height(design)), "strip %.2f x %.2f um less the %.0f um keep-out" % (
        die[2] - die[0], die[3] - row_top, keepout)


def main():
    parser = argparse.ArgumentParser(description="Report a level's utilization at each stage.")
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", nargs=2, required=True, metavar=("NAME", "DEF"),
                        help="the first stage is the floorplan, which is judged")
    parser.add_argument("--filler", action="append", default=[], help="cell name pattern that is not counted")
    parser.add_argument("--settings", help="the top's settings, whose log and pin band set the least strip")
    parser.add_argument("--frozen-area", type=float,
                        help="cells and macros in um2 that sized the outline at RTL freeze, against which it is judged")
    parser.add_argument("--scan-master", action="append", default=[],
                        help="scan flop name pattern, which the judged stage must not hold since the outline was sized "
                             "from the cells as synthesized")
    args = parser.parse_args()

    target = TARGETS[args.level]["utilization"]
    print("utilization: %s level, target %.0f%% at the floorplan" % (args.level, target))
    failures = []
    try:
        masters = read_lef(args.lef)
        rows = []
        for name, path in args.stage:
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")
            print(f"utilization: reading {name} from {path}", flush=True)
            design = read_def(path)
            cells, macros, placeable, row, area = utilization(args.level, design, masters, args.filler)
            if not rows:
                scan = sum(1 for c in design["components"].values()
                           if any(fnmatch.fnmatchcase(c["master"], pattern) for pattern in args.scan_master))
            if placeable <= 0:
                raise CheckError(f"{path}: no placeable area")
            rows.append((name, cells, macros, placeable, 100.0 * (cells + macros) / placeable, area, row))
    except (CheckError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"utilization: FAIL ({error})")
        return 1

    print("%-10s %12s %12s %12s %8s  %s" % ("stage", "cells um2", "macros um2", "area um2", "percent", "area"))
    for name, cells, macros, placeable, percent, area, _ in rows:
        print("%-10s %12.0f %12.0f %12.0f %7.1f%%  %s" % (name, cells, macros, placeable, percent, area))

    # The outline must be the least whole number of rows that keeps the target. In the top the log and the
    # band of its pins may need more, and then they set the strip.
    name, cells, macros, placeable, percent, _, (width, height) = rows[0]
    row = width * height
    if args.scan_master:
        print("%s: %d scan flops" % (name, scan))
        if scan:
            failures.append("%s holds %d scan flops, where the outline was sized from the cells as synthesized" %
                            (name, scan))
    if args.frozen_area:
        print("%s: the netlist takes %.2f%%; the outline was frozen for %.0f um2 at RTL freeze" %
              (name, percent, args.frozen_area))
        if percent > target + FROZEN_GROWTH + 1e-6:
            failures.append("%s: the netlist takes %.2f%%, over %.0f%% in the frozen outline" %
                            (name, percent, target + FROZEN_GROWTH))
        percent = 100.0 * args.frozen_area / placeable
    judged = percent
    needed = (args.frozen_area or cells + macros) / (target / 100.0)
    if args.settings:
        try:
            settings = read_settings(args.settings)
            log_height = masters[settings["log_master"]]["size"][1]
            band = float(settings["log_band"])
        except (OSError, KeyError, ValueError) as error:
            print(f"utilization: FAIL ({args.settings}: no log or band: {error})")
            return 1
        strip_rows = math.ceil((log_height + band) / height - 1e-6)
        by_log = strip_rows * row - TARGETS["top"]["keepout"] ** 2
        print("%s: the log (%.2f um) on its band (%.2f um) needs %d rows" % (name, log_height, band, strip_rows))
        if by_log > needed:
            print("%s: the log sets the strip" % name)
            needed = by_log
    spare = int((placeable - needed + AREA_TOLERANCE) // row)
    if spare >= 0:
        print("%s: %.2f%% with %.0f um2 a row, %d rows more than needed" % (name, percent, row, spare))
    else:
        print("%s: %.2f%% with %.0f um2 a row, %d rows short" % (name, percent, row, -spare))
    if percent > target + 1e-6:
        failures.append("%s %.2f%%, above the target" % (name, percent))
    elif spare > 0:
        failures.append("%s %.2f%%, %d rows more than needed" % (name, percent, spare))
    elif spare < 0:
        failures.append("%s: %d rows short of the log and its band" % (name, -spare))
    for name, _, _, _, percent, _, _ in rows[1:]:
        print("%s: %.1f%%, %+.1f points from the floorplan" % (name, percent, percent - rows[0][4]))
    if failures:
        print("utilization: FAIL (%s)" % "; ".join(failures))
        return 1
    print("utilization: PASS (%s %.2f%%, target %.0f%%)" % (rows[0][0], judged, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
