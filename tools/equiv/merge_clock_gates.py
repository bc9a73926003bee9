#!/usr/bin/env python3
# Merge of cloned clock gates

import re
import sys

CELL = re.compile(r"^(\s*)(ICG\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\n", re.S | re.M)
ANY_CELL = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CLONE = re.compile(r"^clone_\d+_(\w+)$")


def flat(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.strip().lstrip("\\"))


def main():
    source, target = sys.argv[1:]
    text = open(source).read()

    # Map each net to the net behind its buffers and inverter pairs
    buffer_input = {}
    inverter_input = {}
    # A spare cell's output is left open, so it joins no net
    for cell, _, body in ANY_CELL.findall(text):
        pins = dict(PIN.findall(body))
        if "Y" not in pins or not pins["Y"].strip():
            continue
        if re.match(r"(BUF|HB)", cell):
            buffer_input[pins["Y"].strip()] = pins["A"].strip()
        elif re.match(r"INV", cell):
            inverter_input[pins["Y"].strip()] = pins["A"].strip()

    def source_of(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in buffer_input:
                net = buffer_input[net]
            elif net in inverter_input and inverter_input[net] in inverter_input:
                net = inverter_input[inverter_input[net]]
            else:
                break
        return net

    gates = {}
    for match in CELL.finditer(text):
        gates[match.group(3).strip()] = (match, dict((pin, net.strip()) for pin, net in PIN.findall(match.group(4))))
    originals = {flat(name): name for name in gates if not CLONE.match(name)}

    # Check that each clone reads what its original reads, then drive its clock from the original's
    replaced = []
    for name, (match, pins) in gates.items():
        clone = CLONE.match(name)
        if not clone:
            continue
        original = originals.get(clone.group(1))
        if original is None:
            sys.exit(f"merge_clock_gates: no original for {name}")
        original_pins = gates[original][1]
        for pin in ("CLK", "ENA", "SE"):
            if source_of(pins[pin]) != source_of(original_pins[pin]):
                sys.exit(f"merge_clock_gates: {name} {pin} reads {source_of(pins[pin])}, "
                         f"{original} reads {source_of(original_pins[pin])}")
        replaced.append((match, f"{match.group(1)}BUFx2_ASAP7_75t_R merged_{flat(name)} "
                                f"(.A({original_pins['GCLK']}), .Y({pins['GCLK']}));\n"))
    for match, line in sorted(replaced, key=lambda item: -item[0].start()):
        text = text[:match.start()] + line + text[match.end():]
    open(target, "w").write(text)
    print(f"merge_clock_gates: {len(replaced)} cloned clock gates driven from their originals in {target}")


main()
