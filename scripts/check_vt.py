#!/usr/bin/env python3
# Threshold flavour share

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


def note(message):
    print(f"check_vt: {message}", flush=True)


def read_masters(path):
    """Master of every instance in a structural netlist or a DEF."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
        if not section:
            raise CheckError(f"{path} has no COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M)
        if len(masters) != int(section.group(1)):
            raise CheckError(f"{path} declares {section.group(1)} components and lists {len(masters)}")
        return masters
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    if not masters:
        raise CheckError(f"no instances found in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour over all levels.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="a level and its last netlist or DEF, the top first")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        levels = []
        for entry in arguments.level:
            name, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"level {entry} needs NAME=FILE")
            levels.append((name, path))
        names = {name for name, _ in levels}

        # Count each level's own cells and its copies of the other levels
        own = {}
        copies = Counter()
        for name, path in levels:
            note(f"reading {name} from {path}")
            counts = Counter()
            for master in read_masters(path):
                flavour = FLAVOUR.search(master)
                if master in names:
                    copies[master] += 1
                elif not flavour:
                    counts["macro"] += 1
                elif PHYSICAL.match(master):
                    counts["physical"] += 1
                else:
                    counts[flavour.group(1)] += 1
            own[name] = counts
            note(f"{name}: " + ", ".join(f"{counts[key]} {NAMES.get(key, key)}"
                                         for key in ("R", "L", "SL", "SRAM", "physical", "macro")))

        # Weight every level by the copies placed above it
        weight = {levels[0][0]: 1}
        for name, _ in levels[1:]:
            if copies[name] == 0:
                raise CheckError(f"no copy of {name} in the other levels")
            weight[name] = copies[name]
        total = Counter()
        for name, counts in own.items():
            for key in ("R", "L", "SL", "SRAM"):
                total[key] += weight[name] * counts[key]
        cells = sum(total.values())
        if cells == 0:
            raise CheckError("no standard cells counted")
    except CheckError as error:
        note(f"FAIL {error}")
        return 1

    print(f"{'level':<12} {'copies':>6} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SRAM':>8}", flush=True)
    for name, _ in levels:
        counts = own[name]
        print(f"{name:<12} {weight[name]:>6} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {counts['SRAM']:>8}")
    print(f"{'all':<12} {'':>6} {total['R']:>8} {total['L']:>8} {total['SL']:>8} {total['SRAM']:>8}")
    share = 100.0 * total["SL"] / cells
    shares = ", ".join(f"{NAMES[key]} {100.0 * total[key] / cells:.1f}%" for key in ("R", "L", "SL", "SRAM"))
    note(f"{cells} cells over all levels: {shares}")
    if share > arguments.limit:
        note(f"FAIL SLVT {share:.1f}% is above {arguments.limit:g}%")
        return 1
    note(f"PASS SLVT {share:.1f}% is within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
