#!/usr/bin/env python3
"""Metal revision patch on spare cells"""

import argparse
import glob
import gzip
import math
import random
import re
import sys

from report_metal import read_nets

WORDS = 512
MASK = (1 << WORDS) - 1

# Spare kinds and the functions that each can take: a function's input by pin, where an input on two pins stands in
# for a tie high, and the pins that stay on the set's low tie net
USES = {
    "nand2": [("nand2", {"A": 0, "B": 1})],
    "nor2": [("nor2", {"A": 0, "B": 1})],
    "aoi22": [("nand2", {"A1": 0, "A2": 1}), ("nor2", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "oai22": [("nand2", {"A1": 0, "B1": 1}), ("ao21n", {"A1": 0, "A2": 1, "B1": 2, "B2": 2})],
    "ao22": [("and2", {"A1": 0, "A2": 1}), ("or2", {"A1": 0, "A2": 0, "B1": 1, "B2": 1}),
             ("ao21", {"A1": 0, "A2": 1, "B1": 2, "B2": 2})],
    "inv0": [("inv", {"A": 0})],
    "inv1": [("inv", {"A": 0})],
    "buf": [("buf", {"A": 0})],
    "flop": [("flop", {"D": 0, "CLK": 1})],
}
OUTPUT_PIN = "Y"
BUFFER_UM = 25.0
BUFFER_REACH_UM = 12.0
# Cost of each signal in two clusters that merge, which keeps the tree balanced, and the pull of a gate towards the
# registers
BALANCE_UM = 3.0
PULL = 0.1
# Pull of each group's register, and of the OR after the registers, towards the registers' slave
FLOP_PULL = 0.6
FAST_PULL = 0.6
GROUP_PULL = 0.3
# Registers nearer the slave than this get an inverter pair for hold
HOLD_UM = 40.0
# Weight of the distance from a group register to the nearest register of its clock leaf
LEAF_WEIGHT = 2.0
# A flip-flop output with more loads than this is a tap of last resort, at this extra cost
FANOUT_LIMIT = 4
CROWDED_UM = 40.0
# A copy of a register that drives more pins than this is crowded: a new branch slows every pin's slew, so its first
# spare must lie within NEAR_UM of its driver; where none is free, the log says so and the tap stays on it
SHADOW_FANOUT = 6
NEAR_UM = 14.0
# East edge of the column that holds the miss handler, the engines and the registers, and the line between the sets
# of the two groups
WEST_UM = 115.0
SPLIT_UM = 45.0
# Cost of each cell already taken in a set, which spreads the patch so the router can reach every pin
CROWD_UM = 2.0


def log(text):
    print(f"metal_patch: {text}", flush=True)


# Read the placed cells and ports of a DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


# Read the cells of a structural netlist
def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells.append((master, name.lstrip("\\"), pins))
    return cells


# Read pin directions and functions of the cells that the netlist uses
def read_liberty(folder, masters):
    library = {}
    for path in sorted(glob.glob(f"{folder}/asap7sc7p5t_*_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) not in masters or match.group(1) in library:
                continue
            depth, end = 1, match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            body = text[match.end():end]
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                inner_depth, inner_end = 1, pin.end()
                while inner_depth:
                    inner_depth += {"{": 1, "}": -1}.get(body[inner_end], 0)
                    inner_end += 1
                pin_body = body[pin.end():inner_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            library[match.group(1)] = (pins, sequential)
    return library


# Simulate the combinational logic from random register states, inputs and macro outputs
# A source is 1 in half of the first half of the bits and in one of eight of the rest, so that wide ORs and ANDs of
# sources are told apart as well as rare terms.
def simulate(cells, library, seed=1):
    draw = random.Random(seed)
    half = WORDS // 2

    def source():
        sparse = draw.getrandbits(half) & draw.getrandbits(half) & draw.getrandbits(half)
        return (sparse << half) | draw.getrandbits(half)

    values, states, driver = {"1'b0": 0, "1'b1": MASK}, {}, {}
    logic = []
    for master, name, pins in cells:
        if master not in library:
            continue
        ports, sequential = library[master]
        outputs = [pin for pin, (direction, _) in ports.items() if direction == "output" and pin in pins]
        for pin in outputs:
            driver[pins[pin]] = (name, pin)
        if sequential:
            states[name] = source()
            for pin in outputs:
                function = ports[pin][1] or ""
                values[pins[pin]] = (~states[name] & MASK) if "IQN" in function else \
                    states[name] if "IQ" in function else source()
        else:
            logic.append((master, name, pins))
    compiled = {}
    waiting = logic
    while waiting:
        left = []
        for master, name, pins in waiting:
            ports = library[master][0]
            inputs = {}
            for pin, (direction, _) in ports.items():
                if direction != "input" or pin not in pins:
                    continue
                net = pins[pin]
                if net not in values and net not in driver:
                    values[net] = source()
                if net not in values:
                    break
                inputs[pin] = values[net]
            else:
                for pin, (direction, function) in ports.items():
                    if direction == "output" and pin in pins:
                        if function not in compiled:
                            compiled[function] = compile(
                                function.replace("!", "~").replace("*", "&").replace("+", "|"), "cell", "eval")
                        values[pins[pin]] = eval(compiled[function], {}, inputs) & MASK
                continue
            left.append((master, name, pins))
        if len(left) == len(waiting):
            raise SystemExit(f"metal_patch: FAIL {len(left)} cells form a loop or miss a driver")
        waiting = left
    return values, states, driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--table", required=True, help="table of the spares taken")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--held", nargs="+", required=True, help="layers that the revision keeps")
    args = parser.parse_args()

    places = read_def(args.def_path)
    cells = read_netlist(args.netlist)
    log(f"read {len(cells)} cells and {len(places)} places")
    library = read_liberty(args.liberty, {master for master, _, _ in cells})
    values, states, driver = simulate(cells, library)
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    pins_of = {name: pins for _, name, pins in cells}
    master_of = {name: master for master, name, _ in cells}
    loads = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if driver.get(net) != (name, pin):
                loads.setdefault(net, []).append((master, name, pin))
    target = places["u_csr.u_base_low_gate.u_icg"]

    # Nets with wire on a held layer, which the router would draw anew: the patch neither taps nor cuts them
    wiring, _ = read_nets(args.def_path, args.lef)
    held = {name.replace("\\", "") for name, (_, shapes) in wiring.items()
            if any(shape[0] in args.held for shape in shapes)}
    log(f"{len(held)} nets have wire on {' '.join(args.held)}")

    # Find a register by its RTL name, whatever suffix synthesis gave it
    def register(name):
        found = [cell for cell in pins_of if cell.startswith(name + "$")]
        if len(found) != 1:
            raise SystemExit(f"metal_patch: FAIL {len(found)} registers named {name} in the start's netlist")
        return found[0]

    def pin_net(inst, pin):
        if inst not in pins_of or pin not in pins_of[inst]:
            raise SystemExit(f"metal_patch: FAIL no pin {inst}/{pin} in the start's netlist")
        return pins_of[inst][pin]

    def state(name):
        return states[register(name)]

    # A net is reached at its pin nearest the registers, where a branch to the patch is shortest
    def place_of_net(net):
        ends = [places[name] for _, name, _ in loads.get(net, []) if name in places]
        if net in driver:
            ends.append(places[driver[net][0]])
        elif net in places:
            ends.append(places[net])
        if not ends:
            raise SystemExit(f"metal_patch: FAIL no pin of {net} is placed")
        return min(ends, key=lambda place: math.dist(place, target))

    # Find the net nearest the registers that has a function, in either polarity
    def net_with(value, what, near=None):
        found = [(net, 1) for net in by_value.get(value, [])] + \
                [(net, 0) for net in by_value.get(~value & MASK, [])]
        found = [(net, polarity) for net, polarity in found if net in driver]
        if not found:
            raise SystemExit(f"metal_patch: FAIL no net of the start computes {what}")
        found = [item for item in found if item[0] not in held]
        if not found:
            return None, None
        net, polarity = min(found, key=lambda item: math.dist(place_of_net(item[0]), near or target))
        log(f"tap {what}: net {net} ({'true' if polarity else 'complement'}) driven by {driver[net][0]}")
        return net, polarity

    # Follow a register's output through buffers and inverters to the copy nearest the registers
    def nearest_copy(inst, pin, what):
        found, queue = [], [(pin_net(inst, pin), 0)]
        while queue:
            net, inverted = queue.pop()
            found.append((net, inverted))
            for master, name, cell_pin in loads.get(net, []):
                if cell_pin == "A" and re.match(r"(BUF|HB\d|INV)", master) and "Y" in pins_of[name]:
                    queue.append((pins_of[name]["Y"], inverted ^ master.startswith("INV")))
        found = [item for item in found if item[0] not in held]
        if not found:
            raise SystemExit(f"metal_patch: FAIL every copy of {inst} {pin} has wire on a held layer")
        net, inverted = min(found, key=lambda item: math.dist(place_of_net(item[0]), target))
        log(f"tap {what}: net {net}, {'complement' if inverted else 'true'} of {inst} {pin}")
        return net, inverted

    # Spare sets: the free uses of each
    sets = {}
    for name, place in places.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match and master_of.get(name):
            sets.setdefault(match.group(1), {})[match.group(2)] = place
    free = {number: set(kinds) - {"tiehi", "tielo", "xor2"} for number, kinds in sets.items()}
    log(f"{len(sets)} spare sets")
    gates = []
    gate_places = {}

    def place_of(signal):
        if signal in ("BASE_IN_USE", "REFUSAL", "BASE_WRITE"):
            return target
        return gate_places.get(signal) or place_of_net(signal)

    # Sets that the gates being built may take, or all
    region = None

    # Cost of the free spare of a function nearest a place, without taking it
    def cost_of(function, near):
        costs = [math.dist(sets[number][kind], near) + CROWD_UM * sum(1 for gate in gates if gate["set"] == number)
                 for number, kinds in free.items() if not region or region(sets[number]["tielo"])
                 for kind in kinds for use in USES.get(kind, []) if use[0] == function]
        return min(costs, default=math.inf)

    # Take the free spare of a function that costs least: the wire to each input, half the way on to the registers
    # and the cells already taken in its set
    def take(function, inputs, pull, near=None):
        best = None
        for number, kinds in free.items():
            if region and not region(sets[number]["tielo"]):
                continue
            for kind in kinds:
                for use in USES.get(kind, []):
                    if use[0] != function:
                        continue
                    place = sets[number][kind]
                    taken = sum(1 for gate in gates if gate["set"] == number)
                    if near:
                        cost = math.dist(place, near) + CROWD_UM * taken
                    else:
                        cost = sum(math.dist(place, place_of(signal)) for signal in inputs) + \
                            pull * math.dist(place, target) + CROWD_UM * taken
                    if best is None or cost < best[0]:
                        best = (cost, number, kind, use)
        if best is None and region:
            # the region is full: take the nearest spare anywhere
            return take_anywhere(function, inputs, pull, near)
        if best is None:
            raise SystemExit(f"metal_patch: FAIL no spare left for {function}")
        _, number, kind, use = best
        free[number].discard(kind)
        return number, kind, use

    def take_anywhere(function, inputs, pull, near):
        nonlocal region
        kept, region = region, None
        try:
            return take(function, inputs, pull, near)
        finally:
            region = kept

    # Drive an input that lies far from its gate through a free buffer beside its source, where there is one
    def drive(signal, place, label):
        source = place_of(signal)
        if math.dist(source, place) <= BUFFER_UM:
            return signal
        near = [sets[number]["buf"] for number, kinds in free.items() if "buf" in kinds]
        if not near or min(math.dist(source, other) for other in near) > BUFFER_REACH_UM:
            return signal
        return add_gate("buf", [signal], f"drive {label}", near=source)

    def add_gate(function, inputs, label, pull=0.5, near=None):
        number, kind, use = take(function, inputs, pull, near)
        return place_gate(number, kind, use, inputs, label)

    def place_gate(number, kind, use, inputs, label):
        function = use[0]
        place = sets[number][kind]
        output = f"metal_{len(gates):02d}_{function}"
        gates.append({"set": number, "kind": kind, "function": function, "use": use, "inputs": inputs,
                      "output": output, "label": label, "place": place,
                      "pin": "QN" if function == "flop" else OUTPUT_PIN})
        gate_places[output] = place
        return output

    def is_crowded(net):
        return net in driver and len(loads.get(net, [])) > SHADOW_FANOUT

    # The leaf of clk for a new flop: an ungated leaf net with no wire on a held layer that clocks registers itself,
    # whose register nearest the flop is nearest of all, so the flop's clock arrives with theirs inside the tree's
    # window. A leaf that drives clock gates alone arrives a gate's delay early.
    leaf_sinks = {}
    for net in driver:
        if re.fullmatch(r"clknet_leaf_\d+_clk", net) and net not in held:
            sinks = [places[name] for master, name, pin in loads.get(net, [])
                     if pin == "CLK" and re.match(r"(SDF|DFF)", master) and name in places]
            if sinks:
                leaf_sinks[net] = sinks

    def leaf_distance(net, place):
        return min(math.dist(sink, place) for sink in leaf_sinks[net])

    def leaf_for(place):
        return min(leaf_sinks, key=lambda net: leaf_distance(net, place))

    # Taps of the base in use: each a net and its polarity
    taps = []

    # Tap a register, or where every copy of it has wire on a held layer, a spare flop beside it that takes the same
    # data on a leaf of the same clock
    def tap_register(name, what):
        # take the copy of the register's output that a new branch loads least: a buffered copy near free spares
        # rather than a flip-flop's own output that already drives many pins, and no copy from a cell of a third of
        # the unit drive
        value = state(name)
        found = [(net, 1) for net in by_value.get(value, [])] + [(net, 0) for net in by_value.get(~value & MASK, [])]
        found = [(net, polarity) for net, polarity in found
                 if net in driver and net not in held and not re.search(r"xp\d", master_of[driver[net][0]])]

        def load_cost(item):
            net = item[0]
            spares = [sets[number]["tielo"] for number, kinds in free.items() if kinds & {"nand2", "nor2"}]
            distance = min(math.dist(place_of_net(net), place) for place in spares)
            crowded = len(loads.get(net, [])) > FANOUT_LIMIT and master_of[driver[net][0]].startswith("SDF")
            return distance + (CROWDED_UM if crowded else 0.0) + (100.0 if is_crowded(net) else 0.0)

        net, polarity = (min(found, key=load_cost) if found else (None, None))
        if net is not None:
            log(f"tap {what}: net {net} ({'true' if polarity else 'complement'}) driven by {driver[net][0]} "
                f"({master_of[driver[net][0]]}, {len(loads.get(net, []))} loads)")
        if net is None:
            flop = register(name)
            data, clock = pins_of[flop]["D"], pins_of[flop]["CLK"]
            if data in held:
                raise SystemExit(f"metal_patch: FAIL {flop} and its data net {data} have wire on a held layer")
            if clock in held:
                clock = leaf_for(places[flop])
            net = add_gate("flop", [data, clock], f"copy of {what}", near=places[flop])
            polarity = 0
            log(f"tap {what}: a spare flop takes the data {data} of {flop} on clock net {clock}")
        taps.append((what, net, polarity))

    tap_register("u_miss_handler.record_valid_q", "record valid")
    for bit in range(3):
        tap_register(f"u_miss_handler.u_fetch_engine.u_queue.count_q[{bit}]", f"fetch queue {bit}")
    for engine, label in (("u_fetch_engine", "read"), ("u_writeback_engine", "write")):
        for index in range(16):
            tap_register(f"u_miss_handler.{engine}.u_id_pool.busy_q[{index}]", f"{label} ID {index} held")

    # A crowded copy takes its first spare beside its driver: two of one polarity merge in a gate within NEAR_UM of
    # both, or one is buffered there; the gate's output then carries the pair to the rest of the tree
    def merge_crowded(pool, label):
        rest = [(net, polarity, 1) for net, polarity in pool if not is_crowded(net)]
        waiting = [(net, polarity) for net, polarity in pool if is_crowded(net)]
        while waiting:
            net, polarity = waiting.pop(0)
            here = places[driver[net][0]]
            partners = sorted((item for item in waiting if item[1] == polarity),
                              key=lambda item: math.dist(places[driver[item[0]][0]], here))
            functions = ("nor2", "or2") if polarity else ("nand2", "and2")
            best = None
            for other in partners[:1]:
                there = places[driver[other[0]][0]]
                for number, kinds in free.items():
                    for kind in kinds:
                        for use in USES.get(kind, []):
                            place = sets[number][kind]
                            if use[0] in functions and max(math.dist(place, here), math.dist(place, there)) <= NEAR_UM:
                                cost = math.dist(place, here) + math.dist(place, there)
                                if best is None or cost < best[0]:
                                    best = (cost, number, kind, use, other)
            if best:
                _, number, kind, use, other = best
                free[number].discard(kind)
                waiting.remove(other)
                output = place_gate(number, kind, use, [net, other[0]], label)
                rest.append((output, 1 if use[0] in ("or2", "nand2") else 0, 2))
                log(f"crowded taps {net} and {other[0]} meet in spare_{number}_{kind} ({use[0]})")
                continue
            # an inverter first, which leaves the set's buffer to drive a long wire of the tree
            for kind in ("inv1", "inv0", "buf"):
                near = [number for number, kinds in free.items()
                        if kind in kinds and math.dist(sets[number][kind], here) <= NEAR_UM]
                if near:
                    number = min(near, key=lambda number: math.dist(sets[number][kind], here))
                    free[number].discard(kind)
                    output = place_gate(number, kind, USES[kind][0], [net], f"drive {label}")
                    rest.append((output, polarity if kind == "buf" else 1 - polarity, 1))
                    log(f"crowded tap {net} is driven on by spare_{number}_{kind}")
                    break
            else:
                rest.append((net, polarity, 1))
                log(f"crowded tap {net} has no spare free within {NEAR_UM:.0f} um of its driver")
        return rest

    # The groups of taps, each registered a cycle late, and the sets that each group's OR keeps to: the write-back
    # engine's ID pool lies west of the fetch engine's, so the write-backs take the sets west of x = SPLIT_UM and the
    # fetches those east of it, which keeps both trees beside their taps
    groups = [(("write ID",), "write-backs in flight", lambda place: place[0] <= SPLIT_UM),
              (("record valid", "fetch queue", "read ID"), "records and fetches in flight",
               lambda place: SPLIT_UM <= place[0] <= WEST_UM)]
    merged = {}
    for labels, label, _ in groups:
        group = [(net, polarity) for what, net, polarity in taps
                 if what in labels or what.startswith(tuple(name + " " for name in labels))]
        merged[label] = merge_crowded(group, label)

    # Registers: refuse a base write while the base is in use
    csr_first = len(gates)
    # The registers' gates take the spares beside the slave first; the OR of the taps then runs towards them. The
    # CTX_BASE_HI gate's enable has wire on M6, so its AND term is gated at the driving cell's input instead.
    low_enable = pin_net("u_csr.u_base_low_gate.u_icg", "ENA")
    high_enable = pin_net("u_csr.u_base_high_gate.u_icg", "ENA")
    high_driver = driver[high_enable][0]
    if not re.match(r"AO21x", master_of[high_driver]):
        raise SystemExit(f"metal_patch: FAIL the CTX_BASE_HI enable is driven by {master_of[high_driver]}, not AO21")
    high_a1, high_a2 = pins_of[high_driver]["A1"], pins_of[high_driver]["A2"]
    error_register = register("u_csr.write_error_q")
    id_register = register("u_csr.config_value_q[0]")
    error_data = pin_net(error_register, "D")
    id_data = pin_net(id_register, "D")
    for net in (low_enable, high_a1, high_a2, error_data, id_data):
        if net in held:
            raise SystemExit(f"metal_patch: FAIL net {net} of the registers has wire on a held layer")
    reset_net, reset_inverted = nearest_copy(register("u_clock_reset.release_q[3]"), "QN",
                                             "the register domain's reset")
    if not reset_inverted:
        reset_net = add_gate("inv", [reset_net], "register domain out of reset")
    # The last gate before each register or clock gate first, beside it, since those paths start at a port. They
    # take the refusal from gates further away.
    error_gate = add_gate("ao21", ["REFUSAL", "BASE_WRITE", error_data], "write response error",
                          near=places[error_register])
    low_n = add_gate("inv", [low_enable], "no CTX_BASE_LO write", near=places["u_csr.u_base_low_gate.u_icg"])
    low_gate = add_gate("nor2", [low_n, "REFUSAL"], "CTX_BASE_LO clock gate enable",
                        near=places["u_csr.u_base_low_gate.u_icg"])
    high_n = add_gate("inv", [high_a2], "no CTX_BASE_HI write term", near=places[high_driver])
    high_term = add_gate("nor2", [high_n, "REFUSAL"], "CTX_BASE_HI write term", near=places[high_driver])
    # base write = A1 & A2 | low enable, from the complements beside the CTX_BASE_HI driver, so that its weak A2
    # driver gains one short branch alone
    complements = [net for net in by_value.get(~values[high_a1] & MASK, []) if net in driver and net not in held]
    if complements:
        high_a1_n = min(complements, key=lambda net: math.dist(places[driver[net][0]], places[high_driver]))
        log(f"tap the complement of {high_a1}: net {high_a1_n} driven by {driver[high_a1_n][0]}")
    else:
        high_a1_n = add_gate("inv", [high_a1], "no CTX_BASE_HI strobe", near=places[high_driver])
    base_write = add_gate("ao21n", [high_a1_n, high_n, low_n], "base write", near=places[high_driver])
    refuse_n = add_gate("nand2", ["BASE_IN_USE", reset_net], "no refusal")
    refuse = add_gate("inv", [refuse_n], "refusal")
    for gate in gates:
        gate["inputs"] = [{"REFUSAL": refuse, "BASE_WRITE": base_write}.get(signal, signal)
                          for signal in gate["inputs"]]

    # Registers: revision ID 1 in ID[7:0]
    word_zero = MASK
    for bit in range(2, 12):
        port = f"s_axil_araddr[{bit}]"
        if port not in values:
            raise SystemExit(f"metal_patch: FAIL no net {port}")
        word_zero &= ~values[port] & MASK
    zero_net, zero_polarity = net_with(word_zero, "the ID word's address")
    if zero_polarity == 0:
        id_n = add_gate("inv", [id_data], "no ID[0] from the base")
        id_gate = add_gate("nand2", [id_n, zero_net], "ID[0]")
    else:
        id_gate = add_gate("or2", [id_data, zero_net], "ID[0]", near=places[id_register])
    loads_moved = [("u_csr.u_base_low_gate.u_icg", "ENA", low_gate), (high_driver, "A2", high_term),
                   (error_register, "D", error_gate), (id_register, "D", id_gate)]
    csr_gates = len(gates) - csr_first
    log(f"registers: {csr_gates} gates")

    # OR of a group of taps: the nearest two signals of one polarity merge first, weighed by how many taps each
    # holds so that the tree stays balanced; two complements meet in a NAND or an AND and two true signals in a NOR
    # or an OR, whichever spare lies nearer, placed between them a little towards the registers
    def reduce(pool, label, pull=PULL, toward=None):
        toward = toward or target
        nodes = [(item[0], item[1], item[2] if len(item) > 2 else 1) for item in pool]
        while len(nodes) > 1:
            best = None
            for first in range(len(nodes)):
                for second in range(first + 1, len(nodes)):
                    if nodes[first][1] != nodes[second][1]:
                        continue
                    cost = math.dist(place_of(nodes[first][0]), place_of(nodes[second][0])) + \
                        BALANCE_UM * (nodes[first][2] + nodes[second][2])
                    if best is None or cost < best[0]:
                        best = (cost, first, second)
            if best is None:
                # one of each polarity is left: turn the complement
                index = next(i for i, node in enumerate(nodes) if node[1] == 0)
                net, _, size = nodes.pop(index)
                nodes.append((add_gate("inv", [net], label, near=place_of(net)), 1, size))
                continue
            _, first, second = best
            a, b = nodes[first], nodes[second]
            nodes = [node for index, node in enumerate(nodes) if index not in (first, second)]
            middle = tuple((place_of(a[0])[axis] + place_of(b[0])[axis]) / 2 for axis in (0, 1))
            near = tuple(middle[axis] + pull * (toward[axis] - middle[axis]) for axis in (0, 1))
            choices = [("nand2", 1), ("and2", 0)] if a[1] == 0 else [("nor2", 0), ("or2", 1)]
            function, polarity = min(choices, key=lambda choice: cost_of(choice[0], near))
            nodes.append((add_gate(function, [a[0], b[0]], label, near=near), polarity, a[2] + b[2]))
        return nodes[0][:2]

    # Register the OR of each group of taps in a spare flop on the nearest leaf of clk
    # The registers hold what was in use a cycle before, as the revision's RTL does; only the record register also
    # counts in the cycle itself. Each group's OR and register keep to the sets nearest its taps, with a whole cycle
    # of their own, and the OR after the registers then runs to the slave over the csr_clk path.
    logic_kinds = ("nand2", "nor2", "aoi22", "oai22", "ao22")

    # Take each group's register first: the free flop of the group's sets nearest the centroid of its taps and, at
    # LEAF_WEIGHT, nearest a register of an ungated leaf that it may join, so that its clock arrives with theirs.
    # The group's OR is then built towards it.
    outputs = []
    for labels, label, group_region in groups:
        group = merged[label]
        region = group_region
        taps_at = [place_of(item[0]) for item in group]
        centre = tuple(sum(place[axis] for place in taps_at) / len(taps_at) for axis in (0, 1))
        choices = [(math.dist(sets[number]["flop"], centre) +
                    LEAF_WEIGHT * leaf_distance(leaf_for(sets[number]["flop"]), sets[number]["flop"]), number)
                   for number, kinds in free.items() if "flop" in kinds and region(sets[number]["tielo"])]
        if not choices:
            raise SystemExit(f"metal_patch: FAIL no free flop for {label}")
        _, number = min(choices)
        free[number].discard("flop")
        clock = leaf_for(sets[number]["flop"])
        log(f"register {label}: {sum(item[2] for item in group)} taps, register in {number} on clock net {clock}, "
            f"which has a register {leaf_distance(clock, sets[number]['flop']):.1f} um from it")
        net, polarity = reduce(group, label, pull=GROUP_PULL, toward=sets[number]["flop"])
        if not polarity:
            net = add_gate("inv", [net], label, near=place_of(net))
        flop = place_gate(number, "flop", USES["flop"][0], [net, clock], f"{label}, a cycle late")
        # delay a register close to the slave, whose clock runs ahead of csr_clk, for hold
        if math.dist(place_of(flop), target) <= HOLD_UM:
            for _ in range(2):
                flop = add_gate("inv", [flop], f"{label}, hold delay", near=place_of(flop))
        outputs.append(flop)

    # Then the OR after the registers, beside the slave
    region = lambda place: place[0] <= WEST_UM
    record = [(net, polarity) for what, net, polarity in taps if what.startswith("record valid")]
    in_use, polarity = reduce(record + [(output, 0) for output in outputs], "base in use", pull=FAST_PULL)
    if not polarity:
        in_use = add_gate("inv", [in_use], "base in use", near=place_of(in_use))
    region = None
    for gate in gates:
        gate["inputs"] = [in_use if signal == "BASE_IN_USE" else signal for signal in gate["inputs"]]
    log(f"base in use: {len(gates) - csr_gates} gates over {len(taps)} taps")

    # Drive each long wire of a weak cell, or of a tapped net, through a buffer in the driver's set or beside the tap
    # The spares are small cells, and a wire of tens of microns behind one costs hundreds of picoseconds.
    signals = {}
    for gate in gates:
        for signal in gate["inputs"]:
            signals.setdefault(signal, []).append(gate)
    # The longest wires of the weakest drivers take the free buffers first: a NOR2xp33 spare counts at half again
    # its wire's length
    def need(item):
        signal, users = item
        driver_gate = next((gate for gate in gates if gate["output"] == signal), None)
        length = max(math.dist(place_of(signal), user["place"]) for user in users)
        return -length * (1.5 if driver_gate and driver_gate["kind"] == "nor2" else 1.0)

    for signal, users in sorted(signals.items(), key=need):
        if re.fullmatch(r"clknet_\w+", signal):
            continue
        source = place_of(signal)
        if max(math.dist(source, user["place"]) for user in users) <= BUFFER_UM:
            continue
        driver_gate = next((gate for gate in gates if gate["output"] == signal), None)
        if driver_gate and driver_gate["function"] in ("buf", "and2", "or2", "ao21", "flop"):
            continue
        spare = None
        for number, kinds in free.items():
            if "buf" in kinds and math.dist(sets[number]["buf"], source) <= BUFFER_REACH_UM:
                if spare is None or math.dist(sets[number]["buf"], source) < math.dist(sets[spare]["buf"], source):
                    spare = number
        pair = None
        if spare is None:
            for number, kinds in free.items():
                if {"inv0", "inv1"} <= kinds and math.dist(sets[number]["inv0"], source) <= BUFFER_REACH_UM:
                    pair = number
                    break
        if spare is None and pair is None:
            log(f"no buffer free beside {signal}, which drives {len(users)} cells up to "
                f"{max(math.dist(source, user['place']) for user in users):.0f} um away")
            continue
        if spare is not None:
            free[spare].discard("buf")
            stages = [(spare, "buf", "buf")]
        else:
            free[pair] -= {"inv0", "inv1"}
            stages = [(pair, "inv0", "inv"), (pair, "inv1", "inv")]
        output = signal
        for number, kind, function in stages:
            driven = f"metal_{len(gates):02d}_{function}"
            gates.append({"set": number, "kind": kind, "function": function, "use": USES[kind][0],
                          "inputs": [output], "output": driven, "label": f"drive {users[0]['label']}",
                          "place": sets[number][kind], "pin": OUTPUT_PIN})
            gate_places[driven] = sets[number][kind]
            output = driven
        for user in users:
            user["inputs"] = [output if other == signal else other for other in user["inputs"]]

    # Write the patch and its table
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/metal_patch.py from the start's DEF and netlist; do not edit\n")
        out.write("set metal_gates {\n")
        for gate in gates:
            _, pins = gate["use"]
            wiring = [f"{pin} {gate['inputs'][index]}" for pin, index in pins.items()]
            out.write(f"  {{spare_{gate['set']}_{gate['kind']} {{{' '.join(wiring)}}} {gate['output']} {gate['pin']}}}\n")
        out.write("}\nset metal_loads {\n")
        for inst, pin, net in loads_moved:
            out.write(f"  {{{{{inst}}} {pin} {net}}}\n")
        out.write("}\n")
    kinds = {}
    with open(args.table, "w") as table:
        table.write("gate\tspare\tfunction\tx_um\ty_um\tinputs\tlabel\n")
        for gate in gates:
            kinds[gate["kind"]] = kinds.get(gate["kind"], 0) + 1
            table.write(f"{gate['output']}\tspare_{gate['set']}_{gate['kind']}\t{gate['function']}\t"
                        f"{gate['place'][0]:.1f}\t{gate['place'][1]:.1f}\t{' '.join(gate['inputs'])}\t{gate['label']}\n")
    used_sets = sorted({gate["set"] for gate in gates})
    log(f"{len(gates)} spare cells in {len(used_sets)} sets: " +
        ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for gate in gates:
        log(f"spare_{gate['set']}_{gate['kind']} takes {gate['function']} for {gate['label']} "
            f"at ({gate['place'][0]:.1f}, {gate['place'][1]:.1f})")
    log(f"wrote {args.out} and {args.table}")


if __name__ == "__main__":
    main()
