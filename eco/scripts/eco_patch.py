#!/usr/bin/env python3
"""Functional ECO patch

Compares the netlist that the routed database was built from with the netlist of the changed RTL, and
writes the edits that bring the routed database to the new function: registers removed and added, the
new gates of every changed register's fan-in cone, and the pins that move to new nets. Registers keep
their names from one synthesis to the next, gates and nets do not, so each net is identified by the
structure of its cone down to registers, ports and macro pins. A net of the new netlist whose cone
also exists in the old one is taken from the routed database, where it keeps its old name.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl(?!ygate)|s?lgcp)")
REGISTER_SUFFIX = re.compile(r"\$_.*$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIES = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
TOKEN = re.compile(r"\\(\S+)|(\d+'[bh][0-9a-fA-F]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


def progress(text):
    print(f"eco patch: {text}", flush=True)


def read_lef_pins(paths):
    """Pin directions and macro classes from LEF"""
    pins = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].lower()
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins, blocks


def read_liberty_functions(path):
    """Boolean function of each combinational cell output, as a Python expression over its pins"""
    functions = defaultdict(dict)
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cell_depth = depth
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            match = re.search(r'function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions[cell][pin] = text.strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return functions


class Netlist:
    """A flat gate-level netlist: instances with pin connections, ports with directions"""

    def __init__(self, path, lef_pins):
        self.ports = {}
        self.instances = {}
        self.widths = {}
        self.aliases = {}
        self.lef_pins = lef_pins
        self.parse(path)
        self.index()

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in TOKEN.finditer(text):
            escaped, constant, word, select, symbol = match.groups()
            if escaped is not None:
                yield ("name", escaped)
            elif constant is not None:
                yield ("const", constant)
            elif word is not None:
                yield ("name", word)
            elif select is not None:
                yield ("select", select.replace(" ", ""))
            else:
                yield ("symbol", symbol)

    def bits_of(self, name, select=None):
        if select:
            numbers = [int(x) for x in select[1:-1].split(":")]
            if len(numbers) == 1:
                return [f"{name}[{numbers[0]}]"]
            high, low = numbers
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def constant_bits(self, text):
        width, value = text.split("'")
        base = value[0]
        digits = value[1:]
        number = int(digits, 2 if base == "b" else 16)
        return [str((number >> i) & 1) for i in reversed(range(int(width)))]

    def parse(self, path):
        with open(path) as source:
            stream = list(self.tokens(source.read()))
        position = 0

        def peek(offset=0):
            return stream[position + offset] if position + offset < len(stream) else ("eof", "")

        def expression():
            nonlocal position
            kind, value = peek()
            if kind == "symbol" and value == "{":
                position += 1
                bits = []
                while not (peek()[0] == "symbol" and peek()[1] == "}"):
                    if peek()[0] == "symbol" and peek()[1] == ",":
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            if kind == "const":
                position += 1
                return self.constant_bits(value)
            if kind == "name":
                position += 1
                if peek()[0] == "select":
                    select = peek()[1]
                    position += 1
                    return self.bits_of(value, select)
                return self.bits_of(value)
            return []

        while position < len(stream):
            kind, value = peek()
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if peek()[0] == "select":
                    numbers = [int(x) for x in peek()[1][1:-1].split(":")]
                    width = (numbers[0], numbers[-1])
                    position += 1
                while not (peek()[0] == "symbol" and peek()[1] == ";"):
                    kind2, name = peek()
                    if kind2 == "name":
                        if width:
                            self.widths[name] = width
                        if value != "wire":
                            for bit in self.bits_of(name):
                                self.ports[bit] = value
                    position += 1
                position += 1
            elif kind == "name" and value == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                for a, b in zip(left, right):
                    self.aliases[a] = b
                position += 1
            elif kind == "name" and value in ("module", "endmodule"):
                position += 1
                if value == "module":
                    while not (peek()[0] == "symbol" and peek()[1] == ";"):
                        position += 1
                    position += 1
            elif kind == "name" and peek(1)[0] == "name" and peek(2) == ("symbol", "("):
                master = value
                name = peek(1)[1]
                position += 3
                pins = {}
                while not (peek()[0] == "symbol" and peek()[1] == ")"):
                    if peek() == ("symbol", "."):
                        pin = peek(1)[1]
                        position += 3
                        bits = expression()
                        position += 1
                        if len(bits) == 1 and pin in self.lef_pins.get(master, {}):
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                pins[f"{pin}[{index}]"] = bit
                    else:
                        position += 1
                position += 1
                if peek() == ("symbol", ";"):
                    position += 1
                self.instances[name] = (master, pins)
            else:
                position += 1

    def direction(self, master, pin):
        direction = self.lef_pins.get(master, {}).get(pin)
        if direction is None:
            raise SystemExit(f"eco patch: no direction for {master}/{pin}")
        return direction

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.canonical(net)
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)


def is_state(master, blocks):
    return bool(SEQUENTIAL.match(master)) or master in blocks


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Signatures:
    """Value of each net over random leaf values, keyed by what the leaf is, so that equal functions
    of the two netlists get equal signatures whatever their gates"""

    def __init__(self, netlist, blocks, functions, words):
        self.netlist = netlist
        self.blocks = blocks
        self.functions = functions
        self.words = words
        self.memo = {}
        self.compiled = {}

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
        generator = numpy.random.default_rng(seed)
        draws = generator.integers(0, 2**64, size=(5, self.words), dtype=numpy.uint64)
        # Fifths of the words hold ones at rates of 1/2, 1/8, 7/8, 1/32 and 31/32, so wide gates toggle too
        value = draws[0].copy()
        fifth = self.words // 5
        value[fifth:2 * fifth] = draws[0][fifth:2 * fifth] & draws[1][fifth:2 * fifth] & draws[2][fifth:2 * fifth]
        value[2 * fifth:3 * fifth] = draws[0][2 * fifth:3 * fifth] | draws[1][2 * fifth:3 * fifth] | draws[2][2 * fifth:3 * fifth]
        low = draws[0] & draws[1] & draws[2] & draws[3] & draws[4]
        high = draws[0] | draws[1] | draws[2] | draws[3] | draws[4]
        value[3 * fifth:4 * fifth] = low[3 * fifth:4 * fifth]
        value[4 * fifth:] = high[4 * fifth:]
        return value

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"eco patch: no function for {master}/{pin}")
            self.compiled[key] = compile(text, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def of(self, net):
        net = self.netlist.canonical(net)
        if net in self.memo:
            return self.memo[net]
        if net in ("0", "1"):
            value = numpy.full(self.words, 0 if net == "0" else 2**64 - 1, dtype=numpy.uint64)
        elif net not in self.netlist.driver:
            value = self.leaf(f"undriven {net}")
        else:
            name, pin = self.netlist.driver[net]
            if name == "<port>":
                value = self.leaf(f"port {pin}")
            else:
                master, pins = self.netlist.instances[name]
                if is_state(master, self.blocks):
                    value = self.leaf(f"state {base_name(name)} {pin}")
                else:
                    text = self.functions.get(master, {}).get(pin)
                    if text is not None and text.strip() in ("0", "1"):
                        value = numpy.full(self.words, 0 if text.strip() == "0" else 2**64 - 1, dtype=numpy.uint64)
                    else:
                        inputs = {p: self.of(n) for p, n in pins.items() if self.netlist.direction(master, p) != "output"}
                        value = eval(self.function(master, pin), {}, inputs)
        self.memo[net] = value
        return value

    def key(self, net):
        return self.of(net).tobytes()



class Structure:
    """Hash of each net's cone by its gates, buffers passed through, for cones that need no proof"""

    def __init__(self, netlist, blocks):
        self.netlist = netlist
        self.blocks = blocks
        self.memo = {}

    def of(self, net):
        net = self.netlist.canonical(net)
        if net in self.memo:
            return self.memo[net]
        if net in ("0", "1"):
            key = f"const {net}"
        elif net not in self.netlist.driver:
            key = f"undriven {net}"
        else:
            name, pin = self.netlist.driver[net]
            if name == "<port>":
                key = f"port {pin}"
            else:
                master, pins = self.netlist.instances[name]
                if is_state(master, self.blocks):
                    key = f"state {base_name(name)} {pin}"
                elif BUFFER.match(master):
                    self.memo[net] = self.of(pins["A"])
                    return self.memo[net]
                else:
                    inputs = sorted((p, n) for p, n in pins.items() if self.netlist.direction(master, p) != "output")
                    key = "gate " + " ".join([master, pin] + [f"{p}={self.of(n)}" for p, n in inputs])
        digest = hashlib.sha1(key.encode()).hexdigest()
        self.memo[net] = digest
        return digest


LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[~&|^()])")


def liberty_to_smt(text, operand):
    """SMT-LIB form of a Liberty function, with operand() naming each pin"""
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "~":
            return f"(not {primary()})"
        if token == "(":
            value = expression()
            take()
            return value
        if token in ("0", "1"):
            return "false" if token == "0" else "true"
        return operand(token)

    def binary(next_level, symbol, name):
        def parse():
            value = next_level()
            while peek() == symbol:
                take()
                value = f"({name} {value} {next_level()})"
            return value
        return parse

    conjunction = binary(primary, "&", "and")
    exclusive = binary(conjunction, "^", "xor")
    expression = binary(exclusive, "|", "or")
    return expression()


class Prover:
    """Exact equivalence of nets of the two netlists, by an SMT solver on their cones"""

    def __init__(self, netlists, blocks, functions):
        self.netlists = netlists
        self.blocks = blocks
        self.functions = functions

    def emit(self, side, net, lines, defined, leaves):
        netlist = self.netlists[side]
        net = netlist.canonical(net)
        key = (side, net)
        if key in defined:
            return defined[key]
        if net in ("0", "1"):
            symbol = "false" if net == "0" else "true"
        elif net not in netlist.driver:
            symbol = self.leaf(f"undriven {net}", lines, leaves)
        else:
            name, pin = netlist.driver[net]
            if name == "<port>":
                symbol = self.leaf(f"port {pin}", lines, leaves)
            else:
                master, pins = netlist.instances[name]
                if is_state(master, self.blocks):
                    symbol = self.leaf(f"state {base_name(name)} {pin}", lines, leaves)
                elif BUFFER.match(master):
                    symbol = self.emit(side, pins["A"], lines, defined, leaves)
                else:
                    text = self.functions.get(master, {}).get(pin)
                    if text is None:
                        raise SystemExit(f"eco patch: no function for {master}/{pin}")
                    operands = {p: self.emit(side, n, lines, defined, leaves) for p, n in pins.items()
                                if netlist.direction(master, p) != "output"}
                    symbol = f"|{side} {net}|"
                    lines.append(f"(define-fun {symbol} () Bool {liberty_to_smt(text, lambda p: operands[p])})")
        defined[key] = symbol
        return symbol

    def leaf(self, key, lines, leaves):
        symbol = f"|leaf {key}|"
        if symbol not in leaves:
            leaves.add(symbol)
            lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def equal(self, pairs, path):
        """For each pair (old net, new net), whether the solver proves them equal"""
        if not pairs:
            return []
        lines = ["(set-option :timeout 5000)"]
        defined = {}
        leaves = set()
        checks = []
        for old_net, new_net in pairs:
            a = self.emit("old", old_net, lines, defined, leaves)
            b = self.emit("new", new_net, lines, defined, leaves)
            checks.append((a, b))
        for a, b in checks:
            lines.append(f"(push 1) (assert (not (= {a} {b}))) (check-sat) (pop 1)")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs):
            raise SystemExit(f"eco patch: the solver answered {len(answers)} of {len(pairs)} checks: {result.stderr[-400:]}")
        # An undecided check counts as unequal, which only copies a cone that might have been kept
        progress(f"{os.path.basename(path)}: {answers.count('unsat')} proved equal, {answers.count('sat')} unequal, "
                 f"{len(answers) - answers.count('unsat') - answers.count('sat')} undecided")
        return [answer == "unsat" for answer in answers]


def states_of(netlist, blocks):
    """Registers, clock gates and macros by their RTL name"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if is_state(master, blocks):
            found[base_name(name)] = name
    return found


class Comparison:
    """Equality of nets of an old and a new netlist: alike cones at once, unequal where simulation tells
    them apart, and the solver for the rest"""

    def __init__(self, old, new, blocks, functions, words):
        self.old = old
        self.new = new
        self.old_signatures = Signatures(old, blocks, functions, words)
        self.new_signatures = Signatures(new, blocks, functions, words)
        self.old_structure = Structure(old, blocks)
        self.new_structure = Structure(new, blocks)
        self.prover = Prover({"old": old, "new": new}, blocks, functions)

    def same(self, old_net, new_net):
        if self.old_structure.of(old_net) == self.new_structure.of(new_net):
            return True
        if self.old_signatures.key(old_net) != self.new_signatures.key(new_net):
            return False
        return None

    def changed_sinks(self, old_states, new_states, path):
        """Register inputs and outputs of the new netlist whose cone differs from the old one's"""
        old, new = self.old, self.new
        sinks = []
        for base, name in sorted(new_states.items()):
            if base not in old_states:
                continue
            master, pins = new.instances[name]
            old_master, old_pins = old.instances[old_states[base]]
            for pin, net in sorted(pins.items()):
                if new.direction(master, pin) == "output":
                    continue
                sinks.append((base, pin, net, old_pins.get(pin)))
        for port, direction in sorted(new.ports.items()):
            if direction != "output":
                continue
            if old.ports.get(port) != "output":
                raise SystemExit(f"eco patch: output {port} is new")
            sinks.append(("<port>", port, port, port))
        changed = []
        to_prove = []
        for base, pin, net, old_net in sinks:
            verdict = None if old_net is None else self.same(old_net, net)
            if old_net is None or verdict is False:
                changed.append((base, pin, net))
            elif verdict is None:
                to_prove.append((base, pin, net, old_net))
        progress(f"{len(changed)} sinks differ in simulation, {len(to_prove)} to prove")
        proofs = self.prover.equal([(old_net, net) for base, pin, net, old_net in to_prove], path)
        for (base, pin, net, old_net), proved in zip(to_prove, proofs):
            if not proved:
                changed.append((base, pin, net))
        changed.sort(key=lambda item: (item[0], item[1]))
        return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="cell library, for the functions of the gates")
    parser.add_argument("--words", type=int, default=320, help="64-bit words of random leaf values")
    parser.add_argument("--scan-masters", required=True, help="pairs of plain and scan flop masters")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lef_pins, blocks = read_lef_pins(args.lef)
    scan_words = args.scan_masters.split()
    scan_masters = dict(zip(scan_words[0::2], scan_words[1::2]))

    progress(f"reading {args.old}, {args.new} and {args.routed}")
    old = Netlist(args.old, lef_pins)
    new = Netlist(args.new, lef_pins)
    routed = Netlist(args.routed, lef_pins)
    functions = read_liberty_functions(args.liberty)
    comparison = Comparison(old, new, blocks, functions, args.words)
    new_signatures = comparison.new_signatures
    prover = comparison.prover
    same = comparison.same
    work = os.path.dirname(os.path.abspath(args.out))

    # Index the old nets by their simulated value
    old_by_signature = defaultdict(list)
    for net in old.driver:
        old_by_signature[comparison.old_signatures.key(net)].append(net)
    progress(f"{len(old_by_signature)} functions of the old netlist indexed")

    old_states = states_of(old, blocks)
    new_states = states_of(new, blocks)
    routed_states = states_of(routed, blocks)
    removed = sorted(set(old_states) - set(new_states))
    added = sorted(set(new_states) - set(old_states))
    for base in set(old_states) & set(new_states):
        if base not in routed_states:
            raise SystemExit(f"eco patch: {base} is missing from the routed database")

    # Find the sinks whose cone changed, proving those that simulation cannot tell apart
    changed = comparison.changed_sinks(old_states, new_states, os.path.join(work, "sinks.smt2"))
    progress(f"{len(removed)} registers removed, {len(added)} added, {len(changed)} sinks with a changed cone")

    # Prove which nets of the changed cones exist in the old netlist
    cone = set()
    stack = [net for base, pin, net in changed]
    for base in added:
        master, pins = new.instances[new_states[base]]
        stack.extend(n for p, n in pins.items() if new.direction(master, p) != "output")
    while stack:
        net = new.canonical(stack.pop())
        if net in cone or net in ("0", "1") or net not in new.driver:
            continue
        cone.add(net)
        name, pin = new.driver[net]
        if name == "<port>":
            continue
        master, pins = new.instances[name]
        if is_state(master, blocks) or master in TIES:
            continue
        stack.extend(n for p, n in pins.items() if new.direction(master, p) != "output")
    reuse = {}
    candidates = []
    for net in sorted(cone):
        name, pin = new.driver[net]
        if name == "<port>" or is_state(new.instances[name][0], blocks):
            continue
        for old_net in old_by_signature.get(new_signatures.key(net), [])[:4]:
            if old_net not in routed.driver:
                continue
            verdict = same(old_net, net)
            if verdict:
                reuse[net] = old_net
                break
            if verdict is None:
                candidates.append((old_net, net))
    proofs = prover.equal(candidates, os.path.join(work, "reuse.smt2"))
    for (old_net, net), proved in zip(candidates, proofs):
        if proved and net not in reuse:
            reuse[net] = old_net
    progress(f"{len(cone)} nets in the changed cones, {len(reuse)} of them found in the routed database")

    # Take a net from the routed database where its cone exists there, else build its driver anew
    resolved = {}
    new_instances = []
    connections = []
    gate_count = 0

    def resolve(net):
        nonlocal gate_count
        net = new.canonical(net)
        if net in resolved:
            return resolved[net]
        if net in ("0", "1"):
            resolved[net] = ("tie", net)
            return resolved[net]
        driver_name = new.driver.get(net, (None, None))[0]
        if driver_name not in (None, "<port>") and new.instances[driver_name][0] in TIES:
            resolved[net] = ("tie", TIES[new.instances[driver_name][0]])
            return resolved[net]
        if net in reuse:
            resolved[net] = ("db", reuse[net])
            return resolved[net]
        name, pin = new.driver.get(net, (None, None))
        if name is None:
            raise SystemExit(f"eco patch: {net} has no driver in the new netlist")
        if name == "<port>":
            resolved[net] = ("db", pin)
            return resolved[net]
        master, pins = new.instances[name]
        if master in TIES:
            resolved[net] = ("tie", TIES[master])
            return resolved[net]
        if BUFFER.match(master):
            # Buffers are left to the repair, which sizes the new nets for their loads
            resolved[net] = resolve(pins["A"])
            return resolved[net]
        if is_state(master, blocks):
            base = base_name(name)
            if base not in added:
                routed_name = routed_states[base]
                routed_master, routed_pins = routed.instances[routed_name]
                resolved[net] = ("db", routed.canonical(routed_pins[pin]))
                return resolved[net]
            resolved[net] = ("new", "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", f"{base}_{pin}"))
            return resolved[net]
        gate_count += 1
        instance = f"eco_gate_{gate_count}"
        output = f"eco_net_{gate_count}"
        resolved[net] = ("new", output)
        new_instances.append((instance, master, name))
        for p, n in sorted(pins.items()):
            if new.direction(master, p) == "output":
                if n == net:
                    connections.append((instance, p, ("new", output)))
            else:
                connections.append((instance, p, resolve(n)))
        return resolved[net]

    # Add the new registers under their new names, as scan flops
    added_flops = []
    for base in added:
        name = new_states[base]
        master, pins = new.instances[name]
        if master in blocks:
            raise SystemExit(f"eco patch: macro {name} is new")
        if master in scan_masters:
            added_flops.append(name)
            master = scan_masters[master]
        new_instances.append((name, master, name))
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                connections.append((name, pin, resolve(net)))
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) != "output":
                connections.append((name, pin, resolve(net)))

    # Move the changed sinks of kept registers and ports to their new cones
    moves = []
    for base, pin, net in changed:
        target = resolve(net)
        if base == "<port>":
            moves.append(("<port>", pin, target))
        else:
            moves.append((routed_states[base], pin, target))

    # Remove the registers that the new RTL no longer has
    removed_names = [routed_states[base] for base in removed if base in routed_states]

    def tcl(ref):
        return "{" + f"{ref[0]} {{{ref[1]}}}" + "}"

    with open(args.out, "w") as out:
        out.write("# Functional ECO edits, written by scripts/eco_patch.py from the old and new netlists\n")
        out.write("set eco_instances {\n")
        for instance, master, source in new_instances:
            out.write(f"  {{{{{instance}}} {master} {{{source}}}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for instance, pin, ref in connections:
            out.write(f"  {{{{{instance}}} {{{pin}}} {tcl(ref)}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for instance, pin, ref in moves:
            out.write(f"  {{{{{instance}}} {{{pin}}} {tcl(ref)}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for name in removed_names:
            out.write(f"  {{{name}}}\n")
        out.write("}\n")
        out.write("set eco_new_flops {\n")
        for name in added_flops:
            out.write(f"  {{{name}}}\n")
        out.write("}\n")

    by_master = defaultdict(int)
    for instance, master, source in new_instances:
        by_master[master] += 1
    with open(args.summary, "w") as summary:
        summary.write(f"registers removed: {len(removed)}\n")
        for base in removed:
            summary.write(f"  - {base}\n")
        summary.write(f"registers added: {len(added)}\n")
        for base in added:
            summary.write(f"  + {base}\n")
        summary.write(f"sinks with a changed cone: {len(changed)}\n")
        for base, pin, net in changed:
            summary.write(f"  ~ {base}/{pin}\n")
        summary.write(f"cells added: {len(new_instances)} ({gate_count} gates)\n")
        for master in sorted(by_master):
            summary.write(f"  {master}: {by_master[master]}\n")
        reused = sum(1 for ref in resolved.values() if ref[0] == "db")
        summary.write(f"nets taken from the routed database: {reused}\n")
    progress(f"{len(new_instances)} cells to add ({gate_count} gates), {len(moves)} pins to move, "
             f"{len(removed_names)} registers to remove; edits in {args.out}")


if __name__ == "__main__":
    main()
