#!/usr/bin/env python3
# GDS view read-back

import argparse
import collections
import sys

import klayout.db as kdb

NAME = "gds"
counts = {"passed": 0, "failed": 0}


def result(ok, message):
    counts["passed" if ok else "failed"] += 1
    print(f"{NAME}: {'pass ' if ok else 'FAIL '} {message}", flush=True)


def none_of(names, good, bad):
    if not names:
        result(True, good)
        return
    shown = ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")
    result(False, f"{bad}: {len(names)} ({shown})")


def stop(message):
    print(f"{NAME}: cannot run: {message}")
    print(f"{NAME}: FAIL (0 passed, 1 failed)")
    sys.exit(1)


def read_facts(path):
    facts = {"ports": {}, "masters": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "port":
                facts["ports"][words[1]] = words[2]
            elif words[0] == "master":
                facts["masters"][words[1]] = int(words[2])
            else:
                facts[words[0]] = words[1:]
    for key in ("design", "die", "dbu"):
        if key not in facts:
            stop(f"{path} has no {key}")
    return facts


def main():
    global NAME
    parser = argparse.ArgumentParser(description="Read a GDS view back and compare it with the layout.")
    parser.add_argument("gds")
    parser.add_argument("--facts", required=True, help="facts of the routed database")
    parser.add_argument("--macros", nargs="*", default=[], help="cells that must hold their own layout")
    parser.add_argument("--via-prefix", default="VIA_", help="name prefix of the via cells")
    parser.add_argument("--name", default=NAME, help="label of the progress lines")
    args = parser.parse_args()
    NAME = args.name
    facts = read_facts(args.facts)
    design = facts["design"][0]

    # Read the stream
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        stop(f"{args.gds} was not read: {error}")
    print(f"{NAME}: {args.gds}, {layout.cells()} cells, database unit {layout.dbu} um", flush=True)
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    shown = ", ".join(tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    result(tops == [design], f"top cells {shown or 'none'} (want {design} alone)")
    top = layout.cell(design)
    if top is None:
        stop(f"{args.gds} has no cell {design}")

    # Compare the outline with the die
    x0, y0, x1, y1 = (int(value) for value in facts["die"])
    scale = layout.dbu * int(facts["dbu"][0])
    box = top.bbox()
    die = kdb.Box(round(x0 / scale), round(y0 / scale), round(x1 / scale), round(y1 / scale))
    result(box == die, f"outline {box} (die {die})")

    # Compare the placed cells with the database
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    # The stream places each via of the wiring as a cell, which the database holds as wire.
    vias = {name for name in placed if name.startswith(args.via_prefix) and name not in facts["masters"]}
    differ = []
    for name in sorted((set(placed) - vias) | set(facts["masters"])):
        if placed[name] != facts["masters"].get(name, 0):
            differ.append(f"{name} {placed[name]} (database {facts['masters'].get(name, 0)})")
    cells = sum(placed[name] for name in placed if name not in vias)
    none_of(differ, f"{cells} instances, as many of each cell as in the database, and "
            f"{sum(placed[name] for name in vias)} vias of {len(vias)} kinds", "cells whose count differs")

    # Check that every placed cell has its layout, the SRAMs included
    empty = [name for name in sorted(placed) if layout.cell(name).bbox().empty()]
    none_of(empty, f"every one of the {len(placed)} placed cells has shapes", "placed cells without shapes")
    for macro in args.macros:
        cell = layout.cell(macro)
        shapes = 0
        if cell is not None:
            for layer in layout.layer_indexes():
                shapes += cell.shapes(layer).size()
        result(shapes > 0, f"{macro} holds {shapes} shapes of its own")

    # Check that the top holds the wiring
    wires = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    result(wires > 0, f"{wires} shapes in {design} itself")

    total = counts["passed"] + counts["failed"]
    if counts["failed"] == 0 and total > 0:
        print(f"{NAME}: PASS ({counts['passed']} passed, 0 failed)")
        return 0
    print(f"{NAME}: FAIL ({counts['passed']} passed, {counts['failed']} failed)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
