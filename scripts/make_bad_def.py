#!/usr/bin/env python3
"""Bad floorplan inputs: a moved event pin or unbalanced scan chains."""

import argparse
import re
import sys

from check_floorplan import plain, read_def, trace_chains


def move_pin(text, source):
    # Find the die's east edge
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        sys.exit("make_bad_def: no DIEAREA in " + source)
    east = int(die.group(3))

    # Move evt_valid[5] to the east edge at its own height
    pin = re.compile(r"(- evt_valid\[5\] \+ NET evt_valid\[5\].*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) )N ;", re.S)
    moved, count = pin.subn(lambda m: f"{m.group(1)}{east - 360} {m.group(3)}{m.group(4)}S ;", text, count=1)
    if count != 1:
        sys.exit("make_bad_def: pin evt_valid[5] not found in " + source)
    return moved, f"moved evt_valid[5] to x = {east - 360}"


def restitch(text, source, count):
    layout = read_def(source)
    chains, problems = trace_chains(layout)
    if problems:
        sys.exit(f"make_bad_def: the chains of {source} are broken already ({'; '.join(problems[:3])})")
    lengths = [len(flops) for flops in chains]
    short, long = lengths.index(min(lengths)), lengths.index(max(lengths))
    if short == long or lengths[short] < count + 2:
        sys.exit(f"make_bad_def: no chains to move {count} flops between in {source}")

    # Take a run of flops from the middle of the shortest chain, and a flop from the middle of the longest
    start = lengths[short] // 2
    run = chains[short][start:start + count]
    after = chains[short][start + count]
    before = chains[long][lengths[long] // 2]
    scan_net = {inst: net for net, pins in layout["nets"].items() for inst, pin in pins if pin == "SCD"}

    # Rotate three scan inputs: the flop after the run takes the run's input, the run's first flop
    # takes the input of the flop in the longest chain, and that flop takes the run's output.
    moves = [(after, scan_net[after], scan_net[run[0]]),
             (run[0], scan_net[run[0]], scan_net[before]),
             (before, scan_net[before], scan_net[after])]

    # Find the three nets in the DEF text
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    entries = section.group(1).split(";\n")
    nets = {old for _, old, _ in moves}
    index = {}
    for number, entry in enumerate(entries):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and plain(match.group(1)) in nets:
            index.setdefault(plain(match.group(1)), number)

    # Take each scan input off its net, then put it on its new one
    names = {}
    for flop, old, new in moves:
        entry = entries[index[old]]
        pin = next((match for match in re.finditer(r" \(\s*(\S+)\s+SCD\s*\)", entry) if plain(match.group(1)) == flop), None)
        if not pin:
            sys.exit(f"make_bad_def: no SCD pin of {flop} on net {old} in {source}")
        names[flop] = pin.group(1)
        entries[index[old]] = entry[:pin.start()] + entry[pin.end():]
    for flop, old, new in moves:
        entries[index[new]] = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} ( {names[flop]} SCD )",
                                     entries[index[new]], count=1)

    restitched = text[:section.start(1)] + ";\n".join(entries) + text[section.end(1):]
    return restitched, (f"moved {', '.join(run)} from chain {short} ({lengths[short]} flops) "
                        f"to chain {long} ({lengths[long]} flops), ahead of {before}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--restitch", type=int, metavar="FLOPS",
                    help="move this many flops from the shortest scan chain into the longest, instead of the pin")
args = parser.parse_args()

text = open(args.source).read()
if args.restitch:
    bad, done = restitch(text, args.source, args.restitch)
else:
    bad, done = move_pin(text, args.source)
open(args.target, "w").write(bad)
print(f"make_bad_def: {done} in {args.target}")
