#!/usr/bin/env python3
"""Metal revision wiring report"""

import argparse
import hashlib
import re
import sys


def note(text):
    print(f"report_metal: {text}", flush=True)


# Cut layer of each via, from the DEF's own vias and the technology LEF
def via_layers(def_text, lef_paths):
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
            elif name and words[:1] == ["LAYER"] and re.fullmatch(r"V\d|VIA\d+", words[1].rstrip(";")):
                layers[name] = words[1].rstrip(";")
            elif words[:1] == ["END"] and name and words[1:2] == [name]:
                name = None
    section = def_text[def_text.index("\nVIAS"):def_text.index("END VIAS")]
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement) or re.search(r"\+ RECT (V\d)", statement)
        if cut:
            layers[match.group(1)] = cut.group(1)
    return layers


# Shapes of every regular net: wire segments, vias and patches, each on its layer
def read_nets(path, lef_paths):
    text = open(path).read()
    cuts = via_layers(text, lef_paths)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for statement in re.split(r";\s*\n", section)[0:]:
        match = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not match:
            continue
        name = match.group(1)
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])))
        shapes = set()
        routed = statement.split("+ ROUTED", 1)
        if len(routed) == 2:
            for part in re.split(r"\bNEW\b", routed[1]):
                tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                points, index, last = [], 1, None
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        end = tokens.index(")", index)
                        values = tokens[index + 1:end]
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        last = (x, y)
                        points.append(last)
                        index = end + 1
                    elif token == "RECT":
                        end = tokens.index(")", index)
                        box = tuple(int(value) for value in tokens[index + 2:end])
                        shapes.add((layer, "rect", last[0] + box[0], last[1] + box[1], last[0] + box[2],
                                    last[1] + box[3]))
                        index = end + 1
                    elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                        index += 2 if token != "TAPER" else 1
                    elif token.startswith("+") or token == ";":
                        break
                    else:
                        if token not in cuts:
                            raise SystemExit(f"report_metal: FAIL unknown via {token} on net {name} in {path}")
                        shapes.add((cuts[token], "via", token, last[0], last[1]))
                        index += 1
                for first, second in zip(points, points[1:]):
                    shapes.add((layer, "wire", *min(first, second), *max(first, second)))
                if len(points) == 1 and not any(shape[1] == "via" for shape in shapes if shape[3:5] == points[0]):
                    shapes.add((layer, "point", *points[0]))
        nets[name] = (pins, frozenset(shapes))
    return nets, hashlib.sha256(special.encode()).hexdigest()


def length_um(shape, units):
    if shape[1] != "wire":
        return 0.0
    return (abs(shape[4] - shape[2]) + abs(shape[5] - shape[3])) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's final DEF")
    parser.add_argument("--final", required=True, help="the revision's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--held", nargs="+", required=True, help="layers that must not change")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.start).read(200000)).group(1))
    note(f"reading {args.start}")
    start, start_special = read_nets(args.start, args.lef)
    note(f"reading {args.final}")
    final, final_special = read_nets(args.final, args.lef)
    note(f"{len(start)} nets in the start, {len(final)} in the revision")

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    reconnected = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    rerouted = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    layers = {}
    held_changes = []
    for name in sorted(set(start) | set(final)):
        before = start.get(name, ((), frozenset()))[1]
        after = final.get(name, ((), frozenset()))[1]
        if before == after:
            continue
        for shape in after - before:
            entry = layers.setdefault(shape[0], [0, 0, 0.0, 0.0])
            entry[0] += 1
            entry[2] += length_um(shape, units)
            if shape[0] in args.held:
                held_changes.append((name, "added", shape))
        for shape in before - after:
            entry = layers.setdefault(shape[0], [0, 0, 0.0, 0.0])
            entry[1] += 1
            entry[3] += length_um(shape, units)
            if shape[0] in args.held:
                held_changes.append((name, "removed", shape))

    note(f"nets added {len(added)}, removed {len(removed)}, with other pins {len(reconnected)}, "
         f"with other wiring {len(rerouted)}")
    for layer, (shapes_added, shapes_removed, wire_added, wire_removed) in sorted(layers.items()):
        note(f"layer {layer}: {shapes_added} shapes added, {shapes_removed} removed, "
             f"wire {wire_added:.1f} um added and {wire_removed:.1f} um removed")
    special_same = start_special == final_special
    note(f"special nets {'unchanged' if special_same else 'CHANGED'}")

    rows = [("Nets added", str(len(added))), ("Nets removed", str(len(removed))),
            ("Nets with other pins", str(len(reconnected))), ("Nets with other wiring", str(len(rerouted)))]
    for layer, (shapes_added, shapes_removed, wire_added, wire_removed) in sorted(layers.items()):
        rows.append((f"Layer {layer}", f"{shapes_added} shapes added, {shapes_removed} removed, "
                                       f"net wire {wire_added - wire_removed:+.1f} um"))
    changed = sorted(layers)
    rows.append(("Layers changed", " ".join(changed) or "none"))
    rows.append(("Layers held", " ".join(args.held)))
    rows.append(("Power grid", "unchanged" if special_same else "changed"))
    widths = [max(len(row[column]) for row in rows + [("Item", "Value")]) for column in (0, 1)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/report_metal.py from {args.start} and {args.final}", "",
             ".. table:: Wiring of the metal revision against its start", "", rule,
             "   " + "  ".join(text.ljust(width) for text, width in zip(("Item", "Value"), widths)).rstrip(), rule]
    lines += ["   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(args.table, "w") as table:
        table.write("\n".join(lines))

    failed = False
    for name, change, shape in held_changes[:20]:
        note(f"FAIL held layer {shape[0]} {change} on net {name}: {shape}")
        failed = True
    if not special_same:
        note("FAIL the special nets differ from the start's")
        failed = True
    if removed:
        note(f"FAIL {len(removed)} nets of the start are gone, first {removed[0]}")
        failed = True
    if failed:
        return 1
    note(f"PASS held layers {' '.join(args.held)} unchanged; changed layers {' '.join(changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
