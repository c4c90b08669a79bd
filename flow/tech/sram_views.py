#!/usr/bin/env python3
"""Run-time SRAM views: Liberty with a reachable pin slew limit, corner estimates, LEF with antenna gate area."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# Arcs whose slow and fast to typical delay ratio stands for the macro's periphery
REFERENCE_ARCS = [
    ('sky130_fd_sc_hd__dfxtp_1', 'Q', 'CLK'),
    ('sky130_fd_sc_hd__buf_1', 'X', 'A'),
    ('sky130_fd_sc_hd__buf_2', 'X', 'A'),
    ('sky130_fd_sc_hd__inv_1', 'Y', 'A'),
    ('sky130_fd_sc_hd__inv_2', 'Y', 'A'),
    ('sky130_fd_sc_hd__nand2_1', 'Y', 'A'),
]

# Input slews (ns) and loads (pF) at which the arcs are compared
SLEWS = [0.02, 0.05, 0.1, 0.2]
LOADS = [0.002, 0.005, 0.01, 0.02]


def arc_delays(library_text, cell, pin, related):
    group = liberty.parse_group(liberty.cell_text(library_text, cell))
    output = group.first('pin', pin)
    for timing in output.find('timing'):
        if timing.attrs.get('related_pin') != related:
            continue
        delays = []
        for kind in ('cell_rise', 'cell_fall'):
            for table in timing.find(kind):
                delays.append([liberty.lookup(table, slew, load) for slew in SLEWS for load in LOADS])
        return delays
    raise KeyError('%s: no arc %s to %s' % (cell, related, pin))


def corner_ratio(corner_text, typical_text):
    """Geometric mean of corner over typical delay at matching slew and load points."""
    per_arc = {}
    logs = []
    for cell, pin, related in REFERENCE_ARCS:
        corner = arc_delays(corner_text, cell, pin, related)
        typical = arc_delays(typical_text, cell, pin, related)
        arc_logs = [math.log(c / t) for c_row, t_row in zip(corner, typical) for c, t in zip(c_row, t_row)]
        per_arc[cell] = math.exp(sum(arc_logs) / len(arc_logs))
        logs.extend(arc_logs)
    return math.exp(sum(logs) / len(logs)), per_arc


# Pin slew limits below this are replaced in the run-time views
MAX_TRANSITION_KEPT = 0.1
# Limit written on every input pin, the view's own default
PIN_MAX_TRANSITION = 0.5

SCALED_GROUPS = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
SCALED_TYPES = {'setup_rising', 'setup_falling', 'hold_rising', 'hold_falling',
                'rising_edge', 'falling_edge', 'combinational'}


def scale_numbers(line, factor):
    def scaled(match):
        return '%.4f' % (float(match.group(0)) * factor)
    head, _, tail = line.partition('values')
    if not tail:
        return re.sub(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', scaled, line)
    return head + 'values' + re.sub(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', scaled, tail)


def write_liberty(source_lines, path, library_name, factor, note, limited_pins):
    """Copy the macro's Liberty, raise the bus slew limits and scale delay and constraint tables."""
    output = []
    timing_type = None
    in_table = False
    current_pin = None
    written_limits = set()
    for line in source_lines:
        stripped = line.strip()
        pin = re.match(r'(?:bus|pin)\s*\(\s*([A-Za-z0-9_]+)', stripped)
        if pin:
            current_pin = pin.group(1)
        if stripped.startswith('library ('):
            output.append('/* %s */\n' % note)
            output.append('library (%s){\n' % library_name)
            continue
        # Every input gets the library default written on it, because the timer holds input pins to a
        # pin limit but not to default_max_transition. The unreachable 0.04 ns limit goes.
        indent = line[:len(line) - len(line.lstrip())]
        limit = re.match(r'max_transition\s*:\s*([0-9.]+)', stripped)
        if limit and float(limit.group(1)) < MAX_TRANSITION_KEPT:
            limited_pins.add(current_pin)
            if current_pin not in written_limits:
                written_limits.add(current_pin)
                output.append('%smax_transition : %.2f ;\n' % (indent, PIN_MAX_TRANSITION))
            continue
        if re.match(r'direction\s*:\s*input\s*;', stripped) and current_pin not in written_limits:
            written_limits.add(current_pin)
            output.append(line)
            output.append('%smax_transition : %.2f ;\n' % (indent, PIN_MAX_TRANSITION))
            continue
        type_match = re.match(r'timing_type\s*:\s*"?([a-z_]+)"?', stripped)
        if type_match:
            timing_type = type_match.group(1)
        if SCALED_GROUPS.match(line) and timing_type in SCALED_TYPES and 'scalar' not in line:
            in_table = True
        if in_table and factor != 1.0 and 'index_' not in line and ('values' in line or re.match(r'\s*"', line)):
            line = scale_numbers(line, factor)
        if in_table and '}' in line:
            in_table = False
        output.append(line)
    with open(path, 'w') as handle:
        handle.writelines(output)


def write_lef(source, path, area):
    """Add an antenna gate area to every input pin of the macro."""
    lines = []
    for line in open(source):
        lines.append(line)
        if re.match(r'\s*DIRECTION\s+INPUT\s*;', line):
            indent = re.match(r'\s*', line).group(0)
            lines.append('%sANTENNAGATEAREA %s ;\n' % (indent, area))
    with open(path, 'w') as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--macro-lib', required=True)
    parser.add_argument('--macro-lef', required=True)
    parser.add_argument('--slow', required=True)
    parser.add_argument('--typical', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--antenna-gate-area', default='0.06')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    typical_text = open(args.typical).read()
    slow, slow_arcs = corner_ratio(open(args.slow).read(), typical_text)
    fast, fast_arcs = corner_ratio(open(args.fast).read(), typical_text)

    source = open(args.macro_lib).readlines()
    limited = set()
    views = [
        ('sram_tt.lib', args.macro + '_tt_025C_1v80', 1.0,
         'Kit view of %s with a 0.5 ns max_transition on every input, in place of the 0.04 ns on its address and mask buses.' % args.macro),
        ('sram_ss.lib', args.macro + '_ss_100C_1v60', slow,
         'ESTIMATE for ss_100C_1v60: the kit view of %s with delay, setup and hold tables scaled by %.4f, '
         'the slow-to-typical delay ratio of the kit\'s standard cells. Not characterized.' % (args.macro, slow)),
        ('sram_ff.lib', args.macro + '_ff_n40C_1v95', fast,
         'ESTIMATE for ff_n40C_1v95: the kit view of %s with delay, setup and hold tables scaled by %.4f, '
         'the fast-to-typical delay ratio of the kit\'s standard cells. Not characterized.' % (args.macro, fast)),
    ]
    for name, library_name, factor, note in views:
        write_liberty(source, os.path.join(args.out, name), library_name, factor, note, limited)
    write_lef(args.macro_lef, os.path.join(args.out, args.macro + '.lef'), args.antenna_gate_area)

    with open(os.path.join(args.out, 'sram_limited_pins.txt'), 'w') as handle:
        for bus in sorted(limited):
            handle.write('%s\n' % bus)

    with open(os.path.join(args.out, 'corner_ratios.txt'), 'w') as handle:
        handle.write('Delay ratio to tt_025C_1v80 (geometric mean over slews %s ns and loads %s pF)\n\n'
                     % (SLEWS, LOADS))
        handle.write('%-28s %14s %14s\n' % ('arc', 'ss_100C_1v60', 'ff_n40C_1v95'))
        for cell, pin, related in REFERENCE_ARCS:
            arc = '%s %s->%s' % (cell.replace('sky130_fd_sc_hd__', ''), related, pin)
            handle.write('%-28s %14.4f %14.4f\n' % (arc, slow_arcs[cell], fast_arcs[cell]))
        handle.write('%-28s %14.4f %14.4f\n' % ('all arcs', slow, fast))
    print('corner ratios: slow %.4f fast %.4f' % (slow, fast))


if __name__ == '__main__':
    main()
