#!/usr/bin/env python3
"""Block power by corner"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import signoff_current  # noqa: E402


class TableError(Exception):
    pass


# Read the figures that one power session wrote
def read_session(path):
    if not os.path.exists(path):
        raise TableError(f"{path} is missing")
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    for key in ("level", "corner", "own_mw", "copies_left_out", "annotated_pct"):
        if key not in figures:
            raise TableError(f"{path} has no {key}")
    return figures


# Read sign-off's power figures of a level and the corner that it computed them at
def read_signoff(report):
    if not os.path.exists(report):
        raise TableError(f"{report} is missing")
    try:
        result = json.load(open(report))
    except ValueError as error:
        raise TableError(f"{report} cannot be read: {error}")
    check = result.get("checks", {}).get("power")
    if not check or check.get("status") not in ("pass", "fail"):
        raise TableError(f"{report}: sign-off has not computed this level's power")
    corner = None
    for item in check.get("items", []):
        match = re.search(r"corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            corner = match.group(1)
    if corner is None:
        raise TableError(f"{report}: the power check names no corner")
    figures = {name: figure["value"] for name, figure in check.get("figures", {}).items()}
    if "power_mw" not in figures:
        raise TableError(f"{report} has no power_mw")
    return {"verdict": result.get("verdict"), "corner": corner, "figures": figures}


def main():
    parser = argparse.ArgumentParser(description="Tabulate each level's power by corner, with the block's total.")
    parser.add_argument("--session", action="append", required=True, help="figures of one level at one corner")
    parser.add_argument("--signoff", action="append", nargs=3, required=True, metavar=("LEVEL", "REPORT", "LAYOUT"),
                        help="a level's sign-off report and the layout that the sessions read")
    parser.add_argument("--partition", required=True, help="the hardened level placed in the top")
    parser.add_argument("--top", required=True, help="the top level")
    parser.add_argument("--vdd", action="append", required=True, metavar="CORNER=VOLTS", help="supply of a corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference from sign-off, percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        vdd = {}
        for entry in args.vdd:
            corner, _, volts = entry.partition("=")
            vdd[corner] = float(volts)
        sessions = {}
        for path in args.session:
            figures = read_session(path)
            sessions[(figures["level"], figures["corner"])] = figures
        signoff = {}
        for level, report, layout in args.signoff:
            print(f"power: sign-off figures of {level} from {report}", flush=True)
            signoff[level] = read_signoff(report)
            signoff[level]["report"] = report
            signoff[level]["current"] = signoff_current(report, layout)
            signoff[level]["layout"] = layout
        corners = sorted({corner for _, corner in sessions}, key=lambda name: vdd.get(name, 0.0))
        for corner in corners:
            if corner not in vdd:
                raise TableError(f"no supply given for {corner}")
            for level in (args.partition, args.top):
                if (level, corner) not in sessions:
                    raise TableError(f"no session of {level} at {corner}")
    except (TableError, OSError) as error:
        print(f"power: FAIL ({error})")
        return 1

    # Total the block at each corner from the top's own power and each partition copy's
    lines = []
    rows = []
    block = {}
    copies = int(sessions[(args.top, corners[0])]["copies_left_out"])
    for corner in corners:
        partition = float(sessions[(args.partition, corner)]["own_mw"])
        top = float(sessions[(args.top, corner)]["own_mw"])
        block[corner] = top + copies * partition
        rows.append((args.partition, corner, partition, "one copy"))
        rows.append((args.top, corner, top, "own cells and log macro"))
        rows.append(("block", corner, block[corner], f"{args.top} + {copies} x {args.partition}"))
    rows.sort(key=lambda row: ({args.partition: 0, args.top: 1}.get(row[0], 2), vdd[row[1]]))

    workload = signoff[args.top]["figures"].get("workload_ns")
    lines.append(f"Power on the workload of sign-off's power check ({workload:,.0f} ns), mode func")
    lines.append("")
    lines.append("%-8s %-16s %6s %10s %11s  %s" % ("level", "corner", "vdd_v", "power_mw", "current_ma", "counts"))
    for level, corner, power, counts in rows:
        lines.append("%-8s %-16s %6.2f %10.2f %11.2f  %s" % (level, corner, vdd[corner], power, power / vdd[corner],
                                                            counts))

    # List the groups of every session
    groups = ("internal", "switching", "leakage", "sequential", "combinational", "clock", "macro")
    lines.append("")
    lines.append("Groups of each level's own power (mW)")
    lines.append("%-8s %-16s " % ("level", "corner") + " ".join("%13s" % group for group in groups)
                 + " %10s" % "annotated")
    for level in (args.partition, args.top):
        for corner in corners:
            figures = sessions[(level, corner)]
            values = " ".join("%13.4f" % float(figures.get(group + "_mw", "nan")) for group in groups)
            lines.append("%-8s %-16s %s %9.2f%%" % (level, corner, values, float(figures["annotated_pct"])))

    # Compare the corner that sign-off computed with sign-off's own figures
    failures = []
    partition_signoff = signoff[args.partition]
    top_signoff = signoff[args.top]
    corner = top_signoff["corner"]
    if corner != partition_signoff["corner"] or corner not in block:
        failures.append(f"sign-off computed power at {partition_signoff['corner']} and {corner}, "
                        f"which the sessions do not both cover")
    else:
        partition_mw = partition_signoff["figures"]["power_mw"]
        block_mw = top_signoff["figures"]["power_mw"]
        comparisons = (
            (args.partition, float(sessions[(args.partition, corner)]["own_mw"]), partition_mw, "power_mw", True),
            (args.top, float(sessions[(args.top, corner)]["own_mw"]), block_mw - copies * partition_mw,
             f"power_mw less {copies} x {args.partition}", False),
            ("block", block[corner], block_mw, f"{args.top} power_mw", True),
        )
        lines.append("")
        lines.append(f"At {corner} against sign-off")
        lines.append("%-8s %10s %10s %10s  %s" % ("level", "this_mw", "signoff_mw", "difference", "sign-off figure"))
        for level, mine, theirs, figure, judged in comparisons:
            difference = 100.0 * (mine - theirs) / theirs
            lines.append("%-8s %10.3f %10.3f %+9.2f%%  %s" % (level, mine, theirs, difference, figure))
            if judged and abs(difference) > args.tolerance:
                failures.append(f"{level} is {difference:+.2f}% from sign-off's {figure}, over {args.tolerance}%")

    # Say which layout each sign-off run judged
    lines.append("")
    for level in (args.partition, args.top):
        entry = signoff[level]
        current, why = entry["current"]
        judged = f"judged {entry['layout']}" if current else f"{why}, so its activity and parasitics may miss cells"
        lines.append(f"{level}: {entry['report']}, {entry['verdict']}, {judged}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power: table written to {args.out}")
    if failures:
        for failure in failures:
            print(f"power: FAIL ({failure})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
