#!/usr/bin/env python3
"""Partition port budgets against the routed top"""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clock_slew import levels_from  # noqa: E402
from check_flat_timing import sha256  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "budgets.tcl")
TIMEOUT_S = 600
TRANSITIONS = ("rise", "fall")
PIN_HEADER = ["instance", "port", "direction", "clocks", "arrival_max_rise", "arrival_max_fall", "arrival_min_rise",
              "arrival_min_fall", "slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall"]

# Match every line that the session script prints after its prefix
SESSION_LINES = [
    ("parasitics", re.compile(r"parasitics from (\S+)$")),
    ("clock", re.compile(r"clock (\S+) period (\S+)$")),
    ("resolved", re.compile(r"constraints written to (\S+)$")),
    ("mean", re.compile(r"mean arrival of (\S+) (\S+)$")),
    ("copies", re.compile(r"(\d+) copies of (\S+): (.*)$")),
    ("pins", re.compile(r"(\d+) partition pins written to (\S+)$")),
    ("done", re.compile(r"done$")),
]


class CheckError(Exception):
    pass


def number(text):
    return float(text.replace("INF", "inf"))


# Sign-off's files are current when its report names the layout as it is now. The report names its inputs
# from the checkout that holds its build folder, so a build read from elsewhere is looked up the same way.
def signoff_judged(report, layout):
    if not os.path.exists(report):
        return f"{report} is missing"
    if not os.path.exists(layout):
        return f"{layout} is missing"
    try:
        recorded = {os.path.normpath(path): digest for path, digest in json.load(open(report))["inputs"].items()}
    except (OSError, ValueError, KeyError, AttributeError) as error:
        return f"{report} cannot be read: {error}"
    build = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(report))))
    names = [os.path.normpath(layout),
             os.path.join(os.path.basename(build), os.path.relpath(os.path.abspath(layout), build))]
    digest = next((recorded[name] for name in names if name in recorded), None)
    if digest is None:
        return f"{report} does not name {layout}"
    if digest != sha256(layout):
        return f"{report} judged an earlier {layout}"
    return ""


# Run one session of the router on a level, corner and mode, and read what it printed
def run_session(args, level, corner, mode, role, stem, extra):
    name = f"{level['name']} {mode['name']} {corner['name']}"
    log = stem + ".log"
    environment = dict(os.environ)
    environment.update({
        "BUDGET_ROLE": role,
        "BUDGET_LEFS": " ".join(level["lefs"]),
        "BUDGET_LIBS": " ".join(corner["libs"]),
        "BUDGET_NETLIST": level["netlist"],
        "BUDGET_TOP": level["name"],
        "BUDGET_SDC": mode["sdc"],
        "BUDGET_SPEF": corner["spef"],
    })
    environment.update(extra)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(args.router) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: time-out after {args.timeout} s, log {log}")
    seconds = time.time() - start
    text = open(log).read()
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if status != 0 or errors:
        raise CheckError(f"{name}: the session failed (exit {status}): {(errors or ['no message'])[0]}, log {log}")

    # A constraint that names no object is dropped with a warning, and its budget with it
    sdc = re.escape(os.path.basename(mode["sdc"]))
    dropped = [line for line in text.splitlines() if re.search(rf"WARNING.*( not found|{sdc})", line)]
    if dropped:
        raise CheckError(f"{name}: {mode['sdc']} was not read in full: {dropped[0].strip()}, log {log}")

    found = {key: [] for key, _ in SESSION_LINES}
    for line in text.splitlines():
        if not line.startswith("budgets: "):
            continue
        body = line[len("budgets: "):]
        for key, pattern in SESSION_LINES:
            match = pattern.match(body)
            if match:
                found[key].append(match.groups())
                break
        else:
            raise CheckError(f"{name}: cannot parse '{line}' in {log}")
    if not found["done"]:
        raise CheckError(f"{name}: the session stopped early, log {log}")
    annotation = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
    if len(annotation) != 2:
        raise CheckError(f"{name}: no parasitic annotation report in {log}")
    found["annotation"] = {kind: int(count) for count, kind in annotation}
    found["seconds"] = seconds
    found["log"] = log
    return found


# Read the budgets from the constraints as write_sdc gives them, each port named alone. A delay line may hold
# the value, -clock [get_clocks {NAME}], -rise or -fall, -min or -max, -add_delay, -reference_pin
# [get_pins {PIN}] and [get_ports {PORTS}]. Any other word stops the check, -clock_fall and the latency
# options among them, since a budget counts from the rising edge at the partition's reference.
OBJECT = re.compile(r"\[get_(ports|pins|clocks) \{([^}]*)\}\]")


def words_of(line):
    words = []
    for piece in re.split(r"(\[get_(?:ports|pins|clocks) \{[^}]*\}\])", line):
        match = OBJECT.fullmatch(piece)
        if match:
            words.append((match.group(1), match.group(2).split()))
        else:
            words += piece.split()
    return words


def read_constraints(path):
    clocks = {}
    uncertainty = {}
    budgets = {}
    for number_of_line, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = words_of(line)
        where = f"{path}:{number_of_line} '{line}'"
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1] if "-name" in words else None
            period = float(words[words.index("-period") + 1]) if "-period" in words else None
            ports = [word[1] for word in words if isinstance(word, tuple) and word[0] == "ports"]
            if name is None or period is None or len(ports) != 1 or len(ports[0]) != 1:
                raise CheckError(f"cannot read the clock in {where}")
            clocks[name] = {"period": period, "port": ports[0][0]}
        elif words[0] == "set_clock_uncertainty":
            sides = [side for side in ("setup", "hold") if f"-{side}" in words] or ["setup", "hold"]
            rest = [word for word in words[1:] if word not in ("-setup", "-hold")]
            if len(rest) != 2 or isinstance(rest[0], tuple):
                raise CheckError(f"cannot read the uncertainty in {where}")
            names = rest[1][1] if isinstance(rest[1], tuple) else [rest[1]]
            for clock in names:
                for side in sides:
                    uncertainty[(clock, side)] = float(rest[0])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            direction = "input" if words[0] == "set_input_delay" else "output"
            value = clock = ports = None
            sides, transitions = ["max", "min"], list(TRANSITIONS)
            index = 1
            try:
                while index < len(words):
                    word = words[index]
                    if isinstance(word, tuple) and word[0] == "ports" and ports is None:
                        ports = word[1]
                    elif word == "-clock" and isinstance(words[index + 1], tuple) and words[index + 1][0] == "clocks":
                        clock, = words[index + 1][1]
                        index += 1
                    elif word == "-reference_pin" and isinstance(words[index + 1], tuple):
                        index += 1
                    elif word in ("-max", "-min"):
                        sides = [word[1:]]
                    elif word in ("-rise", "-fall"):
                        transitions = [word[1:]]
                    elif word == "-add_delay":
                        pass
                    elif value is None and not isinstance(word, tuple):
                        value = float(word)
                    else:
                        raise ValueError
                    index += 1
            except (ValueError, IndexError):
                raise CheckError(f"cannot read the budget in {where}")
            if value is None or clock is None or not ports:
                raise CheckError(f"cannot read the budget in {where}")
            for port in ports:
                entry = budgets.setdefault(port, {"direction": direction, "clock": clock, "delays": {}})
                if entry["direction"] != direction or entry["clock"] != clock:
                    raise CheckError(f"{port} has budgets of two kinds or clocks, the second in {where}")
                for side in sides:
                    for transition in transitions:
                        entry["delays"][(side, transition)] = value
    return clocks, uncertainty, budgets


def read_pins(path):
    pins = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != PIN_HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number_of_line, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(PIN_HEADER) or fields[2] not in ("input", "output", "bidirect"):
                    raise ValueError
                values = {key: number(text) for key, text in zip(PIN_HEADER[4:], fields[4:])}
                if any(math.isnan(value) for value in values.values()):
                    raise ValueError
            except ValueError:
                raise CheckError(f"cannot parse {path}:{number_of_line} '{line.strip()}'")
            pins.append({"instance": fields[0], "port": fields[1], "direction": fields[2],
                         "clocks": [] if fields[3] == "-" else fields[3].split(","), **values})
    return pins


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


# The partition's side of one mode and corner: its clock, uncertainties, budgets and mean clock arrival
def partition_side(args, level, corner, mode):
    stem = os.path.join(args.out, level["name"], f"{mode['name']}_{corner['name']}")
    resolved = stem + ".resolved.sdc"
    if os.path.exists(resolved):
        os.remove(resolved)
    found = run_session(args, level, corner, mode, "partition", stem, {"BUDGET_RESOLVED": resolved})
    if not found["resolved"] or not os.path.exists(resolved):
        raise CheckError(f"{level['name']} {mode['name']}: no resolved constraints at {resolved}")
    clocks, uncertainty, budgets = read_constraints(resolved)
    if len(clocks) != 1:
        raise CheckError(f"{mode['sdc']}: the partition must have one clock, it has {sorted(clocks) or 'none'}")
    clock, = clocks
    means = {name: float(value) for name, value in found["mean"]}
    if clock not in means:
        raise CheckError(f"{level['name']} {mode['name']} {corner['name']}: no mean arrival of {clock}")
    if means[clock] <= 0:
        raise CheckError(f"{level['name']} {mode['name']} {corner['name']}: the mean arrival of {clock} is "
                         f"{means[clock]}, so the tree was not timed")
    for side in ("setup", "hold"):
        if (clock, side) not in uncertainty:
            raise CheckError(f"{mode['sdc']}: no {side} uncertainty on {clock}")
    if not budgets:
        raise CheckError(f"{mode['sdc']}: no set_input_delay or set_output_delay")
    others = sorted({entry["clock"] for entry in budgets.values()} - {clock})
    if others:
        raise CheckError(f"{mode['sdc']}: budgets on {', '.join(others)}, which is not the partition's clock")
    return {"clock": clock, "port": clocks[clock]["port"], "period": clocks[clock]["period"],
            "setup": uncertainty[(clock, "setup")], "hold": uncertainty[(clock, "hold")], "mean": means[clock],
            "budgets": budgets, "seconds": found["seconds"]}


# The top's side: arrival and slack at every pin of every copy
def top_side(args, level, corner, mode):
    stem = os.path.join(args.out, level["name"], f"{mode['name']}_{corner['name']}")
    pins_path = stem + ".pins.tsv"
    if os.path.exists(pins_path):
        os.remove(pins_path)
    found = run_session(args, level, corner, mode, "top", stem,
                        {"BUDGET_PINS": pins_path, "BUDGET_PARTITION": args.partition})
    if len(found["copies"]) != 1 or not int(found["copies"][0][0]):
        raise CheckError(f"{level['name']} {mode['name']} {corner['name']}: no copy of {args.partition}")
    if len(found["pins"]) != 1 or found["pins"][0][1] != pins_path:
        raise CheckError(f"{level['name']} {mode['name']} {corner['name']}: no pin table at {pins_path}")
    pins = read_pins(pins_path)
    if len(pins) != int(found["pins"][0][0]):
        raise CheckError(f"{pins_path}: the log counts {found['pins'][0][0]} pins and the table holds {len(pins)}")
    periods = {name: float(period) for name, period in found["clock"]}
    return {"pins": pins, "periods": periods, "copies": found["copies"][0][2].split(),
            "annotation": found["annotation"], "seconds": found["seconds"]}


# Judge every pin of every copy on one side. Each figure counts from the partition's reference in the top:
# the midpoint of the early and late clock arrival at the copy's clock pin, plus the partition's own mean
# clock arrival at its registers, which the abstract's arcs hold.
def judge(partition, top, mode, corner, side):
    references = {}
    problems = []
    for pin in top["pins"]:
        if pin["port"] != partition["port"]:
            continue
        early, late = pin["arrival_min_rise"], pin["arrival_max_rise"]
        name = f"{pin['instance']}/{pin['port']}"
        if not (math.isfinite(early) and math.isfinite(late)):
            problems.append(f"no clock arrives at {name}")
            continue
        periods = [top["periods"].get(clock) for clock in pin["clocks"]]
        if not periods or any(period is None or abs(period - partition["period"]) > 1e-3 for period in periods):
            problems.append(f"{name} is clocked by {pin['clocks'] or 'nothing'} of the top, not at the partition's "
                            f"{partition['period']:.3f} ns")
            continue
        references[pin["instance"]] = (early + late) / 2 + partition["mean"]
    missing = sorted(set(top["copies"]) - set(references))
    if missing and not problems:
        problems.append(f"no clock pin {partition['port']} on {' '.join(missing)}")
    if problems:
        raise CheckError(f"{mode} {corner}: " + "; ".join(problems))

    results = []
    unbudgeted = []
    unreached = []
    ports = set()
    period, budgets = partition["period"], partition["budgets"]
    for pin in top["pins"]:
        port, name = pin["port"], f"{pin['instance']}/{pin['port']}"
        if port == partition["port"]:
            continue
        ports.add(port)
        entry = budgets.get(port)
        delays = {transition: entry["delays"].get((side, transition)) for transition in TRANSITIONS} if entry else {}
        delays = {transition: value for transition, value in delays.items() if value is not None}
        if not delays:
            unbudgeted.append(name)
            continue
        if entry["direction"] != pin["direction"]:
            raise CheckError(f"{mode}: {port} has an {entry['direction']} budget and is an {pin['direction']} of "
                             f"the abstract")
        reference = references[pin["instance"]]
        worst = None
        for transition, budget in delays.items():
            arrival = pin[f"arrival_{side}_{transition}"]
            slack = pin[f"slack_{side}_{transition}"]
            if pin["direction"] == "input":
                if not math.isfinite(arrival):
                    continue
                figure = arrival - reference
                limit = budget
                margin = budget - figure if side == "max" else figure - budget
            else:
                if not (math.isfinite(arrival) and math.isfinite(slack)):
                    continue
                if side == "max":
                    figure = arrival + slack - reference
                    limit = period - partition["setup"] - budget
                    margin = figure - limit
                else:
                    figure = arrival - slack - reference
                    limit = partition["hold"] - budget
                    margin = limit - figure
            if worst is None or margin < worst["margin"]:
                worst = {"figure": figure, "limit": limit, "budget": budget, "margin": margin}
        if worst is None:
            unreached.append(name)
            continue
        results.append({"pin": name, "group": group_of(port), "direction": pin["direction"], **worst})
    stale = sorted(set(budgets) - ports)
    if stale:
        raise CheckError(f"{mode}: the partition budgets {', '.join(stale[:4])}, which the abstract has no pin for")
    return results, unbudgeted, unreached


def failure_line(mode, corner, side, result):
    head = f"{result['pin']}, {mode} mode, {corner} corner:"
    if result["direction"] == "input" and side == "max":
        return (f"{head} the top brings it {result['figure']:.3f} ns after the partition's reference, over its "
                f"input budget of {result['budget']:.3f} ns")
    if result["direction"] == "input":
        return (f"{head} the top brings it as early as {result['figure']:.3f} ns after the partition's reference, "
                f"before its minimum input budget of {result['budget']:.3f} ns")
    if side == "max":
        return (f"{head} the top needs it {result['figure']:.3f} ns after the partition's reference, and its "
                f"output budget of {result['budget']:.3f} ns lets it come at {result['limit']:.3f} ns")
    return (f"{head} the top holds it until {result['figure']:.3f} ns after the partition's reference, and its "
            f"minimum output budget of {result['budget']:.3f} ns lets it change at {result['limit']:.3f} ns")


def grouped(names):
    groups = {}
    for name in names:
        instance, port = name.split("/", 1)
        groups.setdefault(group_of(port), []).append(instance)
    return [f"{group} on {' '.join(sorted(set(instances)))} ({len(instances)} pins)"
            for group, instances in sorted(groups.items())]


def write_tables(out, rows, pins):
    header = ["mode", "corner", "side", "group", "dir", "pins", "budget", "top", "limit", "margin", "tightest pin"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header) - 1)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1]
             for row in [header] + rows]
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines) + "\n")
        handle.write("Times in ns after the partition's reference. An input's top figure is its arrival, an "
                     "output's the time by which the top needs it (late) or until which it holds (early).\n")
    with open(os.path.join(out, "pins.tsv"), "w") as handle:
        handle.write("mode\tcorner\tside\tpin\tdirection\tbudget\ttop\tlimit\tmargin\n")
        for mode, corner, side, result in pins:
            handle.write("%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\n" % (
                mode, corner, side, result["pin"], result["direction"], result["budget"], result["figure"],
                result["limit"], result["margin"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold the partition's port budgets to what the routed top gives "
                                                 "and needs at every pin of every copy.")
    parser.add_argument("--router", required=True, help="command line of the router, less the script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", nargs=2, required=True, metavar=("NAME", "NETLIST"),
                        help="a level by its top module, and its final netlist")
    parser.add_argument("--lef", action="append", nargs=2, default=[], metavar=("LEVEL", "LEF"))
    parser.add_argument("--corner", action="append", nargs="+", default=[], metavar="LEVEL CORNER SPEF LIB",
                        help="a corner of a level: sign-off's parasitics and the Liberty files")
    parser.add_argument("--mode", action="append", nargs=3, default=[], metavar=("LEVEL", "MODE", "SDC"),
                        help="a mode of a level; a later one of the same name replaces an earlier")
    parser.add_argument("--signoff", action="append", nargs=3, default=[], metavar=("LEVEL", "REPORT", "LAYOUT"),
                        help="sign-off's report, which must name the level's final layout as it is now")
    parser.add_argument("--partition", default="prd_rx")
    parser.add_argument("--top", default="prd_top")
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    args = parser.parse_args()
    levels = {level["name"]: level for level in levels_from(args, parser)}
    for level in levels.values():
        level["modes"] = list({mode["name"]: mode for mode in level["modes"]}.values())
    if set(levels) != {args.partition, args.top}:
        parser.error(f"give exactly the levels {args.partition} and {args.top}")

    os.makedirs(args.out, exist_ok=True)
    failures = []
    rows = []
    pins = []
    try:
        partition_level, top_level = levels[args.partition], levels[args.top]
        missing = []
        for level in (partition_level, top_level):
            missing += [path for path in [level["netlist"]] + level["lefs"] if not os.path.exists(path)]
            for corner in level["corners"]:
                missing += [path for path in [corner["spef"]] + corner["libs"] if not os.path.exists(path)]
            missing += [mode["sdc"] for mode in level["modes"] if not os.path.exists(mode["sdc"])]
            os.makedirs(os.path.join(args.out, level["name"]), exist_ok=True)
        if missing:
            raise CheckError("missing " + " ".join(sorted(set(missing))))
        for level in (partition_level, top_level):
            if level["signoff"]:
                why = signoff_judged(*level["signoff"])
                if why:
                    raise CheckError(f"{level['name']}: {why}")
        modes = [mode["name"] for mode in partition_level["modes"]]
        if not modes or sorted(modes) != sorted(mode["name"] for mode in top_level["modes"]):
            raise CheckError(f"the levels must have the same modes: {args.partition} has {modes}, {args.top} "
                             f"has {[mode['name'] for mode in top_level['modes']]}")
        corners = {}
        for name in (args.setup_corner, args.hold_corner):
            for level in (partition_level, top_level):
                found = [corner for corner in level["corners"] if corner["name"] == name]
                if not found:
                    raise CheckError(f"{level['name']} has no corner {name}")
                corners[(level["name"], name)] = found[0]
    except (CheckError, OSError) as error:
        print(f"budgets: {error}")
        print("budgets: FAIL")
        return 1

    for mode_name in modes:
        partition_mode = next(mode for mode in partition_level["modes"] if mode["name"] == mode_name)
        top_mode = next(mode for mode in top_level["modes"] if mode["name"] == mode_name)
        print(f"budgets: {mode_name}: {args.partition} budgets from {partition_mode['sdc']}, {args.top} "
              f"from {top_mode['sdc']}", flush=True)
        for side, corner_name in (("max", args.setup_corner), ("min", args.hold_corner)):
            kind = "late" if side == "max" else "early"
            name = f"{mode_name} {corner_name} {kind}"
            try:
                partition = partition_side(args, partition_level, corners[(args.partition, corner_name)],
                                           partition_mode)
                if side == "min" and not any(key[0] == "min" for entry in partition["budgets"].values()
                                             for key in entry["delays"]):
                    print(f"budgets: {name}: the budgets have no minimum part, so nothing is judged here")
                    continue
                print("budgets: %s: %s at %.3f ns, uncertainty %.3f ns setup and %.3f ns hold, mean clock arrival "
                      "%.3f ns, %d ports budgeted, %.1f s" % (
                          name, partition["clock"], partition["period"], partition["setup"], partition["hold"],
                          partition["mean"], len(partition["budgets"]), partition["seconds"]), flush=True)
                top = top_side(args, top_level, corners[(args.top, corner_name)], top_mode)
                print("budgets: %s: %d pins on %s, %d drivers of the top without parasitics, %.1f s" % (
                    name, len(top["pins"]), " ".join(top["copies"]), top["annotation"]["unannotated"],
                    top["seconds"]), flush=True)
                results, unbudgeted, unreached = judge(partition, top, mode_name, corner_name, side)
            except (CheckError, OSError) as error:
                print(f"budgets: {name}: {error}", flush=True)
                failures.append(f"{name}: {error}")
                rows.append([mode_name, corner_name, kind, "-", "-", "-", "-", "-", "-", "-", "not judged"])
                continue
            if not results:
                failures.append(f"{name}: no pin with a budget is reached by the top")
            for entry in grouped(unbudgeted):
                print(f"budgets: {name}: no budget: {entry}")
            for entry in grouped(unreached):
                print(f"budgets: {name}: reached by no path of the top: {entry}")
            for result in sorted(results, key=lambda result: result["margin"]):
                if result["margin"] < 0:
                    line = failure_line(mode_name, corner_name, side, result)
                    print(f"budgets: FAIL {line}", flush=True)
                    failures.append(line)
            groups = {}
            counts = {}
            for result in results:
                pins.append((mode_name, corner_name, kind, result))
                counts[result["group"]] = counts.get(result["group"], 0) + 1
                if result["group"] not in groups or result["margin"] < groups[result["group"]]["margin"]:
                    groups[result["group"]] = result
            for group in sorted(groups, key=lambda group: (groups[group]["direction"], group)):
                result = groups[group]
                rows.append([mode_name, corner_name, kind, group, result["direction"][:3], str(counts[group]),
                             "%.3f" % result["budget"], "%.3f" % result["figure"], "%.3f" % result["limit"],
                             "%+.3f" % result["margin"], result["pin"]])

    if rows:
        for line in write_tables(args.out, rows, pins):
            print(line)
        print(f"budgets: table in {os.path.join(args.out, 'summary.txt')}, every pin in "
              f"{os.path.join(args.out, 'pins.tsv')}")
    if failures:
        print(f"budgets: FAIL ({len(failures)} problems)")
        return 1
    print("budgets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
