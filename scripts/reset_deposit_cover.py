#!/usr/bin/env python3
"""Registers without reset against the reset bench's deposits"""
import re
import sys
from collections import Counter

CELL = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(')
FLOP_NAME = re.compile(r'^(.*?)(?:\[(\d+)\])?\$_(S?DFFE?_[A-Z0-9]+_)$')


def netlist_registers(path):
    """Return bit counts of flops without and with reset, by register name."""
    plain = Counter()
    cleared = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or '$_' not in match.group(2):
                continue
            name = match.group(2).lstrip('\\')
            flop = FLOP_NAME.match(name)
            if not flop:
                sys.exit(f'reset cover: cannot read flop name {name}')
            register, kind = flop.group(1), flop.group(3)
            # Count synchronous resets as none, since only a clear pin holds a flop in reset
            if kind.startswith('SDFF') or re.fullmatch(r'DFFE?_[PN][PN]?_', kind):
                plain[register] += 1
            else:
                cleared[register] += 1
    return plain, cleared


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: reset_deposit_cover.py NETLIST DEPOSITS')
    netlist, deposit_file = sys.argv[1:]

    # Read both lists
    print(f'reset cover: reading {netlist}')
    plain, cleared = netlist_registers(netlist)
    deposits = {}
    with open(deposit_file) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 2 or not words[1].isdigit():
                sys.exit(f'reset cover: {deposit_file} line {number} unreadable: {line.rstrip()}')
            deposits[words[0]] = int(words[1])
    if not plain or not deposits:
        sys.exit(f'reset cover: {len(plain)} registers without reset, {len(deposits)} deposits, nothing to compare')

    # Leave out the synchronizer, whose own flops are the reset
    synchronizer = {name for name in plain if name.startswith('u_reset_sync.')}
    for name in sorted(synchronizer):
        print(f'reset cover: skip  {name} (reset synchronizer)')

    # Match by register family, then by instance
    family = re.compile(r'\[\d+\]')
    missing = sorted(set(plain) - synchronizer - set(deposits))
    wider = sorted(name for name in plain if name in deposits and plain[name] > deposits[name])
    extra = sorted(set(deposits) - set(plain))
    families = Counter(family.sub('[*]', name) for name in set(plain) - synchronizer)
    for name, count in sorted(families.items()):
        bits = sum(plain[n] for n in plain if family.sub('[*]', n) == name)
        covered = sum(1 for n in plain if family.sub('[*]', n) == name and n in deposits)
        print(f'reset cover: {covered:4d}/{count:<4d} instances, {bits:5d} bits  {name}')
    for name in extra:
        kind = 'has a reset' if name in cleared else 'not in the netlist'
        print(f'reset cover: note  {name} is filled but {kind}')
    for name in wider:
        print(f'reset cover: FAIL  {name} has {plain[name]} flops, the bench fills {deposits[name]} bits')
    for name in missing:
        print(f'reset cover: FAIL  {name} ({plain[name]} flops) is never filled')

    total = len(plain) - len(synchronizer)
    print(f'reset cover: {total - len(missing)} of {total} registers without reset filled, '
          f'{sum(plain.values())} flops, {len(extra)} filled registers not found')
    if missing or wider:
        sys.exit(1)


if __name__ == '__main__':
    main()
