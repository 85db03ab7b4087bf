#!/usr/bin/env python3
"""Functional patch from a resynthesized netlist onto a routed netlist."""

import argparse
import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
FLOP = re.compile(r"^sg13g2_s?dfrbpq_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
DELAY = re.compile(r"^sg13g2_dlygate")
WIDTH = 2048
MASK = (1 << WIDTH) - 1
# Signatures with fewer ones or zeros than this are not trusted to name a function
DENSITY = 64


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_functions(path):
    """Output functions of each combinational cell, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell:
            text = match.group(1)
            if "IQ" in text:
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        self.alias = {}
        for direction, _, msb, lsb, name in PORT.findall(text):
            name = plain(name)
            bits = [name] if not msb else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            if direction == "input":
                self.inputs.update(bits)
        for target, source in ASSIGN.findall(text):
            self.alias[plain(target)] = plain(source)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            name = plain(name)
            pins = {}
            for pin, value in PIN.findall(body):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [plain(item.strip()) for item in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = plain(value)
            self.cells[name] = (master, pins)
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("Q", "GCLK") or re.match(r"^[AB]_DOUT", pin):
                    self.driver[net] = (name, pin)
        if not self.cells:
            sys.exit(f"eco_patch: no cells read from {path}")


def leaf(key):
    """A repeatable random vector for a signal that both netlists share."""
    value = 0
    counter = 0
    while value.bit_length() < WIDTH:
        value = (value << 256) | int.from_bytes(hashlib.sha256(f"{key}/{counter}".encode()).digest(), "big")
        counter += 1
    return value & MASK


class Simulation:
    """Bit-parallel values of every net, from random flop outputs, ports and macro outputs."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = netlist.alias.get(current)
            if source is not None and source != current:
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                if current == "1'b0":
                    self.values[current] = 0
                elif current == "1'b1":
                    self.values[current] = MASK
                else:
                    self.values[current] = leaf(("port", current))
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.cells[name]
            if FLOP.match(master) or "slgcp" in master or master.startswith("RM_"):
                self.values[current] = leaf((name, pin))
                stack.pop()
                continue
            function = self.functions[master][pin]
            inputs = [n for p, n in pins.items() if p in function.co_names]
            waiting = [n for n in inputs if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {p: self.values[n] for p, n in pins.items() if p in function.co_names}
            self.values[current] = eval(function, {}, scope) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, help="cell library, for the cells' functions")
    parser.add_argument("--tcl", required=True, help="patch to write, as Tcl lists")
    parser.add_argument("--prefix", default="eco3_")
    parser.add_argument("--expect", action="append", default=[],
                        help="registers that the change adds or alters (* is a wildcard)")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    print(f"eco_patch: {len(functions)} cell functions from {args.liberty}")
    print(f"eco_patch: reading {args.old}")
    old = Netlist(args.old, functions)
    print(f"eco_patch: reading {args.new}")
    new = Netlist(args.new, functions)
    old_sim = Simulation(old, functions)
    new_sim = Simulation(new, functions)

    # Index every routed net by its function of the shared signals
    index = {}
    nets = set(old.driver) | old.inputs
    for net in sorted(nets):
        index.setdefault(old_sim.value(net), []).append(net)
    print(f"eco_patch: {len(nets)} routed nets in {len(index)} functions")

    # Registers of the new netlist against the routed ones
    def expected(name):
        register = name.split("$")[0]
        return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), register) for pattern in args.expect)

    added = []
    changed = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not FLOP.match(master):
            continue
        if name not in old.cells or not FLOP.match(old.cells[name][0]):
            added.append(name)
            continue
        old_pins = old.cells[name][1]
        for pin in ("D", "RESET_B", "CLK"):
            if new_sim.value(pins[pin]) != old_sim.value(old_pins[pin]):
                changed.append((name, pin))
    new_registers = {name for name, (master, _) in new.cells.items() if FLOP.match(master)}
    removed = sorted(name for name, (master, _) in old.cells.items()
                     if FLOP.match(master) and name not in new_registers)
    print(f"eco_patch: {len(added)} registers added, {len(changed)} register inputs changed, {len(removed)} removed")
    for name in added:
        print(f"eco_patch: added {name}")
    for name, pin in changed:
        print(f"eco_patch: changed {name}/{pin}")
    unexpected = [name for name in added if not expected(name)] + \
        [f"{name}/{pin}" for name, pin in changed if not expected(name) or pin != "D"] + \
        [f"{name} (removed)" for name in removed]
    for item in unexpected:
        print(f"eco_patch: not expected: {item}")
    if unexpected:
        sys.exit("eco_patch: the patch touches registers that the change does not name")
    if not added and not changed:
        sys.exit("eco_patch: the two netlists have the same registers and next states")

    # Cells to create, from the changed registers' inputs back to nets that the routed design has
    cells = []
    pins_out = []
    made = {}
    reused = set()

    def trusted(value):
        ones = bin(value).count("1")
        return DENSITY <= ones <= WIDTH - DENSITY

    def net_for(net):
        """A routed net, or the output of a new cell, with the function of a net of the new netlist."""
        value = new_sim.value(net)
        if trusted(value) and value in index:
            reused.add(value)
            return ("old", index[value])
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver and no routed twin")
        name, pin = driver
        master, pins = new.cells[name]
        if name in made:
            return ("new", made[name])
        if FLOP.match(master):
            if name not in added:
                sys.exit(f"eco_patch: register {name} has no routed twin for {net}")
            build_flop(name)
            return ("new", made[name])
        if trusted(value) and (MASK ^ value) in index:
            source = ("old", index[MASK ^ value])
            cell = f"{args.prefix}{len(cells)}"
            output = f"{cell}_out"
            made[name] = output
            cells.append((cell, "sg13g2_inv_1"))
            pins_out.append((cell, "A") + source)
            pins_out.append((cell, "Y", "new", output))
            reused.add(MASK ^ value)
            return ("new", output)
        if not master.startswith("sg13g2_") or "slgcp" in master:
            sys.exit(f"eco_patch: {name} ({master}) has no routed twin")
        cell = f"{args.prefix}{len(cells)}"
        output = f"{cell}_out"
        made[name] = output
        cells.append((cell, master))
        for cell_pin, cell_net in sorted(pins.items()):
            if cell_pin == pin:
                pins_out.append((cell, cell_pin, "new", output))
            else:
                pins_out.append((cell, cell_pin) + net_for(cell_net))
        return ("new", output)

    def build_flop(name):
        master, pins = new.cells[name]
        made[name] = f"{args.prefix}{len(cells)}_q"
        cells.append((name, master.replace("sg13g2_dfrbpq", "sg13g2_sdfrbpq")))
        pins_out.append((name, "Q", "new", made[name]))
        pins_out.append((name, "D") + net_for(pins["D"]))
        pins_out.append((name, "RESET_B", "tree", "reset"))
        pins_out.append((name, "CLK", "tree", "clock"))
        pins_out.append((name, "SCE", "tree", "scan_en"))
        pins_out.append((name, "SCD", "chain", "-"))

    for name in added:
        if name not in made:
            build_flop(name)
    reconnect = []
    for name, pin in changed:
        reconnect.append((name, pin) + net_for(new.cells[name][1][pin]))

    # Tree nets that new flops may hang on, found by function
    trees = {}
    for name in added:
        pins = new.cells[name][1]
        for kind, pin in (("reset", "RESET_B"), ("clock", "CLK")):
            value = new_sim.value(pins[pin])
            if value not in index:
                sys.exit(f"eco_patch: the {kind} of {name} has no routed net")
            trees.setdefault(kind, set()).update(index[value])
    trees["scan_en"] = set(index[old_sim.value("scan_en")])

    # Chain of every routed scan flop, traced from the scan inputs through buffers and inverters
    loads = {}
    for name, (master, pins) in old.cells.items():
        for pin, net in pins.items():
            if old.driver.get(net) != (name, pin):
                loads.setdefault(net, []).append((name, pin))
    for target, source in old.alias.items():
        loads.setdefault(source, []).append((target, "alias"))
    chain_of = {}
    for chain in range(64):
        port = f"scan_in[{chain}]"
        if port not in old.inputs:
            break
        front = [port]
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if pin == "alias":
                    continue
                master, pins = old.cells[name]
                if pin == "SCD" and FLOP.match(master):
                    if name in chain_of:
                        sys.exit(f"eco_patch: scan flop {name} is on chains {chain_of[name]} and {chain}")
                    chain_of[name] = chain
                    front.append(pins["Q"])
                elif pin == "A" and re.match(r"^sg13g2_(buf_\d+|dlygate4sd\d_1|inv_\d+)$", master):
                    front.append(pins.get("X", pins.get("Y")))
    chains = sorted(set(chain_of.values()))
    print(f"eco_patch: {len(chain_of)} scan flops on {len(chains)} chains")
    if not chains:
        sys.exit("eco_patch: no scan chain found")

    # Cells of the old cones that may lose every load
    sweep = set()
    for name, pin in changed:
        front = [old.cells[name][1][pin]]
        while front:
            net = front.pop()
            driver = old.driver.get(net)
            if driver is None:
                continue
            cell = driver[0]
            master, pins = old.cells[cell]
            if cell in sweep or FLOP.match(master) or not master.startswith("sg13g2_") or "slgcp" in master:
                continue
            sweep.add(cell)
            front.extend(n for p, n in pins.items() if p != driver[1])

    # Each new cell is placed beside the routed cells that drive it, through other new cells
    fanin = {}
    for cell, pin, kind, value in pins_out:
        if kind == "old":
            fanin.setdefault(cell, set()).update(value)
    for cell, pin, kind, value in pins_out:
        if kind == "new" and pin not in ("Y", "X", "Q", "L_HI", "L_LO"):
            fanin.setdefault(cell, set()).add(("new", value))
    producer = {}
    for cell, pin, kind, value in pins_out:
        if kind == "new" and pin in ("Y", "X", "Q", "L_HI", "L_LO"):
            producer[value] = cell

    def anchor_nets(cell, seen):
        found = set()
        for item in fanin.get(cell, ()):
            if isinstance(item, tuple):
                source = producer.get(item[1])
                if source and source not in seen and source not in added:
                    seen.add(source)
                    found |= anchor_nets(source, seen)
            else:
                found.add(item)
        return found

    anchors = {cell: sorted(anchor_nets(cell, {cell}))[:64] for cell, _ in cells}

    logic = sum(1 for _, master in cells if not FLOP.match(master))
    print(f"eco_patch: {len(cells)} cells to add ({len(added)} flops, {logic} gates), "
          f"{len(reconnect)} inputs to reconnect, {len(reused)} routed functions reused, "
          f"{len(sweep)} cells in the old cones")

    def word(value):
        """A Tcl word: a braced string, or a braced list of words."""
        if isinstance(value, set):
            value = sorted(value)
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(word(item) for item in value) + "}"
        return "{" + str(value) + "}"

    with open(args.tcl, "w") as out:
        out.write("# Functional patch, written by scripts/eco_patch.py\n")
        out.write("set eco_cells " + word([list(item) for item in cells]) + "\n")
        out.write("set eco_pins " + word([list(item) for item in pins_out]) + "\n")
        out.write("set eco_reconnect " + word([list(item) for item in reconnect]) + "\n")
        out.write("set eco_sweep " + word(sorted(sweep)) + "\n")
        out.write("set eco_anchors " + word([[cell, anchors[cell]] for cell, _ in cells]) + "\n")
        out.write("set eco_flops " + word(added) + "\n")
        out.write("set eco_chain_of " + word([[name, chain] for name, chain in sorted(chain_of.items())]) + "\n")
        out.write("set eco_trees " + word([[kind, sorted(nets)] for kind, nets in sorted(trees.items())]) + "\n")
    print(f"eco_patch: wrote {args.tcl}")


if __name__ == "__main__":
    main()
