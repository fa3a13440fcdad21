#!/usr/bin/env python3
"""Scan shift check: trace every chain of a netlist, then shift a pattern through each in simulation"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation  # noqa: E402

TIMEOUT_S = 900
SHIFT_PERIOD_NS = 50
EXTRA_CYCLES = 256
MAX_HOPS = 32


class NetlistError(Exception):
    pass


# Read each cell's pin directions, the function of its outputs and whether it holds a flop, from Liberty
def read_liberty(paths):
    cells = {}
    sequential = set()
    cell_start = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    pin_start = re.compile(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    for path in paths:
        text = open(path).read()
        starts = list(cell_start.finditer(text))
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            pins = {}
            pin_matches = list(pin_start.finditer(body))
            for pin_index, pin in enumerate(pin_matches):
                end = pin_matches[pin_index + 1].start() if pin_index + 1 < len(pin_matches) else len(body)
                pin_body = body[pin.end():end]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(2)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else "")
            cells[match.group(1)] = pins
            if re.search(r"\bff\s*\(", body):
                sequential.add(match.group(1))
    return cells, sequential


# Sort the cells that a chain may pass: scan flops, buffers and inverters
def classify(pins):
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in pins.items() if direction == "output"]
    if {"SCD", "SCE"} <= set(inputs) and any(name == "Q" for name, _ in outputs):
        return ("flop", None, False)
    if len(inputs) == 1 and len(outputs) == 1:
        name, function = outputs[0]
        function = re.sub(r"[\s()]", "", function)
        if function == inputs[0]:
            return ("buffer", name, False)
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return ("buffer", name, True)
    return ("other", None, False)


# Split a structural netlist into tokens
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|.)", re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        token = match.group(1)
        if token.startswith(("//", "/*")) or not token.strip():
            continue
        tokens.append(token)
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


# Read the modules of a structural netlist
def read_netlist(path):
    tokens = tokenize(open(path).read())
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index] != value:
            raise NetlistError(f"{path}: expected '{value}' at '{' '.join(tokens[index:index + 8])}'")
        index += 1

    def read_range():
        nonlocal index
        expect("[")
        high = int(tokens[index])
        expect_at = index + 1
        if tokens[expect_at] != ":":
            raise NetlistError(f"{path}: range not understood near {tokens[index:index + 4]}")
        low = int(tokens[index + 2])
        index += 3
        expect("]")
        return high, low

    def read_expression(module):
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            bits = []
            while True:
                bits += read_expression(module)
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if re.match(r"\d+'", token):
            index += 1
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xXzZ]", digits) else None
            return [f"const:{(number >> bit) & 1 if number is not None else 'x'}"
                    for bit in range(int(width) - 1, -1, -1)]
        index += 1
        if tokens[index] == "[":
            bit_start = index
            index += 1
            bit = int(tokens[index])
            index += 1
            if tokens[index] == ":":
                index = bit_start
                high, low = read_range()
                step = -1 if high >= low else 1
                return [f"{token}[{b}]" for b in range(high, low + step, step)]
            expect("]")
            return [f"{token}[{bit}]"]
        return module.bits(token)

    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        index += 1
        module = Module(tokens[index])
        index += 1
        if tokens[index] == "(":
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    module.ports.append(tokens[index])
                index += 1
            index += 1
        expect(";")
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                span = read_range() if tokens[index] == "[" else None
                while True:
                    name = tokens[index]
                    index += 1
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                index += 1
                left = read_expression(module)
                expect("=")
                right = read_expression(module)
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell = keyword
                name = tokens[index + 1]
                index += 2
                expect("(")
                connections = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = tokens[index]
                    index += 1
                    expect("(")
                    connections[pin] = read_expression(module) if tokens[index] != ")" else []
                    expect(")")
                index += 1
                expect(";")
                module.instances.append((cell, name, connections))
        index += 1
        modules[module.name] = module
    return modules


class Tracer:
    """Follows scan chains through flops, buffers and lower-level modules."""

    def __init__(self, modules, cells, sequential):
        self.modules = modules
        self.cells = cells
        self.kinds = {name: classify(pins) for name, pins in cells.items()}
        self.sequential = sequential
        self.chains = {}
        self.unchained = {}
        self.plain = {}

    # Index a module's nets: who reads each net, and the flops it holds
    def index(self, module):
        loads = {}
        flops = []
        plain = []
        for cell, name, connections in module.instances:
            if cell in self.modules:
                sub = self.modules[cell]
                for pin, bits in connections.items():
                    if sub.directions.get(pin) != "input":
                        continue
                    for offset, net in enumerate(bits):
                        loads.setdefault(net, []).append(("module", name, pin, sub.bits(pin)[offset]))
                continue
            pins = self.cells.get(cell)
            if pins is None:
                continue
            kind = self.kinds[cell]
            if kind[0] == "flop":
                flops.append(name)
            elif cell in self.sequential:
                plain.append(name)
            for pin, bits in connections.items():
                if pins.get(pin, ("", ""))[0] != "input" or not bits:
                    continue
                loads.setdefault(bits[0], []).append((kind[0], name, pin, None))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left, None, None))
        return loads, flops, plain

    # Find the next element of a chain behind a net: a flop's SCD, a module's scan input or a scan output port
    def next_element(self, module, loads, instances, net, scan_outputs):
        found = []
        pending = [(net, False, 0)]
        while pending:
            current, inverted, hops = pending.pop()
            if current in scan_outputs:
                found.append(("port", current, inverted))
            for kind, name, pin, bit in loads.get(current, []):
                if kind == "flop" and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif kind == "module" and bit.startswith("scan_in["):
                    found.append(("module", (name, bit), inverted))
                elif kind == "buffer" and hops < MAX_HOPS:
                    cell, _, connections = instances[name]
                    _, output, inverts = self.kinds[cell]
                    if connections.get(output):
                        pending.append((connections[output][0], inverted ^ inverts, hops + 1))
                elif kind == "assign" and hops < MAX_HOPS:
                    pending.append((name, inverted, hops + 1))
        return found

    # Trace every chain of a module, lower-level modules first
    def trace(self, name):
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        for cell, _, _ in module.instances:
            if cell in self.modules and cell != name:
                self.trace(cell)
        loads, flops, plain = self.index(module)
        instances = {inst: (cell, inst, connections) for cell, inst, connections in module.instances}
        scan_inputs = [bit for bit in module.bits("scan_in")] if "scan_in" in module.directions else []
        scan_outputs = set(module.bits("scan_out")) if "scan_out" in module.directions else set()
        if not scan_inputs or not scan_outputs:
            raise NetlistError(f"{name}: no scan_in or scan_out ports")
        chains = {}
        chained = set()
        for scan_in in scan_inputs:
            net = scan_in
            length = 0
            inverted = False
            path = []
            through = []
            while True:
                found = self.next_element(module, loads, instances, net, scan_outputs)
                if len(found) != 1:
                    where = f"after {path[-1]}" if path else "at the input"
                    what = "nothing" if not found else ", ".join(str(item[1]) for item in found)
                    raise NetlistError(f"{name}: chain from {scan_in} breaks {where}: it reaches {what}")
                kind, item, flip = found[0]
                inverted ^= flip
                if kind == "port":
                    chains[scan_in] = (item, length, inverted, through)
                    break
                if kind == "flop":
                    if item in chained:
                        raise NetlistError(f"{name}: flop {item} lies on two chains")
                    chained.add(item)
                    path.append(item)
                    length += 1
                    q = instances[item][2].get("Q")
                    if not q:
                        raise NetlistError(f"{name}: chain from {scan_in} ends at {item}, whose Q is open")
                    net = q[0]
                else:
                    instance, bit = item
                    cell = instances[instance][0]
                    sub_out, sub_length, sub_inverted, _ = self.chains[cell][bit]
                    path.append(f"{instance}.{bit}")
                    through.append(f"{instance} {sub_length}")
                    length += sub_length
                    inverted ^= sub_inverted
                    port, position = sub_out.split("[")
                    offset = self.modules[cell].bits(port).index(sub_out)
                    bits = instances[instance][2].get(port, [])
                    if offset >= len(bits):
                        raise NetlistError(f"{name}: {instance}.{sub_out} is not connected")
                    net = bits[offset]
                if length > 10 * len(flops) + 10 * len(self.chains) + 10:
                    raise NetlistError(f"{name}: chain from {scan_in} loops")
        unchained = [flop for flop in flops if flop not in chained]
        self.chains[name] = chains
        self.unchained[name] = (len(flops), unchained)
        self.plain[name] = plain
        return chains


# Write a bench that shifts a pseudo-random pattern through every chain at once
def write_bench(path, module, chain_count, cycles, clocks, high):
    lines = ["// Scan shift bench", "", "`timescale 1ns / 1ps", "", "module prd_scan_tb;", "",
             f"  localparam int CHAINS = {chain_count};",
             f"  localparam int CYCLES = {cycles};",
             "", "  logic clk = 1'b0;",
             "  logic [CHAINS-1:0] scan_in = '0;",
             "  wire [CHAINS-1:0] scan_out;",
             "  logic [CHAINS-1:0] sent [CYCLES];",
             "  logic [CHAINS-1:0] seen [CYCLES];",
             "  int length [CHAINS];",
             "  bit inverted [CHAINS];",
             "  logic [31:0] lfsr [CHAINS];",
             "  int errors = 0;", "",
             f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "clk"
        elif port in high:
            value = f"{width}'b" + "1" * width
        else:
            value = f"{width}'b0"
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "",
              f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;", "",
              "  // Drive each cycle's scan inputs after its falling edge and read the outputs just behind them",
              "  initial begin",
              "    for (int k = 0; k < CHAINS; k++) begin",
              "      if (!$value$plusargs($sformatf(\"length%0d=%%d\", k), length[k])) begin",
              "        $display(\"ERROR no length for chain %0d\", k);",
              "        $display(\"SCAN BENCH FAIL\");",
              "        $finish;",
              "      end",
              "      void'($value$plusargs($sformatf(\"inverted%0d=%%d\", k), inverted[k]));",
              "      lfsr[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));",
              "    end",
              "    for (int t = 0; t < CYCLES; t++) begin",
              "      @(negedge clk);",
              "      for (int k = 0; k < CHAINS; k++) begin",
              "        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};",
              "        scan_in[k] = lfsr[k][0];",
              "      end",
              "      sent[t] = scan_in;",
              "      #1;",
              "      seen[t] = scan_out;",
              "    end",
              "",
              "    // Compare each chain's output with its input as many cycles earlier as the chain is long",
              "    for (int k = 0; k < CHAINS; k++) begin",
              "      int wrong;",
              "      int found;",
              "      wrong = 0;",
              "      for (int t = length[k]; t < CYCLES; t++)",
              "        if (seen[t][k] !== (sent[t - length[k]][k] ^ inverted[k]))",
              "          wrong++;",
              "      if (wrong == 0) begin",
              "        $display(\"SCAN chain %0d length %0d PASS, %0d bits compared\", k, length[k], CYCLES - length[k]);",
              "        continue;",
              "      end",
              "      errors++;",
              "      found = -1;",
              "      for (int delay = 0; delay + 64 < CYCLES && found < 0; delay++) begin",
              "        int miss;",
              "        miss = 0;",
              "        for (int t = delay; t < CYCLES && miss == 0; t++)",
              "          if (seen[t][k] !== (sent[t - delay][k] ^ inverted[k]))",
              "            miss++;",
              "        if (miss == 0)",
              "          found = delay;",
              "      end",
              "      if (found >= 0)",
              "        $display(\"SCAN chain %0d length %0d FAIL, the pattern comes out after %0d cycles\", k, length[k], found);",
              "      else",
              "        $display(\"SCAN chain %0d length %0d FAIL, %0d of %0d bits wrong and the pattern never comes out\",",
              "                 k, length[k], wrong, CYCLES - length[k]);",
              "    end",
              "    if (errors == 0)",
              "      $display(\"SCAN BENCH PASS\");",
              "    else",
              "      $display(\"SCAN BENCH FAIL\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# List the flops whose clock pin a constant cell drives
def tied_clock_flops(module, cells):
    constant = set()
    for cell, name, connections in module.instances:
        pins = cells.get(cell, {})
        for pin, bits in connections.items():
            direction, function = pins.get(pin, ("", ""))
            if direction == "output" and function.strip() in ("0", "1") and bits:
                constant.add(bits[0])
    return {name for cell, name, connections in module.instances
            if connections.get("CLK") and connections["CLK"][0] in constant}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {args}")
    parser.add_argument("--top", required=True, help="module whose chains are shifted")
    parser.add_argument("--netlist", action="append", required=True, help="structural netlist, one or more")
    parser.add_argument("--models", required=True, help="file list of the cell and macro models")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells")
    parser.add_argument("--clock", action="append", required=True, help="clock port, driven by the shift clock")
    parser.add_argument("--high", action="append", default=[], help="input held at 1 (resets, test mode, scan enable)")
    parser.add_argument("--spare", default=None, help="name prefix of spare flops, which stand off the chains")
    parser.add_argument("--out", required=True, help="folder for the bench and the log")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Trace the chains of every level
    try:
        modules = {}
        for path in args.netlist:
            print(f"scan: reading {path}", flush=True)
            modules.update(read_netlist(path))
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        tracer = Tracer(modules, *read_liberty(args.liberty))
        chains = tracer.trace(args.top)
    except (OSError, NetlistError, ValueError, IndexError, KeyError) as error:
        print(f"scan: {error}")
        print("SCAN CHECK FAIL")
        return 1

    problems = []
    for name, chain_table in tracer.chains.items():
        total, unchained = tracer.unchained[name]
        print(f"scan: {name}: {total} scan flops of its own, {len(chain_table)} chains")
        for scan_in in sorted(chain_table, key=lambda bit: int(bit.split("[")[1].rstrip("]"))):
            scan_out, length, inverted, lower = chain_table[scan_in]
            through = f", through {', '.join(lower)}" if lower else ""
            print(f"  {scan_in} to {scan_out}: {length} flops{', inverted' if inverted else ''}{through}")
            if scan_in.replace("scan_in", "") != scan_out.replace("scan_out", ""):
                problems.append(f"{name}: {scan_in} ends at {scan_out}")
        if args.spare:
            spares = [flop for flop in unchained if flop.startswith(args.spare)]
            tied = tied_clock_flops(modules[name], tracer.cells)
            loose = [flop for flop in spares if flop not in tied]
            if loose:
                problems.append(f"{name}: spare flop {loose[0]} has a clock that no tie cell drives")
            unchained = [flop for flop in unchained if flop not in spares]
            if spares:
                print(f"scan: {name}: {len(spares)} spare flops off the chains, clocks tied")
        if unchained:
            problems.append(f"{name}: {len(unchained)} scan flops on no chain, {unchained[0]} first")
        if tracer.plain[name]:
            problems.append(f"{name}: {len(tracer.plain[name])} flops without scan, {tracer.plain[name][0]} first")

    # Shift through every chain of the top module
    top = modules[args.top]
    order = top.bits("scan_in")
    order.reverse()
    cycles = max(chains[bit][1] for bit in order) + EXTRA_CYCLES
    bench = os.path.join(args.out, f"{args.top}_scan_tb.sv")
    write_bench(bench, top, len(order), cycles, args.clock, args.high)
    arguments = []
    for k, bit in enumerate(order):
        arguments += [f"+length{k}={chains[bit][1]}", f"+inverted{k}={int(chains[bit][2])}"]
    print(f"scan: shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns with {', '.join(args.high)} high", flush=True)
    try:
        entries = simulation.read_file_list(args.models) + args.netlist + [bench]
        file_list = os.path.join(args.out, f"{args.top}_scan.f")
        simulation.write_file_list(file_list, entries)
        status, lines, seconds = simulation.run(
            args.simulator, file_list, "prd_scan_tb", arguments, os.path.join(args.out, f"{args.top}_scan.log"),
            TIMEOUT_S, echo=lambda line: line.startswith(("SCAN", "ERROR")))
    except simulation.SimulationError as error:
        print(f"scan: {error}")
        print("SCAN CHECK FAIL")
        return 1
    passed = sum(1 for line in lines if re.match(r"^SCAN chain \d+ length \d+ PASS", line))
    verdict = [line for line in lines if line.startswith("SCAN BENCH ")]
    if status != 0:
        problems.append(f"simulator exit {status}")
    if not verdict or verdict[-1] != "SCAN BENCH PASS" or passed != len(order):
        problems.append(f"{passed} of {len(order)} chains shift correctly")
    print(f"scan: simulated in {seconds:.0f} s")

    for problem in problems:
        print(f"scan: {problem}")
    if problems:
        print("SCAN CHECK FAIL")
        return 1
    print("SCAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
