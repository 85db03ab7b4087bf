#!/usr/bin/env python3
# Spare-cell map of a routed layout

import argparse
import collections
import math
import os
import re
import sys
import time

import numpy as np

NAME = os.environ.get("VIEW_CHECK") or "spare_map"
FLOW_HOME = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

SPARE = re.compile(r"^spare_i(\d{2,})_(.+)_(\d+)$")
TREE_BUFFER = re.compile(r"^spare_[a-z_]+buf_\d+$")
TIE_NET = re.compile(r"^spare_i\d{2,}_(low|high)_\d+$")
HOLD_NET = re.compile(r"^spare_i\d{2,}_hold$")
CLOCK_GATES = ("sg13g2_slgcp",)
FIX_NET = re.compile(r"^eco\d+_(.+)$")
FLOP_PREFIXES = ("sg13g2_sdf", "sg13g2_df")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
PHYSICAL_CLASSES = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")
ROTATED = ("E", "W", "FE", "FW")

HEADER_KEYS = ("revision", "design", "spares", "free", "used", "islands", "area_um2", "tree_buffers", "reach_cells")
COLUMNS = {
    "reach": ("kind", "free_spares", "largest_um", "p95_um", "farthest_cell"),
    "island": ("number", "centre_x", "centre_y", "spread_um", "cells", "area_um2", "free", "used"),
    "spare": ("island", "instance", "cell", "x", "y", "centre_x", "centre_y", "orient", "state", "function", "pins"),
    "tree": ("instance", "cell", "x", "y", "centre_x", "centre_y", "orient"),
}
ISLAND_CENTRE = "island_centre"
TOLERANCE = 0.0015


class Stop(Exception):
    pass


def say(message):
    print(f"{NAME}: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def um(value):
    return f"{value:.3f}"


# Read each cell's size, class and signal pins
def read_lef(path):
    if not os.path.isfile(path):
        raise Stop(f"no cell LEF {path}")
    masters = {}
    master = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "width": 0.0, "height": 0.0, "class": "", "inputs": [], "outputs": []}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master["width"] = float(words[1])
                master["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        master["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        master["outputs"].append(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                master = None
    if not masters:
        raise Stop(f"no cells in {path}")
    return masters


def physical_only(master):
    return any(word in master["class"].split() for word in PHYSICAL_CLASSES)


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);?\s*$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLUS = re.compile(r"(?:^|\s)\+(?:\s|$)")


# Read the components and the nets that touch a spare
def read_def(path, masters):
    if not os.path.isfile(path):
        raise Stop(f"no DEF {path}")
    design = ""
    dbu = 0
    cells = {}
    physical = 0
    other = 0
    pin_net = {}
    net_pins = {}
    section = None
    statement = []
    net_text = None
    net_open = False
    with open(path) as lines:
        for line in lines:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            stripped = line.strip()
            if stripped.startswith("END ") and stripped.split()[1] == section and not statement and net_text is None:
                section = None
                continue

            if section == "COMPONENTS":
                if not statement and not stripped.startswith("-"):
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = COMPONENT.match(text)
                if match is None:
                    raise Stop(f"{path}: cannot read the component '{text[:80]}'")
                name, master, rest = match.groups()
                if master not in masters:
                    other += 1
                    continue
                if physical_only(masters[master]) and not name.startswith("spare_"):
                    physical += 1
                    continue
                place = PLACEMENT.search(rest)
                if place is None:
                    cells[name] = (master, None, None, None)
                else:
                    cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))

            elif section == "NETS":
                # Take connections from ahead of the first '+', as routing follows it
                if net_text is None:
                    if not stripped.startswith("-"):
                        continue
                    net_text = ""
                    net_open = True
                if net_open:
                    parts = PLUS.split(stripped, 1)
                    net_text += " " + parts[0]
                    net_open = len(parts) == 1
                if not stripped.endswith(";"):
                    continue
                words = net_text.rstrip(" ;").split(None, 2)
                net_text = None
                if len(words) < 2 or words[0] != "-":
                    raise Stop(f"{path}: cannot read the net '{' '.join(words)[:80]}'")
                net = words[1]
                pins = CONNECTION.findall(words[2]) if len(words) > 2 else []
                if net.startswith("spare_") or any(inst.startswith("spare_") for inst, _ in pins):
                    net_pins[net] = pins
                    for inst, pin in pins:
                        if inst.startswith("spare_"):
                            pin_net[(inst, pin)] = net
    if section is not None:
        raise Stop(f"{path}: the {section} section has no end")
    if not dbu or not cells:
        raise Stop(f"{path}: no units or no components")
    return {"design": design, "dbu": dbu, "cells": cells, "physical": physical, "other": other,
            "pin_net": pin_net, "net_pins": net_pins}


def footprint(layout, masters, name):
    master, x, y, orient = layout["cells"][name]
    if x is None:
        raise Stop(f"{name} is not placed")
    dbu = layout["dbu"]
    width = masters[master]["width"]
    height = masters[master]["height"]
    if orient in ROTATED:
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width / 2, y / dbu + height / 2


# Tell free from used by the nets on the pins that the ECO tied low. A tie cell counts as used once its
# output reaches anything but the spares of an island, and a clock gate once its enable leaves the net
# on which the island's first flop holds it.
def spare_state(name, master, masters, layout):
    pin_net = layout["pin_net"]
    info = masters[master]
    if master in TIE_CELLS:
        pins = info["outputs"]
        free = True
        for pin in pins:
            net = pin_net.get((name, pin))
            if net is None:
                continue
            others = [inst for inst, other in layout["net_pins"].get(net, []) if (inst, other) != (name, pin)]
            if not TIE_NET.match(net) or not all(SPARE.match(inst) for inst in others):
                free = False
    elif master.startswith(CLOCK_GATES):
        # An island's clock gate is free while its own first flop holds the enable low
        pins = ["GATE"]
        free = bool(HOLD_NET.match(pin_net.get((name, "GATE")) or ""))
        pins = pins + info["outputs"]
    else:
        pins = ["D"] if master.startswith(FLOP_PREFIXES) else list(info["inputs"])
        free = all(TIE_NET.match(pin_net.get((name, pin)) or "") for pin in pins)
        pins = pins + info["outputs"]
    if free:
        return "free", "-", "-"
    reach = []
    functions = []
    for pin in pins:
        net = pin_net.get((name, pin))
        reach.append(f"{pin}={plain(net) if net else '-'}")
        if pin in info["outputs"] and net and FIX_NET.match(net):
            functions.append(FIX_NET.match(net).group(1))
    return "used", ",".join(functions) or "-", ",".join(reach)


# Build everything that the map holds from the DEF
def build_map(def_path, lef_path, revision):
    started = time.time()
    say(f"reading the cell LEF {lef_path}")
    masters = read_lef(lef_path)
    say(f"reading the DEF {def_path}")
    layout = read_def(def_path, masters)
    say(f"read {len(layout['cells'])} cells ({layout['physical']} fill and other physical cells and "
        f"{layout['other']} macros left out), {len(layout['net_pins'])} nets on spares, {time.time() - started:.1f} s")

    spares = {}
    trees = {}
    for name, (master, x, y, orient) in layout["cells"].items():
        match = SPARE.match(name)
        if match:
            island, part, _ = match.groups()
            if master != "sg13g2_" + part:
                raise Stop(f"{name} is a {master}, not the sg13g2_{part} that its name gives")
            left, bottom, centre_x, centre_y = footprint(layout, masters, name)
            state, function, pins = spare_state(name, master, masters, layout)
            spares[name] = {"island": island, "instance": name, "cell": master, "x": left, "y": bottom,
                            "centre_x": centre_x, "centre_y": centre_y, "orient": orient, "state": state,
                            "function": function, "pins": pins}
        elif TREE_BUFFER.match(name):
            left, bottom, centre_x, centre_y = footprint(layout, masters, name)
            trees[name] = {"instance": name, "cell": master, "x": left, "y": bottom,
                           "centre_x": centre_x, "centre_y": centre_y, "orient": orient}
        elif name.startswith("spare_"):
            say(f"note: {name} ({master}) is neither an island cell nor a tree buffer, so it is left out")
    if not spares:
        raise Stop(f"{def_path} has no spare cells (spare_iNN_<cell>_<k>)")

    # Sum up each island
    members = collections.defaultdict(list)
    for spare in spares.values():
        members[spare["island"]].append(spare)
    islands = {}
    area = 0.0
    for number in sorted(members, key=int):
        group = members[number]
        centre_x = sum(spare["centre_x"] for spare in group) / len(group)
        centre_y = sum(spare["centre_y"] for spare in group) / len(group)
        spread = max(abs(spare["centre_x"] - centre_x) + abs(spare["centre_y"] - centre_y) for spare in group)
        island_area = sum(masters[spare["cell"]]["width"] * masters[spare["cell"]]["height"] for spare in group)
        area += island_area
        used = sum(spare["state"] == "used" for spare in group)
        islands[number] = {"number": number, "centre_x": centre_x, "centre_y": centre_y, "spread_um": spread,
                           "cells": len(group), "area_um2": island_area, "free": len(group) - used, "used": used}
    used = sum(spare["state"] == "used" for spare in spares.values())
    say(f"{len(spares)} spares in {len(islands)} islands, {len(spares) - used} free and {used} used, "
        f"{area:.3f} um2, {len(trees)} tree buffers")

    reach, cells = reach_table(layout, masters, spares, islands)
    header = {"revision": revision, "design": layout["design"], "spares": len(spares), "free": len(spares) - used,
              "used": used, "islands": len(islands), "area_um2": area, "tree_buffers": len(trees),
              "reach_cells": cells}
    say(f"map built in {time.time() - started:.1f} s")
    return {"header": header, "reach": reach, "islands": islands, "spares": spares, "trees": trees}


# Measure from each working cell to the nearest free spare of each kind
def reach_table(layout, masters, spares, islands):
    names = []
    places = []
    for name, (master, x, y, orient) in layout["cells"].items():
        if SPARE.match(name) or x is None or physical_only(masters[master]):
            continue
        names.append(name)
        places.append(footprint(layout, masters, name)[2:])
    if not names:
        raise Stop("no working cells to measure the reach from")
    cells = np.array(places)
    say(f"measuring the reach of the spares from {len(names)} cells")

    targets = {}
    for spare in spares.values():
        targets.setdefault(spare["cell"], [])
        if spare["state"] == "free":
            targets[spare["cell"]].append((spare["centre_x"], spare["centre_y"]))
    kinds = sorted(targets) + [ISLAND_CENTRE]
    targets[ISLAND_CENTRE] = [(island["centre_x"], island["centre_y"]) for island in islands.values()]

    table = {}
    for kind in kinds:
        points = np.array(targets[kind]).reshape(-1, 2)
        if len(points) == 0:
            table[kind] = {"kind": kind, "free_spares": 0, "largest_um": None, "p95_um": None, "farthest_cell": "-"}
            continue
        nearest = np.empty(len(cells))
        for first in range(0, len(cells), 8192):
            block = cells[first:first + 8192]
            distance = np.abs(block[:, 0, None] - points[None, :, 0]) + np.abs(block[:, 1, None] - points[None, :, 1])
            nearest[first:first + 8192] = distance.min(axis=1)
        farthest = int(np.argmax(nearest))
        table[kind] = {"kind": kind, "free_spares": len(points), "largest_um": float(nearest[farthest]),
                       "p95_um": float(np.percentile(nearest, 95)), "farthest_cell": plain(names[farthest])}
    return table, len(names)


def show_reach(reach, cells):
    say(f"reach from {cells} cells to the nearest free spare of each kind (um, Manhattan, centre to centre)")
    say(f"  {'kind':22} {'free':>6} {'largest':>9} {'p95':>9}  farthest cell")
    for row in reach.values():
        largest = "-" if row["largest_um"] is None else f"{row['largest_um']:.1f}"
        p95 = "-" if row["p95_um"] is None else f"{row['p95_um']:.1f}"
        say(f"  {row['kind']:22} {row['free_spares']:>6} {largest:>9} {p95:>9}  {row['farthest_cell']}")


def field(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return um(value)
    return str(value)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def map_lines(content):
    header = content["header"]
    lines = ["# Needlefish-NA spare-cell map, lengths in um, places as lower-left corner and centre",
             "# Reach is the Manhattan distance from each working cell to the nearest free spare of a kind"]
    lines += [f"{key}\t{field(header[key])}" for key in HEADER_KEYS]
    sections = (("reach", content["reach"]), ("island", content["islands"]),
                ("spare", dict(sorted(content["spares"].items(), key=lambda item: (int(item[1]["island"]), item[0])))),
                ("tree", dict(sorted(content["trees"].items(), key=lambda item: natural(item[0])))))
    for record, rows in sections:
        lines.append("")
        lines.append("#" + "\t".join((record,) + COLUMNS[record]))
        for row in rows.values():
            lines.append("\t".join([record] + [field(row[column]) for column in COLUMNS[record]]))
    return lines


def write(args):
    if not os.path.isfile(args.def_path):
        raise Stop(f"no DEF {args.def_path}")
    revision = args.revision or os.path.basename(os.path.dirname(os.path.abspath(args.def_path)))
    content = build_map(args.def_path, args.lef, revision)
    show_reach(content["reach"], content["header"]["reach_cells"])
    with open(args.out + ".part", "w") as target:
        target.write("\n".join(map_lines(content)) + "\n")
    os.replace(args.out + ".part", args.out)
    say(f"wrote {args.out}: {len(content['spares'])} spares, {len(content['islands'])} islands")
    if args.reach:
        with open(args.reach, "w") as target:
            target.write("\t".join(COLUMNS["reach"]) + "\n")
            for row in content["reach"].values():
                target.write("\t".join(field(row[column]) for column in COLUMNS["reach"]) + "\n")
        say(f"wrote the reach table to {args.reach}")
    return 0


# Read the map back, checking the form of every line
def read_map(path):
    if not os.path.isfile(path):
        raise Stop(f"no map {path}")
    content = {"header": {}, "reach": {}, "islands": {}, "spares": {}, "trees": {}}
    duplicates = []
    keys = {"reach": ("reach", "kind"), "island": ("islands", "number"), "spare": ("spares", "instance"),
            "tree": ("trees", "instance")}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            words = text.split("\t")
            record = words[0]
            if record in HEADER_KEYS:
                if len(words) != 2 or not words[1]:
                    raise Stop(f"{path}:{number}: header line '{text}' is not a key and a value")
                if record in content["header"]:
                    duplicates.append(f"header {record}")
                content["header"][record] = words[1]
                continue
            if record not in COLUMNS:
                raise Stop(f"{path}:{number}: unknown line '{text[:80]}'")
            if len(words) != len(COLUMNS[record]) + 1:
                raise Stop(f"{path}:{number}: a {record} line has {len(words) - 1} fields, not {len(COLUMNS[record])}")
            row = dict(zip(COLUMNS[record], words[1:]))
            table, key = keys[record]
            if row[key] in content[table]:
                duplicates.append(f"{record} {row[key]}")
            content[table][row[key]] = row
    return content, duplicates


def same(written, expected):
    if isinstance(expected, float) or expected is None:
        if expected is None:
            return written == "-"
        try:
            return math.isclose(float(written), expected, abs_tol=TOLERANCE)
        except ValueError:
            return False
    return written == str(expected)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, message):
        if ok:
            self.passed += 1
            say(f"pass  {message}")
        else:
            self.failed += 1
            say(f"FAIL  {message}")

    def none_of(self, problems, good, bad):
        shown = "; ".join(problems[:5]) + ("; ..." if len(problems) > 5 else "")
        self.result(not problems, good if not problems else f"{bad}: {len(problems)} ({shown})")


def compare_rows(checker, what, written, expected, columns, skip=()):
    missing = sorted(set(expected) - set(written))
    extra = sorted(set(written) - set(expected))
    checker.none_of(missing, f"every one of the {len(expected)} {what} of the DEF is in the map",
                    f"{what} of the DEF missing from the map")
    checker.none_of(extra, f"no {what} in the map beyond those of the DEF", f"{what} in the map but not in the DEF")
    for column in columns:
        if column in skip:
            continue
        wrong = [f"{key} {column} {written[key][column]}, DEF gives {field(expected[key][column])}"
                 for key in sorted(set(written) & set(expected)) if not same(written[key][column], expected[key][column])]
        checker.none_of(wrong, f"{what}: {column} as in the DEF", f"{what} whose {column} differs from the DEF")


def check(args):
    say(f"reading the map {args.map}")
    written, duplicates = read_map(args.map)
    if not written["spares"]:
        raise Stop(f"{args.map} lists no spare cells")
    say(f"map lists {len(written['spares'])} spares, {len(written['islands'])} islands, "
        f"{len(written['trees'])} tree buffers")
    expected = build_map(args.def_path, args.lef, args.revision or "")
    checker = Checker()
    checker.none_of(duplicates, "no line of the map is repeated", "repeated lines")

    # Check the header
    header = written["header"]
    missing = [key for key in HEADER_KEYS if key not in header]
    checker.none_of(missing, "header has every key", "header keys missing")
    if args.revision:
        checker.result(header.get("revision") == args.revision,
                       f"header revision {header.get('revision')} (expected {args.revision})")
    wrong = [f"{key} {header[key]}, DEF gives {field(expected['header'][key])}"
             for key in HEADER_KEYS if key != "revision" and key in header
             and not same(header[key], expected["header"][key])]
    checker.none_of(wrong, f"header counts as in the DEF ({expected['header']['spares']} spares, "
                    f"{expected['header']['islands']} islands, {expected['header']['area_um2']:.3f} um2)",
                    "header values that differ from the DEF")

    # Check every spare line
    compare_rows(checker, "spares", written["spares"], expected["spares"], COLUMNS["spare"], skip=("instance",))

    # Check the island summaries
    compare_rows(checker, "islands", written["islands"], expected["islands"], COLUMNS["island"], skip=("number",))
    sums = collections.Counter()
    for row in written["spares"].values():
        sums[row["island"]] += 1
    wrong = [f"island {number} lists {row['cells']} cells, the map has {sums[number]} lines"
             for number, row in written["islands"].items() if row["cells"] != str(sums[number])]
    checker.none_of(wrong, "island cell counts agree with the spare lines", "islands whose count disagrees")

    # Check tree buffers and reach
    compare_rows(checker, "tree buffers", written["trees"], expected["trees"], COLUMNS["tree"], skip=("instance",))
    compare_rows(checker, "reach rows", written["reach"], expected["reach"], COLUMNS["reach"], skip=("kind",))

    if checker.failed == 0 and checker.passed > 0:
        say(f"PASS ({checker.passed} passed, 0 failed)")
        return 0
    say(f"FAIL ({checker.passed} passed, {checker.failed} failed)")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Write or check the spare-cell map of a routed layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the map from the final DEF")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--revision", help="revision named in the header (default: the DEF's folder)")
    writer.add_argument("--reach", help="also write the reach table to this file")
    writer.add_argument("--lef", default=LEF)
    checker = commands.add_parser("check", help="check a map against the final DEF")
    checker.add_argument("--def", dest="def_path", required=True)
    checker.add_argument("--map", required=True)
    checker.add_argument("--revision", help="revision that the header must name")
    checker.add_argument("--lef", default=LEF)
    args = parser.parse_args()

    try:
        return write(args) if args.command == "write" else check(args)
    except Stop as problem:
        say(f"cannot run: {problem}")
        if args.command == "check":
            say("FAIL (0 passed, 1 failed)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
