#!/usr/bin/env python3
"""Floorplan and scan check of the placed Needlefish-NA layout."""

import argparse
import math
import re
import sys

SCAN_MASTER = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_CELLS = set(SCAN_MASTER.values()) | {"sg13g2_sdfbbp_1"}
# Buffers, inverters and the hold repair's delay cells, which a routed chain passes through
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd[123]_1)$")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROUTE_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
COUNTER_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANDS = 4
CHAINS = 16
SLACK = 0.5

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def plain(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            cells[plain(match.group(2))] = match.group(1)
    return cells


def read_def(path):
    text = open(path).read()
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "wires": set()}
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [float(value) for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step, _ = (float(value) for value in row.groups())
        layout["rows"].append((x, y, x + count * step, y))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            layout["components"][plain(name)] = (master, float(x), float(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            layout["pins"][plain(match.group(1))] = (layer.group(1), float(place.group(1)), float(place.group(2)))

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        # Soft and partial blockages only steer global placement, so only hard ones are keep-outs
        for box in re.finditer(r"- PLACEMENT (?!\+ SOFT|\+ PARTIAL)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                               blockages.group(1)):
            layout["blockages"].append([float(value) for value in box.groups()])

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        layout["nets"][plain(match.group(1))] = pins
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            layout["wires"].add(layer)
    return layout


def trace_chains(layout):
    components = layout["components"]
    net_of = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            net_of.setdefault((inst, pin), net)

    def next_flops(net, seen):
        found = []
        for inst, pin in layout["nets"].get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "SCD" and master in SCAN_CELLS:
                found.append(inst)
            elif PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = net_of.get((inst, "Y" if "_inv_" in master else "X"))
                if output:
                    found.extend(next_flops(output, seen))
        return found

    port_net = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net

    # Follow each chain from scan_in through buffers and delay cells, flop by flop
    chains, on_chain, problems = [], set(), []
    for chain in range(CHAINS):
        flops = next_flops(port_net.get(f"scan_in[{chain}]", ""), set())
        order = []
        while len(flops) == 1 and flops[0] not in on_chain:
            order.append(flops[0])
            on_chain.add(flops[0])
            flops = next_flops(net_of.get((flops[0], "Q"), ""), set())
        last = order[-1] if order else None

        # Check that its last flop reaches scan_out
        ending = net_of.get((last, "Q"), "") if last else ""
        reaches_out = False
        stack, seen = [ending], set()
        while stack:
            net = stack.pop()
            for inst, pin in layout["nets"].get(net, []):
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    reaches_out = True
                master = components.get(inst, ("",))[0]
                if PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                    seen.add(inst)
                    stack.append(net_of.get((inst, "Y" if "_inv_" in master else "X"), ""))
        if not reaches_out or len(flops) > 1:
            problems.append(f"chain {chain} does not end on scan_out[{chain}]")
        if last and re.search(r"u_reset_sync\.stage1", last):
            problems.append(f"chain {chain} ends on the synchronizer's first stage")
        chains.append(order)
    return chains, problems


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fastroute", required=True)
    parser.add_argument("--max-spread", type=int, required=True,
                        help="largest length difference between two scan chains")
    args = parser.parse_args()

    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    sizes = read_lef_sizes(args.lef)
    print(f"reading {args.def_file}")
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    components = layout["components"]

    # Outline
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in layout["die"])
    core_x0 = min(row[0] for row in layout["rows"]) / dbu
    core_y0 = min(row[1] for row in layout["rows"]) / dbu
    core_x1 = max(row[2] for row in layout["rows"]) / dbu
    core_y1 = max(row[3] for row in layout["rows"]) / dbu + 3.78
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    target_ratio = float(settings["OUTLINE_ASPECT_RATIO"])
    ratio = die_height / die_width
    check(abs(ratio - target_ratio) <= 0.01 * target_ratio,
          f"die aspect ratio {ratio:.4f} within 1% of {target_ratio}")
    die_mm2 = die_width * die_height / 1e6
    check(die_mm2 <= float(settings["OUTLINE_MAX_DIE_MM2"]),
          f"die {die_width:.2f} x {die_height:.2f} um = {die_mm2:.3f} mm2 at most {settings['OUTLINE_MAX_DIE_MM2']} mm2")

    # Utilization of the synthesized cells after the scan swap, and the SRAMs
    synthesized = read_netlist_cells(args.netlist)
    cell_area = 0.0
    for master in synthesized.values():
        master = SCAN_MASTER.get(master, master)
        width, height = sizes[master]
        cell_area += width * height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = 100.0 * cell_area / core_area
    target = float(settings["OUTLINE_UTILIZATION"])
    tolerance = float(settings["OUTLINE_TOLERANCE"])
    check(abs(utilization - target) <= tolerance,
          f"starting utilization {utilization:.2f}% within {tolerance} of {target}%")
    placed_area = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in components.values() if master in sizes)
    print(f"info  placed utilization {100.0 * placed_area / core_area:.2f}% with repair buffers and ties")
    swapped = [name for name, master in synthesized.items() if master in SCAN_MASTER]
    unswapped = [name for name in swapped if name in components and components[name][0] not in SCAN_CELLS]
    check(not unswapped, f"every one of {len(swapped)} flops is a scan flop ({len(unswapped)} are not)")

    # Band grid
    band_height = (core_y1 - core_y0) / BANDS
    routes, counters = {}, {}
    for name, (master, x, y, orient) in components.items():
        if master == ROUTE_SRAM:
            routes[int(re.search(r"g_bank\[(\d+)\]", name).group(1))] = (x / dbu, y / dbu, orient, name)
        elif master == COUNTER_SRAM:
            counters[int(re.search(r"g_landing\[(\d+)\]", name).group(1))] = (x / dbu, y / dbu, orient, name)
    check(len(routes) == BANDS and len(counters) == 2 * BANDS,
          f"{len(routes)} routing and {len(counters)} counter SRAMs")
    route_width, route_height = sizes[ROUTE_SRAM]
    counter_width, counter_height = sizes[COUNTER_SRAM]
    channels = []
    for j in range(BANDS):
        band_y0, band_y1 = core_y0 + j * band_height, core_y0 + (j + 1) * band_height
        x, y, orient, name = routes[j]
        west = x - core_x0
        check(110.0 <= west <= 150.0, f"routing SRAM {j} leaves a west strip of {west:.1f} um (110 to 150)")
        check(band_y0 <= y and y + route_height <= band_y1, f"routing SRAM {j} lies in band {j}")
        check(orient == "FS", f"routing SRAM {j} is MX with its pins up (DEF {orient})")
        lower, upper = counters[2 * j], counters[2 * j + 1]
        for unit, (x, y, orient, name), want, side in ((2 * j, lower, "FS", "MX, pins up"), (2 * j + 1, upper, "N", "R0, pins down")):
            check(abs(core_x1 - (x + counter_width)) <= SLACK, f"counter SRAM {unit} is flush with the east core edge")
            check(band_y0 <= y and y + counter_height <= band_y1, f"counter SRAM {unit} lies in band {j}")
            check(orient == want, f"counter SRAM {unit} is {side} (DEF {orient})")
        channel = upper[1] - (lower[1] + counter_height)
        channels.append((lower[1] + counter_height, upper[1]))
        check(150.0 <= channel <= 290.0, f"channel {j} is {channel:.1f} um (150 to 290)")
        centre = lower[0] - (routes[j][0] + route_width)
        check(centre >= 240.0, f"centre column in band {j} is {centre:.1f} um (at least 240)")
        if j + 1 < BANDS:
            backs = counters[2 * j + 2][1] - (upper[1] + counter_height)
            check(backs >= 40.0, f"SRAM backs between bands {j} and {j + 1} are {backs:.1f} um apart (at least 40)")

    # Logic outside keep-outs and SRAMs
    keep_outs = [[value / dbu for value in box] for box in layout["blockages"]]
    for x, y, orient, name in list(routes.values()) + list(counters.values()):
        width, height = sizes[components[name][0]]
        keep_outs.append([x, y, x + width, y + height])
    inside = []
    for name, (master, x, y, orient) in components.items():
        if master in (ROUTE_SRAM, COUNTER_SRAM) or master not in sizes:
            continue
        width, height = sizes[master]
        box = [x / dbu, y / dbu, x / dbu + width, y / dbu + height]
        if any(overlap(box, keep) for keep in keep_outs):
            inside.append(name)
    check(not inside, f"no cell inside a keep-out or SRAM ({len(inside)} are, such as {inside[:3]})")

    # Pin edges
    misplaced = []
    centre_x0 = routes[0][0] + route_width
    centre_x1 = counters[0][0]
    for name, (layer, x, y) in layout["pins"].items():
        x, y = x / dbu, y / dbu
        base = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
        port, index = base.group(1), int(base.group(2) or 0)
        if port.startswith("evt_"):
            unit = index // 16 if port == "evt_data" else index
            band = unit // 4
            right = abs(x - die_x0) <= 1.0 and core_y0 + band * band_height <= y <= core_y0 + (band + 1) * band_height
        elif port in ("drn_valid", "drn_rvalid", "drn_addr", "drn_rdata"):
            unit = {"drn_addr": index // 8, "drn_rdata": index // 32}.get(port, index)
            low, high = channels[unit // 2]
            right = abs(x - die_x1) <= 1.0 and low <= y <= high
        elif port.startswith("drn_") or port.startswith("rsp_"):
            right = abs(x - die_x1) <= 1.0
        elif port in ("clk", "rst_n") or port.startswith("scan_"):
            right = abs(y - die_y0) <= 1.0 and centre_x0 <= x <= centre_x1
        else:
            right = False
        if not right:
            misplaced.append(f"{name} at ({x:.1f}, {y:.1f})")
        if layer not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {layer}")
    check(not misplaced, f"every one of {len(layout['pins'])} pins on its edge and band ({len(misplaced)} not: {misplaced[:3]})")

    # Routing layers
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"signal layers set to {low} to {high}")
    fastroute = open(args.fastroute).read()
    check("-signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" in fastroute,
          "global router takes its signal layers from the flow settings")
    stray = sorted(layout["wires"] - set(SIGNAL_LAYERS))
    check(not stray, f"signal wires only on Metal1 to Metal5 ({', '.join(stray) or 'none elsewhere'})")

    # Scan chains
    chains, problems = trace_chains(layout)
    lengths = [len(flops) for flops in chains]
    on_chain = set().union(*chains)
    scan_flops = {name for name, (master, _, _, _) in components.items() if master in SCAN_CELLS}
    check(not problems, f"16 chains from scan_in to scan_out ({'; '.join(problems[:3]) or 'all'})")
    print("chain lengths: " + " ".join(str(length) for length in lengths))
    check(max(lengths) - min(lengths) <= args.max_spread,
          f"chain lengths {min(lengths)} to {max(lengths)} differ by at most {args.max_spread}")
    check(on_chain == scan_flops, f"{len(on_chain)} of {len(scan_flops)} scan flops on chains")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
