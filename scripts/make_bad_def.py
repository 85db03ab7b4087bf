#!/usr/bin/env python3
"""Bad floorplan input: one west event pin moved to the east edge."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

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

open(target, "w").write(moved)
print(f"make_bad_def: moved evt_valid[5] to x = {east - 360} in {target}")
