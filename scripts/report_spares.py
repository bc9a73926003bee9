#!/usr/bin/env python3
# Spare cell report

import argparse
import gzip
import math
import re
import sys
import time
from collections import Counter
from pathlib import Path

# Kinds of one spare set and the master of each, without its threshold suffix
SPARE_MIX = {
    "nand2": "NAND2xp5",
    "nor2": "NOR2xp33",
    "inv0": "INVx1",
    "inv1": "INVx1",
    "buf": "BUFx2",
    "aoi22": "AOI22xp5",
    "oai22": "OAI22xp5",
    "ao22": "AO22x1",
    "xor2": "XOR2xp5",
    "flop": "SDFHx1",
    "tiehi": "TIEHIx1",
    "tielo": "TIELOx1",
}
MASTER_SUFFIX = "_ASAP7_75t_"
TIE_KIND = "tielo"
TIE_PIN = "L"
PLACED_STATUSES = ("FIXED", "PLACED")

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
TIE_NET = re.compile(r"spare_(\d+)_(?:lo|hi)")
LEF_SECTIONS = ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
LEF_BLOCKS = ("UNITS", "SPACING", "PROPERTYDEFINITIONS", "DIELECTRIC", "IRDROP", "NOISETABLE", "CORRECTIONTABLE")
DEF_SKIPPED = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
               "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES")
ROTATED = ("E", "W", "FE", "FW")
PROBLEMS_SHOWN = 30


class CheckError(Exception):
    pass


def note(message):
    print(f"report_spares: {message}", flush=True)


# LEF reading

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}


def read_lefs(paths):
    """Macros with their class, size and signal pins, and the sites' sizes, in um."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        macro = pin = site = skip_to = None
        in_library = False
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            in_library = True
            key = words[0]
            if skip_to:
                if key == "END" and words[1:2] == [skip_to]:
                    skip_to = None
                continue
            try:
                if macro:
                    if key == "END" and len(words) > 1:
                        if words[1] == macro.name:
                            macros[macro.name] = macro
                            macro = pin = None
                        elif words[1] == pin:
                            pin = None
                    elif key == "PIN":
                        pin = words[1]
                        macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif pin and key == "DIRECTION":
                        macro.pins[pin]["direction"] = words[1]
                    elif pin and key == "USE":
                        macro.pins[pin]["use"] = words[1]
                    elif not pin and key == "CLASS":
                        macro.kind = words[1]
                    elif not pin and key == "SIZE":
                        macro.size = (float(words[1]), float(words[3]))
                elif site:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                elif key == "MACRO":
                    macro = Macro(words[1])
                elif key == "SITE":
                    site = words[1]
                elif key in LEF_SECTIONS:
                    skip_to = words[1]
                elif key in LEF_BLOCKS:
                    skip_to = key
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: cannot read LEF line: {line.strip()}")
        if not in_library or macro or site or skip_to:
            raise CheckError(f"LEF {path} is empty or ends inside a statement")
    return macros, sites


# DEF reading

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.rows = []
        self.sections = set()
        self.declared = {}
        self.components = 0
        self.nets = 0
        self.spares = {}
        self.blocks = []
        self.unknown_masters = Counter()
        self.first_unknown = None
        self.spare_pins = []
        self.tie_nets = {}
        self.ended = False


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def parse_component(design, tokens, macros):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("component without a name and master")
    name, master = tokens[1], tokens[2]
    design.components += 1
    macro = macros.get(master)
    if macro is None:
        design.unknown_masters[master] += 1
        design.first_unknown = design.first_unknown or f"{name} ({master})"
    spare = name.startswith("spare_") and SPARE_NAME.fullmatch(name)
    if not spare and (macro is None or macro.kind != "BLOCK"):
        return
    status, x, y, orient = "UNPLACED", None, None, None
    for index in range(3, len(tokens) - 1):
        if tokens[index] != "+":
            continue
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise ValueError(f"placement of {name}")
            status = keyword
            x, y = int(tokens[index + 3]), int(tokens[index + 4])
            orient = tokens[index + 6]
        elif keyword == "UNPLACED":
            status = "UNPLACED"
    component = Component(name, master, status, x, y, orient)
    if spare:
        design.spares[name] = component
    else:
        design.blocks.append(component)


def read_def(path, macros):
    """Read a DEF once, keeping rows, blocks, spare cells and the connections that concern them."""
    design = Design()
    section = None
    statement = []
    net = None
    tie = None
    state = "start"
    try:
        handle = open_text(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    number = 0
    line = ""
    try:
        with handle:
            for number, line in enumerate(handle, 1):
                # Take the connections of each net and skip its routing
                # Lines of ordinary nets that hold neither a spare name nor a statement end are passed over, and
                # only the connections of spare instances and tie nets are kept.
                if section == "NETS":
                    if "spare_" not in line and tie is None:
                        if state == "rest" and ";" not in line:
                            continue
                        if state == "connections" and "+" not in line and ";" not in line:
                            continue
                    tokens = line.split()
                    if tokens and tokens[0].startswith("#"):
                        continue
                    position = 0
                    count = len(tokens)
                    while position < count:
                        token = tokens[position]
                        if state == "rest":
                            try:
                                position = tokens.index(";", position) + 1
                            except ValueError:
                                break
                            state = "start"
                            continue
                        if state == "start":
                            if token == "-":
                                net = tokens[position + 1]
                                design.nets += 1
                                tie = None
                                if net.startswith("spare_") and TIE_NET.fullmatch(net):
                                    tie = design.tie_nets.setdefault(net, [])
                                state = "connections"
                                position += 2
                            elif token == "END" and tokens[position + 1:position + 2] == ["NETS"]:
                                section = None
                                tie = None
                                break
                            else:
                                raise ValueError("net without a name")
                            continue
                        if token == "(":
                            close = tokens.index(")", position)
                            instance, pin = tokens[position + 1], tokens[position + 2]
                            if instance.startswith("spare_"):
                                design.spare_pins.append((instance, pin, net))
                            if tie is not None:
                                tie.append((instance, pin))
                            position = close + 1
                        elif token == "+":
                            state = "rest"
                            position += 1
                        elif token == ";":
                            state = "start"
                            position += 1
                        elif token == "MUSTJOIN":
                            position += 1
                        else:
                            raise ValueError(f"unexpected {token} in net {net}")
                    continue

                words = line.split()
                if not words or words[0].startswith("#"):
                    continue

                # Read the components
                if section == "COMPONENTS":
                    if not statement and words[0] == "END":
                        if words[1:2] != ["COMPONENTS"]:
                            raise ValueError("END of another section inside COMPONENTS")
                        section = None
                        continue
                    statement.extend(words)
                    while ";" in statement:
                        end = statement.index(";")
                        parse_component(design, statement[:end], macros)
                        statement = statement[end + 1:]
                    continue

                # Skip the sections of no concern
                if section == "BEGINEXT":
                    if words[0] == "ENDEXT":
                        section = None
                    continue
                if section:
                    if words[0] == "END" and words[1:2] == [section]:
                        section = None
                    continue

                # Read the design's own statements
                if not statement and words[0] in ("COMPONENTS", "NETS", "BEGINEXT") + DEF_SKIPPED:
                    section = words[0]
                    design.sections.add(section)
                    if len(words) > 1 and words[1].isdigit():
                        design.declared[section] = int(words[1])
                    if section == "NETS":
                        state = "start"
                    continue
                if not statement and words[:2] == ["END", "DESIGN"]:
                    design.ended = True
                    break
                statement.extend(words)
                while ";" in statement:
                    end = statement.index(";")
                    parse_statement(design, statement[:end])
                    statement = statement[end + 1:]
    except (IndexError, ValueError) as error:
        raise CheckError(f"{path}:{number}: cannot read DEF line ({error}): {line.strip()[:120]}")
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise CheckError(f"cannot read DEF {path}: {error}")

    # Check the required sections
    if section:
        raise CheckError(f"{path} ends inside its {section} section")
    if not design.ended:
        raise CheckError(f"{path} has no END DESIGN, so it is cut short")
    for required in ("COMPONENTS", "NETS"):
        if required not in design.sections:
            raise CheckError(f"{path} has no {required} section")
    if not design.units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    if not design.rows:
        raise CheckError(f"{path} has no ROW statements")
    for section_name, counted in (("COMPONENTS", design.components), ("NETS", design.nets)):
        declared = design.declared.get(section_name)
        if declared != counted:
            raise CheckError(f"{path}: {section_name} declares {declared} entries and holds {counted}")
    return design


def parse_statement(design, tokens):
    if not tokens:
        return
    keyword = tokens[0]
    if keyword == "DESIGN":
        design.name = tokens[1]
    elif keyword == "UNITS":
        if tokens[1:3] != ["DISTANCE", "MICRONS"]:
            raise ValueError("UNITS without DISTANCE MICRONS")
        design.units = int(tokens[3])
    elif keyword == "ROW":
        columns = lines = 1
        step_x = step_y = 0
        if "DO" in tokens:
            index = tokens.index("DO")
            columns, lines = int(tokens[index + 1]), int(tokens[index + 3])
            if "STEP" in tokens:
                index = tokens.index("STEP")
                step_x, step_y = int(tokens[index + 1]), int(tokens[index + 2])
        design.rows.append((tokens[1], tokens[2], int(tokens[3]), int(tokens[4]), tokens[5],
                            columns, lines, step_x, step_y))


# Spare set checks

def check_sets(design, macros, used):
    """Group the spare cells into sets and list every break of the convention, where used cells are wired."""
    problems = []
    sets = {}
    for name, component in design.spares.items():
        number, kind = SPARE_NAME.fullmatch(name).groups()
        sets.setdefault(number, {})[kind] = component
        if kind not in SPARE_MIX:
            problems.append(f"set {number} has an extra kind {kind} ({name})")
            continue
        master = component.master
        suffix = master[len(SPARE_MIX[kind]) + len(MASTER_SUFFIX):]
        if not master.startswith(SPARE_MIX[kind] + MASTER_SUFFIX) or not suffix.isalpha():
            problems.append(f"{name} is {master}, not {SPARE_MIX[kind]}{MASTER_SUFFIX}*")
        if component.status not in PLACED_STATUSES:
            problems.append(f"{name} is {component.status}, not {' or '.join(PLACED_STATUSES)}")
    for number, members in sorted(sets.items()):
        missing = [kind for kind in SPARE_MIX if kind not in members]
        if missing:
            problems.append(f"set {number} lacks {', '.join(missing)}")
        if f"spare_{number}_lo" not in design.tie_nets:
            problems.append(f"set {number} has no net spare_{number}_lo")

    # Check the nets on every spare pin
    pin_nets = {}
    for instance, pin, net in design.spare_pins:
        if instance in design.spares:
            pin_nets.setdefault((instance, pin), []).append(net)
    for name in sorted(set(used) - set(design.spares)):
        problems.append(f"the patch uses {name}, which is no spare cell")
    for name, component in sorted(design.spares.items()):
        number, kind = SPARE_NAME.fullmatch(name).groups()
        tie_net = f"spare_{number}_lo"
        macro = macros.get(component.master)
        if macro is None:
            continue
        for pin, view in macro.pins.items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            nets = pin_nets.pop((name, pin), [])
            if name in used:
                # a used cell drives one net of its own and takes any net, or its set's ties, on its inputs
                if view["direction"] == "OUTPUT" and (len(nets) != 1 or TIE_NET.fullmatch(nets[0])):
                    problems.append(f"used cell {name} drives {' and '.join(nets) or 'no net'} from {pin}")
                elif view["direction"] != "OUTPUT" and len(nets) != 1:
                    problems.append(f"input {name} {pin} of a used cell is on {' and '.join(nets) or 'no net'}")
                elif nets and TIE_NET.fullmatch(nets[0]) and TIE_NET.fullmatch(nets[0]).group(1) != number:
                    problems.append(f"input {name} {pin} is on another set's tie net {nets[0]}")
                continue
            if kind == "tiehi" and view["direction"] == "OUTPUT" and nets == [f"spare_{number}_hi"]:
                continue
            if view["direction"] == "OUTPUT":
                if kind == TIE_KIND and pin == TIE_PIN:
                    if nets != [tie_net]:
                        problems.append(f"tie output {name} {pin} is on {' and '.join(nets) or 'no net'}, "
                                        f"not {tie_net}")
                elif nets:
                    problems.append(f"output {name} {pin} is on net {' and '.join(nets)}")
            elif nets != [tie_net]:
                problems.append(f"input {name} {pin} is on {' and '.join(nets) or 'no net'}, not {tie_net}")
    for (name, pin), nets in sorted(pin_nets.items()):
        problems.append(f"net {' and '.join(nets)} names pin {pin} of {name}, which {design.spares[name].master} "
                        f"does not have")

    # Check the reach of each tie net
    for net, connections in sorted(design.tie_nets.items()):
        number = TIE_NET.fullmatch(net).group(1)
        members = sets.get(number)
        if not members:
            problems.append(f"net {net} belongs to no spare set")
            continue
        for instance, pin in connections:
            match = SPARE_NAME.fullmatch(instance)
            if instance == "PIN":
                problems.append(f"tie net {net} reaches port {pin}")
            elif not match or match.group(1) != number or instance not in design.spares:
                problems.append(f"tie net {net} reaches {instance} {pin}")

    # Find spare names on nets that no component has
    for instance in sorted({instance for instance, _, _ in design.spare_pins} - set(design.spares)):
        if SPARE_NAME.fullmatch(instance):
            problems.append(f"a net names {instance}, which is no component")
    return sets, problems


# Coverage

def box_of(component, macro, units):
    """Box of a placed component in um, turned with its orientation."""
    width, height = macro.size
    if component.orient in ROTATED:
        width, height = height, width
    x0, y0 = component.x / units, component.y / units
    return x0, y0, x0 + width, y0 + height


def rows_of(design, sites):
    boxes = []
    for name, site, x, y, orient, columns, lines, step_x, step_y in design.rows:
        if site not in sites:
            raise CheckError(f"row {name} uses site {site}, which no LEF given defines")
        width, height = sites[site]
        if orient in ROTATED:
            width, height = height, width
        x0, y0 = x / design.units, y / design.units
        boxes.append((x0, y0, x0 + (columns - 1) * step_x / design.units + width,
                      y0 + (lines - 1) * step_y / design.units + height))
    return boxes


def core_of(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def lower_envelope(places):
    """Lower envelope of the parabolas (x - centre)^2 + offset, for centres in rising order."""
    hull = []
    starts = []
    for centre, offset in places:
        start = -math.inf
        while hull:
            last_centre, last_offset = hull[-1]
            start = ((offset + centre * centre) - (last_offset + last_centre * last_centre)) / \
                (2 * (centre - last_centre))
            if start > starts[-1]:
                break
            hull.pop()
            starts.pop()
            start = -math.inf
        hull.append((centre, offset))
        starts.append(start)
    return hull, starts


def coverage(core, rows, keep_outs, places, within):
    """Distance from every 1 um sample of the rows, macros and halos left out, to the nearest set."""
    x0, y0, x1, y1 = core
    columns = [x0 + 0.5 + index for index in range(max(0, math.ceil(x1 - x0 - 0.5)))]
    lines = [y0 + 0.5 + index for index in range(max(0, math.ceil(y1 - y0 - 0.5)))]
    ordered = sorted(places)
    worst = (-1.0, None, None)
    samples = close = 0
    for y in lines:
        blocked = [(box[0], box[2]) for box in keep_outs if box[1] < y < box[3]]
        spans = [(box[0], box[2]) for box in rows if box[1] <= y < box[3]]
        offsets = {}
        for place_x, place_y in ordered:
            offset = (place_y - y) ** 2
            if offset < offsets.get(place_x, math.inf):
                offsets[place_x] = offset
        hull, starts = lower_envelope(sorted(offsets.items()))
        piece = 0
        for x in columns:
            while piece + 1 < len(hull) and starts[piece + 1] < x:
                piece += 1
            if any(left < x < right for left, right in blocked) or not any(left <= x < right for left, right in spans):
                continue
            distance = math.sqrt((x - hull[piece][0]) ** 2 + hull[piece][1])
            samples += 1
            if distance <= within:
                close += 1
            if distance > worst[0]:
                worst = (distance, x, y)
    return samples, close, worst


def grid_of(values):
    """Distinct places at 0.1 um and the smallest and largest gap between them."""
    distinct = sorted({round(value, 1) for value in values})
    gaps = [right - left for left, right in zip(distinct, distinct[1:])]
    if not gaps:
        return f"{len(distinct)}"
    if round(min(gaps), 1) == round(max(gaps), 1):
        return f"{len(distinct)}, spacing {min(gaps):.1f} um"
    return f"{len(distinct)}, spacing {min(gaps):.1f} to {max(gaps):.1f} um"


# Table for the integration notes

def simple_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell sets of a DEF and report their coverage.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--level", required=True)
    parser.add_argument("--halo-um", type=float, default=2.16, help="keep-out around each macro")
    parser.add_argument("--within-um", type=float, default=25.0)
    parser.add_argument("--max-um", type=float, default=30.0)
    parser.add_argument("--table", help="reStructuredText table file to write")
    parser.add_argument("--used", help="table of the spare cells that a metal revision wired, from metal_patch.py")
    arguments = parser.parse_args()

    # Remove an older table first, so that a failing run leaves none
    if arguments.table and Path(arguments.table).exists():
        Path(arguments.table).unlink()
        note(f"removed the older table {arguments.table}")

    try:
        if arguments.halo_um < 0 or arguments.within_um <= 0 or arguments.max_um <= 0:
            raise CheckError("the halo must be at least 0 and the distance limits above 0")

        # Read the views and the layout
        note(f"reading {len(arguments.lef)} LEF files")
        macros, sites = read_lefs(arguments.lef)
        note(f"{len(macros)} macros and {len(sites)} sites in the LEF files")
        note(f"reading {arguments.def_path}")
        started = time.monotonic()
        design = read_def(arguments.def_path, macros)
        note(f"{design.name}: {design.components} components, {design.nets} nets, {len(design.rows)} rows, "
             f"read in {time.monotonic() - started:.1f} s")
        if design.name != arguments.level:
            raise CheckError(f"{arguments.def_path} holds design {design.name}, not level {arguments.level}")
        if design.unknown_masters:
            raise CheckError(f"{sum(design.unknown_masters.values())} components of "
                             f"{len(design.unknown_masters)} masters have no LEF macro, "
                             f"first {design.first_unknown}")
        for block in design.blocks:
            if macros[block.master].size is None:
                raise CheckError(f"macro {block.master} has no SIZE in its LEF")

        # Check the sets
        used = {}
        if arguments.used:
            with open(arguments.used) as table:
                header = table.readline().rstrip("\n").split("\t")
                for line in table:
                    row = dict(zip(header, line.rstrip("\n").split("\t")))
                    used[row["spare"]] = row["function"]
            note(f"{len(used)} spare cells used by {arguments.used}")
        sets, problems = check_sets(design, macros, used)
        statuses = Counter(component.status for component in design.spares.values())
        placement = ", ".join(f"{status} {count}" for status, count in sorted(statuses.items()))
        note(f"{len(design.spares)} spare cells in {len(sets)} sets" + (f", {placement}" if placement else ""))
        if not sets:
            problems.append(f"no spare sets in {arguments.def_path}")
        masters = {kind: Counter() for kind in SPARE_MIX}
        area = 0.0
        for name, component in design.spares.items():
            kind = SPARE_NAME.fullmatch(name).group(2)
            if kind in masters:
                masters[kind][component.master] += 1
            macro = macros[component.master]
            if macro.size is None:
                raise CheckError(f"spare master {component.master} has no SIZE in its LEF")
            area += macro.size[0] * macro.size[1]
        for kind, found in masters.items():
            if found:
                note(f"{kind}: " + ", ".join(f"{master} x{count}" for master, count in sorted(found.items())))

        # Place each set at the middle of its cells
        places = {}
        for number, members in sorted(sets.items()):
            boxes = [box_of(component, macros[component.master], design.units) for component in members.values()
                     if component.status in PLACED_STATUSES]
            if boxes:
                places[number] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

        # Sample the standard-cell area
        rows = rows_of(design, sites)
        core = core_of(rows)
        keep_outs = []
        for block in design.blocks:
            if block.status not in PLACED_STATUSES:
                raise CheckError(f"macro {block.name} is {block.status}, so the standard-cell area is unknown")
            box = box_of(block, macros[block.master], design.units)
            halo = arguments.halo_um
            keep_outs.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        note(f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um, "
             f"{len(keep_outs)} macros kept out with a {arguments.halo_um:g} um halo")
        worst = (None, None, None)
        samples = close = 0
        if places:
            samples, close, worst = coverage(core, rows, keep_outs, list(places.values()), arguments.within_um)
            if not samples:
                raise CheckError("no standard-cell area is left to sample")
            share = 100.0 * close / samples
            note(f"worst distance to a set {worst[0]:.1f} um at ({worst[1]:.1f}, {worst[2]:.1f}), "
                 f"{share:.1f}% of {samples} samples within {arguments.within_um:g} um")
            if worst[0] > arguments.max_um:
                problems.append(f"worst distance to a set {worst[0]:.1f} um at ({worst[1]:.1f}, {worst[2]:.1f}) "
                                f"is above {arguments.max_um:g} um, {share:.1f}% of samples within "
                                f"{arguments.within_um:g} um")

        # Report the problems
        if problems:
            for problem in problems[:PROBLEMS_SHOWN]:
                note(f"FAIL {problem}")
            if len(problems) > PROBLEMS_SHOWN:
                note(f"FAIL and {len(problems) - PROBLEMS_SHOWN} more problems")
            note("no table written")
            return 1

        # Write the table
        if arguments.table:
            share = 100.0 * close / samples
            summary = [("Level", arguments.level), ("Spare sets", len(sets))]
            for kind, found in masters.items():
                summary.append((f"Kind {kind}", ", ".join(f"``{master}`` ({count})"
                                                          for master, count in sorted(found.items()))))
            summary += [
                ("Cells", len(design.spares)),
                ("Cell area", f"{area:.2f} um2"),
                ("Placement", placement),
                ("Set places in x", grid_of(place[0] for place in places.values())),
                ("Set places in y", grid_of(place[1] for place in places.values())),
                ("Worst distance to a set", f"{worst[0]:.1f} um at ({worst[1]:.1f}, {worst[2]:.1f})"),
                (f"Samples within {arguments.within_um:g} um", f"{share:.1f}% of {samples}"),
            ]
            if used:
                kinds_used = Counter(SPARE_NAME.fullmatch(name).group(2) for name in used)
                summary += [
                    ("Cells used", f"{len(used)} in {len({SPARE_NAME.fullmatch(name).group(1) for name in used})} sets"),
                    ("Used by kind", ", ".join(f"{kind} {count}" for kind, count in sorted(kinds_used.items()))),
                    ("Free by kind", ", ".join(f"{kind} {len(sets) - kinds_used.get(kind, 0)}" for kind in SPARE_MIX
                                               if kind not in ("tiehi", "tielo"))),
                ]
            positions = [(number, f"{x:.1f}", f"{y:.1f}") for number, (x, y) in sorted(places.items())]
            text = [f".. Generated by scripts/report_spares.py from {arguments.def_path}", ""]
            text += simple_table(f"Spare cells of {arguments.level}", ("Item", "Value"), summary)
            text += simple_table(f"Spare sets of {arguments.level}", ("Set", "x (um)", "y (um)"), positions)
            if used:
                rows = [(name, function) for name, function in sorted(used.items())]
                text += simple_table(f"Spare cells used by the metal revision of {arguments.level}",
                                     ("Cell", "Function"), rows)
            try:
                Path(arguments.table).write_text("\n".join(text))
            except OSError as error:
                raise CheckError(f"cannot write {arguments.table}: {error}")
            note(f"table written to {arguments.table}")
        else:
            note("no table asked for")
    except CheckError as error:
        note(f"FAIL {error}")
        return 1

    note(f"PASS {arguments.level}: {len(sets)} spare sets, worst distance {worst[0]:.1f} um "
         f"within {arguments.max_um:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
