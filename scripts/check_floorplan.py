#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import re
import sys

# Targets of the specification, by level. Placement adds the scan twins (2.6 points in the partition, whose
# outline counts the flops as synthesized) and port and repair buffers to the starting utilization, so a
# placed design may lie up to 6 points above it, and up to 4 below where the outline rounds up to whole
# rows or to the log's height.
GRID_X = 19.68
GRID_Y = 3.78
UTILIZATION_BELOW = 4.0
UTILIZATION_ABOVE = 6.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
STRIPE_TRACK = 3.28

TARGETS = {
    "top": {
        "die_area_max": 5.9e6,
        "aspect": (2.4, 2.6),
        "utilization": 54.0,
        "signal_layers": "Metal1-TopMetal1",
        "top_layer": "TopMetal1",
        "keepout": 100.0,
        "keepout_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
        "partitions": ["u_rx0", "u_rx1", "u_rx2", "u_rx3"],
        "channel_max": 40.0,
        "margin_south": 10.0,
        "log_faces": "south",
        "log_keepout_gap": 19.68,
        "west": ["trig", "cfg_*", "reg_clk", "rst_n", "reg_rst_n", "test_mode", "scan_en", "scan_in*",
                 "scan_out*"],
        "north": ["m_axis_*", "mbist_*"],
        "clock": "clk",
        "chains": {
            0: ["u_rx0", "u_rx1", "u_rx2", "u_rx3"],
            1: ["u_rx0", "u_rx1", "u_rx2", "u_rx3"],
            2: ["u_rx0", "u_rx1", "u_rx2", "u_rx3"],
            3: ["u_rx0", "u_rx1", "u_rx2", "u_rx3"],
            4: [],
            5: [],
        },
    },
    "rx": {
        "utilization": 52.0,
        "signal_layers": "Metal1-Metal5",
        "top_layer": "Metal5",
        "macro_column": [("record_i", "north"), ("record_q", "north"), ("average_i_even", "north"),
                         ("average_i_odd", "south"), ("average_q_even", "north"), ("average_q_odd", "south")],
        "logic_column": 450.0,
        "channel": 39.36,
        "south": ["rx_*"],
        "north_span": 300.0,
        "chains": {0: [], 1: [], 2: [], 3: []},
    },
}


# Read the settings: Tcl 'set NAME VALUE' statements, braced lists included
def read_settings(path):
    text = open(path).read()
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    settings = {}
    position = 0
    pattern = re.compile(r"\bset\s+(\w+)\s+")
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = start
            while end < len(text) and not text[end].isspace():
                end += 1
            value = text[start:end]
            position = end
        settings[match.group(1)] = value.strip()
    return settings


def words(value):
    return value.replace("{", " ").replace("}", " ").split()


# Read macro sizes, classes and pins from LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        for line in open(path):
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            key = fields[0]
            if key == "MACRO":
                master = {"name": fields[1], "size": (0.0, 0.0), "class": "", "pins": {}}
                masters[fields[1]] = master
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master["class"] = " ".join(f for f in fields[1:] if f != ";")
            elif key == "SIZE":
                master["size"] = (float(fields[1]), float(fields[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                master["pins"][fields[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif key == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif key == "LAYER" and pin is not None:
                layer = fields[1]
            elif key == "RECT" and pin is not None:
                pin["rects"].append((layer, tuple(float(f) for f in fields[1:5])))
            elif key == "END" and len(fields) > 1:
                if pin is not None and fields[1] in master["pins"]:
                    pin = None
                elif fields[1] == master["name"]:
                    master = None
            elif key == "OBS":
                pin = None
    return masters


# Turn a rectangle of a macro into the die's frame, for a DEF orientation
def place_rect(rect, size, origin, orient):
    width, height = size
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        x, y = {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient]
        moved.append((origin[0] + x, origin[1] + y))
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def placed_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


# Read the parts of a DEF that the checks need
def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "wires": [], "vias": {}, "special": [],
              "special_nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                           text, re.M):
        x, y, orient, count, _, step = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "origin": (int(x) / scale, int(y) / scale),
                                          "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                design["components"][match.group(1)] = {"master": match.group(2), "origin": None, "orient": None}
    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not match:
            continue
        pin = {"layer": None, "rect": None, "place": None, "special": "+ SPECIAL" in statement}
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if layer and place:
            pin["layer"] = layer.group(1)
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            pin["rect"] = ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)
        design["pins"][match.group(1)] = pin
    for statement in section("BLOCKAGES").split(";"):
        match = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        if match:
            kind = match.group(2) or "PLACEMENT"
            design["blockages"].append((kind, tuple(int(v) / scale for v in match.groups()[2:])))
    for statement in section("VIAS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if match:
            design["vias"][match.group(1)] = re.findall(r"\b(Metal\d|TopMetal\d)\b", statement)
    for statement in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        body = statement[match.end():]
        routing = body.find("+ ROUTED")
        connections = body if routing < 0 else body[:routing]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            design["wires"].append(layer)
    for statement in section("SPECIALNETS").split(";"):
        net = re.search(r"-\s+(\S+)", statement)
        shapes = design["special_nets"].setdefault(net.group(1), []) if net else []
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\b(?:NEW|ROUTED)\b|$)", statement, re.S):
            layer, width, rest = segment.group(1), int(segment.group(2)) / scale, segment.group(3)
            points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)]
            via = re.search(r"\)\s*(\S+)\s*$", rest.strip())
            if via and not via.group(1).startswith("("):
                layers = design["vias"].get(via.group(1), [layer])
                x, y = points[-1]
                for via_layer in layers:
                    design["special"].append((via_layer, (x, y, x, y)))
            if len(points) >= 2:
                (ax, ay), (bx, by) = points[0], points[1]
                half = width / 2
                rect = (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
                design["special"].append((layer, rect))
                shapes.append((layer, rect))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b):
    return a[0] <= b[0] + 1e-6 and a[1] <= b[1] + 1e-6 and a[2] >= b[2] - 1e-6 and a[3] >= b[3] - 1e-6


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


# Centres of the north-south TopMetal1 stripes of a supply net that cross most of the die
def stripe_centres(design, net):
    centres = set()
    height = design["die"][3] - design["die"][1]
    for layer, rect in design["special_nets"].get(net, []):
        if layer == "TopMetal1" and rect[3] - rect[1] > 0.9 * height:
            centres.add(round((rect[0] + rect[2]) / 2, 3))
    return sorted(centres)


def on_pitch(values, start, pitch, tolerance=0.002):
    return all(abs((v - start) - pitch * round((v - start) / pitch)) < tolerance for v in values)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Level:
    def __init__(self, level, design, masters, settings):
        self.level = level
        self.target = TARGETS[level]
        self.design = design
        self.masters = masters
        self.settings = settings
        self.failures = []

    def fail(self, item, message):
        self.failures.append(item)
        print("FAIL  %-14s %s" % (item, message))

    def passed(self, item, message):
        print("PASS  %-14s %s" % (item, message))

    def box(self, name):
        component = self.design["components"][name]
        size = placed_size(self.masters[component["master"]]["size"], component["orient"])
        x, y = component["origin"]
        return (x, y, x + size[0], y + size[1])

    def area(self, name):
        width, height = self.masters[self.design["components"][name]["master"]]["size"]
        return width * height

    def pin_rects(self, name, pattern="*", signal=True):
        component = self.design["components"][name]
        master = self.masters[component["master"]]
        rects = []
        for pin_name, pin in master["pins"].items():
            if signal and pin["use"] in ("POWER", "GROUND"):
                continue
            if not fnmatch.fnmatchcase(pin_name, pattern):
                continue
            for layer, rect in pin["rects"]:
                rects.append((pin_name, layer, place_rect(rect, master["size"], component["origin"],
                                                          component["orient"])))
        return rects

    def edge_of(self, rect, outline):
        x0, y0, x1, y1 = outline
        sides = []
        if abs(rect[1] - y0) < 1e-3:
            sides.append("south")
        if abs(rect[3] - y1) < 1e-3:
            sides.append("north")
        if abs(rect[0] - x0) < 1e-3:
            sides.append("west")
        if abs(rect[2] - x1) < 1e-3:
            sides.append("east")
        return sides

    def blocks(self):
        return [name for name, component in self.design["components"].items()
                if self.masters.get(component["master"], {}).get("class", "").startswith("BLOCK")]

    # Starting utilization of the placeable area, within the allowance for placement
    def check_utilization(self, placeable, used):
        utilization = 100.0 * used / placeable
        target = self.target["utilization"]
        low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
        setting = 100.0 * float(self.settings.get("utilization", "0"))
        message = "%.1f%% of %.0f um2, target %.0f%% (placed %.0f%% to %.0f%%), setting %.0f%%" % (
            utilization, placeable, target, low, high, setting)
        if low <= utilization <= high and abs(setting - target) < 1e-6:
            self.passed("utilization", message)
        else:
            self.fail("utilization", message)

    # Signal layers of the flow, and no shape above the level's top layer
    def check_layers(self):
        top = LAYERS.index(self.target["top_layer"])
        setting = self.settings.get("signal_layers", "")
        above = set()
        for name, pin in self.design["pins"].items():
            if pin["layer"] and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > top and not pin["special"]:
                above.add("pin " + name)
        for layer in self.design["wires"]:
            if layer in LAYERS and LAYERS.index(layer) > top:
                above.add("signal wire on " + layer)
        for layer, _ in self.design["special"]:
            if layer == "TopMetal2":
                above.add("supply shape on TopMetal2")
        message = "setting %s, target %s" % (setting or "missing", self.target["signal_layers"])
        if setting == self.target["signal_layers"] and not above:
            self.passed("layers", message + ", nothing above " + self.target["top_layer"])
        else:
            self.fail("layers", message + "; above %s: %s" % (self.target["top_layer"],
                                                              ", ".join(sorted(above)[:5]) or "nothing"))

    # Scan chains from scan_in[k] to scan_out[k] through scan flops, buffers and the listed blocks in order
    def check_chains(self):
        loads = {}
        drivers = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    loads.setdefault(net, []).append(("PIN", pin))
                    continue
                component = self.design["components"].get(instance)
                if component is None or component["master"] not in self.masters:
                    continue
                direction = self.masters[component["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    drivers[(instance, pin)] = net
                else:
                    loads.setdefault(net, []).append((instance, pin))
        port_nets = {pin: net for net, connections in self.design["nets"].items()
                     for instance, pin in connections if instance == "PIN"}

        def next_steps(net, seen):
            steps = []
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    steps.append(("port", pin, None))
                    continue
                master = self.masters[self.design["components"][instance]["master"]]
                if pin == "SCD":
                    steps.append(("flop", instance, drivers.get((instance, "Q"))))
                elif master["class"].startswith("BLOCK") and pin.startswith("scan_in["):
                    steps.append(("block", instance, drivers.get((instance, "scan_out" + pin[7:]))))
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master["name"]):
                    output = [p for p, d in master["pins"].items() if d["direction"] == "OUTPUT"]
                    following = drivers.get((instance, output[0])) if output else None
                    if following and following not in seen:
                        seen.add(following)
                        steps.extend(next_steps(following, seen))
            return steps

        for chain, blocks in self.target["chains"].items():
            scan_in, scan_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
            net = port_nets.get(scan_in)
            flops = 0
            passed = []
            problem = None
            seen = set()
            while problem is None:
                if net is None:
                    problem = "stops at an undriven net after %d flops" % flops
                    break
                steps = [s for s in next_steps(net, set()) if s[0] != "port" or s[1].startswith("scan_out")]
                if not steps:
                    problem = "ends after %d flops" % flops
                elif len(steps) > 1:
                    problem = "forks after %d flops" % flops
                elif steps[0][0] == "port":
                    if steps[0][1] != scan_out:
                        problem = "reaches " + steps[0][1]
                    break
                elif steps[0][1] in seen:
                    problem = "loops at " + steps[0][1]
                else:
                    kind, name, net = steps[0]
                    seen.add(name)
                    if kind == "flop":
                        flops += 1
                    else:
                        passed.append(name)
            message = "%s to %s, %d flops, through %s" % (scan_in, scan_out, flops, " ".join(passed) or "no block")
            if problem is None and passed != blocks:
                problem = "passes %s instead of %s" % (" ".join(passed) or "no block", " ".join(blocks) or "no block")
            if problem is None and not blocks and flops == 0:
                problem = "holds no flop"
            if problem is None:
                self.passed("chain %d" % chain, message)
            else:
                self.fail("chain %d" % chain, "%s: %s" % (scan_in, problem))


class Top(Level):
    def run(self):
        die = self.design["die"]
        names = self.target["partitions"]
        missing = [name for name in names if name not in self.design["components"]]
        if missing:
            self.fail("partitions", "missing " + " ".join(missing))
            return
        boxes = [self.box(name) for name in names]
        strip_bottom = max(box[3] for box in boxes)
        keepout = self.target["keepout"]
        self.keepout_box = (die[2] - keepout, die[3] - keepout, die[2], die[3])
        self.check_die()
        self.check_partitions(boxes)
        self.check_keepout()
        self.check_log(boxes)
        self.check_pins(boxes)
        self.check_stripes(boxes)
        self.check_layers()
        used = sum(self.area(name) for name in self.design["components"] if name not in names)
        placeable = (die[2] - die[0]) * (die[3] - strip_bottom) - keepout * keepout
        self.check_utilization(placeable, used)
        self.check_chains()

    # Die area within the release's limit, about 2.5:1
    def check_die(self):
        width = self.design["die"][2] - self.design["die"][0]
        height = self.design["die"][3] - self.design["die"][1]
        low, high = self.target["aspect"]
        area = width * height
        message = "%.2f x %.2f um, %.2f mm2, %.2f:1, limit %.1f mm2 at %.1f:1 to %.1f:1" % (
            width, height, area / 1e6, width / height, self.target["die_area_max"] / 1e6, low, high)
        if area <= self.target["die_area_max"] and low <= width / height <= high:
            self.passed("die", message)
        else:
            self.fail("die", message)

    # Partitions in a row along the south edge, on the grid, with narrow channels and one orientation
    def check_partitions(self, boxes):
        problems = []
        names = self.target["partitions"]
        orients = {self.design["components"][name]["orient"] for name in names}
        if len(orients) != 1:
            problems.append("orientations " + " ".join(sorted(orients)))
        for name, box in zip(names, boxes):
            for value, step, what in ((box[0], GRID_X, "x"), (box[1], GRID_Y, "y"),
                                      (box[2] - box[0], GRID_X, "width"), (box[3] - box[1], GRID_Y, "height")):
                if not on_grid(value, step):
                    problems.append("%s %s %.3f off the %.2f um grid" % (name, what, value, step))
            if abs(box[1] - boxes[0][1]) > 1e-6:
                problems.append("%s not in the row" % name)
        south = boxes[0][1] - self.design["die"][1]
        if not self.target["margin_south"] <= south < self.target["margin_south"] + GRID_Y:
            problems.append("%.2f um from the south edge" % south)
        channels = []
        for west, east in zip(boxes, boxes[1:]):
            channel = east[0] - west[2]
            channels.append(channel)
            if channel <= 0 or channel > self.target["channel_max"] or not on_grid(channel, GRID_X):
                problems.append("channel %.2f um" % channel)
        message = "%s at y %.2f, channels %s um, %s" % (
            " ".join("%.2f" % box[0] for box in boxes), boxes[0][1],
            " ".join("%.2f" % c for c in channels), " ".join(sorted(orients)))
        if problems:
            self.fail("partitions", "; ".join(problems))
        else:
            self.passed("partitions", message)

    # The northeast square: placement and layer blockages, no cell, no supply shape below TopMetal1, no pin
    def check_keepout(self):
        box = self.keepout_box
        problems = []
        kinds = {kind for kind, rect in self.design["blockages"] if covers(rect, box)}
        for kind in ["PLACEMENT"] + self.target["keepout_layers"]:
            if kind not in kinds:
                problems.append("no %s blockage" % kind.lower() if kind == "PLACEMENT" else "no blockage on " + kind)
        for name, component in self.design["components"].items():
            if component["origin"] and overlaps(self.box(name), box):
                problems.append("cell " + name)
                break
        low = set(self.target["keepout_layers"])
        for layer, rect in self.design["special"]:
            if layer in low and overlaps(rect, box):
                problems.append("supply shape on " + layer)
                break
        for name, pin in self.design["pins"].items():
            if pin["rect"] and not pin["special"] and overlaps(pin["rect"], box):
                problems.append("pin " + name)
                break
        message = "%.2f %.2f %.2f %.2f" % box
        if problems:
            self.fail("keep-out", message + ": " + "; ".join(problems))
        else:
            self.passed("keep-out", message + ", blocked, empty below TopMetal1")

    # The log at the east end of the strip, within a grid step west of the keep-out, its pins facing south
    def check_log(self, boxes):
        master_name = self.settings.get("log_master", "")
        logs = [name for name, c in self.design["components"].items() if c["master"] == master_name]
        if len(logs) != 1:
            self.fail("log", "%d instances of %s" % (len(logs), master_name or "the log"))
            return
        log = logs[0]
        box = self.box(log)
        problems = []
        sides = set()
        for _, _, rect in self.pin_rects(log):
            sides.update(self.edge_of(rect, box))
        if sides != {self.target["log_faces"]}:
            problems.append("pins face %s" % " ".join(sorted(sides)))
        gap = self.keepout_box[0] - box[2]
        if overlaps(box, self.keepout_box) or box[2] > self.keepout_box[0]:
            problems.append("reaches into the keep-out")
        elif gap > self.target["log_keepout_gap"]:
            problems.append("%.2f um west of the keep-out" % gap)
        if box[1] < max(b[3] for b in boxes):
            problems.append("below the strip")
        message = "%s at %.2f %.2f %s, %.2f um west of the keep-out" % (
            log, box[0], box[1], self.design["components"][log]["orient"], gap)
        if problems:
            self.fail("log", message + ": " + "; ".join(problems))
        else:
            self.passed("log", message + ", pins facing " + self.target["log_faces"])

    # TopMetal1 stripes on one pitch over the die, which every partition's own stripes continue
    def check_stripes(self, boxes):
        problems = []
        found = []
        names = self.target["partitions"]
        for net in ("VDD", "VSS"):
            centres = stripe_centres(self.design, net)
            if len(centres) < 2:
                problems.append("%d %s stripes" % (len(centres), net))
                continue
            pitch = min(b - a for a, b in zip(centres, centres[1:]))
            if not on_pitch(centres, centres[0], pitch):
                problems.append("%s stripes off a pitch of %.2f um" % (net, pitch))
            if len(boxes) > 1 and not on_pitch([boxes[1][0] - boxes[0][0]], 0.0, pitch):
                problems.append("partition pitch %.2f um not a multiple of the %s pitch %.2f um" % (
                    boxes[1][0] - boxes[0][0], net, pitch))
            missing = 0
            for name in names:
                pins = [rect for pin, layer, rect in self.pin_rects(name, net, signal=False) if layer == "TopMetal1"]
                if not pins:
                    problems.append("%s has no TopMetal1 %s pin" % (name, net))
                    continue
                for rect in pins:
                    middle = (rect[0] + rect[2]) / 2
                    if not any(abs(middle - centre) < 0.002 for centre in centres):
                        missing += 1
                        print("      %s %s pin at %.3f under no stripe" % (name, net, middle))
            if missing:
                problems.append("%d %s pins of the partitions under no stripe" % (missing, net))
            found.append("%d %s every %.2f um" % (len(centres), net, pitch))
        if problems:
            self.fail("stripes", "; ".join(problems))
        else:
            self.passed("stripes", ", ".join(found) + ", over every partition stripe")

    # Pin sides by port name
    def check_pins(self, boxes):
        die = self.design["die"]
        width = die[2] - die[0]
        centre = (die[0] + die[2]) / 2
        problems = []
        counts = {}
        spans = {}
        for index, name in enumerate(self.target["partitions"]):
            rects = [r for _, _, r in self.pin_rects(name, "rx_*")]
            spans["rx%d_" % index] = (min(r[0] for r in rects) - 20.0, max(r[2] for r in rects) + 20.0)
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            if pin["rect"] is None:
                problems.append(name + " unplaced")
                continue
            sides = self.edge_of(pin["rect"], die)
            middle = (pin["rect"][0] + pin["rect"][2]) / 2
            prefix = name[:4]
            if prefix in spans:
                expected = "south"
                ok = sides == ["south"] and spans[prefix][0] <= middle <= spans[prefix][1]
            elif name == self.target["clock"]:
                expected = "north"
                ok = sides == ["north"] and abs(middle - centre) <= 5.0
            elif matches(name, self.target["north"]):
                expected = "north"
                ok = sides == ["north"] and abs(middle - centre) <= width / 6
            elif matches(name, self.target["west"]):
                expected = "west"
                ok = sides == ["west"]
            else:
                expected = "none"
                ok = False
            counts[expected] = counts.get(expected, 0) + 1
            if not ok:
                problems.append("%s on %s at %.2f" % (name, " ".join(sides) or "no edge", middle))
        message = ", ".join("%d %s" % (count, side) for side, count in sorted(counts.items()))
        if problems:
            self.fail("pins", "%d misplaced: %s" % (len(problems), "; ".join(problems[:6])))
        else:
            self.passed("pins", message)


class Partition(Level):
    def run(self):
        die = self.design["die"]
        self.check_outline()
        self.check_macros()
        self.check_stripes()
        self.check_pins()
        self.check_layers()
        used = sum(self.area(name) for name in self.design["components"])
        self.check_utilization((die[2] - die[0]) * (die[3] - die[1]), used)
        self.check_chains()

    # Outline on the partition grid, of the steps and rows that the settings fix
    def check_outline(self):
        x0, y0, x1, y1 = self.design["die"]
        ok = on_grid(x1 - x0, GRID_X) and on_grid(y1 - y0, GRID_Y) and x0 == 0 and y0 == 0
        message = "%.2f x %.2f um" % (x1 - x0, y1 - y0)
        if not ok:
            self.fail("outline", message + " off the %.2f x %.2f um grid" % (GRID_X, GRID_Y))
            return
        try:
            width = GRID_X * int(self.settings["outline_steps_x"])
            height = GRID_Y * int(self.settings["core_rows"]) + 2 * float(self.settings["core_margin_y"])
        except (KeyError, ValueError):
            self.fail("outline", message + ", no outline_steps_x, core_rows or core_margin_y setting")
            return
        if abs(x1 - x0 - width) > 1e-3 or abs(y1 - y0 - height) > 1e-3:
            self.fail("outline", message + ", where the settings give %.2f x %.2f um" % (width, height))
        else:
            self.passed("outline", message + ", on the grid, %s steps and %s rows" % (
                self.settings["outline_steps_x"], self.settings["core_rows"]))

    # The SRAMs in one column against the east edge, in the planned order from south to north, each facing
    # its band, with the logic column west of them
    def check_macros(self):
        plan = words(self.settings.get("macro_plan", ""))
        entries = dict((role, pattern) for role, pattern in zip(plan[0::4], plan[1::4]))
        margin = float(self.settings.get("core_margin_x", "0"))
        east = self.design["die"][2] - margin
        problems = []
        found = []
        stack = []
        for role, faces in self.target["macro_column"]:
            names = [n for n in self.blocks() if fnmatch.fnmatchcase(n, entries.get(role, ""))]
            if role not in entries or len(names) != 1:
                problems.append("%s matches %d macros" % (role, len(names)))
                continue
            box = self.box(names[0])
            sides = set()
            for _, _, rect in self.pin_rects(names[0]):
                sides.update(self.edge_of(rect, box))
            found.append("%s %s" % (role, " ".join(sorted(sides))))
            if sides != {faces}:
                problems.append("%s pins face %s, not %s" % (role, " ".join(sorted(sides)), faces))
            if abs(box[2] - east) > 0.5:
                problems.append("%s ends %.2f um from the core's east edge" % (role, east - box[2]))
            if box[0] - margin < self.target["logic_column"]:
                problems.append("%s leaves a logic column of %.2f um" % (role, box[0] - margin))
            stack.append((box[1], role, box))
        if len(self.blocks()) != len(self.target["macro_column"]):
            problems.append("%d macros, %d planned" % (len(self.blocks()), len(self.target["macro_column"])))
        order = [role for _, role, _ in sorted(stack)]
        if order != [role for role, _ in self.target["macro_column"] if role in order]:
            problems.append("order from south to north " + " ".join(order))
        for (_, lower, low), (_, upper, high) in zip(sorted(stack), sorted(stack)[1:]):
            if high[1] < low[3]:
                problems.append("%s overlaps %s" % (upper, lower))
        if problems:
            self.fail("macros", "; ".join(problems))
        else:
            self.passed("macros", ", ".join(found) + ", against the east edge")

    # TopMetal1 stripes, the partition's supply pins, on a pitch that divides the partition pitch, VSS half a
    # pitch from VDD
    def check_stripes(self):
        width = self.design["die"][2] - self.design["die"][0]
        partition_pitch = width + self.target["channel"]
        problems = []
        try:
            pitch = float(self.settings.get("stripe_pitch", ""))
        except ValueError:
            self.fail("stripes", "no stripe_pitch setting")
            return
        count = partition_pitch / pitch
        if abs(count - round(count)) > 1e-6:
            problems.append("pitch %.2f um does not divide the partition pitch %.2f um" % (pitch, partition_pitch))
        if not on_pitch([pitch / 2], 0.0, STRIPE_TRACK):
            problems.append("half pitch %.2f um off the %.2f um TopMetal1 tracks" % (pitch / 2, STRIPE_TRACK))
        vdd = stripe_centres(self.design, "VDD")
        vss = stripe_centres(self.design, "VSS")
        if not vdd or not vss:
            problems.append("%d VDD and %d VSS stripes" % (len(vdd), len(vss)))
        else:
            if not on_pitch(vdd, vdd[0], pitch) or not on_pitch(vss, vdd[0] + pitch / 2, pitch):
                problems.append("stripes off the %.2f um pitch" % pitch)
            pins = {name: pin for name, pin in self.design["pins"].items() if pin["special"]}
            if not pins:
                problems.append("no supply pins")
        message = "%d VDD and %d VSS every %.2f um, %d to the partition pitch of %.2f um" % (
            len(vdd), len(vss), pitch, round(count), partition_pitch)
        if problems:
            self.fail("stripes", "; ".join(problems))
        else:
            self.passed("stripes", message)

    # Samples on the south edge, every other pin on the north edge over the logic column
    def check_pins(self):
        die = self.design["die"]
        problems = []
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            if pin["rect"] is None:
                problems.append(name + " unplaced")
                continue
            sides = self.edge_of(pin["rect"], die)
            if matches(name, self.target["south"]):
                ok = sides == ["south"]
            else:
                ok = sides == ["north"] and pin["rect"][2] <= die[0] + self.target["north_span"]
            if not ok:
                problems.append("%s on %s at %.2f" % (name, " ".join(sides) or "no edge", pin["rect"][0]))
        if problems:
            self.fail("pins", "%d misplaced: %s" % (len(problems), "; ".join(problems[:6])))
        else:
            self.passed("pins", "samples south, the rest north within %.0f um of the west end" %
                        self.target["north_span"])


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    print("check_floorplan: %s level, %s" % (args.level, args.def_file))
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        print("FAIL  %-14s no LEF for %s" % ("views", " ".join(unknown[:5])))
        return 1
    settings = read_settings(args.settings)
    level = (Top if args.level == "top" else Partition)(args.level, design, masters, settings)
    level.run()
    if level.failures:
        print("check_floorplan: FAIL (%s)" % ", ".join(level.failures))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
