#!/usr/bin/env python3
"""Per-layer and via RC for pre-route estimates: the fitted coefficients, beside the kit's extraction rules."""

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


def read_fit(path):
    """Fitted values by (kind, name): share, ohm and fF per um or per cut."""
    values = {}
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if len(words) != 6 or words[0] not in ('layer', 'via', 'wire') or words[1] not in ('signal', 'clock'):
            sys.exit('rc.py: %s:%d: unparsed line "%s"' % (path, number, line.strip()))
        values[(words[1], words[2])] = tuple(float(word) for word in words[3:])
    for kind in ('signal', 'clock'):
        if not any(key[0] == kind and key[1] in LAYERS for key in values):
            sys.exit('rc.py: no %s layer in %s' % (kind, path))
    return values


def wire_rc(fit, kind):
    """Resistance and capacitance per um of the placement estimate's wire."""
    if (kind, 'place') not in fit:
        sys.exit('rc.py: no %s placement wire in the fit' % kind)
    return fit[(kind, 'place')][1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--rules', required=True)
    parser.add_argument('--lef', required=True)
    # The rule-derived values stand beside the fit in the table, and serve the layers that the fit leaves out
    parser.add_argument('--occupancy', type=float, default=0.9,
                        help='share of the neighbouring tracks that carry a wire')
    parser.add_argument('--fit', required=True, help='fitted coefficients')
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

    fit = read_fit(args.fit)
    run = [line[1:].strip() for line in open(args.fit) if line.startswith('# run:') or line.startswith('# layout:')]
    lines = ['# Pre-route RC of sky130A, fitted on a routed layout (%s), by flow/tech/rc.py' % args.fit] + \
        ['# %s' % line for line in run] + \
        ['# Layers and vias that the fit leaves out keep the values from the nominal extraction rules and LEF.',
         '# Units: kohm and pF per um, kohm and pF per cut', '']
    for layer, _, _, resistance, _, _, capacitance in rows:
        if ('signal', layer) in fit:
            _, resistance, capacitance = fit[('signal', layer)]
            resistance /= 1e3
            capacitance /= 1e3
        lines.append('set_layer_rc -layer %-4s -resistance %.4e -capacitance %.4e'
                     % (layer, resistance, capacitance))
    lines.append('')
    for via, resistance in via_rows:
        capacitance = 0.0
        if ('signal', via) in fit:
            _, resistance, capacitance = fit[('signal', via)]
        line = 'set_layer_rc -via %-4s -resistance %.4e' % (via, resistance / 1e3)
        if capacitance > 0:
            line += ' -capacitance %.4e' % (capacitance / 1e3)
        lines.append(line)
    lines.append('')
    wires = {kind: wire_rc(fit, kind) for kind in ('signal', 'clock')}
    for kind, (resistance, capacitance) in wires.items():
        lines.append('set_wire_rc -%s -resistance %.4e -capacitance %.4e' % (kind, resistance / 1e3, capacitance / 1e3))
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    def fitted(kind, name, index):
        return '%10.4f' % fit[(kind, name)][index] if (kind, name) in fit else '%10s' % '-'

    table = ['Pre-route RC of sky130A: nominal extraction rules (%d%% of neighbouring tracks occupied) and the fit'
             % round(args.occupancy * 100), '',
             '%-5s %6s %6s %9s %9s %9s %9s %9s %9s' % ('layer', 'width', 'pitch', 'rule R', 'rule C', 'signal R',
                                                    'signal C', 'clock R', 'clock C'),
             '%-5s %6s %6s %9s %9s %9s %9s %9s %9s' % ('', 'um', 'um', 'ohm/um', 'fF/um', 'ohm/um', 'fF/um',
                                                    'ohm/um', 'fF/um')]
    for layer, width, pitch, resistance, _, _, capacitance in rows:
        table.append('%-5s %6.2f %6.2f %9.4f %9.4f%s%s%s%s'
                     % (layer, width, pitch, resistance * 1e3, capacitance * 1e3, fitted('signal', layer, 1),
                        fitted('signal', layer, 2), fitted('clock', layer, 1), fitted('clock', layer, 2)))
    table.append('')
    table.append('%-5s %9s %9s %9s %9s %9s' % ('via', 'rule R', 'signal R', 'signal C', 'clock R', 'clock C'))
    table.append('%-5s %9s %9s %9s %9s %9s' % ('', 'ohm', 'ohm', 'fF', 'ohm', 'fF'))
    for via, resistance in via_rows:
        table.append('%-5s %9.3f%s%s%s%s' % (via, resistance, fitted('signal', via, 1), fitted('signal', via, 2),
                                            fitted('clock', via, 1), fitted('clock', via, 2)))
    table.append('')
    for kind, (resistance, capacitance) in wires.items():
        table.append('placement wire, %-6s %.4f ohm/um, %.4f fF/um' % (kind, resistance, capacitance))
    with open(args.table, 'w') as handle:
        handle.write('\n'.join(table) + '\n')
    print('\n'.join(table))


if __name__ == '__main__':
    main()
