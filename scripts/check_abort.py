#!/usr/bin/env python3
"""Memory test abort check: mbist_en pulses around the end of a run, each followed by a normal run"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import simulation  # noqa: E402

BENCH = "tests/bench/abort_tb.sv"
BENCH_TOP = "prd_abort_tb"
TIMEOUT_S = 900

# Cycles after S = T + WS of the run's last repetition, from the specification's repetition schedule
RISE_TO_ACT = 2
READOUT_FROM = 772
FIRST_BEAT = 783
BINS = 512
BEATS = 4 * BINS

OFFSETS = range(768, 775)
WIDTHS = (1, 2, 3)
WIN_STARTS = (0, 255, 17, 130, 64, 201, 93)
# Rises near the first beat's cycle, where bins can come before the closing beat
LATE_CASES = ((780, 1, 0xF, 1), (781, 2, 0x6, 1), (782, 3, 0xC, 2), (785, 1, 0x8, 1))

CASE_LINE = re.compile(
    r"^CASE (\d+) offset (\d+) width (\d+) mask ([0-9a-f]) reps (\d+) ws (\d+) outcome (\w+) beats (\d+) "
    r"at (-?\d+|-) user (\d|-) last ([01]|-) data ([0-9a-f]+|-) status ([0-9a-fx]{4}) rep_count (\d+|x+) "
    r"follow (\d+) result (pass|FAIL)$")


# Every rise from S + 768 to S + 774 with every width, then other masks and two repetitions
def make_cases():
    cases = []
    for offset in OFFSETS:
        for width in WIDTHS:
            cases.append((offset, width, 0xF, 1))
    for step, offset in enumerate(OFFSETS):
        cases.append((offset, WIDTHS[step % 3], 0x6, 2))
        cases.append((offset, WIDTHS[(step + 1) % 3], 0xC, 1))
        cases.append((offset, WIDTHS[(step + 2) % 3], 0x8, 2))
    cases.extend(LATE_CASES)
    return [dict(offset=offset, width=width, mask=mask, reps=reps, ws=WIN_STARTS[index % len(WIN_STARTS)])
            for index, (offset, width, mask, reps) in enumerate(cases)]


def lowest_receiver(mask):
    return min(n for n in range(4) if mask >> n & 1)


# The outcome that the interface's rule gives for a case
def expected_outcome(case):
    act = case["offset"] + RISE_TO_ACT
    if act < READOUT_FROM:
        return dict(outcome="stopped", beats=0, at="-", user="-", last="-", abort=0)
    total = BINS * bin(case["mask"]).count("1")
    offered = max(0, min(total, act - FIRST_BEAT + 1))
    closing = offered == 0 or offered % BINS != 0
    first_user = lowest_receiver(case["mask"])
    if offered:
        return dict(outcome="closed", beats=offered + int(closing), at=str(FIRST_BEAT), user=str(first_user),
                    last="0", abort=1)
    return dict(outcome="closed", beats=1, at=str(act + 1), user=str(first_user), last="1", abort=1)


def write_cases(path, cases):
    with open(path, "w") as handle:
        for case in cases:
            word = (case["ws"] << 24 | case["mask"] << 20 | case["reps"] << 16 | case["width"] << 12
                    | case["offset"])
            handle.write(f"{word:08x}\n")


# Compare one bench line with the case and the rule
def judge(case, fields):
    want = expected_outcome(case)
    problems = []
    echo = dict(offset=int(fields[1]), width=int(fields[2]), mask=int(fields[3], 16), reps=int(fields[4]),
                ws=int(fields[5]))
    if any(echo[key] != case[key] for key in echo):
        problems.append(f"the bench ran {echo}, the case is {case}")
    outcome, beats, at, user, last, data, status, rep_count, follow, result = fields[6:]
    if outcome != want["outcome"]:
        problems.append(f"the bench took the outcome as {outcome}, the rule gives {want['outcome']}")
    if int(beats) != want["beats"]:
        problems.append(f"{beats} beats after the rise, want {want['beats']}")
    if (at, user, last) != (want["at"], want["user"], want["last"]):
        problems.append(f"first beat at S + {at}, user {user}, last {last}; want S + {want['at']}, "
                        f"user {want['user']}, last {want['last']}")
    if want["last"] == "1" and data != "0" * 16:
        problems.append(f"closing beat data {data}, want 0")
    if "x" in status:
        problems.append(f"STATUS unknown ({status})")
    else:
        value = int(status, 16)
        if value & 3 != 0 or (value >> 2 & 1) != want["abort"] or value >> 12 & 1:
            problems.append(f"STATUS {status} after the abort, want state 0, RO_ABORT {want['abort']}, "
                            "mbist_en 0")
    if want["outcome"] == "closed" and rep_count != str(case["reps"]):
        problems.append(f"REP_COUNT {rep_count}, want {case['reps']}")
    if int(follow) != BEATS:
        problems.append(f"the normal run after the abort gave {follow} of {BEATS} beats")
    if result != "pass":
        problems.append("the bench failed the case")
    return want, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command template with {files}, {top} and {args}")
    parser.add_argument("--design", required=True, help="the RTL's file list; *_tb.sv in it is left out")
    parser.add_argument("--out", required=True, help="folder for the cases and the log")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = make_cases()
    case_file = os.path.join(args.out, "cases.hex")
    write_cases(case_file, cases)
    print(f"abort check: {len(cases)} cases, mbist_en rising from S + {OFFSETS[0]} to S + {OFFSETS[-1]} "
          f"in pulses of {', '.join(str(w) for w in WIDTHS)} cycles, and {len(LATE_CASES)} after the first "
          "beat's cycle", flush=True)

    # Run every case in one simulation
    try:
        entries = simulation.read_file_list(args.design, drop=[r"_tb\.sv$"]) + [BENCH]
        file_list = os.path.join(args.out, "files.f")
        simulation.write_file_list(file_list, entries)
        status, lines, seconds = simulation.run(
            args.simulator, file_list, BENCH_TOP, [f"+cases={case_file}", f"+count={len(cases)}"],
            os.path.join(args.out, "abort.log"), TIMEOUT_S,
            echo=lambda line: line.startswith(("abort:", "ERROR", "ABORT BENCH")))
    except simulation.SimulationError as error:
        print(f"abort check: {error}")
        print("ABORT CHECK FAIL")
        return 1

    # Take one result line per case
    problems = []
    results = {}
    for line in lines:
        if not line.startswith("CASE "):
            continue
        match = CASE_LINE.match(line)
        if not match:
            problems.append(f"bench line not understood: {line}")
            continue
        index = int(match.group(1))
        if index in results or index >= len(cases):
            problems.append(f"case {index} reported twice or not in the list")
            continue
        results[index] = match.groups()
    verdict = [line for line in lines if line.startswith("ABORT BENCH ")]
    if status != 0:
        problems.append(f"simulator exit {status}")
    if not verdict or verdict[-1] != "ABORT BENCH PASS":
        problems.append("the bench did not pass")
    missing = [index for index in range(len(cases)) if index not in results]
    if missing:
        problems.append(f"no result for {len(missing)} of {len(cases)} cases, the first is case {missing[0]}")

    # Judge every case again against the rule
    print("abort check: rise at S + offset, outcome by the rule, and the bench's result")
    print(f"  {'case':>4} {'N':>2} {'mask':>4} {'WS':>4} {'offset':>6} {'width':>5} {'outcome':<8} "
          f"{'beats':>5} {'first':>6} {'user':>4} {'normal run':>10}  result")
    failed = 0
    for index, case in enumerate(cases):
        if index not in results:
            continue
        want, case_problems = judge(case, results[index])
        fields = results[index]
        result = "pass" if not case_problems else "FAIL"
        failed += bool(case_problems)
        print(f"  {index:>4} {case['reps']:>2} {case['mask']:>4x} {case['ws']:>4} {case['offset']:>6} "
              f"{case['width']:>5} {want['outcome']:<8} {fields[7]:>5} {fields[8]:>6} {fields[9]:>4} "
              f"{fields[15]:>10}  {result}")
        for problem in case_problems:
            problems.append(f"case {index} (rise at S + {case['offset']}, width {case['width']}, "
                            f"mask {case['mask']:x}, N {case['reps']}): {problem}")
    print(f"abort check: {len(results) - failed} of {len(cases)} cases pass; simulated in {seconds:.0f} s")

    for problem in problems:
        print(f"abort check: {problem}")
    if problems:
        print("ABORT CHECK FAIL")
        return 1
    print("ABORT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
