#!/usr/bin/env python3
"""Power breakdown of a sign-off run by class, unit and cell kind."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# Counter SRAM clock energy per access at the typical corner (pJ), from the
# macro's Liberty table of clock-pin energy for each enable state
ACCESS_ENERGY_PJ = {"read": 36.0099, "write": 42.3165}

CLASS_FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "internal_power_mw", "switching_power_mw",
                 "leakage_power_mw"]


def fail(message):
    print(f"power_breakdown: {message}")
    sys.exit(1)


def cell_kind(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAM"
    if "sdfrbpq" in master or "dfrbp" in master:
        return "flop"
    if "slgcp" in master:
        return "clock gate"
    if name.startswith(("clkbuf", "clkload", "clk_")) and "_buf_" in master:
        return "tree buffer"
    if "fill" in master or "antenna" in master or "tap" in master:
        return "fill"
    return "logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        if name.startswith(("clkbuf", "clkload", "clk_")):
            return "clock tree"
        if name.startswith("spare_"):
            return "spare cells"
        return "top level"
    return re.sub(r"\[\d+\]", "[*]", parts[0])


def read_activity(path, pattern):
    rates = {}
    line_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = line_pattern.match(line)
        if match and pattern.search(match.group(1)):
            rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder (report.json, power/, activity/)")
    args = parser.parse_args()
    run = Path(args.run)

    # Take the workload's length from the gate-level run
    run_log = run / "activity" / "run.log"
    cycles = re.findall(r"^FIGURE cycles (\d+)$", run_log.read_text(), re.M) if run_log.exists() else []
    if len(cycles) != 1:
        fail(f"no single FIGURE cycles line in {run_log}")
    cycles = int(cycles[0])

    # Read the class figures
    report = run / "report.json"
    if not report.exists():
        fail(f"no {report}")
    figures = json.load(open(report)).get("figures", {})
    missing = [name for name in CLASS_FIGURES if name not in figures]
    if missing:
        fail(f"{report} lacks {', '.join(missing)}")
    print(f"Run: {run}")
    print("Class figures (mW):")
    for name in CLASS_FIGURES:
        print(f"  {name:26s} {figures[name]:8.3f}")

    # Sum the per-instance table by unit and cell kind
    table = run / "power" / "instances.tsv"
    if not table.exists():
        fail(f"no {table}")
    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.defaultdict(collections.Counter)
    flop_rates = collections.Counter()
    flop_counts = collections.Counter()
    total = 0.0
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"unexpected header in {table}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{table} line {number} has {len(fields)} fields")
            name, master, total_w = fields[0], fields[1], float(fields[-1])
            kind = cell_kind(name, master)
            unit = unit_of(name)
            by_unit[unit][kind] += total_w
            counts[unit][kind] += 1
            total += total_w
            if kind == "flop":
                # A free-running flop costs about 5 uW at 125 MHz, a gated one less
                band = "over 4 uW" if total_w > 4e-6 else "1 to 4 uW" if total_w > 1e-6 else "under 1 uW"
                flop_rates[band] += total_w
                flop_counts[band] += 1
    if abs(total * 1e3 - figures["power_mw"]) > 0.01:
        fail(f"instances sum to {total * 1e3:.3f} mW, the figure is {figures['power_mw']:.3f} mW")

    kinds = ["SRAM", "flop", "clock gate", "tree buffer", "logic"]
    print("\nBy unit and cell kind (mW; instances in parentheses):")
    print(f"  {'unit':22s}" + "".join(f"{kind:>20s}" for kind in kinds) + f"{'total':>10s}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        cells = "".join(f"{by_unit[unit][kind] * 1e3:10.3f} ({counts[unit][kind]:6d})" for kind in kinds)
        print(f"  {unit:22s}{cells}{sum(by_unit[unit].values()) * 1e3:10.3f}")
    print(f"  {'all':22s}" + "".join(
        f"{sum(by_unit[u][kind] for u in by_unit) * 1e3:10.3f} ({sum(counts[u][kind] for u in counts):6d})"
        for kind in kinds) + f"{total * 1e3:10.3f}")

    print("\nFlops by their own power (mW, count):")
    for band in ["over 4 uW", "1 to 4 uW", "under 1 uW"]:
        print(f"  {band:12s} {flop_rates[band] * 1e3:8.3f} {flop_counts[band]:6d}")

    # Read the counter SRAMs' enables and the clock tree's rates
    activity = run / "activity" / "activity.tcl"
    if not activity.exists():
        fail(f"no {activity}")
    clock = read_activity(activity, re.compile(r"^clk$"))
    if "clk" not in clock:
        fail("no activity on clk")
    clock_rate = clock["clk"][0] / 2
    enables = read_activity(activity, re.compile(r"g_landing\\?\[\d\\?\]\.u_landing\.u_sram\.u_macro\.[AB]_(MEN|REN|WEN)$"))
    if len(enables) != 48:
        fail(f"found {len(enables)} of 48 counter SRAM enable pins")
    print(f"\nCounter SRAM enables (duty over the run of {cycles} cycles at {clock_rate / 1e6:.1f} MHz):")
    access_mw = 0.0
    for unit in range(8):
        prefix = f"g_landing[{unit}].u_landing.u_sram.u_macro."
        duty = {pin: enables[prefix + pin][1] for pin in ["A_MEN", "A_REN", "A_WEN", "B_MEN", "B_WEN"]}
        reads = duty["A_REN"] * cycles
        writes = (duty["A_WEN"] + duty["B_WEN"]) * cycles
        energy = reads * ACCESS_ENERGY_PJ["read"] + writes * ACCESS_ENERGY_PJ["write"]
        mw = energy * 1e-12 / (cycles / clock_rate) * 1e3
        access_mw += mw
        print(f"  unit {unit}: A_MEN {duty['A_MEN']:.3f} A_REN {duty['A_REN']:.3f} A_WEN {duty['A_WEN']:.3f}"
              f" B_MEN {duty['B_MEN']:.3f}: {reads:.0f} reads, {writes:.0f} writes, {mw:.2f} mW by access count")
    sram_figure = sum(by_unit[u]["SRAM"] for u in by_unit if u.startswith("g_landing")) * 1e3
    print(f"  counter SRAMs: {access_mw:.2f} mW by access count, {sram_figure:.2f} mW in the figure")

    # Split the tree's buffers by the rate at their outputs
    buffer_rates = read_activity(activity, re.compile(r"^(clkbuf|clkload|clk_)[^.]*\.X$"))
    buffer_power = {}
    with open(table) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] + ".X" in buffer_rates:
                buffer_power[fields[0] + ".X"] = float(fields[-1])
    if not buffer_rates:
        fail("no activity on the clock tree's buffers")
    print("\nTree buffers by the share of clock edges at their output (mW, count):")
    for low, high, label in [(0.95, 2.0, "every edge"), (0.3, 0.95, "0.3 to 0.95"), (-1.0, 0.3, "under 0.3")]:
        names = [pin for pin, (rate, _) in buffer_rates.items() if low < rate / (2 * clock_rate) <= high]
        print(f"  {label:12s} {sum(buffer_power.get(pin, 0.0) for pin in names) * 1e3:8.3f} {len(names):6d}")

    gated = read_activity(activity, re.compile(r"\.GCLK$"))
    print(f"\nClock gates: {len(gated)}; their outputs' mean rate {sum(r for r, _ in gated.values()) / max(1, len(gated)) / clock_rate / 2:.3f} of the clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
