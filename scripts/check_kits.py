#!/usr/bin/env python3
"""Identical profiles across kits: the top-level testbench on the RTL and on each kit's netlist"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

BENCH = "tb/prd_tb.sv"
BENCH_TOP = "prd_tb"
BEAT_LOG = "tests/bench/beat_log.sv"
TIMEOUT_S = 900
SHOWN = 5

RECORD = re.compile(r"^(TRIG \d+|BEAT \d+ [0-3] [01] [0-9a-fxz]{16}|FIGURE \S+ \S+|BENCH (PASS|FAIL))$")


# Keep the lines that the comparison reads
def records(lines):
    return [line for line in lines if RECORD.match(line)]


def read_records(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    unread = [line for line in lines if not RECORD.match(line)]
    if unread:
        raise ValueError(f"{path}: line not understood: {unread[0]}")
    return lines


# Describe one record with the cycles since the trigger before it
def describe(lines):
    described = []
    trigger = None
    bins = [0] * 4
    for line in lines:
        fields = line.split()
        if fields[0] == "TRIG":
            trigger = int(fields[1])
            described.append(f"trigger in cycle {trigger}")
        elif fields[0] == "BEAT":
            cycle, user, last, data = int(fields[1]), int(fields[2]), fields[3], fields[4]
            after = f"trigger + {cycle - trigger}" if trigger is not None else "no trigger before"
            described.append(f"receiver {user} bin {bins[user]} = {data} in cycle {cycle} ({after})")
            bins[user] = 0 if last == "1" else bins[user] + 1
        else:
            described.append(line)
    return described


# Compare a design's records with the reference's, and list the differences
def compare(reference, candidate):
    left = describe(reference)
    right = describe(candidate)
    differences = []
    for index in range(max(len(left), len(right))):
        want = left[index] if index < len(left) else "nothing"
        got = right[index] if index < len(right) else "nothing"
        if want != got:
            differences.append(f"record {index}: {got}, reference {want}")
    return differences


def compare_files(reference_path, candidate_path):
    print(f"kits: comparing {candidate_path} with {reference_path}")
    try:
        reference = read_records(reference_path)
        candidate = read_records(candidate_path)
    except (OSError, ValueError) as error:
        print(f"kits: {error}")
        print("KITS CHECK FAIL")
        return 1
    differences = compare(reference, candidate)
    for line in differences[:SHOWN]:
        print(f"  {line}")
    if differences:
        print(f"KITS CHECK FAIL: {len(differences)} records differ")
        return 1
    print(f"kits: {len(reference)} records identical")
    print("KITS CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", help="command template with {files}, {top} and {args}")
    parser.add_argument("--design", action="append", default=[], metavar="LABEL:LIST",
                        help="a design's file list, the first one the reference; *_tb.sv in it is left out")
    parser.add_argument("--runs", default="designs/prd_top.json", help="design.json with the bench's runs")
    parser.add_argument("--bench", default=BENCH, help="the top-level testbench")
    parser.add_argument("--out", help="folder for the records and logs")
    parser.add_argument("--compare", nargs=2, metavar=("REFERENCE", "CANDIDATE"),
                        help="only compare two record files")
    args = parser.parse_args()
    if args.compare:
        return compare_files(*args.compare)
    if not args.simulator or len(args.design) < 2 or not args.out:
        parser.error("--simulator, --out and two --design or more are needed")

    # Take the runs and the clock period as the sign-off runs them
    try:
        design = json.load(open(args.runs))
        runs = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"kits: cannot read the runs from {args.runs}: {error}")
        print("KITS CHECK FAIL")
        return 1
    print(f"kits: {len(runs)} runs at {period} ns on {len(args.design)} designs", flush=True)

    # Write each design's file list
    labels = []
    lists = {}
    problems = []
    for entry in args.design:
        label, _, design_list = entry.partition(":")
        labels.append(label)
        try:
            entries = simulation.read_file_list(design_list, drop=[r"_tb\.sv$"]) + [args.bench, BEAT_LOG]
            lists[label] = os.path.join(args.out, label, "files.f")
            simulation.write_file_list(lists[label], entries)
        except simulation.SimulationError as error:
            problems.append(f"{label}: {error}")
            print(f"kits: {label}: {error}")

    # Run each bench run on every design in turn, so that the runs compared are close in time
    results = {}
    for run in runs:
        name = run.lstrip("+").replace(" +", ",")
        arguments = run.split() + [f"+period_ns={period}"]
        for label in labels:
            if label not in lists:
                continue
            try:
                status, lines, seconds = simulation.run(
                    args.simulator, lists[label], BENCH_TOP, arguments,
                    os.path.join(args.out, label, f"{name}.log"), TIMEOUT_S,
                    echo=lambda line: line.startswith("ERROR"))
            except simulation.SimulationError as error:
                problems.append(f"{label} {name}: {error}")
                print(f"kits: {label} {name}: {error}")
                continue
            kept = records(lines)
            with open(os.path.join(args.out, label, f"{name}.beats"), "w") as handle:
                handle.write("\n".join(kept) + "\n")
            verdict = [line for line in kept if line.startswith("BENCH ")]
            beats = sum(1 for line in kept if line.startswith("BEAT"))
            triggers = sum(1 for line in kept if line.startswith("TRIG"))
            state = verdict[-1] if verdict else "no verdict"
            print(f"kits: {label:<10} {name:<16} {state:<11} {beats:>6} beats {triggers:>6} triggers "
                  f"{seconds:6.1f} s", flush=True)
            if status != 0 or state != "BENCH PASS":
                problems.append(f"{label} {name}: {state}, simulator exit {status}")
            results[(label, name)] = kept

    # Compare every design's records with the reference's, run by run
    reference = labels[0]
    print(f"kits: records against {reference}")
    for run in runs:
        name = run.lstrip("+").replace(" +", ",")
        cells = []
        for label in labels[1:]:
            if (reference, name) not in results or (label, name) not in results:
                cells.append(f"{label} not run")
                continue
            differences = compare(results[(reference, name)], results[(label, name)])
            if differences:
                problems.append(f"{label} {name}: {len(differences)} records differ")
                for line in differences[:SHOWN]:
                    print(f"  {label} {name}: {line}")
                cells.append(f"{label} {len(differences)} differ")
            else:
                cells.append(f"{label} same")
        print(f"  {name:<16} " + ", ".join(cells))

    for problem in problems:
        print(f"kits: {problem}")
    if problems:
        print(f"KITS CHECK FAIL: {len(problems)} problems")
        return 1
    print("KITS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
