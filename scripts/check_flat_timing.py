#!/usr/bin/env python3
"""Flat timing and clock tree across the hierarchy"""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

SCRIPT = "scripts/flat_timing.tcl"
TIMEOUT_S = 900


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off's files are current when its report names the layout as it is now
def signoff_current(report, layout):
    if not os.path.exists(report):
        return False, f"{report} is missing"
    try:
        inputs = json.load(open(report)).get("inputs", {})
    except (OSError, ValueError) as error:
        return False, f"{report} cannot be read: {error}"
    recorded = {os.path.normpath(path): digest for path, digest in inputs.items()}
    digest = recorded.get(os.path.normpath(layout))
    if digest is None:
        return False, f"{report} does not name {layout}"
    if not os.path.exists(layout):
        return False, f"{layout} is missing"
    if digest != sha256(layout):
        return False, f"{report} judged an earlier {layout}"
    return True, ""


# Choose the top's parasitics for a corner: sign-off's extraction, else the flow's, which is not a pass
def top_parasitics(corner, args, problems):
    signoff = dict(args.top_spef).get(corner)
    if signoff and os.path.exists(signoff):
        if not args.top_report:
            return signoff, "extraction per corner"
        current, why = signoff_current(args.top_report, args.top_layout)
        if current:
            return signoff, "sign-off extraction"
        problems.append(f"top: {why}")
    elif signoff:
        problems.append(f"top: {signoff} is missing")
    if args.top_flow_spef and os.path.exists(args.top_flow_spef):
        return args.top_flow_spef, "flow extraction, one RC corner for all, not a sign-off figure"
    return None, None


# Run one session of the router and read its results
def run_session(args, corner, libs, mode, sdc, top_spef, out):
    name = f"{corner}_{mode}"
    log = os.path.join(out, name + ".log")
    arrivals = os.path.join(out, name + ".arrivals.tsv")
    block_spef = dict(args.block_spef)[corner]
    environment = dict(os.environ)
    environment.update({
        "FLAT_LEFS": " ".join(args.lef),
        "FLAT_LIBS": " ".join(libs),
        "FLAT_NETLISTS": " ".join(args.netlist),
        "FLAT_TOP": args.top,
        "FLAT_SDC": sdc,
        "FLAT_BLOCK_SPEFS": " ".join(f"{instance} {block_spef}" for instance in args.instance),
        "FLAT_SPEF": top_spef,
        "FLAT_ARRIVALS": arrivals,
    })
    if os.path.exists(arrivals):
        os.remove(arrivals)
    command = shlex.split(args.router) + [SCRIPT]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: time-out after {args.timeout} s, log {log}")
    seconds = time.time() - start
    text = open(log).read()
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if status != 0 or errors:
        raise CheckError(f"{name}: the session failed (exit {status}): {(errors or ['no message'])[0]}")

    # Every driver must have parasitics, in full
    annotation = {}
    for count, kind in re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M):
        annotation[kind] = int(count)
    if len(annotation) != 2:
        raise CheckError(f"{name}: no parasitic annotation report in {log}")
    # An output that drives no net or a net with no load, a spare cell's, counts as unannotated but has no wire
    open_outputs = re.search(r"^flat: (\d+) outputs drive no net or a net with no load$", text, re.M)
    if not open_outputs:
        raise CheckError(f"{name}: no count of open outputs in {log}")
    annotation["unannotated"] -= min(annotation["unannotated"], int(open_outputs.group(1)))
    if any(annotation.values()):
        raise CheckError(f"{name}: {annotation['unannotated']} drivers without parasitics and "
                         f"{annotation['partially unannotated']} with part of them, log {log}")

    session = {"corner": corner, "mode": mode, "log": log, "arrivals": arrivals, "seconds": round(seconds, 1)}
    for side in ("setup", "hold"):
        match = re.search(r"^flat: %s (-?[\d.]+|none)(?: (\S+) (\S+))?$" % side, text, re.M)
        if not match:
            raise CheckError(f"{name}: no {side} result in {log}")
        if match.group(1) == "none":
            raise CheckError(f"{name}: no {side} path is timed")
        session[side] = {"slack": float(match.group(1)), "from": match.group(2), "to": match.group(3)}
    if not re.search(r"^flat: done$", text, re.M) or not os.path.exists(arrivals):
        raise CheckError(f"{name}: the session stopped early, log {log}")
    return session


def run(args):
    os.makedirs(args.out, exist_ok=True)
    sessions = []
    problems = []
    estimates = []

    # The partition's parasitics must be sign-off's, of the layout as it is now
    if args.block_report:
        current, why = signoff_current(args.block_report, args.block_layout)
        if not current:
            problems.append(f"partition: {why}")
    missing = [path for path in args.lef + args.netlist + [sdc for _, sdc in args.mode]
               + [path for _, path in args.block_spef] if not os.path.exists(path)]
    for corner, *libs in args.corner:
        missing += [path for path in libs if not os.path.exists(path)]
    if missing:
        raise CheckError("missing " + " ".join(sorted(set(missing))))

    for corner, *libs in args.corner:
        top_spef, source = top_parasitics(corner, args, problems)
        if top_spef is None:
            problems.append(f"top: no parasitics for the {corner} corner, neither sign-off's nor the flow's")
            continue
        if source not in ("sign-off extraction", "extraction per corner"):
            estimates.append(corner)
        for mode, sdc in args.mode:
            print(f"flat timing: {corner} corner, {mode} mode, top parasitics from {top_spef} ({source})",
                  flush=True)
            session = run_session(args, corner, libs, mode, sdc, top_spef, args.out)
            session["top_parasitics"] = source
            sessions.append(session)
            print("flat timing: %s %s setup %.3f ns, hold %.3f ns, %.0f s" % (
                corner, mode, session["setup"]["slack"], session["hold"]["slack"], session["seconds"]),
                flush=True)
    result = {"sessions": sessions, "problems": sorted(set(problems)), "estimated": estimates}
    with open(os.path.join(args.out, "sessions.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"flat timing: {len(sessions)} sessions written to {args.out}/sessions.json")
    return 0


def read_sessions(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing: the flat sessions did not run")
    result = json.load(open(path))
    if not result["sessions"]:
        raise CheckError(f"{path} holds no session")
    return result


# Judge worst setup and hold of every session
def judge_slack(args):
    result = read_sessions(args.sessions)
    failures = list(result["problems"])
    print("%-6s %-6s %9s %9s  %s" % ("corner", "mode", "setup", "hold", "top parasitics"))
    for session in result["sessions"]:
        print("%-6s %-6s %9.3f %9.3f  %s" % (session["corner"], session["mode"], session["setup"]["slack"],
                                             session["hold"]["slack"], session["top_parasitics"]))
    for session in result["sessions"]:
        for side in ("setup", "hold"):
            worst = session[side]
            print("%s %s worst %s %.3f ns from %s to %s" % (session["corner"], session["mode"], side,
                                                           worst["slack"], worst["from"], worst["to"]))
            if worst["slack"] < 0:
                failures.append("%s %s %s %.3f ns at %s" % (session["corner"], session["mode"], side,
                                                            worst["slack"], worst["to"]))
    if result["estimated"]:
        failures.append("top parasitics at %s are not sign-off's" % " ".join(result["estimated"]))
    if failures:
        print("flat timing: FAIL (%s)" % "; ".join(failures))
        return 1
    print("flat timing: PASS")
    return 0


# Read a session's clock arrivals as (latency, pin, clock, is a macro, cell) with the midpoint of early and late
def read_arrivals(session, macro_patterns):
    pins = []
    with open(session["arrivals"]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "cell", "clock", "early", "late"]:
            raise CheckError(f"{session['arrivals']}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, cell, clock, early, late = fields
                latency = (float(early) + float(late)) / 2
            except ValueError:
                raise CheckError(f"{session['arrivals']}:{number}: no clock arrival in '{line.strip()}'")
            pins.append((latency, pin, clock, any(fnmatch.fnmatchcase(cell, p) for p in macro_patterns), cell))
    return pins


# Judge insertion delay and skew of the judged clock at every register and macro clock pin, and where asked
# the flops' window and the lead of the named macros on it, and report earliest, latest and mean arrival of
# every clock at registers and at macro clock pins
def judge_clock(args):
    if args.lead_macro and args.lead_limit is None:
        raise CheckError("--lead-macro needs --lead-limit")
    result = read_sessions(args.sessions)
    failures = list(result["problems"])
    by_corner = {}
    figures = []
    for session in result["sessions"]:
        arrivals = read_arrivals(session, args.macro)
        clocks = sorted({pin[2] for pin in arrivals})
        for clock in clocks:
            for sinks, is_macro in (("registers", False), ("macros", True)):
                times = [pin[0] for pin in arrivals if pin[2] == clock and pin[3] == is_macro]
                if times:
                    figures.append((session["corner"], session["mode"], clock, sinks, len(times), min(times),
                                    max(times), sum(times) / len(times)))

        # Hold the judged clock to the limits
        pins = sorted(pin for pin in arrivals if pin[2] == args.clock)
        if not pins:
            raise CheckError(f"{session['arrivals']}: no clock pin of {args.clock}")
        latest, earliest = pins[-1], pins[0]
        skew = latest[0] - earliest[0]
        macros = sum(1 for pin in pins if pin[3])
        print("%s %s: %d clock pins of %s (%d of macros), insertion %.3f to %.3f ns, skew %.3f ns" % (
            session["corner"], session["mode"], len(pins), args.clock, macros, earliest[0], latest[0], skew))
        print("  latest   %.3f ns at %s" % (latest[0], latest[1]))
        print("  earliest %.3f ns at %s" % (earliest[0], earliest[1]))
        if not macros and args.macro:
            failures.append(f"{session['corner']} {session['mode']}: no macro clock pin found")
        worst = by_corner.setdefault(session["corner"], [0.0, 0.0, session["top_parasitics"]])
        worst[0] = max(worst[0], latest[0])
        worst[1] = max(worst[1], skew)
        if latest[0] > args.latency_limit:
            failures.append("%s %s insertion %.3f ns at %s" % (session["corner"], session["mode"], latest[0],
                                                              latest[1]))
        if skew > args.skew_limit:
            failures.append("%s %s skew %.3f ns" % (session["corner"], session["mode"], skew))

        # Hold the flops to their window, and the leading macros ahead of its opening, at the corner where the
        # clock plan sets them. The other corners are reported only.
        flops = [pin for pin in pins if not pin[3]]
        if args.window_limit is not None:
            span = flops[-1][0] - flops[0][0]
            print("  flops    %.3f to %.3f ns, span %.3f ns, from %s to %s" % (
                flops[0][0], flops[-1][0], span, flops[0][1], flops[-1][1]))
            if span > args.window_limit and session["corner"] == args.plan_corner:
                failures.append("%s %s flops span %.3f ns" % (session["corner"], session["mode"], span))
        if args.lead_macro:
            leading = [pin for pin in pins if any(fnmatch.fnmatchcase(pin[4], p) for p in args.lead_macro)]
            if not leading:
                failures.append(f"{session['corner']} {session['mode']}: no clock pin of a leading macro")
            else:
                first, last = leading[0], leading[-1]
                print("  leading macros %.3f to %.3f ns, %.3f to %.3f ns ahead of the first flop, latest at %s" % (
                    first[0], last[0], flops[0][0] - last[0], flops[0][0] - first[0], last[1]))
                judged = session["corner"] == args.plan_corner
                if judged and last[0] >= flops[0][0]:
                    failures.append("%s %s macro %s %.3f ns after the first flop" % (
                        session["corner"], session["mode"], last[1], last[0] - flops[0][0]))
                if judged and flops[0][0] - first[0] > args.lead_limit:
                    failures.append("%s %s macro %s %.3f ns ahead of the first flop" % (
                        session["corner"], session["mode"], first[1], flops[0][0] - first[0]))

    # Report the arrivals of every clock, with each pin at the midpoint of its early and late arrival
    print("%-6s %-6s %-8s %-10s %6s %9s %9s %9s" % ("corner", "mode", "clock", "sinks", "pins", "earliest",
                                                    "latest", "mean"))
    for corner, mode, clock, sinks, count, earliest, latest, mean in figures:
        print("%-6s %-6s %-8s %-10s %6d %9.3f %9.3f %9.3f" % (corner, mode, clock, sinks, count, earliest,
                                                              latest, mean))
    print("%-6s %10s %10s  %s" % ("corner", "insertion", "skew", "top parasitics"))
    for corner, (latency, skew, source) in by_corner.items():
        print("%-6s %10.3f %10.3f  %s" % (corner, latency, skew, source))
    print("limits: insertion %.2f ns, skew %.2f ns, from the %s port to each pin" % (
        args.latency_limit, args.skew_limit, args.clock))
    if result["estimated"]:
        failures.append("top parasitics at %s are not sign-off's" % " ".join(result["estimated"]))
    if failures:
        print("clock tree: FAIL (%s)" % "; ".join(failures))
        return 1
    print("clock tree: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Time the levels flat and measure the clock tree.")
    commands = parser.add_subparsers(dest="command", required=True)
    runner = commands.add_parser("run", help="run one session of the router for each corner and mode")
    runner.add_argument("--router", required=True, help="command line of the router, less the script")
    runner.add_argument("--out", required=True)
    runner.add_argument("--top", required=True)
    runner.add_argument("--lef", action="append", required=True)
    runner.add_argument("--netlist", action="append", required=True, help="partition first, then the top")
    runner.add_argument("--instance", action="append", required=True)
    runner.add_argument("--corner", action="append", nargs="+", required=True, metavar="NAME LIB")
    runner.add_argument("--mode", action="append", nargs=2, required=True, metavar=("NAME", "SDC"))
    runner.add_argument("--block-spef", action="append", nargs=2, required=True, metavar=("CORNER", "SPEF"))
    runner.add_argument("--block-report", help="sign-off's report, which must name the partition's layout")
    runner.add_argument("--block-layout")
    runner.add_argument("--top-spef", action="append", nargs=2, default=[], metavar=("CORNER", "SPEF"))
    runner.add_argument("--top-report", help="sign-off's report, which must name the top's layout")
    runner.add_argument("--top-layout")
    runner.add_argument("--top-flow-spef")
    runner.add_argument("--timeout", type=int, default=TIMEOUT_S)
    slack = commands.add_parser("slack", help="judge worst setup and hold")
    slack.add_argument("sessions")
    clock = commands.add_parser("clock", help="judge insertion delay and skew")
    clock.add_argument("sessions")
    clock.add_argument("--latency-limit", type=float, required=True)
    clock.add_argument("--skew-limit", type=float, required=True)
    clock.add_argument("--clock", default="clk", help="the clock held to the limits")
    clock.add_argument("--macro", action="append", default=[], help="cell name pattern of the macros")
    clock.add_argument("--window-limit", type=float, help="widest spread of the flops' arrivals")
    clock.add_argument("--lead-macro", action="append", default=[],
                       help="cell name pattern of the macros that must arrive ahead of every flop")
    clock.add_argument("--lead-limit", type=float, help="largest lead of those macros on the first flop")
    clock.add_argument("--plan-corner", default="slow", help="the corner at which the window and the lead are judged")
    args = parser.parse_args()

    label = {"run": "flat timing", "slack": "flat timing", "clock": "clock tree"}[args.command]
    try:
        return {"run": run, "slack": judge_slack, "clock": judge_clock}[args.command](args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"{label}: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
