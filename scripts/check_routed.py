#!/usr/bin/env python3
"""Routed layout gate: structure, constraints, router DRC and slack against the pending list."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--structure", nargs="+", required=True, help="logs of check_routed.tcl, one per mode")
parser.add_argument("--drc", required=True, help="the router's DRC report")
parser.add_argument("--route-log", required=True, help="the detailed route log")
parser.add_argument("--timing", nargs="+", required=True, help="final timing logs, one per mode and corner")
parser.add_argument("--pending", required=True, help="signoff/pending")
parser.add_argument("--name", default="needlefish_na")
args = parser.parse_args()

failures = []
passes = 0


def check(condition, message):
    global passes
    print(("pass  " if condition else "FAIL  ") + message)
    if condition:
        passes += 1
    else:
        failures.append(message)


def pending(check_name):
    keys = [line.split()[0] for line in open(args.pending) if line.strip() and not line.startswith("#")]
    return any(re.fullmatch(key.replace("*", ".*"), f"{args.name}:{check_name}") or
               key.startswith(f"{args.name}:{check_name}:") for key in keys)


# Read each mode's structure log
for path in args.structure:
    try:
        text = open(path).read()
    except OSError as error:
        check(False, f"structure log {path} readable ({error})")
        continue
    closing = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    check(closing is not None and closing.group(2) == "0", f"{path}: structure and constraints clean")
    unmatched = re.findall(r"^\[WARNING STA-\d+\] .* not found\.$", text, re.M)
    check(not unmatched, f"{path}: every constraint matches an object ({len(unmatched)} not)")

# Count the router's DRC markers
try:
    report = open(args.drc).read()
    markers = len(re.findall(r"^\s*violation type:", report, re.M | re.I))
    check(markers == 0 or pending("routing"), f"router DRC markers: {markers}")
except OSError as error:
    check(False, f"router DRC report {args.drc} readable ({error})")

# Take the router's own last count too
try:
    counts = re.findall(r"Number of violations = (\d+)", open(args.route_log).read())
    check(bool(counts), f"route log {args.route_log} gives a violation count")
    if counts:
        check(int(counts[-1]) == 0 or pending("routing"), f"router's last violation count: {counts[-1]}")
except OSError as error:
    check(False, f"route log {args.route_log} readable ({error})")

# Read setup and hold slack of each mode and corner
scenes = 0
for path in args.timing:
    try:
        text = open(path).read()
    except OSError as error:
        check(False, f"timing log {path} readable ({error})")
        continue
    line = re.search(r"^(\S+ \S+ \S+): setup WNS (-?[\d.]+) ns TNS (-?[\d.]+) ns, hold WNS (-?[\d.]+) ns TNS (-?[\d.]+) ns$",
                     text, re.M)
    if not line:
        check(False, f"timing log {path} has a slack line")
        continue
    scenes += 1
    setup, hold = float(line.group(2)), float(line.group(4))
    check(setup >= 0.0 or pending("slack"), f"{line.group(1)}: setup WNS {setup:.3f} ns")
    check(hold >= 0.0 or pending("slack"), f"{line.group(1)}: hold WNS {hold:.3f} ns")
check(scenes == len(args.timing) and scenes >= 4, f"slack read in {scenes} modes and corners")

print(f"{passes} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
