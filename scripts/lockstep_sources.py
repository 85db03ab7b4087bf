#!/usr/bin/env python3
"""Renamed RTL trees for the lock-step test.

Usage: lockstep_sources.py --ref DIR --lp DIR --tb DIR --out DIR
"""
import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)


def fail(message):
    print(f"lockstep_sources: {message}")
    sys.exit(2)


def read_tree(folder):
    sources = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith((".sv", ".v")):
            with open(os.path.join(folder, name)) as handle:
                sources[name] = handle.read()
    if not sources:
        fail(f"no sources in {folder}")
    return sources


# Prefix every module and package that the tree declares, where declared and where used. Kit cells
# (the clock gate and SRAM models) keep their names, so both trees share them.
def rename_tree(folder, prefix, out):
    sources = read_tree(folder)
    declared = {}
    for name, text in sources.items():
        for unit in DECLARATION.findall(text):
            if unit in declared:
                fail(f"{unit} is declared in both {declared[unit]} and {name} of {folder}")
            declared[unit] = name
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")

    # Write each file under the name of its first unit, which the simulator's library search needs
    os.makedirs(out, exist_ok=True)
    for stale in os.listdir(out):
        os.remove(os.path.join(out, stale))
    for name, text in sources.items():
        units = DECLARATION.findall(text)
        if not units:
            fail(f"{name} in {folder} declares no module or package")
        renamed = pattern.sub(lambda match: prefix + match.group(1), text)
        with open(os.path.join(out, f"{prefix}{units[0]}.sv"), "w") as handle:
            handle.write(renamed)
    print(f"lockstep_sources: {len(sources)} files of {folder} written to {out} with the prefix {prefix}")


def link(target, path):
    if os.path.islink(path):
        os.remove(path)
    elif os.path.exists(path):
        fail(f"{path} exists and is no link")
    os.symlink(os.path.abspath(target), path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ref", required=True, help="twice-patched RTL")
    parser.add_argument("--lp", required=True, help="low-power RTL")
    parser.add_argument("--tb", required=True, help="twice-patched testbench")
    parser.add_argument("--out", required=True, help="working folder of the simulation")
    args = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for folder in (args.ref, args.lp, args.tb):
        if not os.path.isdir(folder):
            fail(f"no folder {folder}")
    # Lay out the folder that tests/lp/lockstep.f names
    os.makedirs(args.out, exist_ok=True)
    rename_tree(args.ref, "ref_", os.path.join(args.out, "ref"))
    rename_tree(args.lp, "lp_", os.path.join(args.out, "lp"))
    link(args.tb, os.path.join(args.out, "tb"))
    link(os.path.join(project, "tests", "lp"), os.path.join(args.out, "lockstep"))


if __name__ == "__main__":
    main()
