#!/usr/bin/env python3
"""Four-state reset check of the top, on its RTL and its netlists"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

BENCH = "tests/bench/reset_tb.sv"
BENCH_TOP = "prd_reset_tb"
TIMEOUT_S = 600


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command template with {files}, {top} and {args}")
    parser.add_argument("--design", action="append", required=True, metavar="LABEL:LIST",
                        help="a design's file list; a bench named *_tb.sv in it is left out")
    parser.add_argument("--flat", action="append", default=[], metavar="LABEL",
                        help="a design whose netlist keeps no partition ports")
    parser.add_argument("--out", required=True, help="folder for file lists and logs")
    args = parser.parse_args()

    results = []
    for design in args.design:
        label, _, design_list = design.partition(":")
        print(f"reset check: {label} from {design_list}", flush=True)
        try:
            entries = simulation.read_file_list(design_list, drop=[r"_tb\.sv$"])
            if label in args.flat:
                entries.insert(0, "+define+FLAT_NETLIST")
            entries.append(BENCH)
            file_list = os.path.join(args.out, f"{label}.f")
            simulation.write_file_list(file_list, entries)
            status, lines, seconds = simulation.run(
                args.simulator, file_list, BENCH_TOP, [], os.path.join(args.out, f"{label}.log"), TIMEOUT_S,
                echo=lambda line: line.startswith(("reset:", "ERROR", "RESET")))
        except simulation.SimulationError as error:
            print(f"reset check: {label}: {error}")
            results.append((label, "FAIL", "could not run"))
            continue
        verdict = [line for line in lines if line.startswith("RESET ")]
        if status != 0:
            results.append((label, "FAIL", f"simulator exit {status}, {seconds:.0f} s"))
        elif not verdict:
            results.append((label, "FAIL", f"no verdict from the bench, {seconds:.0f} s"))
        elif verdict[-1] != "RESET PASS":
            results.append((label, "FAIL", f"{verdict[-1]}, {seconds:.0f} s"))
        else:
            results.append((label, "pass", f"{seconds:.0f} s"))

    print("reset check: results")
    for label, result, note in results:
        print(f"  {label:<12} {result:<5} {note}")
    failed = [label for label, result, _ in results if result != "pass"]
    if failed:
        print(f"RESET CHECK FAIL: {', '.join(failed)}")
        return 1
    print("RESET CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
