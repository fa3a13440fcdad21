#!/usr/bin/env python3
"""Metal-only ECO in spare cells

Maps a gate patch onto the spare cells of a routed database, choosing each spare by its distance to the
nets that it joins, and writes the pin connections that make the change. Nets that the patch names by
function are found in the routed netlist by simulation. The patched netlist is then proved equal to the
netlist of the changed RTL at every register input and output port, so the patch is taken only whole.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (Comparison, Netlist, Signatures, base_name, is_state, read_lef_pins,  # noqa: E402
                       read_liberty_functions, states_of)

KINDS = {
    "inv": ("sg13g2_inv_1", ["A"], "Y"),
    "nand": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "nor": ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "mux": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    "buf": ("sg13g2_buf_2", ["A"], "X"),
}
FLOP_MASTER = "sg13g2_sdfrbpq_1"
ONES = numpy.uint64(2**64 - 1)


def progress(text):
    print(f"eco spares: {text}", flush=True)


def read_layout(path):
    """Lower-left corner of every component in a DEF, in um, and the layers of every net's wires"""
    places = {}
    layers = {}
    units = 1000.0
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                    layers[net] = set()
                if net is not None:
                    layers[net].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line))
                    # A via's name begins with its cut layer
                    layers[net].update(re.findall(r"\)\s+((?:Top)?Via\d+)", line))
    return places, layers


def read_patch(path):
    finds, gates, flops, moves, weights = {}, [], [], [], {}
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "find":
                match = re.match(r"(\S+)\[(\d+):(\d+)\]$", words[2])
                if len(words) != 5 or not match or words[3] not in ("==", "!="):
                    raise SystemExit(f"eco spares: {where}: find NAME REG[HI:LO] ==|!= VALUE")
                finds[words[1]] = (match.group(1), int(match.group(2)), int(match.group(3)), words[3],
                                   int(words[4], 0))
            elif words[0] == "gate":
                kind = words[2]
                if kind not in KINDS:
                    raise SystemExit(f"eco spares: {where}: unknown spare kind {kind}")
                inputs = dict(word.split("=", 1) for word in words[3:])
                weight = float(inputs.pop("weight", 1))
                if sorted(inputs) != sorted(KINDS[kind][1]):
                    raise SystemExit(f"eco spares: {where}: {kind} takes {' '.join(KINDS[kind][1])}")
                gates.append((words[1], kind, inputs))
                weights[words[1]] = weight
            elif words[0] == "flop":
                settings = dict(word.split("=", 1) for word in words[3:])
                flops.append((words[1], words[2], settings))
            elif words[0] in ("move", "loads"):
                moves.append((words[0], words[1], words[2]))
            else:
                raise SystemExit(f"eco spares: {where}: unknown line")
    return finds, gates, flops, moves, weights


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF, for the places of the cells")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--inserted", default="scan_out*", help="outputs that layout adds, which the RTL ties off")
    parser.add_argument("--words", type=int, default=320)
    parser.add_argument("--held-layers", default="Via4 Metal5 TopVia1 TopMetal1",
                        help="layers whose wires stay as they are, so no net with wires there may change")
    parser.add_argument("--out", required=True, help="Tcl file of connections")
    parser.add_argument("--mapping", required=True, help="table of the spares taken")
    parser.add_argument("--rerouted", required=True, help="list of the nets to route")
    args = parser.parse_args()

    lef_pins, blocks = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    progress(f"reading {args.routed}, {args.new} and {args.layout}")
    routed = Netlist(args.routed, lef_pins)
    new = Netlist(args.new, lef_pins)
    places, net_layers = read_layout(args.layout)
    held_layers = set(args.held_layers.split())

    def held(net):
        return bool(net_layers.get(net, set()) & held_layers)

    finds, gates, flops, moves, weights = read_patch(args.patch)
    work = os.path.dirname(os.path.abspath(args.out))
    routed_states = states_of(routed, blocks)
    signatures = Signatures(routed, blocks, functions, args.words)

    def place_of_net(net):
        name, pin = routed.driver.get(net, (None, None))
        if name in places:
            return places[name]
        spots = [places[load] for load, _ in routed.loads.get(net, []) if load in places]
        return tuple(numpy.mean(spots, axis=0)) if spots else (0.0, 0.0)

    # Index the routed nets by their simulated value, so that a term can take any copy of its net
    by_signature = defaultdict(list)
    for net in routed.driver:
        by_signature[signatures.key(net)].append(net)
    progress(f"{len(by_signature)} functions of the routed netlist indexed")

    def copies(net):
        return [n for n in by_signature[signatures.key(net)]
                if len(routed.loads.get(n, [])) < args.max_fanout and not held(n)]

    def register_output(base):
        if base not in routed_states:
            raise SystemExit(f"eco spares: no register {base} in the routed netlist")
        master, pins = routed.instances[routed_states[base]]
        return routed.canonical(pins["Q"])

    # Find the named decode terms
    found = {}
    for name, (register, high, low, relation, value) in finds.items():
        target = numpy.full(args.words, ONES, dtype=numpy.uint64)
        for bit in range(low, high + 1):
            leaf = signatures.of(register_output(f"{register}[{bit}]"))
            target &= leaf if (value >> (bit - low)) & 1 else ~leaf
        if relation == "!=":
            target = ~target
        nets = [n for n in by_signature.get(target.tobytes(), [])
                if len(routed.loads.get(n, [])) < args.max_fanout and not held(n)]
        if not nets:
            raise SystemExit(f"eco spares: no net with room is {register}[{high}:{low}] {relation} {value:#x}; "
                             f"that term costs spare gates")
        found[name] = nets
        progress(f"{name}: {len(nets)} nets, first {nets[0]}")

    def pin_net(reference):
        instance, pin = reference.rsplit("/", 1)
        if instance not in routed.instances or pin not in routed.instances[instance][1]:
            raise SystemExit(f"eco spares: no pin {reference} in the routed netlist")
        return routed.canonical(routed.instances[instance][1][pin])

    labels = {label for label, kind, inputs in gates} | {label for label, register, settings in flops}

    def candidates(term):
        """Existing nets that can serve a term, or None for a net of this patch"""
        if term == "tie":
            return None
        kind, name = term.split(":", 1)
        if kind == "gate":
            if name not in labels:
                raise SystemExit(f"eco spares: no gate {name} in the patch")
            return None
        if kind == "find":
            return found[name]
        if kind == "reg":
            nets = copies(register_output(name))
        elif kind == "pin":
            # Exactly the pin's own net, since a buffered copy may lie behind loads that the patch moves
            nets = [pin_net(name)]
        else:
            raise SystemExit(f"eco spares: unknown term {term}")
        if not nets:
            raise SystemExit(f"eco spares: no copy of {term} has room for another load")
        return nets

    # Spares by kind, with their places
    spares = defaultdict(list)
    for name, (master, pins) in sorted(routed.instances.items()):
        if name.startswith(args.spare_prefix):
            spares[master].append(name)
    progress("spares: " + ", ".join(f"{len(names)} {master}" for master, names in sorted(spares.items())))

    # Places that each patch net must reach: the pins moved onto it
    consumers = defaultdict(list)
    for kind, reference, term in moves:
        if not term.startswith("gate:"):
            continue
        instance = reference.rsplit("/", 1)[0]
        if kind == "move":
            consumers[term].append(places[instance])
        else:
            for load, _ in routed.loads[pin_net(reference)]:
                consumers[term].append(places[load])

    # Choose spares greedily, then once more with every other choice known
    choice = {}
    chosen_nets = {}

    def spot(term):
        if term.startswith("gate:"):
            label = term[5:]
            return places[choice[label]] if label in choice else None
        return None

    def cost(label, instance, inputs):
        here = places[instance]
        total = 0.0
        picked = {}
        for pin, term in inputs.items():
            nets = candidates(term)
            if nets is None:
                there = spot(term)
                if there is not None:
                    total += distance(here, there)
                continue
            best = min(nets, key=lambda n: distance(here, place_of_net(n)))
            picked[pin] = best
            total += distance(here, place_of_net(best))
        for there in consumers[f"gate:{label}"]:
            total += distance(here, there)
        for other, kind, other_inputs in gates:
            if f"gate:{label}" in other_inputs.values() and other in choice:
                total += distance(here, places[choice[other]])
        return total * weights.get(label, 1), picked

    flop_inputs = {label: {"D": settings["D"]} for label, register, settings in flops}
    units = [(label, KINDS[kind][0], inputs) for label, kind, inputs in gates]
    units += [(label, FLOP_MASTER, flop_inputs[label]) for label, register, settings in flops]
    for label, master, inputs in units:
        taken = set(choice.values())
        free = [name for name in spares[master] if name not in taken]
        if not free:
            raise SystemExit(f"eco spares: no {master} is left for {label}")
        choice[label] = min(free, key=lambda name: (cost(label, name, inputs)[0], name))

    # Improve by moves to free spares and swaps of like spares while the total wire length falls
    def total():
        return sum(cost(label, choice[label], inputs)[0] for label, master, inputs in units)

    best_total = total()
    improved = True
    while improved:
        improved = False
        for label, master, inputs in units:
            for name in spares[master]:
                if name == choice[label]:
                    continue
                other = next((o for o, instance in choice.items() if instance == name), None)
                old_spare = choice[label]
                choice[label] = name
                if other is not None:
                    choice[other] = old_spare
                trial = total()
                if trial < best_total - 1e-6:
                    best_total = trial
                    improved = True
                else:
                    choice[label] = old_spare
                    if other is not None:
                        choice[other] = name
    for label, master, inputs in units:
        chosen_nets[label] = cost(label, choice[label], inputs)[1]
    progress(f"spares chosen, {best_total:.0f} um of pin-to-pin distance in all")

    # Connections of the gates
    def net_of(label):
        return f"metal_net_{label}"

    connections = []
    for label, kind, inputs in gates:
        master, input_pins, output_pin = KINDS[kind]
        instance = choice[label]
        for pin, term in inputs.items():
            # A tied input keeps the spare's own tie to 0
            if term == "tie":
                if "tie" not in routed.canonical(routed.instances[instance][1][pin]):
                    raise SystemExit(f"eco spares: {instance}/{pin} is not on a tie net")
                continue
            net = net_of(term[5:]) if term.startswith("gate:") else chosen_nets[label][pin]
            connections.append((instance, pin, net))
        connections.append((instance, output_pin, net_of(label)))

    # The flops: clock leaf, reset and scan enable nets with room, and a place in the nearest chain hop
    loads_added = defaultdict(int)
    for instance, pin, net in connections:
        loads_added[net] += 1

    def with_room(nets):
        return [n for n in nets if len(routed.loads.get(n, [])) + loads_added[n] < args.max_fanout]

    scan_flops = {name for name, (master, pins) in routed.instances.items() if "SCD" in pins}
    flop_records = []
    for label, register, settings in flops:
        instance = choice[label]
        here = places[instance]
        connections.append((instance, "D", net_of(settings["D"][5:]) if settings["D"].startswith("gate:")
                            else chosen_nets[label]["D"]))
        connections.append((instance, "Q", net_of(label)))

        # Clock leaf of the named clock gate's tree
        gate_master, gate_pins = routed.instances[settings["clock"]]
        tree = []
        stack = [routed.canonical(gate_pins["GCLK"])]
        while stack:
            net = stack.pop()
            loads = routed.loads.get(net, [])
            sinks = [load for load, pin in loads if is_state(routed.instances[load][0], blocks)]
            if loads and len(sinks) == len(loads):
                tree.append(net)
            for load, pin in loads:
                master, pins = routed.instances[load]
                if not is_state(master, blocks):
                    stack.extend(routed.canonical(n) for p, n in pins.items() if routed.direction(master, p) == "output")
        leaves = [n for n in with_room(tree) if not held(n)]
        if not leaves:
            raise SystemExit(f"eco spares: no leaf of {settings['clock']} has room")
        leaf = min(leaves, key=lambda n: distance(here, place_of_net(n)))
        connections.append((instance, "CLK", leaf))

        # Reset from the buffer tree of a register of the same domain
        reference_master, reference_pins = routed.instances[routed_states[settings["reset"]]]
        resets = with_room(copies(routed.canonical(reference_pins["RESET_B"])))
        reset = min(resets, key=lambda n: distance(here, place_of_net(n)))
        connections.append((instance, "RESET_B", reset))

        # Scan enable from its buffer tree
        enables = with_room(copies(routed.canonical(args.scan_enable)))
        enable = min(enables, key=lambda n: distance(here, place_of_net(n)))
        connections.append((instance, "SCE", enable))

        # Splice into the chain hop that the flop lengthens least
        hops = []
        for name in scan_flops:
            net = routed.canonical(routed.instances[name][1]["SCD"])
            driver, pin = routed.driver.get(net, (None, None))
            if driver in scan_flops and pin == "Q" and name in places and driver in places and not held(net):
                hops.append((distance(places[driver], here) + distance(here, places[name])
                             - distance(places[driver], places[name]), driver, name, net))
        added, before, after, hop_net = min(hops)
        connections.append((instance, "SCD", hop_net))
        connections.append((after, "SCD", net_of(label)))
        flop_records.append((label, register, instance, leaf, reset, enable, before, after, added))

    # Pins moved onto the patch's nets
    own_pins = {(instance, pin) for instance, pin, net in connections}
    for kind, reference, term in moves:
        if term.startswith("gate:"):
            target = net_of(term[5:])
        else:
            spot_of = places[reference.rsplit("/", 1)[0]]
            target = min(candidates(term), key=lambda n: distance(spot_of, place_of_net(n)))
        if kind == "move":
            instance, pin = reference.rsplit("/", 1)
            connections.append((instance, pin, target))
        else:
            for load, pin in routed.loads[pin_net(reference)]:
                if (load, pin) not in own_pins:
                    connections.append((load, pin, target))

    # Every net that gains or loses a pin is routed again, so none may have wires on a held layer
    rerouted = set()
    for instance, pin, net in connections:
        rerouted.add(net)
        before = routed.instances[instance][1].get(pin)
        if before is not None:
            rerouted.add(routed.canonical(before))
    blocked = sorted(net for net in rerouted if held(net))
    if blocked:
        raise SystemExit("eco spares: these nets change but have wires on " + " ".join(sorted(held_layers)) +
                         ": " + " ".join(blocked))
    rerouted = sorted(rerouted)

    # Prove the patched netlist equal to the changed RTL's, the spare flops under their registers' names
    for instance, pin, net in connections:
        routed.instances[instance][1][pin] = net
    for label, register, instance, *rest in flop_records:
        routed.instances[f"{register}$_spare"] = routed.instances.pop(instance)
    routed.index()
    comparison = Comparison(routed, new, blocks, functions, args.words)
    changed = comparison.changed_sinks(states_of(routed, blocks), states_of(new, blocks),
                                       os.path.join(work, "spares.smt2"))
    changed = [(base, pin, net) for base, pin, net in changed
               if not (base == "<port>" and fnmatch.fnmatchcase(pin, args.inserted))]
    missing = set(states_of(new, blocks)) - set(states_of(routed, blocks))
    if changed or missing:
        for base, pin, net in changed[:60]:
            progress(f"not equal: {base}/{pin}")
        for base in sorted(missing):
            progress(f"no register: {base}")
        raise SystemExit(f"eco spares: the patched netlist differs from {args.new} at {len(changed)} sinks, "
                         f"{len(missing)} registers missing")
    progress(f"the patched netlist equals the changed RTL's at every register and macro input and every output "
             f"but {args.inserted}")

    new_nets = sorted({net for instance, pin, net in connections if net.startswith("metal_net_")})
    with open(args.out, "w") as out:
        out.write("# Metal-only ECO connections, written by scripts/eco_spares.py\n")
        out.write("set metal_new_nets {\n" + "".join(f"  {net}\n" for net in new_nets) + "}\n")
        out.write("set metal_connections {\n")
        for instance, pin, net in connections:
            out.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set metal_rerouted_nets {\n" + "".join(f"  {{{net}}}\n" for net in rerouted) + "}\n")
        out.write("set metal_spares {\n" + "".join(f"  {{{choice[label]}}}\n" for label, *rest in units) + "}\n")

    with open(args.rerouted, "w") as listing:
        listing.writelines(f"{net}\n" for net in rerouted)

    used = defaultdict(int)
    with open(args.mapping, "w") as table:
        table.write(f"{'function':<18} {'kind':<6} {'spare':<24} {'x um':>8} {'y um':>8}  inputs\n")
        for label, kind, inputs in gates:
            instance = choice[label]
            used[KINDS[kind][0]] += 1
            terms = " ".join(f"{pin}={chosen_nets[label].get(pin, term)}" for pin, term in sorted(inputs.items()))
            table.write(f"{label:<18} {kind:<6} {instance:<24} {places[instance][0]:8.2f} {places[instance][1]:8.2f}  "
                        f"{terms}\n")
        for label, register, instance, leaf, reset, enable, before, after, added in flop_records:
            used[FLOP_MASTER] += 1
            table.write(f"{label:<18} {'flop':<6} {instance:<24} {places[instance][0]:8.2f} {places[instance][1]:8.2f}  "
                        f"register {register}, clock {leaf}, reset {reset}, scan enable {enable}, "
                        f"chain {before} > {instance} > {after} (+{added:.1f} um)\n")
        table.write("spares used and left:\n")
        for master in sorted(spares):
            table.write(f"  {master}: {used[master]} used, {len(spares[master]) - used[master]} left\n")
    progress(f"{len(units)} spares take the patch, {len(connections)} pin connections, {len(new_nets)} new nets, "
             f"{len(rerouted)} nets to route; "
             f"mapping in {args.mapping}")


if __name__ == "__main__":
    main()
