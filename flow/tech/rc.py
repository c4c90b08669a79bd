#!/usr/bin/env python3
"""Per-layer and via RC for pre-route estimates, from the kit's extraction rules and technology LEF."""

import argparse
import sys

# Extraction rule layer numbers (1 is li1) and the names of the technology LEF
LAYERS = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']
VIAS = ['mcon', 'via', 'via2', 'via3', 'via4']


def read_rules(path):
    """Tables of the OpenRCX rules file: {(layer, pattern): [(spacing, coupling, ground, resistance)]}."""
    tables = {}
    current = None
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == 'Metal' and words[2] in ('OVER', 'UNDER', 'RESOVER', 'DIAGUNDER'):
            pattern = ' '.join(words[2:])
            current = (int(words[1]), pattern) if any(word.isdigit() for word in words[2:]) else None
            if current:
                tables[current] = []
        elif current and len(words) == 4 and words[0] not in ('DIST', 'END', 'WIDTH'):
            tables[current].append(tuple(float(word) for word in words))
    return tables


def at_spacing(rows, spacing):
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return tuple(a + (b - a) * share for a, b in zip(low, high))
    return rows[0] if spacing < rows[0][0] else rows[-1]


def lef_values(path):
    """Width, pitch and direction of routing layers, and resistance of cut layers."""
    layers = {}
    name = None
    for line in open(path):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if line.startswith('LAYER ') and len(words) == 2 and name is None:
            name = words[1]
            layers[name] = {}
        elif words[0] == 'END' and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] in ('TYPE', 'WIDTH', 'PITCH', 'DIRECTION', 'RESISTANCE') and len(words) >= 2:
            layers[name].setdefault(words[0], words[1:])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--rules', required=True)
    parser.add_argument('--lef', required=True)
    # 0.9 brought the estimate within 1% of the nominal extraction of a small routed hd block; the
    # correlation run after routing this block sets the final value.
    parser.add_argument('--occupancy', type=float, default=0.9,
                        help='share of the neighbouring tracks that carry a wire')
    parser.add_argument('--signal-layers', default='met2 met3')
    parser.add_argument('--clock-layers', default='met3 met4')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--table', required=True)
    args = parser.parse_args()

    tables = read_rules(args.rules)
    lef = lef_values(args.lef)
    rows = []
    for number, layer in enumerate(LAYERS, start=1):
        width = float(lef[layer]['WIDTH'][0])
        pitch = float(lef[layer]['PITCH'][0])
        below = 'OVER %d' % (number - 1)
        if (number, below) not in tables:
            sys.exit('rc.py: no table "Metal %d %s" in %s' % (number, below, args.rules))
        over = tables[(number, below)]
        spacing = pitch - width
        _, coupling, ground, _ = at_spacing(over, spacing)
        dense = ground + 2 * coupling
        isolated = over[-1][2]
        capacitance = args.occupancy * dense + (1 - args.occupancy) * isolated
        resistance = tables[(number, 'RESOVER 0')][0][3]
        rows.append((layer, width, pitch, resistance, dense, isolated, capacitance))

    via_rows = []
    for via in VIAS:
        values = lef.get(via, {}).get('RESISTANCE')
        if not values:
            sys.exit('rc.py: no RESISTANCE for cut layer %s in %s' % (via, args.lef))
        via_rows.append((via, float(values[0])))

    lines = ['# Pre-route RC of sky130A, from its nominal extraction rules and technology LEF',
             '# Units: kohm and pF per um, kohm per cut', '']
    for layer, _, _, resistance, _, _, capacitance in rows:
        lines.append('set_layer_rc -layer %-4s -resistance %.4e -capacitance %.4e'
                     % (layer, resistance, capacitance))
    lines.append('')
    for via, resistance in via_rows:
        lines.append('set_layer_rc -via %-4s -resistance %.4e' % (via, resistance / 1000.0))
    lines.append('')
    lines.append('set_wire_rc -signal -layers {%s}' % args.signal_layers)
    lines.append('set_wire_rc -clock -layers {%s}' % args.clock_layers)
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    table = ['Pre-route RC of sky130A (nominal extraction rules, %d%% of neighbouring tracks occupied)'
             % round(args.occupancy * 100), '',
             '%-5s %6s %6s %10s %10s %10s %10s' % ('layer', 'width', 'pitch', 'R ohm/um', 'Cdense', 'Cisolated',
                                                 'C fF/um'),
             '%-5s %6s %6s %10s %10s %10s %10s' % ('', 'um', 'um', '', 'fF/um', 'fF/um', 'estimate')]
    for layer, width, pitch, resistance, dense, isolated, capacitance in rows:
        table.append('%-5s %6.2f %6.2f %10.4f %10.4f %10.4f %10.4f'
                     % (layer, width, pitch, resistance * 1e3, dense * 1e3, isolated * 1e3, capacitance * 1e3))
    table.append('')
    table.append('%-5s %10s' % ('via', 'R ohm/cut'))
    for via, resistance in via_rows:
        table.append('%-5s %10.3f' % (via, resistance))
    with open(args.table, 'w') as handle:
        handle.write('\n'.join(table) + '\n')
    print('\n'.join(table))


if __name__ == '__main__':
    main()
