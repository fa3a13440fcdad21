#!/usr/bin/env python3
"""Clock slew on the final layout"""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import signoff_current  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
TIMEOUT_S = 600
HEADER = ["pin", "cell", "cell_pin", "direction", "sink", "rise", "fall"]

# Match every line that the session script prints after its prefix
SESSION_LINES = [
    ("parasitics", re.compile(r"parasitics from (\S+)$")),
    ("missing", re.compile(r"(\d+) drivers without full parasitics$")),
    ("unannotated", re.compile(r"unannotated (\S+)$")),
    ("unclocked", re.compile(r"(\d+) register clock pins on no clock, first (\S+)$")),
    ("clocks", re.compile(r"clocks (.*)$")),
    ("count", re.compile(r"(\d+) clock pins, (\d+) of them sinks, written to (\S+)$")),
    ("done", re.compile(r"done$")),
]


class CheckError(Exception):
    pass


# Read the clock path limit of a mode: set_max_transition VALUE -clock_path, the smallest if there are several
def sdc_limit(path):
    text = re.sub(r"\\\n", " ", open(path).read())
    values = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        numbers = [word for word in words[1:] if re.fullmatch(r"\d+(\.\d*)?|\.\d+", word)]
        if len(numbers) != 1:
            raise CheckError(f"{path}: no single value in '{line.strip()}'")
        values.append(float(numbers[0]))
    if not values:
        raise CheckError(f"{path} sets no set_max_transition -clock_path")
    return min(values)


def read_log(name, log):
    found = {key: [] for key, _ in SESSION_LINES}
    for line in open(log).read().splitlines():
        if not line.startswith("clock_slew: "):
            continue
        body = line[len("clock_slew: "):]
        for key, pattern in SESSION_LINES:
            match = pattern.match(body)
            if match:
                found[key].append(match.groups())
                break
        else:
            raise CheckError(f"{name}: cannot parse '{line}' in {log}")
    if not found["done"] or len(found["count"]) != 1:
        raise CheckError(f"{name}: the session stopped early, log {log}")
    return found


def read_pins(name, path):
    pins = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, cell, cell_pin, direction, sink, rise, fall = fields
                slew = max(float(rise), float(fall))
                if sink not in ("0", "1") or not math.isfinite(slew) or min(float(rise), float(fall)) < 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{name}: cannot parse {path}:{number} '{line.strip()}'")
            pins.append((slew, pin, cell, cell_pin, sink == "1"))
    return pins


# Run one session of the router and judge every clock pin that it wrote
def run_session(args, level, corner, mode, limit):
    name = f"{level['name']} {mode['name']} {corner['name']}"
    stem = os.path.join(args.out, level["name"], f"{mode['name']}_{corner['name']}")
    log = stem + ".log"
    pins_path = stem + ".pins.tsv"
    if os.path.exists(pins_path):
        os.remove(pins_path)
    environment = dict(os.environ)
    environment.update({
        "SLEW_LEFS": " ".join(level["lefs"]),
        "SLEW_LIBS": " ".join(corner["libs"]),
        "SLEW_NETLIST": level["netlist"],
        "SLEW_TOP": level["name"],
        "SLEW_SDC": mode["sdc"],
        "SLEW_SPEF": corner["spef"],
        "SLEW_PINS": pins_path,
    })
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(args.router) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: time-out after {args.timeout} s, log {log}")
    seconds = time.time() - start
    errors = [line for line in open(log).read().splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if status != 0 or errors:
        raise CheckError(f"{name}: the session failed (exit {status}): {(errors or ['no message'])[0]}, log {log}")

    found = read_log(name, log)
    count, sinks, written = found["count"][0]
    if written != pins_path or not os.path.exists(pins_path):
        raise CheckError(f"{name}: no pin table at {pins_path}")
    pins = read_pins(name, pins_path)
    if len(pins) != int(count):
        raise CheckError(f"{name}: the log counts {count} clock pins and {pins_path} holds {len(pins)}")
    if not pins:
        raise CheckError(f"{name}: no clock pin read")
    if not int(sinks):
        raise CheckError(f"{name}: no register, macro or partition clock pin on a clock")
    worst = max(pins)
    if worst[0] <= 0:
        raise CheckError(f"{name}: every clock pin has a slew of 0, so nothing was timed")
    over = sorted((pin for pin in pins if pin[0] > limit), reverse=True)
    return {"name": name, "pins": len(pins), "sinks": int(sinks), "worst": worst, "over": over,
            "unannotated": [pin for pin, in found["unannotated"]], "unclocked": found["unclocked"],
            "seconds": seconds}


def check_level(args, level, rows, failures):
    missing = [path for path in [level["netlist"]] + level["lefs"] if not os.path.exists(path)]
    for corner in level["corners"]:
        missing += [path for path in [corner["spef"]] + corner["libs"] if not os.path.exists(path)]
    missing += [mode["sdc"] for mode in level["modes"] if not os.path.exists(mode["sdc"])]
    if missing:
        raise CheckError(f"{level['name']}: missing " + " ".join(sorted(set(missing))))
    if not level["corners"] or not level["modes"]:
        raise CheckError(f"{level['name']}: needs at least one corner and one mode")
    if level["signoff"]:
        current, why = signoff_current(*level["signoff"])
        if not current:
            raise CheckError(f"{level['name']}: {why}")
    os.makedirs(os.path.join(args.out, level["name"]), exist_ok=True)

    for mode in level["modes"]:
        if args.limit is not None:
            limit, source = args.limit, "--limit"
        else:
            limit, source = sdc_limit(mode["sdc"]), mode["sdc"]
        for corner in level["corners"]:
            row = [level["name"], mode["name"], corner["name"]]
            print(f"clock slew: {' '.join(row)}: limit {limit:.3f} ns from {source}", flush=True)
            try:
                session = run_session(args, level, corner, mode, limit)
            except (CheckError, OSError) as error:
                print(f"clock slew: {error}", flush=True)
                failures.append(str(error))
                rows.append(row + ["-", "%.3f" % limit, "-", "-", "not measured"])
                continue
            name = session["name"]
            slew, pin, cell = session["worst"][:3]
            print("clock slew: %s: %d clock pins (%d sinks), worst %.3f ns at %s (%s), %d over, %.0f s" % (
                name, session["pins"], session["sinks"], slew, pin, cell, len(session["over"]), session["seconds"]),
                flush=True)
            for count, first in session["unclocked"]:
                print(f"clock slew: {name}: {count} register clock pins on no clock, such as {first}")
            for over_slew, over_pin, over_cell, _, _ in session["over"]:
                print("clock slew: %s: %s (%s) at %.3f ns, over %.3f ns" % (name, over_pin, over_cell, over_slew,
                                                                           limit), flush=True)
            for unannotated in session["unannotated"]:
                print(f"clock slew: {name}: clock net driver {unannotated} has no parasitics")
            if session["over"]:
                failures.append("%s: %d over %.3f ns, worst %.3f ns at %s" % (
                    name, len(session["over"]), limit, slew, pin))
            if session["unannotated"]:
                failures.append(f"{name}: {len(session['unannotated'])} clock net drivers without parasitics")
            rows.append(row + [str(session["pins"]), "%.3f" % limit, "%.3f" % slew, str(len(session["over"])),
                               f"{pin} ({cell})"])


def write_table(path, rows):
    header = ["level", "mode", "corner", "pins", "limit", "worst", "over", "worst pin"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header) - 1)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1]
             for row in [header] + rows]
    with open(path, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines) + "\n")
        handle.write("Slews in ns, the worse of rise and fall at every clock port and pin.\n")
    return lines


# Gather the options of each level under its name
def levels_from(args, parser):
    levels = {}
    for name, netlist in args.level:
        levels[name] = {"name": name, "netlist": netlist, "lefs": [], "corners": [], "modes": [], "signoff": None}
    for option, entries in (("--lef", args.lef), ("--corner", args.corner), ("--mode", args.mode),
                            ("--signoff", args.signoff)):
        for entry in entries:
            if entry[0] not in levels:
                parser.error(f"{option} names {entry[0]}, which no --level gives")
            level = levels[entry[0]]
            if option == "--lef":
                level["lefs"].append(entry[1])
            elif option == "--corner":
                if len(entry) < 4:
                    parser.error("--corner takes a level, a corner, a SPEF and at least one Liberty file")
                level["corners"].append({"name": entry[1], "spef": entry[2], "libs": entry[3:]})
            elif option == "--mode":
                level["modes"].append({"name": entry[1], "sdc": entry[2]})
            else:
                level["signoff"] = (entry[1], entry[2])
    return list(levels.values())


def main():
    parser = argparse.ArgumentParser(description="Hold the slew at every clock pin of the final layout to the "
                                                 "mode's set_max_transition -clock_path.")
    parser.add_argument("--router", required=True, help="command line of the router, less the script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", nargs=2, required=True, metavar=("NAME", "NETLIST"),
                        help="a level by its top module, and its final netlist")
    parser.add_argument("--lef", action="append", nargs=2, default=[], metavar=("LEVEL", "LEF"))
    parser.add_argument("--corner", action="append", nargs="+", default=[], metavar="LEVEL CORNER SPEF LIB",
                        help="a corner of a level: sign-off's parasitics and the Liberty files")
    parser.add_argument("--mode", action="append", nargs=3, default=[], metavar=("LEVEL", "MODE", "SDC"))
    parser.add_argument("--signoff", action="append", nargs=3, default=[], metavar=("LEVEL", "REPORT", "LAYOUT"),
                        help="sign-off's report, which must name the level's final layout as it is now")
    parser.add_argument("--limit", type=float, help="limit in ns in place of the SDC's, for trial runs only")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    args = parser.parse_args()
    levels = levels_from(args, parser)

    os.makedirs(args.out, exist_ok=True)
    rows = []
    failures = []
    for level in levels:
        try:
            check_level(args, level, rows, failures)
        except (CheckError, OSError) as error:
            print(f"clock slew: {error}", flush=True)
            failures.append(str(error))

    summary = os.path.join(args.out, "summary.txt")
    if rows:
        for line in write_table(summary, rows):
            print(line)
        print(f"clock slew: table in {summary}")
    elif os.path.exists(summary):
        os.remove(summary)
    if failures:
        print("clock slew: FAIL (%s)" % "; ".join(failures))
        return 1
    print("clock slew: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
