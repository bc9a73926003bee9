#!/usr/bin/env python3
"""Metal revision wiring splice"""

import argparse
import re
import sys


def note(text):
    print(f"metal_splice: {text}", flush=True)


# Split a DEF section into its statements, each kept as its lines
def statements(lines, begin, end):
    found, current, name = {}, [], None
    order = []
    for line in lines[begin + 1:end]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match and not current:
            name = match.group(1)
        current.append(line)
        if line.rstrip().endswith(";"):
            found[name] = current
            order.append(name)
            current = []
    if current:
        raise SystemExit(f"metal_splice: FAIL an unfinished statement after {name}")
    return found, order


def section(lines, keyword):
    begin = next(index for index, line in enumerate(lines) if line.startswith(keyword + " "))
    end = next(index for index in range(begin, len(lines)) if lines[index].startswith("END " + keyword))
    return begin, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the patched design before routing")
    parser.add_argument("--routed", required=True, help="DEF in which the patch's nets were routed")
    parser.add_argument("--nets", required=True, help="names of the patch's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    note(f"splicing {len(names)} nets from {args.routed} into {args.patched}")

    # Take the wiring of each patch net from the routed DEF
    begin, end = section(patched, "NETS")
    nets, order = statements(patched, begin, end)
    routed_begin, routed_end = section(routed, "NETS")
    routed_nets, _ = statements(routed, routed_begin, routed_end)
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in nets else name
        if key not in nets:
            raise SystemExit(f"metal_splice: FAIL net {name} is not in {args.patched}")
        if key not in routed_nets:
            raise SystemExit(f"metal_splice: FAIL net {name} is not in {args.routed}")
        if not any("+ ROUTED" in line for line in routed_nets[key]):
            raise SystemExit(f"metal_splice: FAIL net {name} has no wire in {args.routed}")
        nets[key] = routed_nets[key]
    body = [line for name in order for line in nets[name]]

    # Add the vias that the router made
    via_begin, via_end = section(patched, "VIAS")
    vias, via_order = statements(patched, via_begin, via_end)
    routed_via_begin, routed_via_end = section(routed, "VIAS")
    routed_vias, routed_via_order = statements(routed, routed_via_begin, routed_via_end)
    added = [name for name in routed_via_order if name not in vias]
    for name in added:
        vias[name] = routed_vias[name]
        via_order.append(name)
    via_body = [line for name in via_order for line in vias[name]]
    note(f"{len(added)} vias added to the {len(via_order) - len(added)} of the patched DEF")

    lines = patched[:via_begin] + [f"VIAS {len(via_order)} ;"] + via_body + patched[via_end:begin + 1] + body + \
        patched[end:]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    note(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
