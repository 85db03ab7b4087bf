#!/usr/bin/env python3
# Second stepping limits in the ECO constraints

import argparse
import re
import sys

HOLD_UNCERTAINTY_NS = 0.06
MAX_TRANSITION_NS = 0.8


def check_sdc(path):
    text = open(path).read()
    failures = []

    # Find every clock and its hold uncertainty
    clocks = re.findall(r"^\s*create_clock\s.*-name\s+(\S+)", text, re.M)
    if not clocks:
        failures.append(f"{path}: no create_clock with -name")
    hold = {}
    for line in re.findall(r"^\s*set_clock_uncertainty\s.*$", text, re.M):
        match = re.match(r"\s*set_clock_uncertainty\s+(-setup|-hold)\s+([\d.]+)\s+\[get_clocks\s+(\S+?)\]\s*$", line)
        if not match:
            failures.append(f"{path}: cannot read '{line.strip()}'")
            continue
        kind, value, clock = match.groups()
        if kind == "-hold":
            hold[clock] = float(value)
    for clock in clocks:
        if clock not in hold:
            failures.append(f"{path}: clock {clock} has no hold uncertainty")
        elif hold[clock] < HOLD_UNCERTAINTY_NS:
            failures.append(f"{path}: clock {clock} hold uncertainty {hold[clock]} ns, under {HOLD_UNCERTAINTY_NS}")
        else:
            print(f"pass  {path}: clock {clock} hold uncertainty {hold[clock]} ns (at least {HOLD_UNCERTAINTY_NS})")

    # Find the design's transition limit
    limits = []
    for line in re.findall(r"^\s*set_max_transition\s.*$", text, re.M):
        match = re.match(r"\s*set_max_transition\s+([\d.]+)\s+\[current_design\]\s*$", line)
        if not match:
            failures.append(f"{path}: cannot read '{line.strip()}'")
            continue
        limits.append(float(match.group(1)))
    if len(limits) != 1:
        failures.append(f"{path}: {len(limits)} design transition limits, where one is needed")
    elif limits[0] > MAX_TRANSITION_NS:
        failures.append(f"{path}: transition limit {limits[0]} ns, over {MAX_TRANSITION_NS}")
    else:
        print(f"pass  {path}: transition limit {limits[0]} ns (at most {MAX_TRANSITION_NS})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that each ECO constraint file sets the second stepping's "
                                     "hold uncertainty on every clock and its transition limit on the design.")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()
    failures = []
    for path in args.sdc:
        failures.extend(check_sdc(path))
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
