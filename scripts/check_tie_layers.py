#!/usr/bin/env python3
# Spare tie nets on Metal1 and Metal2

import argparse
import re
import sys

TIE_NET = re.compile(r"^spare_i\d{2,}_(low|high)_\d+$")
LOW_LAYERS = {"Metal1", "Metal2"}
LOW_VIAS = re.compile(r"^(Cont|Via1)", re.IGNORECASE)
WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
WORD = re.compile(r"[A-Za-z]\w*")
KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE",
            "STYLE", "SHAPE", "SOURCE", "USE", "WEIGHT", "SIGNAL", "NONDEFAULTRULE", "PROPERTY"}
PIN = re.compile(r"\( (\S+) (\S+) \)")


def say(message):
    print(f"check_tie_layers: {message}", flush=True)


# Gather each tie net's pins, wire layers and vias
def read_ties(path):
    ties = {}
    in_nets = False
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            name = whole.split()[1].replace("\\", "")
            if not TIE_NET.match(name):
                continue
            head, _, routing = whole.partition(" + ")
            layers = set(WIRE.findall(routing))
            vias = {word for word in WORD.findall(re.sub(r"\([^)]*\)", " ", routing))
                    if word not in KEYWORDS and word not in layers}
            loads = [pin for inst, pin in PIN.findall(head) if not pin.startswith("L_")]
            ties[name] = (layers, vias, len(loads))
    return ties


def main():
    parser = argparse.ArgumentParser(description="Fail if any spare tie net has wire above Metal2")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--max-loads", type=int, default=8)
    args = parser.parse_args()

    say(f"reading {args.def_path}")
    ties = read_ties(args.def_path)
    if not ties:
        say("no spare tie nets (spare_iNN_low_K or spare_iNN_high_K)")
        return 1
    high = []
    unrouted = []
    crowded = []
    for name, (layers, vias, loads) in sorted(ties.items()):
        if loads and not layers:
            unrouted.append(name)
        above = sorted(layers - LOW_LAYERS) + sorted(via for via in vias if not LOW_VIAS.match(via))
        if above:
            high.append(f"{name} ({', '.join(above)})")
        if loads > args.max_loads:
            crowded.append(f"{name} ({loads} loads)")
    used = sum(1 for layers, vias, loads in ties.values() if loads)
    say(f"{len(ties)} tie nets, {used} with loads, {len(high)} with wire above Metal2, "
        f"{len(unrouted)} unrouted, {len(crowded)} over {args.max_loads} loads")
    for name in high[:20] + unrouted[:20] + crowded[:20]:
        say(f"  {name}")
    if high or unrouted or crowded:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
