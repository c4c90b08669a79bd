#!/usr/bin/env python3
"""Cell counts of a flat gate netlist, by kind and by top-level instance.

usage: cell_report.py NETLIST LIBERTY [LIBERTY...]
"""

import collections
import re
import sys

PHYSICAL = re.compile(r'__(tapvpwrvgnd|fill|decap|diode)_')


def cell_kinds(paths):
    """Library cell name -> kind, from the Liberty groups of each cell."""
    kinds = {}
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if 'clock_gating_integrated_cell' in body:
                kinds[name] = 'clock gate'
            elif re.search(r'\bff\s*\(', body):
                kinds[name] = 'flip-flop'
            elif re.search(r'\blatch\s*\(', body):
                kinds[name] = 'latch'
            elif re.search(r'\bmemory\s*\(', body) or 'is_macro_cell : true' in body:
                kinds[name] = 'macro'
            else:
                kinds[name] = 'logic'
    return kinds


def instances(path):
    """(cell, instance) of every cell instance of a flat Verilog netlist."""
    text = re.sub(r'//.*', '', open(path).read())
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    found = []
    for match in re.finditer(r'^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', text, re.M):
        cell, name = match.group(1), match.group(2)
        if cell in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        found.append((cell, name.lstrip('\\')))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    kinds = cell_kinds(sys.argv[2:])
    by_kind = collections.Counter()
    by_module = collections.defaultdict(collections.Counter)
    unknown = set()
    for cell, name in instances(sys.argv[1]):
        if cell not in kinds:
            unknown.add(cell)
            continue
        kind = kinds[cell]
        if PHYSICAL.search(cell):
            kind = 'physical'
        elif kind == 'logic' and re.search(r'__(buf|clkbuf|inv|clkinv)', cell):
            kind = 'buffer'
        module = name.split('.')[0] if '.' in name else '(top)'
        by_kind[kind] += 1
        by_module[module][kind] += 1
    if unknown:
        sys.exit('cell_report.py: cells without Liberty: %s' % ' '.join(sorted(unknown)))

    columns = ['logic', 'buffer', 'flip-flop', 'latch', 'clock gate', 'macro', 'physical']
    standard = sum(count for kind, count in by_kind.items() if kind not in ('macro', 'physical'))
    print('standard cells %d (flip-flops %d, clock gates %d, buffers and inverters %d), macros %d, physical %d'
          % (standard, by_kind['flip-flop'], by_kind['clock gate'], by_kind['buffer'], by_kind['macro'],
             by_kind['physical']))
    print()
    print('%-24s %8s' % ('instance', 'cells') + ''.join(' %10s' % column for column in columns))
    for module in sorted(by_module, key=lambda name: -sum(by_module[name].values())):
        counts = by_module[module]
        print('%-24s %8d' % (module, sum(counts.values())) + ''.join(' %10d' % counts[column] for column in columns))
    print('%-24s %8d' % ('total', sum(by_kind.values())) + ''.join(' %10d' % by_kind[column] for column in columns))


if __name__ == '__main__':
    main()
