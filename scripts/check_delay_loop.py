#!/usr/bin/env python3
"""Delay loop check: register stages from the window's last sample to every pending-delay register"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "model"))
import simulation  # noqa: E402
import prd_model as m  # noqa: E402
import gen_cases as cases  # noqa: E402

BENCH = "tests/bench/loop_tb.sv"
BENCH_TOP = "prd_loop_tb"
PLAN = "doc/plan.rst"
PACKAGE = "rtl/prd_pkg.sv"
TIMEOUT_S = 300

# Known sub-sample delays of receivers 1 to 3 against receiver 0, in samples
DELAYS = (0.0, 0.25, -1.5, 2.75)
WIN_START = cases.EDGE - 70
WIN_LEN = 224
EARLIEST_TRIGGER = 1600


# Read the delay loop table of the specification into its segments
def read_plan(path):
    text = open(path).read()
    match = re.search(r"^\.\. list-table:: Delay loop\n(.*?)(?=^\S)", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no list-table 'Delay loop'")
    rows = []
    for row in re.split(r"^\s*\* - ", match.group(1), flags=re.M)[1:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"^\s*- ", row, flags=re.M)]
        if len(cells) != 2:
            raise ValueError(f"{path}: delay loop row not understood: {cells}")
        rows.append(cells)
    figures = {"receiver": 0, "top": 0, "capture": 0}
    for name, stages in rows[1:]:
        if not stages.isdigit():
            raise ValueError(f"{path}: delay loop row '{name}' has no stage count")
        if name == "Total":
            figures["total"] = int(stages)
        elif name == "Bound":
            figures["bound"] = int(stages)
        elif name == "Margin":
            figures["margin"] = int(stages)
        elif name.startswith("Top"):
            figures["top"] += int(stages)
        elif name.startswith("Delay capture"):
            figures["capture"] += int(stages)
        else:
            figures["receiver"] += int(stages)
    for key in ("total", "bound"):
        if key not in figures:
            raise ValueError(f"{path}: delay loop table has no {key.capitalize()} row")
    if figures["receiver"] + figures["top"] + figures["capture"] != figures["total"]:
        raise ValueError(f"{path}: delay loop rows do not add up to the total of {figures['total']}")
    return figures


# Take the sizing parameter from the RTL package
def read_taps(path):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise ValueError(f"{path}: no TAPS")
    return int(match.group(1))


# Build the pulse, its template and the model's estimates and delays
def stimulus(out, taps):
    stream = cases.make_stream(cases.plain_blocks([DELAYS], amplitude=1600.0, noise=6.0), seed=21)
    codes = cases.capture_codes(stream, 0, cases.EDGE - 8, taps=taps)
    period = stream.period
    trigger = -(-EARLIEST_TRIGGER // period) * period
    repetition = m.process_repetition(stream, trigger, WIN_START, WIN_LEN, 0, codes)

    stream_file = os.path.join(out, "stream.hex")
    with open(stream_file, "w") as handle:
        for s in range(period):
            line = 0
            for n in range(m.RECEIVERS):
                sample = ((int(stream.valid[n, s]) << 32) | ((int(stream.q[n, s]) & 0xFFFF) << 16)
                          | (int(stream.i[n, s]) & 0xFFFF))
                line |= sample << (33 * n)
            handle.write(f"{line:033x}\n")
    template_file = os.path.join(out, "template.hex")
    with open(template_file, "w") as handle:
        for code in codes:
            handle.write(f"{code:02x}\n")

    arguments = [f"+stream={stream_file}", f"+template={template_file}", f"+period={period}",
                 f"+taps={taps}", f"+win_start={WIN_START}", f"+win_len={WIN_LEN}", f"+trigger={trigger}"]
    for n in range(m.RECEIVERS):
        arguments.append(f"+delay{n}={repetition.delays[n] & 0x1FFFF:05x}")
        arguments.append(f"+estimate{n}={repetition.estimates[n] & 0xFFFF:04x}")
    return arguments, repetition


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command template with {files}, {top} and {args}")
    parser.add_argument("--design", required=True, help="the RTL's file list; *_tb.sv in it is left out")
    parser.add_argument("--out", required=True, help="folder for the stimulus and the log")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the specification's budget and the design's size
    try:
        plan = read_plan(os.path.join(ROOT, PLAN))
        taps = read_taps(os.path.join(ROOT, PACKAGE))
    except (OSError, ValueError) as error:
        print(f"delay loop: {error}")
        print("DELAY LOOP FAIL")
        return 1
    print(f"delay loop: specification {plan['receiver']} + {plan['top']} + {plan['capture']} = "
          f"{plan['total']} stages, bound {plan['bound']}")
    if taps != m.TAPS:
        print(f"delay loop: the RTL has {taps} taps and the model {m.TAPS}")
        print("DELAY LOOP FAIL")
        return 1

    # Run the bench on the RTL
    arguments, repetition = stimulus(args.out, taps)
    print(f"delay loop: WL {WIN_LEN}, known delays {DELAYS[1:]}, model estimates "
          + " ".join(f"{e / 256:.3f}" for e in repetition.estimates)
          + ", corrected " + " ".join(f"{d / 256:.3f}" for d in repetition.delays), flush=True)
    try:
        entries = simulation.read_file_list(args.design, drop=[r"_tb\.sv$"]) + [BENCH]
        file_list = os.path.join(args.out, "files.f")
        simulation.write_file_list(file_list, entries)
        status, lines, seconds = simulation.run(
            args.simulator, file_list, BENCH_TOP, arguments, os.path.join(args.out, "loop.log"), TIMEOUT_S,
            echo=lambda line: line.startswith(("loop:", "ERROR", "LOOP BENCH")))
    except simulation.SimulationError as error:
        print(f"delay loop: {error}")
        print("DELAY LOOP FAIL")
        return 1

    # Take the measured cycles per receiver
    measured = {}
    pattern = re.compile(r"^LOOP receiver (\d) last_sample (\d+) sch_win_last (\d+) estimate (\d+) "
                         r"delay (\d+) pending (\d+)$")
    for line in lines:
        match = pattern.match(line)
        if match:
            values = [int(v) for v in match.groups()]
            measured[values[0]] = dict(zip(("last", "window", "estimate", "delay", "pending"), values[1:]))
    verdict = [line for line in lines if line.startswith("LOOP BENCH ")]
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if not verdict or verdict[-1] != "LOOP BENCH PASS":
        problems.append("the bench did not pass")
    if sorted(measured) != list(range(m.RECEIVERS)):
        problems.append(f"measured {len(measured)} of {m.RECEIVERS} receivers")

    # Count the stages per segment and in all
    print("delay loop: stages from the window's last sample (cycle L)")
    print(f"  {'receiver':<9} {'estimate':>9} {'top':>4} {'capture':>8} {'total':>6}")
    totals = []
    for n in sorted(measured):
        cycles = measured[n]
        if cycles["window"] - 4 != cycles["last"]:
            problems.append(f"receiver {n}: sch_win ends in cycle {cycles['window']}, "
                            f"so the window ends at sample {cycles['window'] - 4}, not {cycles['last']}")
        segments = (cycles["estimate"] - cycles["last"], cycles["delay"] - cycles["estimate"],
                    cycles["pending"] - cycles["delay"])
        total = cycles["pending"] - cycles["last"]
        totals.append(total)
        print(f"  {n:<9} {segments[0]:>9} {segments[1]:>4} {segments[2]:>8} {total:>6}")
        specified = (plan["receiver"], plan["top"], plan["capture"])
        if segments != specified:
            problems.append(f"receiver {n}: stages {segments[0]} + {segments[1]} + {segments[2]}, "
                            f"the specification gives {specified[0]} + {specified[1]} + {specified[2]}")
    if totals:
        loop = max(totals)
        print(f"delay loop: {loop} stages to the last of the four pending-delay registers, "
              f"bound {plan['bound']}, margin {plan['bound'] - loop}; simulated in {seconds:.0f} s")
        if loop > plan["bound"]:
            problems.append(f"{loop} stages exceed the bound of {plan['bound']}")

    for problem in problems:
        print(f"delay loop: {problem}")
    if problems:
        print("DELAY LOOP FAIL")
        return 1
    print("DELAY LOOP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
