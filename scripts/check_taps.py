#!/usr/bin/env python3
"""Correlator tap check: a single +1 tap at every index, at the smallest and the largest TAPS"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import simulation  # noqa: E402

BENCH = "tests/bench/taps_tb.sv"
BENCH_TOP = "prd_taps_tb"
TIMEOUT_S = 600
TAPS_RANGE = (12, 24)
RECEIVERS = 4

# The pulse reaches the pins 60 cycles after the trigger, and the window starts at the trigger
PULSE_AFTER = 60
ARRIVED = 1 << 17

PACKAGE = "rtl/prd_pkg.sv"
PACKAGE_TAPS = re.compile(r"(localparam\s+int\s+TAPS\s*=\s*)\d+(\s*;)")
TOP_PARAMETER = re.compile(r"module\s+prd_top\s*#\s*\((?:(?!\)\s*\().)*\bparameter\s+int\s+TAPS\b", re.S)

TAP_LINE = re.compile(r"^TAP taps (\d+) index (\d+) est ((?:[0-9a-fx]{8} ){3}[0-9a-fx]{8}) result (pass|FAIL)$")


# The estimate register of a +1 tap at index k: the peak at p = 59 + TAPS - k, fraction 0, no flag
def expected_estimate(taps, k):
    return ARRIVED | 256 * (PULSE_AFTER - 1 + taps - k)


def describe(value):
    if "x" in value:
        return f"{value} (unknown)"
    number = int(value, 16)
    flag = " flagged" if number >> 16 & 1 else ""
    arrived = "" if number >> 17 & 1 else ", not arrived"
    return f"{value} (peak {(number & 0xFFFF) / 256:g}{flag}{arrived})"


# Find the design's package and top in its file list
def design_file(entries, name):
    found = [entry for entry in entries if os.path.basename(entry) == name]
    if len(found) != 1:
        raise simulation.SimulationError(f"the file list names {name} {len(found)} times")
    return found[0]


# Set the size where the RTL takes it: the top's own TAPS parameter where it has one, and otherwise the
# package, which the top and the hardened partition both read, in a copy
def sized_entries(entries, taps, out):
    top = design_file(entries, "prd_top.sv")
    if TOP_PARAMETER.search(open(top).read()):
        print(f"taps check: prd_top takes TAPS as a parameter, set to {taps}", flush=True)
        return [f"+define+BENCH_TOP_TAPS={taps}"] + entries
    package = design_file(entries, os.path.basename(PACKAGE))
    text, count = PACKAGE_TAPS.subn(rf"\g<1>{taps}\g<2>", open(package).read())
    if count != 1:
        raise simulation.SimulationError(f"{package}: TAPS is set {count} times")
    copy = os.path.join(out, os.path.basename(PACKAGE))
    os.makedirs(out, exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"taps check: TAPS = {taps} in a copy of {package}", flush=True)
    return [copy if entry == package else entry for entry in entries]


# Run the bench at one TAPS and judge its lines
def run_taps(args, taps):
    problems = []
    out = os.path.join(args.out, f"taps_{taps}")
    try:
        entries = simulation.read_file_list(args.design, drop=[r"_tb\.sv$"])
        entries = sized_entries(entries, taps, out) + [BENCH]
        file_list = os.path.join(out, "files.f")
        simulation.write_file_list(file_list, entries)
        status, lines, seconds = simulation.run(
            args.simulator, file_list, BENCH_TOP, [], os.path.join(out, "taps.log"), TIMEOUT_S,
            echo=lambda line: line.startswith(("taps ", "ERROR", "TAPS BENCH")))
    except simulation.SimulationError as error:
        return [f"TAPS {taps}: {error}"], {}, 0.0

    results = {}
    for line in lines:
        if not line.startswith("TAP "):
            continue
        match = TAP_LINE.match(line)
        if not match or int(match.group(1)) != taps:
            problems.append(f"TAPS {taps}: bench line not understood: {line}")
            continue
        index = int(match.group(2))
        if index in results or index >= taps:
            problems.append(f"TAPS {taps}: tap {index} reported twice or out of range")
            continue
        results[index] = (match.group(3).split(), match.group(4))
    verdict = [line for line in lines if line.startswith("TAPS BENCH ")]
    if status != 0:
        problems.append(f"TAPS {taps}: simulator exit {status}")
    if not verdict or verdict[-1] != "TAPS BENCH PASS":
        problems.append(f"TAPS {taps}: the bench did not pass")
    missing = [k for k in range(taps) if k not in results]
    if missing:
        problems.append(f"TAPS {taps}: no result for {len(missing)} of {taps} taps, the first is tap {missing[0]}")

    # Judge every estimate again
    for k in sorted(results):
        estimates, result = results[k]
        want = f"{expected_estimate(taps, k):08x}"
        wrong = [n for n, value in enumerate(estimates) if value != want]
        if wrong and len(set(estimates)) == 1:
            problems.append(f"TAPS {taps}, tap {k}: EST0 to EST{RECEIVERS - 1} read {describe(estimates[0])}, "
                            f"want {describe(want)}")
        else:
            for n in wrong:
                problems.append(f"TAPS {taps}, tap {k}: EST{n} reads {describe(estimates[n])}, want {describe(want)}")
        if result != "pass" and all(value == want for value in estimates):
            problems.append(f"TAPS {taps}, tap {k}: the bench failed the tap")
    return problems, results, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command template with {files}, {top} and {args}")
    parser.add_argument("--design", required=True, help="the RTL's file list; *_tb.sv in it is left out")
    parser.add_argument("--out", required=True, help="folder for the file lists and the logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    problems = []
    summary = []
    for taps in TAPS_RANGE:
        print(f"taps check: prd_top with TAPS = {taps}, one +1 tap at each index, pulse of 1000 at T + "
              f"{PULSE_AFTER}", flush=True)
        found, results, seconds = run_taps(args, taps)
        problems += found
        good = sum(1 for k, (estimates, result) in results.items()
                   if result == "pass" and all(v == f"{expected_estimate(taps, k):08x}" for v in estimates))
        summary.append((taps, good, seconds))

    print("taps check: results")
    print(f"  {'TAPS':>4} {'taps right':>10} {'simulated':>9}")
    for taps, good, seconds in summary:
        print(f"  {taps:>4} {good:>5} of {taps:<2} {seconds:>7.0f} s")
    for problem in problems:
        print(f"taps check: {problem}")
    if problems:
        print("TAPS CHECK FAIL")
        return 1
    print("TAPS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
