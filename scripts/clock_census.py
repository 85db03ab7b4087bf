#!/usr/bin/env python3
# Clock tree census from a DEF

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N", "L_LO", "L_HI"}
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")
COMPONENT = re.compile(r"^- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def say(message):
    print(f"clock_census: {message}", flush=True)


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
                continue
            if stripped.startswith("NETS "):
                section = "NETS"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = COMPONENT.match(whole)
                if match:
                    name, master, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y))
            else:
                name = whole.split()[1].replace("\\", "")
                head = whole.split(" + ")[0]
                nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in PIN.findall(head)]
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="Count the clock tree's buffers by the edges that they see")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--units", default=r"^g_landing\[(\d+)\]\.u_landing\.u_unit_gate",
                        help="pattern of the gates whose subtree position is reported")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    say(f"reading {args.def_path}")
    cells, nets = read_def(args.def_path)
    driven = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in OUTPUTS:
                driven[(inst, pin)] = name
    root = next((name for name, pins in nets.items() if ("PIN", args.clock) in pins), None)
    if root is None:
        say(f"no net on the port {args.clock}")
        return 1

    # Walk the tree, noting for each buffer how many gates lie above it
    buffers = {}
    gates = {}
    sinks = collections.Counter()
    leaves = collections.Counter()
    gate_sinks = collections.defaultdict(list)
    front = [(root, 0, None)]
    seen = set()
    while front:
        net, gated, gate = front.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN" and pin not in OUTPUTS]
        only_sinks = True
        for inst, pin in loads:
            master = cells.get(inst, ("?", 0, 0))[0]
            if BUFFER.match(master):
                only_sinks = False
                out = driven.get((inst, "X")) or driven.get((inst, "Y"))
                buffers[inst] = (master, gated, len(nets.get(out, [])) - 1 if out else 0)
                if out:
                    front.append((out, gated, gate))
            elif GATE.match(master) and pin == "CLK":
                only_sinks = False
                gates[inst] = (master, gated)
                out = driven.get((inst, "GCLK"))
                if gate is not None:
                    gate_sinks[gate].append(inst)
                if out:
                    front.append((out, gated + 1, inst))
            else:
                sinks["every edge" if gated == 0 else "gated"] += 1
                if gate is not None:
                    gate_sinks[gate].append(inst)
        driver = next(((inst, pin) for inst, pin in nets.get(net, []) if pin in OUTPUTS), None)
        if driver and only_sinks and BUFFER.match(cells.get(driver[0], ("?",))[0]):
            leaves[len(loads)] += 1

    every = [name for name, item in buffers.items() if item[1] == 0]
    say(f"root net {root}: {len(buffers)} tree buffers, {len(every)} of them on every edge, "
        f"{len(buffers) - len(every)} behind a gate")
    by_master = collections.Counter(item[0] for item in buffers.values() if item[1] == 0)
    say("every-edge buffers by cell: " + ", ".join(f"{m} {n}" for m, n in sorted(by_master.items())))
    named = collections.Counter()
    for name in every:
        kind = re.match(r"^(clk_sram|clk_trunk|clk_band|clk_root|clkbuf_leaf|clkbuf|clkload|spare|[a-z]+)", name)
        named[kind.group(1) if kind else "other"] += 1
    say("every-edge buffers by name: " + ", ".join(f"{k} {n}" for k, n in sorted(named.items())))
    chains = sum(1 for item in buffers.values() if item[2] == 1)
    say(f"buffers that drive one load: {chains} ({sum(1 for n in every if buffers[n][2] == 1)} on every edge)")
    every_gates = sum(1 for item in gates.values() if item[1] == 0)
    say(f"clock gates: {len(gates)}, {every_gates} clocked on every edge, {len(gates) - every_gates} behind another gate")
    say(f"sinks: {sinks['every edge']} on every edge, {sinks['gated']} behind a gate")
    say("leaves by load: " + ", ".join(f"{n}:{c}" for n, c in sorted(leaves.items())) +
        f" ({sum(leaves.values())} leaves)")

    # Where each named gate stands against the flops of its whole subtree, gates below it included
    def subtree(gate):
        flops = []
        for member in gate_sinks.get(gate, []):
            flops.extend(subtree(member) if member in gates else [member])
        return flops

    pattern = re.compile(args.units)
    for gate in sorted(g for g in gates if pattern.search(g)):
        members = [cells[m] for m in subtree(gate) if m in cells]
        if not members:
            continue
        cx = sum(m[1] for m in members) / len(members)
        cy = sum(m[2] for m in members) / len(members)
        gx, gy = cells[gate][1], cells[gate][2]
        say(f"{gate}: {len(members)} flops below, gate {(abs(gx - cx) + abs(gy - cy)) / args.dbu:.1f} um "
            f"from their centre ({cx / args.dbu:.1f}, {cy / args.dbu:.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
