#!/usr/bin/env python3
"""The top-level testbench at several clk periods and reg_clk phases, on each kit's RTL"""

import argparse
import concurrent.futures
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_kits  # noqa: E402
import simulation  # noqa: E402

TIMEOUT_S = 300


def combination_name(period, phase):
    return f"clk {period:g} ns, reg_clk phase {phase:g} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {args}")
    parser.add_argument("--design", action="append", required=True, metavar="LABEL:LIST",
                        help="a design's file list, the first one the reference; *_tb.sv in it is left out")
    parser.add_argument("--runs", default="designs/prd_top.json", help="design.json with the bench's runs")
    parser.add_argument("--run", action="append", default=[], help="a run's plusargs, in place of the runs file's")
    parser.add_argument("--bench", default=check_kits.BENCH, help="the top-level testbench")
    parser.add_argument("--root", default=".", help="folder the runs start in, which holds tests/cases")
    parser.add_argument("--period", action="append", type=float, required=True, help="a clk period in ns")
    parser.add_argument("--phase", action="append", type=float, required=True,
                        help="the time of reg_clk's first edge in ns")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at once")
    parser.add_argument("--out", required=True, help="folder for the records and logs")
    args = parser.parse_args()

    # Take the runs as sign-off runs them, unless named here
    runs = args.run
    if not runs:
        try:
            runs = json.load(open(args.runs))["bench"]["plusargs"]
        except (OSError, ValueError, KeyError) as error:
            print(f"periods: cannot read the runs from {args.runs}: {error}")
            print("PERIODS CHECK FAIL")
            return 1
    combinations = [(period, phase) for period in args.period for phase in args.phase]
    print(f"periods: {len(runs)} runs on {len(args.design)} designs at {len(combinations)} clock settings",
          flush=True)

    # Write each design's file list with paths from the folder the runs start in
    root = os.path.abspath(args.root)
    extra = [os.path.abspath(args.bench), os.path.abspath(check_kits.BEAT_LOG)]
    labels = []
    lists = {}
    problems = []
    for entry in args.design:
        label, _, design_list = entry.partition(":")
        labels.append(label)
        try:
            entries = simulation.read_file_list(design_list, drop=[r"_tb\.sv$"])
            entries = [item if item.startswith("+") or os.path.isabs(item) else os.path.join(root, item)
                       for item in entries]
            lists[label] = os.path.abspath(os.path.join(args.out, label, "files.f"))
            simulation.write_file_list(lists[label], entries + extra)
        except simulation.SimulationError as error:
            problems.append(f"{label}: {error}")
            print(f"periods: {label}: {error}")

    # Run every run of every design at every setting
    def simulate(period, phase, label, run):
        name = run.lstrip("+").replace(" +", ",")
        folder = os.path.join(args.out, f"clk_{period:g}_phase_{phase:g}", label)
        arguments = run.split() + [f"+reg_phase_ns={phase:g}", f"+period_ns={period:g}"]
        status, lines, seconds = simulation.run(
            args.simulator, lists[label], check_kits.BENCH_TOP, arguments, os.path.join(folder, f"{name}.log"),
            TIMEOUT_S, cwd=root)
        errors = [line for line in lines if line.startswith("ERROR")]
        return name, status, check_kits.records(lines), errors[:1], seconds

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        for period, phase in combinations:
            for label in labels:
                if label not in lists:
                    continue
                for run in runs:
                    jobs[pool.submit(simulate, period, phase, label, run)] = (period, phase, label, run)
        results = {}
        for future in concurrent.futures.as_completed(jobs):
            period, phase, label, run = jobs[future]
            try:
                name, status, kept, errors, seconds = future.result()
            except simulation.SimulationError as error:
                problems.append(f"{combination_name(period, phase)}, {label} {run}: {error}")
                continue
            verdict = [line for line in kept if line.startswith("BENCH ")]
            state = verdict[-1] if verdict else "no verdict"
            if status != 0 or state != "BENCH PASS":
                problems.append(f"{combination_name(period, phase)}, {label} {name}: {state}, simulator exit {status}"
                                + "".join(f", {error}" for error in errors))
            results[(period, phase, label, name)] = (state, kept, seconds)

    # Report each setting's runs, and compare each design's records with the reference's
    reference = labels[0]
    for period, phase in combinations:
        print(f"periods: {combination_name(period, phase)}")
        for run in runs:
            name = run.lstrip("+").replace(" +", ",")
            cells = []
            for label in labels:
                result = results.get((period, phase, label, name))
                if result is None:
                    cells.append(f"{label} not run")
                    continue
                state, kept, seconds = result
                cell = f"{label} {'pass' if state == 'BENCH PASS' else 'FAIL'} {seconds:4.1f} s"
                if label != reference and (period, phase, reference, name) in results:
                    differences = check_kits.compare(results[(period, phase, reference, name)][1], kept)
                    if differences:
                        problems.append(f"{combination_name(period, phase)}, {label} {name}: "
                                        f"{len(differences)} records differ from {reference}")
                        cell += f", {len(differences)} records differ"
                    else:
                        cell += ", same records"
                cells.append(cell)
            print(f"  {name:<16} " + "; ".join(cells))

    for problem in sorted(problems):
        print(f"periods: {problem}")
    if problems:
        print(f"PERIODS CHECK FAIL: {len(problems)} problems")
        return 1
    print("PERIODS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
