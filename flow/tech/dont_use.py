#!/usr/bin/env python3
"""Cell lists of the hd library: cells never used, hold-repair cells and clock-tree cells."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

PREFIX = 'sky130_fd_sc_hd__'

# (list, patterns, reason); the first group that matches a cell takes it
GROUPS = [
    ('never', ['lpflow_*'],
     'Low-power-flow cells (isolation, level shifters, keep-alive buffers, bleeders) need a second supply '
     'or power domains, and the block has one supply pair.'),
    ('never', ['probe_p_*', 'probec_p_*'],
     'Probe cells carry metal on every layer for test probing and block routing above them.'),
    ('never', ['macro_sparecell'],
     'A ready-made spare-cell group. Spares for an ECO are placed by script, not by synthesis.'),
    ('hold', ['dlygate4sd*', 'dlymetal6s*', 'clkdlybuf4s*'],
     'Delay cells. Only hold repair may insert them, because synthesis and setup repair would use them '
     'as slow buffers.'),
    ('clock', ['clkbuf_*', 'clkinv_*', 'clkinvlp_*'],
     'Clock buffers and inverters with balanced edges. They are kept for the clock tree, so that data '
     'nets do not take them.'),
]

HEADINGS = {
    'never': 'Never used',
    'hold': 'Hold repair only',
    'clock': 'Clock tree only',
}


def classify(names):
    lists = {key: [] for key in HEADINGS}
    reasons = {key: [] for key in HEADINGS}
    for key, patterns, reason in GROUPS:
        reasons[key].append((patterns, reason))
    for name in names:
        short = name[len(PREFIX):] if name.startswith(PREFIX) else name
        for key, patterns, _ in GROUPS:
            if any(fnmatch.fnmatchcase(short, pattern) for pattern in patterns):
                lists[key].append(name)
                break
    return lists, reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', required=True, help='any corner of sky130_fd_sc_hd')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = sorted(set(liberty.cell_names(open(args.lib).read())))
    lists, reasons = classify(names)
    for key, patterns, _ in GROUPS:
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(name[len(PREFIX):], pattern) for name in names):
                sys.exit('dont_use.py: pattern %s matches no cell of %s' % (pattern, args.lib))

    barred = lists['never'] + lists['hold'] + lists['clock']
    with open(os.path.join(args.out, 'dont_use.txt'), 'w') as handle:
        for name in barred:
            handle.write(name + '\n')

    with open(os.path.join(args.out, 'dont_use.tcl'), 'w') as handle:
        handle.write('# Cell lists of sky130_fd_sc_hd, generated from %s\n\n' % os.path.basename(args.lib))
        variables = [('dont_use_cells', barred), ('never_cells', lists['never']),
                     ('hold_cells', lists['hold']), ('clock_tree_cells', lists['clock'])]
        for variable, cells in variables:
            handle.write('set %s {\n' % variable)
            for name in cells:
                handle.write('    %s\n' % name)
            handle.write('}\n\n')
        handle.write('# Hold repair frees hold_cells for its own step, and the tree builder takes clock_tree_cells.\n')
        handle.write('set_dont_use $dont_use_cells\n')

    with open(os.path.join(args.out, 'dont_use.rst'), 'w') as handle:
        handle.write('Restricted cells of sky130_fd_sc_hd\n')
        handle.write('====================================\n\n')
        for key, heading in HEADINGS.items():
            handle.write('%s\n%s\n\n' % (heading, '-' * len(heading)))
            for patterns, reason in reasons[key]:
                handle.write('%s: %s\n\n' % (', '.join(patterns), reason))
            handle.write('%d cells: %s\n\n' % (len(lists[key]),
                                              ' '.join(name[len(PREFIX):] for name in lists[key])))
    print('dont_use: %d never, %d hold only, %d clock tree only'
          % (len(lists['never']), len(lists['hold']), len(lists['clock'])))


if __name__ == '__main__':
    main()
