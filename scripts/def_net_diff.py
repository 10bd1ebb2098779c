#!/usr/bin/env python3
"""Nets whose DEF entry differs between two layouts of one netlist.

Usage: def_net_diff.py BEFORE.def AFTER.def

Prints one line per changed net: 'pins' where its connections differ,
'wires' where only its routing does, with the number of routing statements
that are in one DEF and not in the other. Ends with the counts. Nets that
are in only one DEF are counted as added or removed.
"""
import sys


def read_nets(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as f:
        for line in f:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1]
                lines = []
            lines.append(text)
            if text.endswith(';') and name is not None:
                nets[name] = lines
                name = None
    if not inside:
        sys.exit(f'{path}: no NETS section')
    return nets


def split(lines):
    text = ' '.join(lines)
    head, _, wires = text.partition('+ ROUTED')
    statements = [s.strip() for s in wires.rstrip(' ;').split(' NEW ')] if wires else []
    return head, statements


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read_nets(sys.argv[1]), read_nets(sys.argv[2])
    counts = {'pins': 0, 'wires': 0}
    for name in sorted(after):
        if name not in before or before[name] == after[name]:
            continue
        head_b, wires_b = split(before[name])
        head_a, wires_a = split(after[name])
        kind = 'pins' if head_b != head_a else 'wires'
        counts[kind] += 1
        changed = len(set(wires_b) ^ set(wires_a))
        print(f'{name} {kind} {changed}')
    added = len(set(after) - set(before))
    removed = len(set(before) - set(after))
    print(f'changed {counts["pins"] + counts["wires"]}: pins {counts["pins"]}, '
          f'wires only {counts["wires"]}; added {added}, removed {removed}')


if __name__ == '__main__':
    main()
