#!/usr/bin/env python3
# Power by unit and class, and clock gate shares

import argparse
import glob
import json
import os
import re
import sys
import time

TOLERANCE = 0.01
GATE_MARGIN = 2.0
CLASSES = ("flops", "clock", "macros", "other")
CLASS_TITLES = {"flops": "Flops", "clock": "Clock network", "macros": "Macros", "other": "Other logic"}
REPORT_FIGURES = {"flops": "sequential_power_mw", "clock": "clock_power_mw",
                  "macros": "macro_power_mw", "other": "combinational_power_mw"}
OWN = "(own cells)"


class Failure(Exception):
    pass


def progress(text):
    print(f"power-units: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")


# Liberty cells, pins and flags
class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.inputs = []
        self.outputs = []
        self.clocks = []
        self.sequential = False
        self.clock_gate = False


def read_liberty(path, macro):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    for line in read_text(path).splitlines():
        line = line.split("/*")[0].strip()
        if not line:
            continue
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            depth += 1
            if kind == "cell" and cell is None:
                cell = Cell(name, macro)
                cells[name] = cell
                cell_depth = depth
            elif kind in ("pin", "bus") and cell is not None and pin is None:
                pin = {"name": name, "direction": None, "clock": False}
                pin_depth = depth
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                cell.sequential = True
            if line.endswith("}"):
                depth -= 1
            continue
        if cell is not None:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute:
                key, value = attribute.groups()
                if pin is not None and key == "direction":
                    pin["direction"] = value
                elif pin is not None and key == "clock" and value == "true":
                    pin["clock"] = True
                elif key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif key in ("is_macro_cell", "memory"):
                    cell.macro = True
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            if pin["direction"] == "output":
                cell.outputs.append(pin["name"])
            elif pin["direction"] == "input":
                cell.inputs.append(pin["name"])
            if pin["clock"]:
                cell.clocks.append(pin["name"])
            pin = None
        if cell is not None and depth < cell_depth:
            cell = None
    if not cells:
        raise Failure(f"{path} holds no Liberty cell")
    return cells


# Netlist of one level
def read_netlist(path, library):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell_name, name, body = match.groups()
        if cell_name in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cell = library.get(cell_name)
        if cell is None:
            raise Failure(f"{path}: {name} is a {cell_name}, which no Liberty file given holds")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net and not net.startswith("{"):
                pins[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in cell.outputs:
                drivers[net] = (name, pin)
    if not instances:
        raise Failure(f"{path} holds no cell instance")
    return instances, drivers


# Walk back from every clock pin to the clock ports
def clock_network(instances, drivers):
    clock_cells = set()
    odd_drivers = set()

    def walk(net):
        chain = []
        while net in drivers:
            name, _ = drivers[net]
            cell, pins = instances[name]
            if not cell.inputs:
                chain.append(None)
                break
            chain.append(name)
            if cell.clock_gate:
                net = pins.get(cell.clocks[0]) if cell.clocks else None
            elif not cell.sequential and not cell.macro and len(cell.inputs) == 1:
                net = pins.get(cell.inputs[0])
            else:
                odd_drivers.add(name)
                break
        return chain

    # Count no flop whose clock pin is tied, because spare flops are not registers
    tied = set()
    for name, (cell, pins) in instances.items():
        if cell.clock_gate:
            clock_cells.add(name)
        for pin in cell.clocks:
            chain = walk(pins.get(pin, ""))
            if chain and chain[-1] is None:
                tied.add(name)
                chain.pop()
            clock_cells.update(chain)

    # Find the nearest gate of each flop
    def nearest_gate(net):
        while net in drivers:
            name, _ = drivers[net]
            cell, pins = instances[name]
            if cell.clock_gate:
                return name
            if name not in clock_cells or cell.sequential or cell.macro or len(cell.inputs) != 1:
                return None
            net = pins.get(cell.inputs[0])
        return None

    gate_of = {}
    for name, (cell, pins) in instances.items():
        if cell.sequential and not cell.clock_gate and not cell.macro and cell.clocks:
            gate = nearest_gate(pins.get(cell.clocks[0], ""))
            if gate:
                gate_of[name] = gate
    return clock_cells, gate_of, odd_drivers, tied


def read_instances(path):
    rows = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: line 1 is not the instance power header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.append((fields[0], fields[1], float(fields[5])))
        except ValueError:
            raise Failure(f"{path}: cannot parse line {number}: {line[:80]}")
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_activity(path):
    activity = {}
    trailer = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if trailer or not line.strip():
            continue
        match = re.fullmatch(r'set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}', line.strip())
        if match:
            try:
                # Tcl quotes the brackets of an index inside a name
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                activity[name] = (float(match.group(2)), float(match.group(3)))
                continue
            except ValueError:
                pass
        # Accept the annotation loop that ends the file, and nothing else
        if line.startswith("foreach {objects setter}"):
            trailer = True
            continue
        raise Failure(f"{path}: cannot parse line {number}: {line[:80]}")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: cannot parse line {error.lineno}: {error.msg}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures section")
    wanted = list(REPORT_FIGURES.values()) + ["power_mw", "workload_ns"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    items = report.get("checks", {}).get("power", {}).get("items")
    if not isinstance(items, list):
        raise Failure(f"{path} has no power check section")
    total = [item.get("text", "") for item in items if item.get("name") == "total"]
    origin = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total[0]) if total else None
    if not origin:
        raise Failure(f"{path}: the power check has no item total naming the run, mode and corner")
    return figures, origin.groups()


def read_expected(path):
    lines = read_text(path).splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Clock gates" and re.fullmatch(r"([=\-~^])\1{3,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise Failure(f"{path} has no section Clock gates")
    index = start
    while index < len(lines) and not lines[index].startswith(".. list-table::"):
        if index + 1 < len(lines) and re.fullmatch(r"([=\-~^])\1{3,}", lines[index + 1].strip()):
            break
        index += 1
    if index >= len(lines) or not lines[index].startswith(".. list-table::"):
        raise Failure(f"{path}: the section Clock gates has no list-table")

    # Gather the rows of the list-table
    rows = []
    for number in range(index + 1, len(lines)):
        line = lines[number]
        if line.strip() and not line.startswith(" "):
            break
        item = re.match(r"\s+(\* )?- (.*)$", line)
        if item:
            if item.group(1):
                rows.append([])
            if not rows:
                raise Failure(f"{path}: cannot parse line {number + 1}: {line.strip()}")
            rows[-1].append(item.group(2).strip())
        elif line.strip() and not re.match(r"\s+:\w[\w-]*:", line):
            if not rows or not rows[-1]:
                raise Failure(f"{path}: cannot parse line {number + 1}: {line.strip()}")
            rows[-1][-1] += " " + line.strip()
    header = ["Gate", "Level", "Flops", "Enable", "Enabled on the workload (%)"]
    if not rows or rows[0] != header:
        raise Failure(f"{path}: the Clock gates table must have the columns {', '.join(header)}")
    expected = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise Failure(f"{path}: the Clock gates row {' | '.join(row)} has {len(row)} columns")
        gate, level = row[0].strip("`"), row[1].strip("`")
        try:
            expected[(level, gate)] = (int(row[2].replace(",", "")), float(row[4]))
        except ValueError:
            raise Failure(f"{path}: cannot parse the Clock gates row {' | '.join(row)}")
    return expected


# Split one level by unit and class
def analyse(folder, name, library, partition, partition_mw=None):
    level_folder = os.path.join(folder, name)
    progress(f"{name}: reading {level_folder}")
    paths = {key: os.path.join(level_folder, relative) for key, relative in (
        ("instances", "power/instances.tsv"), ("activity", "activity/activity.tcl"),
        ("report", "report.json"), ("netlist", "layout/final.v"))}
    for path in paths.values():
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")

    cells = dict(library)
    for path in sorted(glob.glob(os.path.join(level_folder, "power", "macro*.lib"))):
        cells.update(read_liberty(path, True))
    figures, origin = read_report(paths["report"])
    rows = read_instances(paths["instances"])
    progress(f"{name}: {len(rows)} instances in {paths['instances']}")
    activity = read_activity(paths["activity"])
    progress(f"{name}: {len(activity)} activities in {paths['activity']}")
    instances, drivers = read_netlist(paths["netlist"], cells)
    clock_cells, gate_of, odd_drivers, tied = clock_network(instances, drivers)
    progress(f"{name}: {len(instances)} connected cells, {len(clock_cells)} in the clock network, "
             f"{len(tied)} spare flops with a tied clock")
    if odd_drivers:
        raise Failure(f"{name}: clock nets driven by cells other than buffers, inverters and gates: "
                      + ", ".join(sorted(odd_drivers)[:5]))

    # Sum power by unit and class
    units = {}
    totals = dict.fromkeys(CLASSES, 0.0)
    flop_total = 0
    gates = []
    partitions = []
    for instance, cell_name, total_w in rows:
        cell = cells.get(cell_name)
        if cell is None:
            raise Failure(f"{paths['instances']}: {instance} is a {cell_name}, which no Liberty file given holds")
        unit = instance.split(".")[0] if "." in instance else OWN

        # Give each partition copy the partition's own sign-off total. Its abstract has no power
        # tables, so instances.tsv reads zero, and sign-off's macro figure of the top does the same.
        if cell.macro and cell_name == partition:
            if partition_mw is None:
                raise Failure(f"{name}: {instance} is a {partition}, whose own sign-off was not read")
            unit = instance
            partitions.append(instance)
            progress(f"{name}: {instance} takes {partition_mw:.3f} mW from the partition's own sign-off")
            kind = "macros"
            total_w = partition_mw * 1e-3
        elif cell.macro:
            kind = "macros"
        elif instance in clock_cells or cell.clock_gate:
            kind = "clock"
        elif cell.sequential:
            kind = "flops"
        else:
            kind = "other"
        if instance not in instances and (cell.inputs or cell.outputs):
            raise Failure(f"{name}: {instance} is in {paths['instances']} but not in {paths['netlist']}")
        entry = units.setdefault(unit, {"flops_count": 0, **dict.fromkeys(CLASSES, 0.0)})
        entry[kind] += total_w * 1e3
        totals[kind] += total_w * 1e3
        if kind == "flops" and instance not in tied:
            entry["flops_count"] += 1
            flop_total += 1
        if cell.clock_gate:
            gates.append((instance, cell))

    # Hold the classes to sign-off
    mismatches = []
    for kind in CLASSES:
        signoff_mw = figures[REPORT_FIGURES[kind]]
        if abs(totals[kind] - signoff_mw) > max(TOLERANCE * abs(signoff_mw), 1e-6):
            mismatches.append(f"{CLASS_TITLES[kind].lower()} {totals[kind]:.3f} mW against {signoff_mw:.3f} mW")
    progress(f"{name}: classes " + ", ".join(f"{CLASS_TITLES[kind].lower()} {totals[kind]:.3f}" for kind in CLASSES)
             + f" mW, {flop_total} flops")
    if mismatches:
        raise Failure(f"{name}: the split disagrees with sign-off's report.json by more than 1%: "
                      + "; ".join(mismatches))

    # Measure each gate
    behind = {}
    for flop, gate in gate_of.items():
        behind[gate] = behind.get(gate, 0) + 1
    shares = {}
    for instance, cell in sorted(gates):
        rates = []
        for pin in (cell.clocks[0] if cell.clocks else "CLK", cell.outputs[0] if cell.outputs else "GCLK"):
            key = f"{instance}.{pin}"
            if key not in activity:
                raise Failure(f"{name}: {key} has no activity in {paths['activity']}")
            rates.append(activity[key][0])
        if rates[0] <= 0:
            raise Failure(f"{name}: the clock pin of {instance} never toggles in {paths['activity']}")
        shares[instance] = (100.0 * rates[1] / rates[0], behind.get(instance, 0))
        progress(f"{name}: gate {instance} passes {shares[instance][0]:.2f}% of clock edges to "
                 f"{shares[instance][1]} flops")

    return {"name": name, "units": units, "totals": totals, "flops": flop_total, "gates": shares,
            "figures": figures, "origin": origin, "partitions": sorted(partitions)}


def read_levels(folder, names, library, partition):
    levels = [analyse(folder, names[0], library, partition)]
    if len(names) > 1:
        levels.append(analyse(folder, names[1], library, partition, levels[0]["figures"]["power_mw"]))
    return levels


# Tables
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def unit_order(units):
    named = sorted((unit for unit in units if unit != OWN), key=lambda unit: -sum(units[unit][k] for k in CLASSES))
    return named + ([OWN] if OWN in units else [])


def unit_label(unit):
    return unit if unit == OWN else f"``{unit}``"


def unit_total(entry):
    return sum(entry[kind] for kind in CLASSES)


def split_table(level):
    rows = []
    for unit in unit_order(level["units"]):
        entry = level["units"][unit]
        rows.append([unit_label(unit), f"{entry['flops_count']:,}"] + [f"{entry[kind]:.2f}" for kind in CLASSES]
                    + [f"{unit_total(entry):.2f}"])
    totals = level["totals"]
    rows.append(["Total", f"{level['flops']:,}"] + [f"{totals[kind]:.2f}" for kind in CLASSES]
                + [f"{sum(totals.values()):.2f}"])
    header = ["Unit", "Flops"] + [f"{CLASS_TITLES[kind]} (mW)" for kind in CLASSES] + ["Total (mW)"]
    return list_table(f"``{level['name']}`` by unit and class", header, rows)


def change_table(after, before):
    rows = []
    for unit in unit_order(after["units"]) + sorted(set(before["units"]) - set(after["units"])):
        old = before["units"].get(unit)
        new = after["units"].get(unit)
        old_mw = unit_total(old) if old else 0.0
        new_mw = unit_total(new) if new else 0.0
        rows.append([unit_label(unit), f"{old['flops_count']:,}" if old else "", f"{new['flops_count']:,}" if new else "",
                     f"{old_mw:.2f}", f"{new_mw:.2f}", f"{new_mw - old_mw:+.2f}"])
    for kind in CLASSES:
        old_mw, new_mw = before["totals"][kind], after["totals"][kind]
        rows.append([CLASS_TITLES[kind], "", "", f"{old_mw:.2f}", f"{new_mw:.2f}", f"{new_mw - old_mw:+.2f}"])
    old_mw, new_mw = sum(before["totals"].values()), sum(after["totals"].values())
    rows.append(["Total", f"{before['flops']:,}", f"{after['flops']:,}", f"{old_mw:.2f}", f"{new_mw:.2f}",
                 f"{new_mw - old_mw:+.2f}"])
    header = ["Unit or class", "Flops before", "Flops after", "Before (mW)", "After (mW)", "Change (mW)"]
    return list_table(f"``{after['name']}`` before and after", header, rows)


def block_rows(levels, partitions):
    rx, top = levels
    top_totals, top_flops = dict.fromkeys(CLASSES, 0.0), 0
    for unit, entry in top["units"].items():
        if unit in partitions:
            continue
        for kind in CLASSES:
            top_totals[kind] += entry[kind]
        top_flops += entry["flops_count"]
    copies = len(partitions)
    block = {kind: copies * rx["totals"][kind] + top_totals[kind] for kind in CLASSES}
    return [(f"``{rx['name']}``, one copy", rx["flops"], rx["totals"]),
            (f"``{rx['name']}``, {copies} copies", copies * rx["flops"],
             {kind: copies * rx["totals"][kind] for kind in CLASSES}),
            (f"``{top['name']}``, own cells", top_flops, top_totals),
            ("Block", copies * rx["flops"] + top_flops, block)]


def block_table(after, before, partitions):
    header = ["Level", "Flops"] + [f"{CLASS_TITLES[kind]} (mW)" for kind in CLASSES] + ["Total (mW)"]
    rows = []
    for label, flops, totals in block_rows(after, partitions):
        rows.append([label, f"{flops:,}"] + [f"{totals[kind]:.2f}" for kind in CLASSES]
                    + [f"{sum(totals.values()):.2f}"])
    lines = list_table("Block by class", header, rows)
    if before:
        rows = []
        for (label, old_flops, old), (_, new_flops, new) in zip(block_rows(before, partitions),
                                                                block_rows(after, partitions)):
            old_mw, new_mw = sum(old.values()), sum(new.values())
            rows.append([label, f"{old_flops:,}", f"{new_flops:,}", f"{old_mw:.2f}", f"{new_mw:.2f}",
                         f"{new_mw - old_mw:+.2f}"])
        lines += list_table("Block before and after", ["Level", "Flops before", "Flops after", "Before (mW)",
                                                       "After (mW)", "Change (mW)"], rows)
    return lines


def gate_table(levels, before, expected):
    header = ["Gate", "Level", "Flops", "Enabled (%)", "Specified (%)"]
    if before:
        header[3:4] = ["Before (%)", "After (%)"]
    rows = []
    for level in levels:
        before_gates = {}
        if before:
            before_gates = next(old["gates"] for old in before if old["name"] == level["name"])
        for gate, (share, flops) in sorted(level["gates"].items()):
            specified = expected.get((level["name"], gate))
            row = [f"``{gate}``", f"``{level['name']}``", f"{flops:,}", f"{share:.2f}",
                   f"{specified[1]:.2f}" if specified else "none"]
            if before:
                old = before_gates.get(gate)
                row[3:3] = [f"{old[0]:.2f}" if old else "none"]
            rows.append(row)
    return list_table("Clock gates on the workload", header, rows)


def origin_line(level, role):
    run, mode, corner = level["origin"]
    return (f"{role} ``{level['name']}``: run {run}, mode {mode}, corner {corner}, "
            f"{level['figures']['workload_ns']:,.0f} ns of workload, sign-off total "
            f"{level['figures']['power_mw']:.2f} mW.")


def check_gates(levels, expected):
    faults = []
    seen = set()
    for level in levels:
        for gate, (share, flops) in sorted(level["gates"].items()):
            specified = expected.get((level["name"], gate))
            seen.add((level["name"], gate))
            if specified is None:
                faults.append(f"{level['name']}: gate {gate} has no row in the Clock gates table")
                continue
            if share > specified[1] + GATE_MARGIN:
                faults.append(f"{level['name']}: gate {gate} is enabled in {share:.2f}% of cycles, "
                              f"above the specified {specified[1]:.2f}% + {GATE_MARGIN:.0f} points")
            if flops != specified[0]:
                faults.append(f"{level['name']}: gate {gate} drives {flops} flops, "
                              f"where the Clock gates table gives {specified[0]}")
    names = {level["name"] for level in levels}
    for level_name, gate in sorted(set(expected) - seen):
        if level_name in names:
            faults.append(f"{level_name}: the Clock gates table names {gate}, which the layout lacks")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Power of each level by unit and class, and clock gate shares")
    parser.add_argument("--signoff", required=True, help="sign-off output folder holding one folder per level")
    parser.add_argument("--before", help="another sign-off output folder to compare against")
    parser.add_argument("--partition", help="partition level, also the cell name of its copies in the top")
    parser.add_argument("--top", help="top level, which holds the partition as macros")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty of the power corner")
    parser.add_argument("--plan", required=True, help="specification holding the Clock gates table")
    parser.add_argument("--out", help="reStructuredText tables to write")
    args = parser.parse_args()
    started = time.time()

    try:
        names = [name for name in (args.partition, args.top) if name]
        if not names:
            raise Failure("name a --partition, a --top or both")
        for path in (args.liberty, args.plan):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        library = read_liberty(args.liberty, False)
        progress(f"{len(library)} cells in {args.liberty}")
        expected = read_expected(args.plan)
        progress(f"{len(expected)} gates in the Clock gates table of {args.plan}")

        if args.top and not args.partition:
            raise Failure("the top needs its --partition, whose power each copy takes")
        levels = read_levels(args.signoff, names, library, args.partition)
        before = None
        if args.before:
            progress(f"reading the earlier sign-off in {args.before}")
            before = read_levels(args.before, names, library, args.partition)

        # Name the partition copies in the top
        partitions = []
        if args.partition and args.top:
            partitions = levels[1]["partitions"]
            if not partitions:
                raise Failure(f"{args.top} holds no copy of {args.partition}")

        lines = [".. Written by scripts/power_units.py (make power-units) from the sign-off runs named below.",
                 "   Do not edit; run it again.", "",
                 "Power by unit and class", "=======================", ""]
        for level in levels:
            lines.append(origin_line(level, "After" if before else "Level"))
            lines.append("")
        if before:
            for level in before:
                lines.append(origin_line(level, "Before"))
                lines.append("")
        for index, level in enumerate(levels):
            lines += split_table(level)
            if before:
                lines += change_table(level, before[index])
        if partitions:
            lines += block_table(levels, before, partitions)
        lines += gate_table(levels, before, expected)
        text = "\n".join(lines) + "\n"
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(text)
        print(text)

        faults = check_gates(levels, expected)
        for fault in faults:
            print(f"power-units: {fault}")
        if faults:
            raise Failure("the clock gates disagree with the Clock gates table")
    except Failure as failure:
        print(f"power-units: FAIL {failure}")
        return 1
    progress(f"PASS in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
