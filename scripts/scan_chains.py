#!/usr/bin/env python3
"""Scan chains of a stitched netlist."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf(rbpq|rbp|bbp)_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    loads = {}
    aliases = {}
    text = open(path).read()
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(plain(source), []).append(plain(target))
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads, aliases


def follow(net, netlist):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    cells, loads, aliases = netlist
    found = []
    visit = [(net, False)]
    seen = set()
    while visit:
        net, inverted = visit.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inverted))
        for alias in aliases.get(net, []):
            visit.append((alias, inverted))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append(("flop", name, inverted))
            elif pin == "A" and BUFFER.match(master) and "X" in pins:
                visit.append((pins["X"], inverted))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                visit.append((pins["Y"], not inverted))
    return found


def trace(chain, netlist):
    """The flops of one chain in shift order, its inversion, and what broke it."""
    net = f"scan_in[{chain}]"
    flops = []
    inverted = False
    while True:
        found = follow(net, netlist)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            what = "ends" if not found else f"forks to {len(found)} scan inputs"
            return flops, inverted, f"{what} after {where}"
        kind, item, flipped = found[0]
        inverted ^= flipped
        if kind == "port":
            return flops, inverted, None if item == chain else f"ends at scan_out[{item}]"
        if item in flops:
            return flops, inverted, f"loops at {item}"
        flops.append(item)
        net = netlist[0][item][1].get("Q", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--output", required=True, help="chain list: chain, length and inversion on each line")
    options = parser.parse_args()

    print(f"Scan chains: reading {options.netlist}")
    netlist = read_netlist(options.netlist)
    cells = netlist[0]
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    print(f"Scan chains: {len(cells)} cells, {len(scan_flops)} scan flops")

    passed = 0
    failed = 0
    on_chain = set()
    lines = []
    for chain in range(options.chains):
        flops, inverted, fault = trace(chain, netlist)
        if not fault and on_chain.intersection(flops):
            fault = "shares flops with another chain"
        on_chain.update(flops)
        lines.append(f"{chain} {len(flops)} {int(inverted)}")
        if fault:
            print(f"FAIL  chain {chain} {fault}, {len(flops)} flops traced")
            failed += 1
        else:
            print(f"pass  chain {chain} has {len(flops)} flops{', inverted' if inverted else ''}")
            passed += 1

    off_chain = scan_flops - on_chain
    if off_chain:
        print(f"FAIL  {len(off_chain)} scan flops are on no chain, such as {sorted(off_chain)[0]}")
        failed += 1
    else:
        print("pass  every scan flop is on a chain")
        passed += 1

    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"Scan chains: list in {options.output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
