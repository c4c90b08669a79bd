#!/usr/bin/env python3
"""Wire and via RC per global-route length, fitted net by net to the extraction of a routed layout"""

import argparse
import hashlib
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from rc import lef_values  # noqa: E402

LAYERS = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']
# The via counted in the same estimate as each layer; met5's estimate counts none
VIAS = ['mcon', 'via', 'via2', 'via3', 'via4']
KINDS = {'SIGNAL': 'signal', 'CLOCK': 'clock'}
# Layers and vias with less than this share of the global-route length or cuts keep the rule-derived values
MIN_SHARE = 0.001
# Smallest extracted values that set a net's weight (fF, ohm)
CAP_FLOOR = 0.5
RES_FLOOR = 1.0
UNITS = {'FF': 1e-3, 'PF': 1.0, 'NF': 1e3}


def fail(message):
    sys.exit(f'RC FIT FAIL: {message}')


def plain(name):
    return name.replace('\\', '')


def read_spef(path):
    """Total capacitance (pF) and the sum of the resistors (ohm) of every D_NET."""
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f'missing or empty SPEF {path}')
    names = {}
    nets = {}
    scale = None
    net = None
    section = None
    with path.open() as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == '*C_UNIT':
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif words[0] == '*R_UNIT' and words[2].upper() != 'OHM':
                fail(f'{path}:{number}: resistance unit {words[2]}')
            elif words[0] == '*D_NET':
                net = [float(words[2]), 0.0]
                nets[plain(names.get(words[1], words[1]))] = net
                section = None
            elif words[0] in ('*CONN', '*CAP'):
                section = words[0]
            elif words[0] == '*RES':
                section = 'RES'
            elif words[0] == '*END':
                net = None
                section = None
            elif section == 'RES':
                if len(words) != 4:
                    fail(f'{path}:{number}: unparsed resistor "{line.strip()}"')
                net[1] += float(words[3])
            elif net is None and re.fullmatch(r'\*\d+', words[0]) and len(words) == 2:
                names[words[0]] = words[1]
    if scale is None or not nets:
        fail(f'{path} has no C_UNIT or no D_NET')
    return {name: (cap * scale, res) for name, (cap, res) in nets.items()}


def read_kinds(path):
    if not pathlib.Path(path).is_file():
        fail(f'missing {path}')
    kinds = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        words = line.rsplit(None, 1)
        if len(words) != 2:
            fail(f'{path}:{number}: unparsed line "{line}"')
        kinds[plain(words[0])] = words[1]
    return kinds


def nnls(matrix, target):
    """Least squares with every coefficient at 0 or above (Lawson and Hanson's active set)."""
    count = matrix.shape[1]
    free = numpy.zeros(count, bool)
    solution = numpy.zeros(count)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(10 * count):
        if free.all() or gradient[~free].max() <= 1e-12 * max(1.0, abs(gradient).max()):
            break
        free[numpy.argmax(numpy.where(free, -numpy.inf, gradient))] = True
        while True:
            trial = numpy.zeros(count)
            trial[free] = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
            if (trial[free] > 0).all():
                solution = trial
                break
            blocked = free & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            free &= solution > 1e-15
            solution[~free] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def relative_fit(matrix, target, extracted, floor):
    """Least squares in which each net's squared error counts over its extracted value, so that the many
    short nets of the logic paths weigh as much as their share of a stage delay rather than their size."""
    weight = 1.0 / numpy.sqrt(numpy.maximum(extracted, floor))
    return nnls(matrix * weight[:, None], target * weight)


def read_table(path):
    """Layer and via values of a layer RC script, in ohm and fF per um or per cut."""
    if not pathlib.Path(path).is_file():
        fail(f'missing layer RC script {path}')
    layers = {}
    vias = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r'set_layer_rc -(layer|via)\s+(\S+)(.*)', line)
        if not match:
            continue
        values = dict(re.findall(r'-(resistance|capacitance)\s+(\S+)', match.group(3)))
        entry = (float(values.get('resistance', 0)) * 1e3, float(values.get('capacitance', 0)) * 1e3)
        (layers if match.group(1) == 'layer' else vias)[match.group(2)] = entry
    if not layers:
        fail(f'no set_layer_rc in {path}')
    return layers, vias


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


def size_bins(estimate, extracted):
    lines = []
    for low, high in ((0, 10), (10, 50), (50, 1e9)):
        chosen = (extracted >= low) & (extracted < high)
        if chosen.any():
            label = f'{low}-{high} fF' if high < 1e9 else f'over {low} fF'
            lines.append(f'    {label:<10} {chosen.sum():6d} nets  estimate {estimate[chosen].sum() / 1e3:8.2f} pF  '
                         f'extracted {extracted[chosen].sum() / 1e3:8.2f} pF  '
                         f'{100 * (estimate[chosen].sum() / extracted[chosen].sum() - 1):+6.2f}%')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--dir', required=True, help='output folder of rc_fit.tcl')
    parser.add_argument('--lef', required=True, help='technology LEF, for the cut resistance')
    parser.add_argument('--table', required=True, help='layer RC script in force, for comparison')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--guides', required=True)
    parser.add_argument('--rules', required=True)
    parser.add_argument('--run', required=True, help='run record of the layout')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    if not args.run.strip():
        fail('no run named for the layout')

    folder = pathlib.Path(args.dir)
    counts = {layer: read_spef(folder / f'count_{layer}.spef') for layer in LAYERS}
    placement = read_spef(folder / 'count_placement.spef')
    unrouted = read_spef(folder / 'count_unrouted.spef')
    extracted = read_spef(folder / 'extracted.spef')
    kinds = read_kinds(folder / 'nets.txt')
    lef = lef_values(args.lef)
    kit_via = {}
    for via in VIAS:
        if 'RESISTANCE' not in lef.get(via, {}):
            fail(f'no RESISTANCE for cut layer {via} in {args.lef}')
        kit_via[via] = float(lef[via]['RESISTANCE'][0])
    table_layers, table_vias = read_table(args.table)

    candidates = [name for name in extracted if kinds.get(name) in KINDS]
    missing = [name for name in candidates if not all(name in counts[layer] for layer in LAYERS)]
    stale = [name for name in candidates if unrouted.get(name, (0.0, 0.0))[0] > 0.0]
    names = [name for name in candidates if name not in missing and name not in stale]
    if not names:
        fail('the estimates and the extraction share no signal or clock net')
    # Lengths in um from 1 pF/um, cuts from 1 kohm a cut less the small resistance of the stubs
    length = numpy.array([[counts[layer][name][0] for layer in LAYERS] for name in names])
    cuts = numpy.round(numpy.array([[counts[layer][name][1] / 1e3 for layer in LAYERS[:len(VIAS)]] for name in names]))
    capacitance = numpy.array([extracted[name][0] for name in names]) * 1e3
    resistance = numpy.array([extracted[name][1] for name in names])
    kind_of = numpy.array([KINDS[kinds[name]] for name in names])

    report = [f'RC fit on {args.def_file}: {len(names)} nets; of the extracted signal and clock nets {len(missing)} '
              f'have no estimate and {len(stale)} no global route to all pins '
              f'({sum(extracted[name][0] for name in stale):.2f} pF), and are left out']
    rows = []
    fitted = {}
    for kind in KINDS.values():
        chosen = kind_of == kind
        if chosen.sum() < 20:
            fail(f'only {chosen.sum()} {kind} nets')
        kind_length = length[chosen]
        kind_cuts = cuts[chosen]
        share = kind_length.sum(axis=0) / kind_length.sum()
        cut_density = kind_cuts.sum(axis=0) / kind_length.sum()
        layer_index = [index for index, value in enumerate(share) if value >= MIN_SHARE]
        via_index = [index for index in range(len(VIAS))
                     if kind_cuts[:, index].sum() >= MIN_SHARE * kind_cuts.sum()]

        # Capacitance: every used layer and cut
        features = numpy.hstack([kind_length[:, layer_index], kind_cuts[:, via_index]])
        cap_fit = relative_fit(features, capacitance[chosen], capacitance[chosen], CAP_FLOOR)
        cap_estimate = features @ cap_fit

        # Resistance. The layer RC script's cut values also set the extraction's cut resistance, so for signal
        # nets, whose values go into that script, the cuts keep the kit's values and only the wires are fitted.
        # Clock values only make the placement estimate's clock wire.
        if kind == 'signal':
            via_part = kind_cuts[:, via_index] @ numpy.array([kit_via[VIAS[index]] for index in via_index])
            res_layers = relative_fit(kind_length[:, layer_index], resistance[chosen] - via_part, resistance[chosen],
                                      RES_FLOOR)
            res_vias = numpy.array([kit_via[VIAS[index]] for index in via_index])
            free = relative_fit(numpy.hstack([kind_length[:, layer_index], kind_cuts[:, via_index]]),
                                resistance[chosen], resistance[chosen], RES_FLOOR)
            report.append(f'  {kind} resistance with free cut values: '
                          + ' '.join(f'{LAYERS[index]} {value:.4f}' for index, value in
                                     zip(layer_index, free[:len(layer_index)]))
                          + ' ohm/um; ' + ' '.join(f'{VIAS[index]} {value:.3f}' for index, value in
                                                   zip(via_index, free[len(layer_index):])) + ' ohm a cut')
        else:
            res_fit = relative_fit(numpy.hstack([kind_length[:, layer_index], kind_cuts[:, via_index]]),
                                   resistance[chosen], resistance[chosen], RES_FLOOR)
            res_layers = res_fit[:len(layer_index)]
            res_vias = res_fit[len(layer_index):]
        res_estimate = kind_length[:, layer_index] @ res_layers + kind_cuts[:, via_index] @ res_vias

        for position, index in enumerate(layer_index):
            if kind == 'signal' and (res_layers[position] <= 0 or cap_fit[position] <= 0):
                fail(f'signal fit gives {LAYERS[index]} no resistance or capacitance')
            rows.append(('layer', kind, LAYERS[index], share[index], res_layers[position], cap_fit[position]))
            fitted[(kind, LAYERS[index])] = (res_layers[position], cap_fit[position])
        for position, index in enumerate(via_index):
            rows.append(('via', kind, VIAS[index], cut_density[index], res_vias[position],
                         cap_fit[len(layer_index) + position]))
            fitted[(kind, VIAS[index])] = (res_vias[position], cap_fit[len(layer_index) + position])

        # The placement wire takes the layer mix, stretched by the ratio of global-route to placement length,
        # because the placement's trees have neither the detours nor the ways into the pins
        placed = [name for name, chosen_net in zip(names, chosen) if chosen_net and name in placement]
        placed_length = sum(placement[name][0] for name in placed)
        if placed_length <= 0:
            fail(f'no placement length for {kind} nets')
        routed_length = length[[index for index, name in enumerate(names) if chosen[index] and name in placement]].sum()
        stretch = routed_length / placed_length
        mix = share[layer_index] / share[layer_index].sum()
        rows.append(('wire', kind, 'place', stretch, stretch * (mix @ res_layers),
                     stretch * (mix @ cap_fit[:len(layer_index)])))
        report.append(f'  {kind} placement wire: global-route length {routed_length / 1e3:.1f} mm against '
                      f'{placed_length / 1e3:.1f} mm placed ({stretch:.3f})')

        # What the table in force gives, and the residuals of the fit
        table_cap = (kind_length @ numpy.array([table_layers.get(layer, (0, 0))[1] for layer in LAYERS])
                     + kind_cuts @ numpy.array([table_vias.get(via, (0, 0))[1] for via in VIAS]))
        table_res = (kind_length @ numpy.array([table_layers.get(layer, (0, 0))[0] for layer in LAYERS])
                     + kind_cuts @ numpy.array([table_vias.get(via, (0, 0))[0] for via in VIAS]))
        cap_residual = cap_estimate - capacitance[chosen]
        relative = numpy.abs(cap_residual) / numpy.maximum(capacitance[chosen], 1e-3)
        def totals(label, cap, res):
            return (f'    {label:<11} C {cap.sum() / 1e3:8.2f} pF '
                    f'({100 * (cap.sum() / capacitance[chosen].sum() - 1):+.2f}%)   R {res.sum() / 1e3:9.1f} kohm '
                    f'({100 * (res.sum() / resistance[chosen].sum() - 1):+.2f}%)')

        report += [
            f'  {kind}: {chosen.sum()} nets, global-route length {kind_length.sum() / 1e3:.1f} mm, share '
            + ' '.join(f'{LAYERS[index]} {100 * share[index]:.1f}%' for index in layer_index),
            f'    extracted   C {capacitance[chosen].sum() / 1e3:8.2f} pF   R {resistance[chosen].sum() / 1e3:9.1f} kohm',
            totals('table', table_cap, table_res),
            totals('fit', cap_estimate, res_estimate),
            f'    C residual per net: rms {numpy.sqrt((cap_residual ** 2).mean()):.2f} fF, '
            f'median {100 * numpy.median(relative):.1f}%, 90th percentile {100 * numpy.percentile(relative, 90):.1f}%; '
            'by extracted size:',
            *size_bins(cap_estimate, capacitance[chosen])]

    # The signal values serve every net of the global-route estimate, so the clock nets are also shown with them
    chosen = kind_of == 'clock'
    signal_cap = sum(length[chosen][:, LAYERS.index(layer)] * fitted[('signal', layer)][1]
                     for layer in LAYERS if ('signal', layer) in fitted)
    report.append(f'  clock nets with the signal values: C {signal_cap.sum() / 1e3:.2f} pF '
                  f'({100 * (signal_cap.sum() / capacitance[chosen].sum() - 1):+.2f}%)')

    lines = [
        '# Wire and via RC per um of global route, fitted net by net to the nominal extraction by flow/tech/rc_fit.py',
        '# (make rc-fit), by least squares of the relative error. Generated: refit rather than edit.',
        '# flow/tech/rc.py builds the layer RC script from it.',
        f'# run: {args.run}',
        f'# layout: {pathlib.Path(args.def_file).name} sha256 {digest(args.def_file)}, global routes '
        f'{pathlib.Path(args.guides).name} sha256 {digest(args.guides)}',
        f'# extraction rules: {pathlib.Path(args.rules).name}',
        f'# nets: {(kind_of == "signal").sum()} signal, {(kind_of == "clock").sum()} clock',
        '# share: the kind\'s share of global-route length (layers), cuts per um of it (vias), or its ratio to the',
        '# placement estimate\'s length (the placement wire, whose values are the layer mix times that ratio)',
        '# units: ohm and fF per um for layers, per cut for vias; signal cut resistance is the kit\'s',
        '',
        f'{"#item":<6} {"kind":<7} {"name":<5} {"share":>10} {"R":>10} {"C":>10}']
    for item, kind, name, amount, res, cap in rows:
        lines.append(f'{item:<6} {kind:<7} {name:<5} {amount:10.6f} {res:10.5f} {cap:10.5f}')
    pathlib.Path(args.out).write_text('\n'.join(lines) + '\n')
    report.append(f'coefficients written to {args.out}')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
