#!/usr/bin/env python3
"""Check released configurations' final DEFs against their recorded SHA-256."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="layout results folder of the variants")
    parser.add_argument("--list", required=True, help="recorded hashes, one 'SHA-256  VARIANT/6_final.def' a line")
    parser.add_argument("variants", nargs="+", help="variants to check")
    args = parser.parse_args()

    # Read the recorded hashes
    recorded = {}
    for number, line in enumerate(Path(args.list).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  ([a-z]+)/6_final\.def", line)
        if not match:
            print(f"check_released: {args.list}:{number}: unparsed line")
            return 1
        recorded[match.group(2)] = match.group(1)

    # Hash each named variant's final DEF
    failed = 0
    for variant in args.variants:
        if variant not in recorded:
            print(f"FAIL  {variant}: no recorded hash")
            failed += 1
            continue
        path = Path(args.results) / variant / "6_final.def"
        if not path.is_file():
            print(f"FAIL  {variant}: no {path}")
            failed += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() == recorded[variant]:
            print(f"pass  {variant}: {digest.hexdigest()[:16]} as recorded")
        else:
            print(f"FAIL  {variant}: {digest.hexdigest()[:16]}, recorded {recorded[variant][:16]}")
            failed += 1
    print(f"{len(args.variants) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
