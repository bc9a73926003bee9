#!/usr/bin/env python3
# Moved port pins and their order

import argparse
import fnmatch
import re
import sys

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)")


def fail(message):
    print(f"check_eco_pins: FAIL {message}")
    sys.exit(1)


def read_pins(path):
    """Die size and each port's layer and place"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"input: cannot read {path}: {error.strerror}")
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    start = re.search(r"^PINS\s+\d+\s*;", text, re.M)
    end = text.find("\nEND PINS", start.end() if start else 0)
    if not die or not start or end < 0:
        fail(f"input: no DIEAREA or PINS section in {path}")
    pins = {}
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
            continue
        place = PLACEMENT.search(statement)
        layer = LAYER.search(statement)
        if place:
            pins[words[1]] = (layer.group(1) if layer else "", int(place.group(1)), int(place.group(2)))
    return [int(value) for value in die.groups()], pins


def edge_and_position(die, x, y):
    """Nearest edge, and the distance along the outline, clockwise from the south-west corner"""
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    distances = {"west": x - x0, "north": y1 - y, "east": x1 - x, "south": y - y0}
    edge = min(distances, key=distances.get)
    position = {
        "west": y - y0,
        "north": height + (x - x0),
        "east": height + width + (y1 - y),
        "south": 2 * height + width + (x1 - x),
    }[edge]
    return edge, position


def main():
    parser = argparse.ArgumentParser(description="Moved port pins and their order.")
    parser.add_argument("--base", required=True, help="DEF of the start")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--ports", required=True, help="glob of the ports that move")
    parser.add_argument("--from", dest="source", required=True, choices=["north", "south", "east", "west"])
    parser.add_argument("--to", dest="target", required=True, choices=["north", "south", "east", "west"])
    args = parser.parse_args()

    print(f"check_eco_pins: {args.ports} from the {args.source} edge of {args.base} to the {args.target} edge of {args.eco}")
    base_die, base = read_pins(args.base)
    eco_die, eco = read_pins(args.eco)
    if base_die != eco_die:
        fail(f"outline: die {base_die} became {eco_die}")
    moving = sorted(name for name in base if fnmatch.fnmatchcase(name, args.ports))
    if not moving:
        fail(f"input: no port of {args.base} matches {args.ports}")
    failures = 0

    # Every moving pin on its new edge, and no pin lost
    missing = [name for name in moving if name not in eco]
    wrong_edge = [name for name in moving if name in eco and edge_and_position(base_die, *eco[name][1:])[0] != args.target]
    left = [name for name in moving if edge_and_position(base_die, *base[name][1:])[0] != args.source]
    for label, names in (("missing", missing), ("edge", wrong_edge), ("start", left)):
        if names:
            print(f"check_eco_pins: FAIL {label} {len(names)} pins: {' '.join(names[:5])}")
            failures += 1
    print(f"check_eco_pins: {len(moving)} pins, {len(moving) - len(wrong_edge) - len(missing)} on the {args.target} edge")

    # Same order along the outline
    def order(pins):
        return [name for name in sorted(moving, key=lambda name: edge_and_position(base_die, *pins[name][1:])[1])]
    if not missing:
        before, after = order(base), order(eco)
        differ = [index for index, (old, new) in enumerate(zip(before, after)) if old != new]
        if differ:
            first = differ[0]
            print(f"check_eco_pins: FAIL order differs at {len(differ)} places, first at {first}: "
                  f"{before[first]} in the base, {after[first]} after the ECO")
            failures += 1
        else:
            print(f"check_eco_pins: order kept, clockwise from {after[0]} to {after[-1]}")

    # Every other pin where it was
    others = [name for name in base if name not in moving]
    moved = [name for name in others if eco.get(name) != base[name]]
    if moved:
        print(f"check_eco_pins: FAIL others {len(moved)} other pins moved: {' '.join(sorted(moved)[:5])}")
        failures += 1
    else:
        print(f"check_eco_pins: {len(others)} other pins where they were")

    # No two pins on one layer at one place
    places = {}
    for name, place in eco.items():
        places.setdefault(place, []).append(name)
    stacked = [names for names in places.values() if len(names) > 1]
    if stacked:
        print(f"check_eco_pins: FAIL stacked {len(stacked)} places hold several pins: {' '.join(stacked[0])}")
        failures += 1

    if failures:
        fail(f"{failures} checks")
    print("check_eco_pins: PASS")


if __name__ == "__main__":
    main()
