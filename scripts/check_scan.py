#!/usr/bin/env python3
# Scan chain flush

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.#=]")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
SPARE_FLOP = re.compile(r"(?:^|[./])spare_(\d+)_\w+$")
SPARE_TIE = re.compile(r"(?:^|[./])spare_(\d+)_lo$")

# Each chain is compared over this many bits after it fills. A random pattern then cannot match at a wrong length.
MATCH_BITS = 64


class CheckError(Exception):
    pass


def note(message):
    print(f"check_scan: {message}", flush=True)


# Netlist reading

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
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
    if not match:
        value = int(token)
        return ["1'b1" if value >> index & 1 else "1'b0" for index in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list(digit * 4) if digit in "xz?" else f"{int(digit, 16):04b}")]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(digit * 3) if digit in "xz?" else f"{int(digit, 8):03b}")]
    else:
        bits = list(f"{int(digits):b}")
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def parse_expression(module, tokens, position):
    """Bits of one expression, MSB first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token[0].isdigit() or token[0] == "'":
        return constant_bits(token), position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return module.bits(name), position


def parse_netlist(path, modules):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    tokens = tokenize(text)
    module = None
    statements = list(split_statements(tokens))
    for statement in statements:
        while statement and statement[0] == "endmodule":
            module = None
            statement = statement[1:]
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            modules[module.name] = module
            module.ports = [token for token in statement[2:] if token not in "(),"]
            continue
        if module is None:
            raise CheckError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.directions[name] = keyword
            continue
        if keyword == "assign":
            equals = statement.index("=")
            left, _ = parse_expression(module, statement, 1)
            right, _ = parse_expression(module, statement, equals + 1)
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns.extend(zip(left, right))
            continue
        position = 1
        if statement[position] == "#":
            depth = 0
            position += 1
            while True:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = statement[position]
        if statement[position + 1] != "(":
            raise CheckError(f"{path}: cannot read statement in {module.name}: {' '.join(statement[:8])}")
        position += 2
        pins = {}
        while statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise CheckError(f"{path}: connection by order in {name} of {module.name}")
            pin = statement[position + 1]
            position += 3
            bits = []
            if statement[position] != ")":
                bits, position = parse_expression(module, statement, position)
            pins[pin] = bits
            position += 1
        module.instances.append((keyword, name.lstrip("\\"), pins))
    return modules


def read_lef_pins(paths):
    """Direction and bits of every macro pin in the LEF files."""
    cells = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                cells[macro][pin] = "input"
            elif words[0] == "DIRECTION" and macro and pin:
                cells[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return cells


def pin_bits(directions, pin, width):
    """Names of a pin's bits, MSB first, as the LEF or a module's ports give them."""
    if width == 1 and pin in directions:
        return [pin]
    indexes = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)) for name in directions
                      if name.startswith(pin + "[")), reverse=True)
    if len(indexes) != width:
        raise CheckError(f"pin {pin} has {len(indexes)} bits in its view and {width} in the netlist")
    return [f"{pin}[{index}]" for index in indexes]


class Level:
    """Connectivity of one module, with its leaf cells and the modules below it."""

    def __init__(self, module, modules, lef_cells):
        self.module = module
        self.loads = {}
        self.flops = []
        self.children = {}
        self.pin_nets = {}
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            alias[find(left)] = find(right)
        self.find = find

        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                directions = {}
                for port in child.ports:
                    for bit in child.bits(port):
                        directions[bit] = child.directions.get(port, "input")
                self.children[name] = cell
            elif cell in lef_cells:
                directions = lef_cells[cell]
            else:
                raise CheckError(f"no view or module for cell {cell} ({name})")
            if "SI" in pins and cell not in modules:
                self.flops.append(name)
            for pin, bits in pins.items():
                names = pin_bits(directions, pin, len(bits)) if bits else []
                for bit_name, net in zip(names, bits):
                    net = find(net)
                    self.pin_nets[(name, bit_name)] = net
                    if directions.get(bit_name) != "output":
                        self.loads.setdefault(net, []).append((name, cell, bit_name))

    def port_net(self, name):
        return self.find(name)

    def next_stops(self, net, port_targets):
        """Scan inputs reached from a net through repeaters, with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_targets:
                found.append(("port", port_targets[net], inversions))
            for name, cell, pin in self.loads.get(net, []):
                if pin == "SI":
                    found.append(("flop", name, inversions))
                elif name in self.children and pin.startswith("scan_in["):
                    found.append(("child", (name, pin), inversions))
                elif pin == "A" and (REPEATER.match(cell) or INVERTER.match(cell)):
                    output = self.output_net(name)
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
        return found

    def output_net(self, instance):
        return self.pin_nets.get((instance, "Y"))


def spare_flops(level, names):
    """Flops of the spare sets among those off the chains."""
    spares = set()
    for name in names:
        flop = SPARE_FLOP.search(name)
        if not flop:
            continue
        net = level.pin_nets.get((name, "SI"))
        tie = SPARE_TIE.search(net) if net else None
        if net in ("1'b0", "1'b1") or (tie and tie.group(1) == flop.group(1)):
            spares.add(name)
    return spares


def trace_chains(level, child_chains, max_length):
    """Follow every chain from scan_in to scan_out through the netlist."""
    module = level.module
    width = len(module.bits("scan_in"))
    out_nets = {level.port_net(bit): bit for bit in module.bits("scan_out")}
    out_index = {bit: int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in module.bits("scan_out")}
    qn_net = {name: level.pin_nets[(name, "QN")] for name in level.flops if (name, "QN") in level.pin_nets}

    chains = {}
    for index in range(width):
        net = level.port_net(f"scan_in[{index}]")
        length = 0
        inversions = 0
        members = []
        problem = None
        while True:
            stops = level.next_stops(net, out_nets)
            if len(stops) != 1:
                where = members[-1] if members else f"scan_in[{index}]"
                problem = f"{'no' if not stops else len(stops)} scan inputs after {where}"
                break
            kind, target, steps = stops[0]
            inversions += steps
            if kind == "port":
                if out_index[target] != index:
                    problem = f"ends on {target}"
                break
            if kind == "child":
                instance, pin = target
                child_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                child = child_chains[level.children[instance]][child_index]
                if child["problem"]:
                    problem = f"{instance} chain {child_index}: {child['problem']}"
                    break
                length += child["length"]
                inversions += child["inversions"]
                members.append(f"{instance}/chain{child_index}")
                net = level.pin_nets.get((instance, f"scan_out[{child_index}]"))
                if net is None:
                    problem = f"{instance} scan_out[{child_index}] is open"
                    break
                continue
            if target in members:
                problem = f"loops back to {target}"
                break
            members.append(target)
            length += 1
            inversions += 1
            if target not in qn_net:
                problem = f"{target} drives nothing from QN"
                break
            net = qn_net[target]
            if length > 4 * max_length:
                problem = "runs on past four times the length limit"
                break
        chains[index] = {"length": length, "inversions": inversions % 2, "members": members, "problem": problem}
    return chains


# Testbench

def write_testbench(path, module, cycles, pattern_file, result_file):
    width = len(module.bits("scan_in"))
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_in":
            signal = "scan_in"
        elif port == "scan_out":
            signal = "scan_out"
        elif direction == "output":
            signal = ""
        elif port == "clk":
            signal = "clk"
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            signal = "1'b1"
        else:
            signal = "'0"
        connections.append(f"    .{port}({signal})")
    text = f"""// Scan flush of {module.name}
`timescale 1ns/1ps
module scan_flush_tb;
  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer result;

  always #5 clk = ~clk;

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    result = $fopen("{result_file}", "w");
    scan_in = pattern[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(result, "%b\\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 200 == 0) $display("check_scan: shift cycle %0d", cycle);
    end
    $fclose(result);
    $display("check_scan: shift done after %0d cycles", {cycles});
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


def measure(inputs, outputs, chain):
    """Shortest delay and polarity under which every later output bit repeats the input."""
    cycles = len(outputs)
    column_in = [word[-1 - chain] for word in inputs]
    column_out = [word[-1 - chain] for word in outputs]
    for delay in range(1, cycles - MATCH_BITS + 1):
        window = column_out[delay:]
        if any(bit not in "01" for bit in window):
            continue
        for polarity in (0, 1):
            expected = [str(int(bit) ^ polarity) for bit in column_in[:cycles - delay]]
            if window == expected:
                return delay, polarity
    unknown = sum(bit not in "01" for bit in column_out[-MATCH_BITS:])
    return None, unknown


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--models", action="append", default=[], help="cell and SRAM models")
    parser.add_argument("--simulator", required=True, help="wrapper that runs the simulator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        # Read the netlists and views
        modules = {}
        for netlist in arguments.netlist:
            note(f"reading {netlist}")
            parse_netlist(netlist, modules)
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in the netlists")
        lef_cells = read_lef_pins(arguments.lef)
        top = modules[arguments.top]
        for port in ("scan_in", "scan_out", "clk", "scan_en"):
            if port not in top.directions:
                raise CheckError(f"{arguments.top} has no port {port}")

        # Trace the chains, the blocks' first
        child_chains = {}
        child_flops = {}
        child_spares = {}
        for name, module in modules.items():
            if name != arguments.top and "scan_in" in module.directions:
                child = Level(module, modules, lef_cells)
                child_chains[name] = trace_chains(child, {}, arguments.max_length)
                child_flops[name] = len(child.flops)
                note(f"{name}: {len(child.flops)} scan flops, {len(child_chains[name])} chains traced")
                on_chains = {member for chain in child_chains[name].values() for member in chain["members"]}
                off_chains = set(child.flops) - on_chains
                spares = spare_flops(child, off_chains)
                child_spares[name] = len(spares)
                note(f"{name}: {len(spares)} spare flops, left off the chains")
                if off_chains - spares:
                    failures.append(f"{name}: {len(off_chains - spares)} scan flops on no chain")
        level = Level(top, modules, lef_cells)
        chains = trace_chains(level, child_chains, arguments.max_length)
        flops = len(level.flops) + sum(child_flops.get(cell, 0) for cell in level.children.values())
        on_chains = sum(chain["length"] for chain in chains.values())
        note(f"{arguments.top}: {flops} scan flops, {on_chains} on {len(chains)} traced chains")
        own_members = {member for chain in chains.values() for member in chain["members"] if "/" not in member}
        off_chains = sorted(set(level.flops) - own_members)

        # Count the spare sets' flops apart, since their scan inputs are tied and they belong on no chain
        spares = spare_flops(level, off_chains)
        spare_count = len(spares) + sum(child_spares.get(cell, 0) for cell in level.children.values())
        note(f"{arguments.top}: {spare_count} spare flops, left off the chains")
        off_chains = [name for name in off_chains if name not in spares]
        if off_chains:
            failures.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")

        # Write the pattern and the testbench
        width = len(chains)
        longest = max([chain["length"] for chain in chains.values()] + [arguments.max_length])
        cycles = longest + 2 * MATCH_BITS
        generator = random.Random(arguments.seed)
        inputs = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
        (work / "pattern.mem").write_text("\n".join(inputs) + "\n")
        write_testbench(work / "scan_flush_tb.sv", top, cycles, (work / "pattern.mem").resolve(),
                        (work / "scan_out.txt").resolve())
        file_list = work / "files.f"
        sources = arguments.models + arguments.netlist + [str(work / "scan_flush_tb.sv")]
        file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")

        # Shift the pattern in the simulator
        note(f"shifting {cycles} cycles through {width} chains")
        log = work / "simulation.log"
        status = subprocess.run([arguments.simulator, str(file_list), "scan_flush_tb", str(log),
                                 str(arguments.seed)]).returncode
        log_text = log.read_text() if log.exists() else ""
        if status != 0 or "check_scan: shift done" not in log_text:
            tail = "\n".join(log_text.splitlines()[-15:])
            raise CheckError(f"simulation failed with exit code {status}, log {log}:\n{tail}")
        outputs = (work / "scan_out.txt").read_text().split()
        if len(outputs) != cycles or any(len(word) != width for word in outputs):
            raise CheckError(f"simulation wrote {len(outputs)} words of scan_out for {cycles} cycles")

        # Compare each chain with its trace
        print(f"{'chain':>5} {'flops':>6} {'length':>6} {'polarity':>9}  result", flush=True)
        for index, chain in chains.items():
            expected_flip = "inverting" if chain["inversions"] else "true"
            delay, measured = measure(inputs, outputs, index)
            reasons = []
            if chain["problem"]:
                reasons.append(f"trace: {chain['problem']}")
            if delay is None:
                reasons.append(f"does not flush ({measured} of the last {MATCH_BITS} bits unknown)")
                length_text = "-"
                polarity_text = "-"
            else:
                length_text = str(delay)
                polarity_text = "inverting" if measured else "true"
                if not chain["problem"]:
                    if delay != chain["length"]:
                        reasons.append(f"length {delay} against {chain['length']} flops")
                    if measured != chain["inversions"]:
                        reasons.append(f"polarity {polarity_text}, netlist gives {expected_flip}")
            if delay is not None and delay > arguments.max_length:
                reasons.append(f"longer than {arguments.max_length}")
            result = "PASS" if not reasons else "FAIL " + "; ".join(reasons)
            if reasons:
                failures.append(f"chain {index}")
            print(f"{index:>5} {chain['length']:>6} {length_text:>6} {polarity_text:>9}  {result}", flush=True)
    except CheckError as error:
        note(f"FAIL {error}")
        return 1

    if failures:
        note(f"FAIL {', '.join(failures)}")
        return 1
    note(f"PASS {len(chains)} chains of {arguments.top} flush")
    return 0


if __name__ == "__main__":
    sys.exit(main())
