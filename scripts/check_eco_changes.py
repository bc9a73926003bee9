#!/usr/bin/env python3
# Share of cells that an ECO changed

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|LOCKED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def fail(message):
    print(f"check_eco_changes: FAIL {message}")
    sys.exit(1)


def read_components(path):
    """Map each cell's name to its master and place, fillers and decaps aside"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        fail(f"no COMPONENTS section in {path}")
    cells = {}
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if PHYSICAL_ONLY.match(master):
            continue
        place = PLACEMENT.search(statement)
        cells[name] = (master, place.groups()[1:] if place else None)
    if int(start.group(1)) > 0 and not cells:
        fail(f"no cells read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Share of cells that an ECO changed.")
    parser.add_argument("--base", required=True, help="DEF of the start")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--limit", type=float, required=True, help="most cells changed, in percent of the base's")
    parser.add_argument("--list", type=int, default=5, help="names to print of each kind")
    args = parser.parse_args()

    print(f"check_eco_changes: {args.eco} against {args.base}")
    base = read_components(args.base)
    eco = read_components(args.eco)

    # Sort every cell of either side into one kind of change
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, place) in eco.items():
        if name not in base:
            changes["added"].append(name)
        elif base[name][0] != master:
            changes["resized"].append(name)
        elif base[name][1] != place:
            changes["moved"].append(name)
    changes["removed"] = [name for name in base if name not in eco]

    print(f"{'change':10} {'cells':>7}  first")
    for kind, names in changes.items():
        print(f"{kind:10} {len(names):7d}  {' '.join(sorted(names)[:args.list]) or '-'}")

    # Removed cells count too, since each one changes the layout around it
    touched = sum(len(names) for names in changes.values())
    share = 100.0 * touched / len(base)
    summary = f"{touched} of {len(base)} cells changed, {share:.2f}% against a limit of {args.limit:g}%"
    if share > args.limit:
        fail(summary)
    print(f"check_eco_changes: PASS {summary}")


if __name__ == "__main__":
    main()
