#!/usr/bin/env python3
"""Worst paths by class across the hierarchy"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import CheckError, sha256  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "path_classes.tcl")
TIMEOUT_S = 900

# Classes in order of precedence, with their names in the report
CLASSES = [
    ("sram_output", "SRAM output"),
    ("sram_input", "SRAM input"),
    ("clock_gate", "clock gates"),
    ("partition_port", "partition ports"),
    ("correlator", "correlator"),
    ("farrow", "Farrow"),
    ("peak", "peak and fraction"),
    ("averager", "averager"),
    ("register_port", "register port"),
    ("partition_other", "other partition"),
    ("top_other", "other top"),
]
LABELS = dict(CLASSES)

# Partition units and the register port
UNITS = [("correlator", "u_corr"), ("farrow", "u_farrow"), ("peak", "u_peak"), ("averager", "u_avg")]
REGISTER_UNIT = "u_regs"
REGISTER_PORTS = "cfg_*"

# Lines that the session prints after its prefix
SESSION_LINES = [
    ("period", re.compile(r"period (\S+) ([\d.]+)$")),
    ("parasitics", re.compile(r"parasitics of (\S+) from (\S+)$")),
    ("open", re.compile(r"(\d+) outputs drive no net or a net with no load$")),
    ("objects", re.compile(r"(\d+) macros, (\d+) clock gates, (\d+) partition pins$")),
    ("query", re.compile(r"query (\S+) found (\d+) paths$")),
    ("paths", re.compile(r"(\d+) paths written to (\S+)$")),
    ("reports", re.compile(r"(\d+) path reports written to (\S+)$")),
    ("arc", re.compile(r"sram arc (\S+) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)$")),
    ("no_arc", re.compile(r"no SRAM output path$")),
    ("no_macro", re.compile(r"macro pattern (\S+) matches no cell$")),
    ("kind", re.compile(r"kind (\S+) (\d+) macros$")),
    ("kind_path", re.compile(r"kind path (\S+) (-?[\d.]+) (\S+) (\S+)$")),
    ("kind_none", re.compile(r"kind path (\S+) none$")),
    ("kind_reports", re.compile(r"(\d+) kind reports written to (\S+)$")),
    ("kind_arc", re.compile(r"kind arc (\S+) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)$")),
    ("done", re.compile(r"done$")),
]
PREFIX = "classes: "


# Judge whether sign-off's report judged this very layout. The report names its inputs relative to the
# checkout that ran sign-off, which may be another one than this (a release's own build), so a recorded path
# also matches the end of the layout's absolute path, and the digest decides.
def signoff_current(report, layout):
    if not os.path.exists(report):
        return False, f"{report} is missing"
    try:
        inputs = json.load(open(report)).get("inputs", {})
    except (OSError, ValueError) as error:
        return False, f"{report} cannot be read: {error}"
    target = os.path.abspath(layout)
    digests = [digest for path, digest in inputs.items()
               if os.path.normpath(path) == os.path.normpath(layout)
               or (not os.path.isabs(path) and target.endswith(os.sep + os.path.normpath(path)))]
    if not digests:
        return False, f"{report} does not name {layout}"
    if not os.path.exists(layout):
        return False, f"{layout} is missing"
    if sha256(layout) not in digests:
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


# Read a period in ns, which must be a plain positive decimal number, as make's target names it
def period_value(text):
    if not re.fullmatch(r"\d+(\.\d+)?", text) or float(text) <= 0:
        raise CheckError(f"the period '{text}' is not a positive number of ns")
    return float(text)


# Copy the SDC with only the period of one clock changed. The create_clock line must give the period as a
# number, since a variable or an expression cannot be changed safely in a copy.
def override_period(sdc, clock, period, out):
    lines = open(sdc).read().splitlines(keepends=True)
    found = []
    for index, line in enumerate(lines):
        if not re.match(r"\s*create_clock\b", line):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        if name:
            if name.group(1) != clock:
                continue
        elif not re.search(r"\[get_ports\s+\{?%s\}?\]" % re.escape(clock), line):
            continue
        found.append(index)
    if len(found) != 1:
        raise CheckError(f"{sdc}: {len(found)} create_clock lines of {clock}, where one is needed")
    index = found[0]
    match = re.match(r"(.*-period\s+)(\d+(?:\.\d*)?)(\s.*)$", lines[index], re.S)
    if not match:
        raise CheckError(f"{sdc}: no create_clock of {clock} with a number after -period")
    before = float(match.group(2))
    lines[index] = f"{match.group(1)}{period:g}{match.group(3)}"
    stem = os.path.basename(sdc)
    if stem.endswith(".sdc"):
        stem = stem[:-4]
    copy = os.path.join(out, f"{stem}.period_{period:g}.sdc")
    with open(copy, "w") as handle:
        handle.writelines(lines)
    return copy, before


# Run one session of the router and read its results
def run_session(args, corner, side, libs, sdc, top_spef):
    name = f"{corner}_{side}"
    log = os.path.join(args.out, name + ".log")
    paths = os.path.join(args.out, name + ".paths.tsv")
    reports = os.path.join(args.out, name + ".reports.txt")
    kind_reports = os.path.join(args.out, name + ".kinds.txt")
    block_spef = dict(args.block_spef)[corner]
    environment = dict(os.environ)
    environment.update({
        "CLASS_LEFS": " ".join(args.lef),
        "CLASS_LIBS": " ".join(libs),
        "CLASS_NETLISTS": " ".join(args.netlist),
        "CLASS_TOP": args.top,
        "CLASS_SDC": sdc,
        "CLASS_BLOCK_SPEFS": " ".join(f"{instance} {block_spef}" for instance in args.instance),
        "CLASS_SPEF": top_spef,
        "CLASS_PARTITIONS": " ".join(args.instance),
        "CLASS_MACROS": " ".join(args.macro),
        "CLASS_GATES": " ".join(args.gate),
        "CLASS_UNITS": " ".join(f"{unit} {prefix}" for unit, prefix in UNITS),
        "CLASS_REGISTER_UNIT": REGISTER_UNIT,
        "CLASS_REGISTER_PORTS": REGISTER_PORTS,
        "CLASS_SIDE": side,
        "CLASS_PATHS": paths,
        "CLASS_REPORTS": reports,
        "CLASS_KIND_REPORTS": kind_reports,
        "CLASS_REPORT_COUNT": str(args.reports),
    })
    for path in (paths, reports, kind_reports):
        if os.path.exists(path):
            os.remove(path)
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

    # Reject any session line that no pattern knows
    seen = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith(PREFIX):
            continue
        body = line[len(PREFIX):]
        for key, pattern in SESSION_LINES:
            match = pattern.match(body)
            if match:
                seen.setdefault(key, []).append(match.groups())
                break
        else:
            raise CheckError(f"{log}:{number}: unparsed line '{line}'")
    for key in ("period", "open", "objects", "paths", "reports", "kind_reports", "done"):
        if key not in seen:
            raise CheckError(f"{name}: the session stopped early, log {log}")

    # Require full parasitics on every driver that has a wire
    annotation = {}
    for count, kind in re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M):
        annotation[kind] = int(count)
    if len(annotation) != 2:
        raise CheckError(f"{name}: no parasitic annotation report in {log}")
    annotation["unannotated"] -= min(annotation["unannotated"], int(seen["open"][0][0]))
    if any(annotation.values()):
        raise CheckError(f"{name}: {annotation['unannotated']} drivers without parasitics and "
                         f"{annotation['partially unannotated']} with part of them, log {log}")

    periods = {clock: float(period) for clock, period in seen["period"]}
    if args.clock not in periods:
        raise CheckError(f"{name}: the SDC defines no clock {args.clock}")
    session = {"corner": corner, "side": side, "log": log, "reports": reports, "seconds": seconds,
               "period": periods[args.clock], "rows": read_paths(paths, int(seen["paths"][0][0]))}
    check_reports(reports, int(seen["reports"][0][0]))
    if side == "setup":
        if "arc" not in seen:
            raise CheckError(f"{name}: no path starts at a macro, so the SRAM clock to output is unknown")
        clock_pin, output_pin, cell, late, none = seen["arc"][0]
        session["arc"] = {"clock_pin": clock_pin, "output_pin": output_pin, "cell": cell,
                          "derated": float(late), "plain": float(none)}
    session["kinds"] = read_kinds(name, seen, side)
    if int(seen["kind_reports"][0][0]) != len(session["kinds"]):
        raise CheckError(f"{name}: {seen['kind_reports'][0][0]} reports of {len(session['kinds'])} macro kinds")
    check_reports(kind_reports, len(session["kinds"]))
    session["kind_reports"] = kind_reports

    # Hold the kinds' worst paths to the worst SRAM output path of the class
    outputs = [row[1] for row in session["rows"] if row[0] == "sram_output"]
    worst_kind = min(found["path"]["slack"] for found in session["kinds"].values())
    if not outputs or abs(outputs[0] - worst_kind) > 0.0015:
        raise CheckError(f"{name}: the worst path of the macro kinds gives {worst_kind:.3f} ns, where the "
                         f"SRAM output class gives {outputs[0] if outputs else 'none'}")
    return session


# Take each macro kind's worst path, and on the setup side its clock to output. Every macro pattern must name
# a macro, and every kind must start a path.
def read_kinds(name, seen, side):
    if "no_macro" in seen:
        raise CheckError(f"{name}: the macro pattern {seen['no_macro'][0][0]} names no macro")
    if "kind_none" in seen:
        raise CheckError(f"{name}: no path starts at a {seen['kind_none'][0][0]} macro")
    kinds = {}
    for kind, count in seen.get("kind", []):
        kinds.setdefault(kind, {"macros": int(count)})
    if not kinds:
        raise CheckError(f"{name}: no macro kind was found")
    for kind, slack, endpoint, startpoint in seen.get("kind_path", []):
        if kind in kinds:
            kinds[kind].setdefault("path", {"slack": float(slack), "endpoint": endpoint, "startpoint": startpoint})
    for kind, clock_pin, output_pin, late, none in seen.get("kind_arc", []):
        if kind in kinds:
            kinds[kind].setdefault("arc", {"clock_pin": clock_pin, "output_pin": output_pin,
                                           "derated": float(late), "plain": float(none)})
    for kind, found in kinds.items():
        if "path" not in found:
            raise CheckError(f"{name}: no worst path of the {kind} macros")
        if side == "setup" and "arc" not in found:
            raise CheckError(f"{name}: no clock to output of the {kind} macros")
    return kinds


# Read the session's paths, worst first
def read_paths(path, count):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["class", "slack", "endpoint", "startpoint"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                kind, slack, endpoint, startpoint = fields
                slack = float(slack)
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
            if kind not in LABELS:
                raise CheckError(f"{path}:{number}: unknown class {kind}")
            rows.append((kind, slack, endpoint, startpoint))
    if len(rows) != count:
        raise CheckError(f"{path}: {len(rows)} paths where the session wrote {count}")
    if not rows:
        raise CheckError(f"{path}: no path is timed")
    return sorted(rows, key=lambda row: row[1])


# Check that each full report gives the slack that its heading names
def check_reports(path, count):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    blocks = open(path).read().split("\n==== ")[1:]
    if count == 0 or len(blocks) != count:
        raise CheckError(f"{path}: {len(blocks)} path reports where the session wrote {count}")
    for block in blocks:
        heading = re.match(r"(\S+), (?:setup|hold) slack (-?[\d.]+) ns at (\S+)", block)
        slacks = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not heading or len(slacks) != 1:
            raise CheckError(f"{path}: no single path under '{block.splitlines()[0]}'")
        if abs(float(slacks[0]) - float(heading.group(2))) > 0.0015:
            raise CheckError(f"{path}: the report at {heading.group(3)} gives {slacks[0]} ns, where "
                             f"{heading.group(2)} ns was found")


# Take the worst endpoints of each class, worst first. The copies of one partition endpoint count as one, with
# the worst copy named.
def worst_by_class(rows, count, instances):
    found = {}
    for kind, slack, endpoint, startpoint in rows:
        level, _, local = endpoint.partition("/")
        key = local if level in instances else endpoint
        members = found.setdefault(kind, {})
        if key in members:
            members[key]["copies"] += 1
            members[key]["best"] = slack
        elif len(members) < count:
            members[key] = {"slack": slack, "endpoint": endpoint, "startpoint": startpoint, "copies": 1,
                            "best": slack}
    return {kind: list(members.values()) for kind, members in found.items()}


# Name a macro kind briefly by its ports and size (2P 512x16), where the names allow it
def kind_labels(kinds):
    labels = {}
    for kind in kinds:
        match = re.search(r"_(\d+P)_(\d+x\d+)_", kind)
        labels[kind] = f"{match.group(1)} {match.group(2)}" if match else kind
    if len(set(labels.values())) != len(labels):
        return {kind: kind for kind in kinds}
    return labels


# Write the report
def write_report(args, setup, hold, period_note, sources, problems):
    setup_classes = worst_by_class(setup["rows"], args.count, args.instance)
    hold_classes = worst_by_class(hold["rows"], args.count, args.instance)
    labels = kind_labels(setup["kinds"])
    lines = [f"Worst paths by class: {args.top} over {' '.join(args.instance)}, {args.mode[0]} mode", ""]
    lines.append(period_note)
    lines.append(f"Setup at the {setup['corner']} corner, hold at the {hold['corner']} corner.")
    for corner, (spef, source) in sources.items():
        lines.append(f"Top parasitics at {corner}: {spef} ({source}).")
    for problem in problems:
        lines.append(f"Not usable for a run record: {problem}.")
    lines.append("")

    # Summarize each class by its worst endpoint, setup or hold
    columns = "%-17s %8s %8s  %-5s  %-56s  %s"
    lines.append(columns % ("class", "setup", "hold", "worst", "endpoint", "startpoint"))
    for kind, label in CLASSES:
        setup_worst = setup_classes.get(kind, [None])[0]
        hold_worst = hold_classes.get(kind, [None])[0]
        sides = [(member["slack"], side, member) for side, member in (("setup", setup_worst), ("hold", hold_worst))
                 if member]
        if not sides:
            lines.append(columns % (label, "-", "-", "-", "no path", ""))
            continue
        _, side, member = min(sides, key=lambda item: item[0])
        lines.append(columns % (label, "%.3f" % setup_worst["slack"] if setup_worst else "-",
                                "%.3f" % hold_worst["slack"] if hold_worst else "-", side, member["endpoint"],
                                member["startpoint"]))

        # Break the SRAM outputs down by macro kind
        if kind != "sram_output":
            continue
        for macro_kind, short in labels.items():
            setup_path = setup["kinds"][macro_kind]["path"]
            hold_path = hold["kinds"].get(macro_kind, {}).get("path")
            sides = [(path["slack"], side, path) for side, path in (("setup", setup_path), ("hold", hold_path))
                     if path]
            _, side, path = min(sides, key=lambda item: item[0])
            lines.append(columns % ("  " + short, "%.3f" % setup_path["slack"],
                                    "%.3f" % hold_path["slack"] if hold_path else "-", side, path["endpoint"],
                                    path["startpoint"]))
    lines.append("")
    for session, side in ((setup, "setup"), (hold, "hold")):
        worst = session["rows"][0]
        lines.append("Worst %s: %.3f ns at %s, from %s (%s)." % (side, worst[1], worst[2], worst[3],
                                                                 LABELS[worst[0]]))
    lines.append("")

    # Give the SRAM read's share of the cycle
    arc = setup["arc"]
    period = setup["period"]
    lines.append(f"SRAM clock to output at the {setup['corner']} corner, on the worst SRAM output path: "
                 f"{arc['clock_pin']} to {arc['output_pin']} ({arc['cell']})")
    lines.append("  %.3f ns before the late derate, %.1f%% of the %.3f ns cycle" % (
        arc["plain"], 100 * arc["plain"] / period, period))
    lines.append("  %.3f ns derated, %.1f%% of the cycle" % (arc["derated"], 100 * arc["derated"] / period))
    lines.append("")

    # Give each macro kind's worst setup path and its read's share of the cycle
    lines.append(f"Worst setup path from each SRAM macro kind at the {setup['corner']} corner, with the clock to "
                 f"output of its macro in ns and as a share of the {period:.3f} ns cycle")
    columns = "%-10s %-32s %6s %8s %9s %7s %9s %7s"
    lines.append(columns % ("kind", "macro", "macros", "slack", "before", "share", "derated", "share"))
    for macro_kind, short in labels.items():
        found = setup["kinds"][macro_kind]
        kind_arc = found["arc"]
        lines.append(columns % (short, macro_kind, found["macros"], "%.3f" % found["path"]["slack"],
                                "%.3f" % kind_arc["plain"], "%.1f%%" % (100 * kind_arc["plain"] / period),
                                "%.3f" % kind_arc["derated"], "%.1f%%" % (100 * kind_arc["derated"] / period)))
    for macro_kind, short in labels.items():
        found = setup["kinds"][macro_kind]
        lines.append("")
        lines.append(f"{short} ({macro_kind}), setup slack {found['path']['slack']:.3f} ns")
        lines.append(f"  endpoint    {found['path']['endpoint']}")
        lines.append(f"  startpoint  {found['path']['startpoint']}")
        lines.append(f"  arc         {found['arc']['clock_pin']} to {found['arc']['output_pin']}")
    lines.append("")

    # List the worst endpoints of each class
    lines.append(f"Worst {args.count} endpoints of each class, slack in ns, with the copies of a partition's "
                 f"endpoint on one line")
    for kind, label in CLASSES:
        for session, found in ((setup, setup_classes), (hold, hold_classes)):
            lines.append("")
            lines.append(f"{label}, {session['side']} at the {session['corner']} corner")
            for member in found.get(kind, []):
                copies = ""
                if member["copies"] > 1:
                    copies = "  (%d copies, best %.3f)" % (member["copies"], member["best"])
                lines.append("  %8.3f  %-56s  from %s%s" % (member["slack"], member["endpoint"],
                                                           member["startpoint"], copies))
            if kind not in found:
                lines.append("  no path")
    lines.append("")
    lines.append(f"Full reports of the worst path of each class: {setup['reports']} and {hold['reports']}")
    lines.append(f"Full reports of the worst path from each macro kind: {setup['kind_reports']} and "
                 f"{hold['kind_reports']}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "classes.txt"), "w") as handle:
        handle.write(text)
    return text


def run(args):
    if args.period is not None:
        args.period = period_value(args.period)
    os.makedirs(args.out, exist_ok=True)
    problems = []
    mode, sdc = args.mode
    corners = {corner: libs for corner, *libs in args.corner}
    for corner in (args.setup_corner, args.hold_corner):
        if corner not in corners:
            raise CheckError(f"no --corner {corner}")
        if corner not in dict(args.block_spef):
            raise CheckError(f"no --block-spef for the {corner} corner")

    # Hold the partition's parasitics to its current layout
    if args.block_report:
        current, why = signoff_current(args.block_report, args.block_layout)
        if not current:
            problems.append(f"partition: {why}")
    missing = [path for path in args.lef + args.netlist + [sdc] + [path for _, path in args.block_spef]
               if not os.path.exists(path)]
    for corner in (args.setup_corner, args.hold_corner):
        missing += [path for path in corners[corner] if not os.path.exists(path)]
    if missing:
        raise CheckError("missing " + " ".join(sorted(set(missing))))

    if args.count < 1 or args.reports < 1:
        raise CheckError("--count and --reports must be at least 1")

    # Set the period in a copy of the SDC
    if args.period is not None:
        session_sdc, before = override_period(sdc, args.clock, args.period, args.out)
        period_note = (f"The {args.clock} period is {args.period:g} ns, from {session_sdc}, a copy of {sdc} with only "
                       f"the create_clock period of {args.clock} changed from {before:g} ns.")
        print(f"path classes: {args.clock} at {args.period:g} ns in {session_sdc}, a copy of {sdc}", flush=True)
    else:
        session_sdc = sdc
        period_note = None

    # Time setup at one corner and hold at the other
    sessions = {}
    sources = {}
    for side, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
        top_spef, source = top_parasitics(corner, args, problems)
        if top_spef is None:
            raise CheckError(f"top: no parasitics for the {corner} corner, neither sign-off's nor the flow's")
        if source not in ("sign-off extraction", "extraction per corner"):
            problems.append(f"top parasitics at {corner} are not sign-off's")
        sources[corner] = (top_spef, source)
        print(f"path classes: {corner} corner, {side}, {mode} mode, top parasitics from {top_spef} ({source})",
              flush=True)
        session = run_session(args, corner, side, corners[corner], session_sdc, top_spef)
        if args.period is not None and abs(session["period"] - args.period) > 1e-4:
            raise CheckError(f"{corner}: the session timed {args.clock} at {session['period']} ns, "
                             f"not {args.period:g} ns")
        sessions[side] = session
        print("path classes: %s %s worst %.3f ns, %d paths, %.0f s" % (
            corner, side, session["rows"][0][1], len(session["rows"]), session["seconds"]), flush=True)

    if period_note is None:
        period_note = f"The {args.clock} period is {sessions['setup']['period']:g} ns, as {sdc} sets it."
    text = write_report(args, sessions["setup"], sessions["hold"], period_note, sources, sorted(set(problems)))
    print(text, end="")
    if problems:
        print("path classes: FAIL (%s)" % "; ".join(sorted(set(problems))))
        return 1
    print(f"path classes: written to {args.out}/classes.txt")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Report the worst paths of each class across the hierarchy.")
    parser.add_argument("--router", required=True, help="command line of the router, less the script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="partition first, then the top")
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--corner", action="append", nargs="+", required=True, metavar="NAME LIB")
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--mode", nargs=2, required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--period", help="time the clock at this period in ns, in a copy of the SDC")
    parser.add_argument("--clock", default="clk", help="the clock whose period is reported and may be set")
    parser.add_argument("--block-spef", action="append", nargs=2, required=True, metavar=("CORNER", "SPEF"))
    parser.add_argument("--block-report", help="sign-off's report, which must name the partition's layout")
    parser.add_argument("--block-layout")
    parser.add_argument("--top-spef", action="append", nargs=2, default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--top-report", help="sign-off's report, which must name the top's layout")
    parser.add_argument("--top-layout")
    parser.add_argument("--top-flow-spef")
    parser.add_argument("--macro", action="append", default=[], help="cell name pattern of the macros")
    parser.add_argument("--gate", action="append", default=[], help="cell name pattern of the clock gates")
    parser.add_argument("--count", type=int, default=5, help="endpoints listed for each class and side")
    parser.add_argument("--reports", type=int, default=1, help="full path reports for each class and side")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    args = parser.parse_args()
    try:
        return run(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"path classes: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
