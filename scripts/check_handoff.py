#!/usr/bin/env python3
"""Hand-off views against sign-off"""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings, words  # noqa: E402

SCRIPT = "scripts/handoff_timing.tcl"
TIMEOUT_S = 900


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off's figures serve only where its report judged the layout that the hand-off holds
def signoff_figures(report, level, layout, failures, source=None):
    if not os.path.exists(report):
        failures.append(f"{level}: {report} is missing")
        return {}
    data = json.load(open(report))
    inputs = data.get("inputs", {})
    if source:
        # The level's layout as the configuration names it, where a frozen start is among the inputs too
        judged = [digest for path, digest in inputs.items() if os.path.normpath(path) == os.path.normpath(source)]
    else:
        judged = [digest for path, digest in inputs.items()
                  if os.path.basename(path) == "final.def" and os.path.basename(os.path.dirname(path)) == level]
    if not os.path.exists(layout):
        failures.append(f"{level}: {layout} is missing")
    elif not judged:
        failures.append(f"{level}: {report} names no layout of {level}")
    elif judged[0] != sha256(layout):
        failures.append(f"{level}: {report} judged another layout than {layout}")
    return data.get("figures", {})


# Run one timing session on the hand-off views and read what it found
def run_session(args, level, mode, corner, libs):
    folder = os.path.join(args.views, level)
    name = f"{level}.{mode}.{corner}"
    lefs = list(args.lef)
    libs = list(libs)
    if args.partition and level != args.partition:
        lefs.append(os.path.join(args.views, args.partition, f"{args.partition}.lef"))
        libs.append(os.path.join(args.views, args.partition, f"{args.partition}_{corner}.lib"))
    sdc = os.path.join(folder, f"{name}.sdc")
    spef = os.path.join(folder, f"{level}_{corner}.spef")
    netlist = os.path.join(folder, f"{level}.v")
    missing = [path for path in lefs + libs + [sdc, spef, netlist] if not os.path.exists(path)]
    if missing:
        return {"error": "missing " + " ".join(missing)}

    log = os.path.join(args.out, name + ".log")
    environment = dict(os.environ)
    environment.update({
        "CHECK_LEFS": " ".join(lefs),
        "CHECK_LIBS": " ".join(libs),
        "CHECK_NETLIST": netlist,
        "CHECK_TOP": level,
        "CHECK_SPEF": spef,
        "CHECK_SDC": sdc,
        "CHECK_REPORT": os.path.join(args.out, name),
    })
    command = shlex.split(args.timer)
    while command and re.match(r"^\w+=", command[0]):
        key, value = command.pop(0).split("=", 1)
        environment[key] = value
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return {"error": f"time-out after {TIMEOUT_S} s, log {log}"}
    text = open(log).read()
    session = {"seconds": time.time() - start, "log": log, "unmatched": [], "unconstrained": [], "unannotated": [],
               "budgets": {}}
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if status != 0 or errors or not re.search(r"^handoff: done$", text, re.M):
        session["error"] = f"the session failed (exit {status}): {(errors or ['no message'])[0]}, log {log}"
        return session
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] != ["handoff:"] or len(fields) < 3:
            continue
        kind = fields[1]
        if kind == "unmatched":
            session["unmatched"].append((fields[2], " ".join(fields[3:])))
        elif kind == "budget":
            session["budgets"][fields[3]] = (fields[2], fields[4])
        elif kind in ("setup", "hold") and fields[2] != "none":
            session[kind] = float(fields[2])
        elif kind in ("unconstrained", "unannotated") and fields[2] in ("endpoints", "drivers"):
            session[kind + "_count"] = int(fields[3])
        elif kind in ("unconstrained", "unannotated"):
            session[kind].append(fields[2])
    return session


# Ports of a netlist's module, buses expanded
def netlist_ports(path, module):
    ports = {}
    inside = False
    for line in open(path):
        if re.match(r"\s*module\s+%s\b" % re.escape(module), line):
            inside = True
        elif inside and re.match(r"\s*endmodule\b", line):
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line) if inside else None
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


# Pins, outline and obstructions of one macro in a LEF
def read_abstract(path, macro):
    found = {"pins": {}, "size": None, "obstructions": []}
    inside = False
    section = None
    pin = None
    layer = None
    for line in open(path):
        fields = line.replace(";", " ; ").split()
        if not fields:
            continue
        key = fields[0]
        if key == "MACRO":
            inside = fields[1] == macro
        elif not inside:
            continue
        elif key == "SIZE":
            found["size"] = (float(fields[1]), float(fields[3]))
        elif key == "PIN":
            section = "pin"
            pin = {"use": "SIGNAL", "rects": []}
            found["pins"][fields[1]] = pin
        elif key == "USE" and section == "pin":
            pin["use"] = fields[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = fields[1]
        elif key == "RECT":
            rect = (layer, tuple(float(value) for value in fields[1:5]))
            if section == "pin":
                pin["rects"].append(rect)
            elif section == "obs":
                found["obstructions"].append(rect)
        elif key == "END" and len(fields) > 1 and fields[1] == macro:
            inside = False
        elif key == "END" and section == "obs" and len(fields) == 1:
            section = None
    return found


# Pins of one cell in a Liberty file, each with the reference pin and kind of its timing groups
def read_liberty(path, cell):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);")
    stack = []
    pins = {}
    timing = None
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if ("cell", cell) not in stack:
                continue
            if kind == "pin":
                pins.setdefault(name, [])
            elif kind == "timing":
                timing = {}
        elif match.group(0) == "}":
            kind, name = stack.pop()
            if kind == "timing" and timing is not None and stack and stack[-1][0] == "pin":
                pins[stack[-1][1]].append((timing.get("related_pin", ""), timing.get("timing_type", "")))
                timing = None
        elif timing is not None and stack[-1][0] == "timing":
            timing[match.group(3)] = match.group(4).strip().strip('"')
    return pins


# Layers that the keep-out keeps free: the settings' list and the cut layers between two of them
def keepout_layers(tech_lef, settings):
    routing = words(settings["keepout_layers"])
    order = []
    for line in open(tech_lef):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "LAYER" and not line[0].isspace():
            order.append([fields[1], ""])
        elif len(fields) >= 2 and fields[0] == "TYPE" and order and not order[-1][1]:
            order[-1][1] = fields[1]
    free = list(routing)
    for index in range(1, len(order) - 1):
        if order[index][1] == "CUT" and order[index - 1][0] in routing and order[index + 1][0] in routing:
            free.append(order[index][0])
    return free


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


# The abstract's pins, arcs and keep-out against the netlist's ports and the budgets of the main mode
def check_abstract(args, level, budgets, failures):
    folder = os.path.join(args.views, level)
    netlist = os.path.join(folder, f"{level}.v")
    lef = os.path.join(folder, f"{level}.lef")
    for path in (netlist, lef):
        if not os.path.exists(path):
            failures.append(f"{level}: {path} is missing")
            return
    ports = netlist_ports(netlist, level)
    abstract = read_abstract(lef, level)
    pins = {name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    print(f"handoff check: {level} LEF, {len(pins)} signal pins against {len(ports)} ports of the netlist", flush=True)
    for name in sorted(set(ports) - pins):
        failures.append(f"{level} LEF: port {name} has no pin")
    for name in sorted(pins - set(ports)):
        failures.append(f"{level} LEF: pin {name} is no port of the netlist")

    # Keep-out square in the northeast corner of the outline
    settings = read_settings(args.settings)
    size = float(settings["keepout_size"])
    width, height = abstract["size"]
    box = (width - size, height - size, width, height)
    free = keepout_layers(args.tech_lef, settings)
    print("handoff check: %s LEF, keep-out %.2f %.2f %.2f %.2f on %s" % (level, *box, " ".join(free)), flush=True)
    shapes = [("obstruction", layer, rect) for layer, rect in abstract["obstructions"]]
    shapes += [(f"pin {name}", layer, rect) for name, pin in abstract["pins"].items() for layer, rect in pin["rects"]]
    for kind, layer, rect in shapes:
        if layer in free and overlaps(rect, box):
            failures.append("%s LEF: %s on %s at %s inside the keep-out" % (level, kind, layer,
                                                                        " ".join("%.3f" % v for v in rect)))

    # Every port at every corner, and an arc for each budget
    if not budgets:
        failures.append(f"{level}: no budgets were read for its arcs")
    for corner in args.library_corner:
        path = os.path.join(folder, f"{level}_{corner}.lib")
        if not os.path.exists(path):
            failures.append(f"{level}: {path} is missing")
            continue
        library = read_liberty(path, level)
        arcs = sum(len(groups) for groups in library.values())
        print(f"handoff check: {level} Liberty, {corner} corner, {len(library)} pins and {arcs} timing groups",
              flush=True)
        for name in sorted(set(ports) - set(library)):
            failures.append(f"{level} Liberty {corner}: port {name} has no pin")
        for name in sorted(set(library) - set(ports)):
            failures.append(f"{level} Liberty {corner}: pin {name} is no port of the netlist")
        for port, (command, clock) in sorted(budgets.items()):
            groups = library.get(port, [])
            kinds = {kind for related, kind in groups if related == clock}
            if command == "set_input_delay":
                needed = [("setup", {"setup_rising", "setup_falling"}), ("hold", {"hold_rising", "hold_falling"})]
            else:
                needed = [("clock to output", {"rising_edge", "falling_edge"})]
            for label, accepted in needed:
                if port in library and not kinds & accepted:
                    failures.append(f"{level} Liberty {corner}: {port} has no {label} arc from {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", required=True, help="command line of the timing sessions")
    parser.add_argument("--lef", action="append", default=[], help="a LEF of the kit")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--corner", action="append", nargs="+", required=True, metavar="ROLE NAME LIB",
                        help="a corner to time: its role, sign-off's name for it and the kit's Liberty")
    parser.add_argument("--source", action="append", nargs=2, default=[], metavar=("NAME", "LAYOUT"),
                        help="the DEF that a level's sign-off configuration names, where it is not NAME/final.def")
    parser.add_argument("--level", action="append", nargs=2, required=True, metavar=("NAME", "REPORT"),
                        help="a level to time and sign-off's report of it")
    parser.add_argument("--mode", action="append", required=True, help="a mode; the first is the main one")
    parser.add_argument("--partition", help="the level that the others place, by its hand-off LEF and Liberty")
    parser.add_argument("--abstract", action="append", default=[], help="a level whose LEF and Liberty to check")
    parser.add_argument("--library-corner", action="append", default=[], help="a corner of the abstract's Liberty")
    parser.add_argument("--settings", help="the settings that hold the keep-out")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns from sign-off's worst slack")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    rows = []
    budgets = {}
    for level, report in args.level:
        layout = os.path.join(args.views, level, f"{level}.def")
        figures = signoff_figures(report, level, layout, failures, dict(args.source).get(level))
        print(f"handoff check: {level}, sign-off's figures from {report}", flush=True)
        for mode in args.mode:
            for role, corner, *libs in args.corner:
                label = f"{level} {mode} {role}"
                print(f"handoff check: {label}, views from {os.path.join(args.views, level)}", flush=True)
                sdc = os.path.join(args.views, level, f"{level}.{mode}.{role}.sdc")
                if os.path.exists(sdc):
                    for number, line in enumerate(open(sdc), 1):
                        if re.match(r"\s*source\b", line):
                            failures.append(f"{label}: {os.path.basename(sdc)}:{number} sources a file: "
                                            + line.strip())
                session = run_session(args, level, mode, role, libs)
                if "error" in session:
                    failures.append(f"{label}: {session['error']}")
                    print(f"handoff check: {label}: {session['error']}", flush=True)
                    continue
                for line, query in session["unmatched"]:
                    failures.append(f"{label}: {line}: {query} matches nothing")
                count = session.get("unconstrained_count", 0)
                if count:
                    failures.append(f"{label}: {count} endpoints are unconstrained, such as "
                                    + " ".join(session["unconstrained"][:3]))
                count = session.get("unannotated_count", 0)
                if count:
                    failures.append(f"{label}: {count} nets have no parasitics, such as "
                                    + " ".join(session["unannotated"][:3]))
                if mode == args.mode[0] and level in args.abstract:
                    budgets.setdefault(level, session["budgets"])
                row = [level, mode, role]
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    own = session.get(side)
                    signoff = figures.get(key)
                    if own is None:
                        failures.append(f"{label}: no {side} path is timed, log {session['log']}")
                    elif signoff is None:
                        failures.append(f"{label}: sign-off's report has no {key}")
                    elif abs(own - signoff) > args.tolerance:
                        failures.append("%s: %s slack %.4f ns is %.1f ps from sign-off's %.4f ns" % (
                            label, side, own, 1000 * (own - signoff), signoff))
                    row += [own, signoff]
                rows.append(row)
                print("handoff check: %s: setup %s, hold %s, %d ports with budgets, %.0f s" % (
                    label, "%.4f ns" % row[3] if row[3] is not None else "none",
                    "%.4f ns" % row[5] if row[5] is not None else "none", len(session["budgets"]),
                    session["seconds"]), flush=True)

    for level in args.abstract:
        check_abstract(args, level, budgets.get(level, {}), failures)

    def number(value):
        return "%9.4f" % value if value is not None else "%9s" % "-"

    def apart(own, signoff):
        return "%8.1f" % (1000 * (own - signoff)) if own is not None and signoff is not None else "%8s" % "-"

    print("%-8s %-6s %-6s %9s %9s %8s %9s %9s %8s" % ("level", "mode", "corner", "setup", "sign-off", "ps",
                                                      "hold", "sign-off", "ps"))
    for level, mode, role, setup, setup_signoff, hold, hold_signoff in rows:
        print("%-8s %-6s %-6s %s %s %s %s %s %s" % (level, mode, role, number(setup), number(setup_signoff),
                                                    apart(setup, setup_signoff), number(hold), number(hold_signoff),
                                                    apart(hold, hold_signoff)))
    for failure in failures:
        print(f"handoff check: {failure}")
    if failures:
        print(f"handoff check: FAIL ({len(failures)} fault{'' if len(failures) == 1 else 's'})")
        return 1
    print(f"handoff check: PASS ({len(rows)} sessions within {1000 * args.tolerance:.0f} ps of sign-off, "
          f"abstracts of {' '.join(args.abstract) or 'no level'} complete)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
