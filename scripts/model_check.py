#!/usr/bin/env python3
"""Holds a Liberty model of ictcp_tmo to the block's own port timing at one corner and mode.

usage: model_check.py compare --block TABLE --model TABLE --sdc SDC --title TEXT --out RESULT
       model_check.py scale --liberty LIB --pin PIN --factor F --out BAD.lib

The tables come from scripts/model_timing.tcl, both timed with the same hand-off SDC. The first form writes
one line per port and check into RESULT and exits 1 on a difference beyond its limit, a port timed in one
session only, a port missing from either, or a line that it cannot read. The second writes a copy of a model
with the delay and constraint tables of one pin scaled, as the bad input of the self-test.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import pin_group  # noqa: E402

# The model's constraint tables are read at their first index (no driving cell, ideal clock at the pin), as the
# block sees its ports, so only the rounding of the written values and the port net, which the model keeps as
# a pin capacitance, are left.
INPUT_LIMIT = 0.005
# The clock-to-output tables are interpolated in load between their first two indices, and the model session
# applies the SDC's derates to a whole arc where the block applies them cell by cell.
OUTPUT_LIMIT = 0.010
COLUMNS = ('direction', 'setup', 'hold', 'late', 'early', 'bare_late', 'bare_early')


class Unreadable(Exception):
    pass


def tcl_words(line):
    words = re.findall(r'\{([^{}]*)\}|(\S+)', line)
    return [braced or plain for braced, plain in words]


def read_table(path, role):
    ports, clocks = {}, {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split()[:2] != ['#', role]:
        raise Unreadable(f'{path}: no {role} heading')
    for number, line in enumerate(lines[1:], 2):
        words = tcl_words(line)
        if len(words) == 3 and words[1] == 'clock' and role == 'block':
            clocks[words[0]] = float(words[2])
        elif len(words) == 8 and words[1] in ('in', 'out'):
            values = dict(zip(COLUMNS, words[1:]))
            for key in COLUMNS[1:]:
                if values[key] != '-':
                    values[key] = float(values[key])
            if words[0] in ports:
                raise Unreadable(f'{path}:{number}: {words[0]} appears twice')
            ports[words[0]] = values
        else:
            raise Unreadable(f'{path}:{number}: cannot read {line!r}')
    if not ports:
        raise Unreadable(f'{path}: no ports')
    return ports, clocks


def bounded_ports(path):
    """Ports that the SDC bounds by set_max_delay -ignore_clock_latency."""
    text = open(path).read().replace('\\\n', ' ')
    found = set()
    for line in text.splitlines():
        if line.startswith('set_max_delay') and '-ignore_clock_latency' in line and '-from' in line:
            found.update(re.findall(r'get_ports \{([^}]+)\}', line))
    return found


def compare(arguments):
    block, clocks = read_table(arguments.block, 'block')
    model, _ = read_table(arguments.model, 'model')
    bounded = bounded_ports(arguments.sdc)
    if not clocks:
        raise Unreadable(f'{arguments.block}: no clock arrivals')
    insertion = max(clocks.values())
    failures, rows = [], []
    largest = {}

    for port in sorted(set(block) | set(model)):
        if port not in model:
            failures.append(f'{port}: in the block, missing from the model')
            continue
        if port not in block:
            failures.append(f'{port}: in the model, missing from the block')
            continue
        ours, theirs = block[port], model[port]
        if ours['direction'] != theirs['direction']:
            failures.append(f'{port}: {ours["direction"]} in the block, {theirs["direction"]} in the model')
            continue
        checks = ('setup', 'hold') if ours['direction'] == 'in' else ('late', 'early')
        for check in checks:
            mine, other = ours[check], theirs[check]
            if mine == '-' and other == '-':
                continue
            if mine == '-' or other == '-':
                failures.append(f'{port} {check}: {mine} in the block, {other} in the model')
                continue
            # Slack at an input, clock-to-output at an output; a positive difference is an optimistic model
            difference = other - mine if ours['direction'] == 'in' else mine - other
            if port in bounded and check == 'setup':
                kind, low, high = 'bounded', -INPUT_LIMIT, insertion + INPUT_LIMIT
            elif ours['direction'] == 'in':
                kind, low, high = 'input', -INPUT_LIMIT, INPUT_LIMIT
            else:
                kind, low, high = 'output', -OUTPUT_LIMIT, OUTPUT_LIMIT
            passed = low <= difference <= high
            rows.append((port, check, mine, other, difference, low, high, passed))
            if not passed:
                failures.append(f'{port} {check}: block {mine:.4f}, model {other:.4f}, difference {difference:+.4f} '
                                f'outside {low:+.3f} to {high:+.3f} ns')
            key = (kind, check)
            if key not in largest or abs(difference) > abs(largest[key][0]):
                largest[key] = (difference, port)

    # Outputs without derates: how far the block's own variation lies from the bare model
    late = [(block[port]['late'] - model[port]['bare_late'], port) for port in block
            if port in model and block[port]['late'] != '-' and model[port]['bare_late'] != '-']
    early = [(model[port]['bare_early'] - block[port]['early'], port) for port in block
             if port in model and block[port]['early'] != '-' and model[port]['bare_early'] != '-']

    with open(arguments.out, 'w') as handle:
        handle.write(f'{arguments.title}\n')
        handle.write('Difference: model slack less block slack at an input, block clock-to-output less model\n'
                     'clock-to-output at an output (ns); both sessions read the same SDC with its uncertainty and '
                     'derates.\n\n')
        handle.write(f'{"port":22s} {"check":6s} {"block":>9s} {"model":>9s} {"difference":>10s} '
                     f'{"limits":>17s}  result\n')
        for port, check, mine, other, difference, low, high, passed in rows:
            handle.write(f'{port:22s} {check:6s} {mine:9.4f} {other:9.4f} {difference:+10.4f} '
                         f'{low:+8.3f} {high:+8.3f}  {"pass" if passed else "FAIL"}\n')
        handle.write('\n')
        summary = [f'{arguments.title}: {len(block)} ports, {len(rows)} checks compared']
        for (kind, check), (difference, port) in sorted(largest.items()):
            summary.append(f'  largest {kind} {check} difference {difference:+.4f} ns at {port}')
        if bounded:
            summary.append(f'  bounded ports {", ".join(sorted(bounded))}: the model folds the clock insertion '
                           f'into its setup, limit {insertion:.4f} ns')
        if late and early:
            summary.append(f'  without derates: the block\'s late clock-to-output up to {max(late)[0]:+.4f} ns '
                           f'above the model ({max(late)[1]}), its early one up to {max(early)[0]:.4f} ns below '
                           f'({max(early)[1]})')
        else:
            failures.append('no clock-to-output times without derates')
        summary += [f'FAIL: {failure}' for failure in failures]
        summary.append('MODEL CHECK FAILED' if failures else 'MODEL CHECK PASSED')
        handle.write('\n'.join(summary) + '\n')
    print('\n'.join(summary[:1] + summary[1:][-25:]))
    return 1 if failures else 0


def scale(arguments):
    text = open(arguments.liberty).read()
    _, start, end = pin_group(text, arguments.pin, arguments.liberty)
    body = text[start:end]

    def scaled(table):
        numbers = re.sub(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?',
                         lambda number: f'{float(number.group(0)) * arguments.factor:.5f}', table.group(2))
        return table.group(1) + numbers

    pattern = r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\w*\)\s*\{\s*values\s*)(\([^;]*\))'
    body, count = re.subn(pattern, scaled, body)
    if count == 0:
        sys.exit(f'pin {arguments.pin} has no delay or constraint tables')
    with open(arguments.out, 'w') as handle:
        handle.write(text[:start] + body + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    comparing = commands.add_parser('compare')
    for name in ('--block', '--model', '--sdc', '--title', '--out'):
        comparing.add_argument(name, required=True)
    scaling = commands.add_parser('scale')
    scaling.add_argument('--liberty', required=True)
    scaling.add_argument('--pin', required=True)
    scaling.add_argument('--factor', required=True, type=float)
    scaling.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == 'compare':
            return compare(arguments)
        scale(arguments)
        return 0
    except (Unreadable, OSError, ValueError) as error:
        print(f'FAIL: {error}')
        print('MODEL CHECK FAILED')
        return 1


if __name__ == '__main__':
    sys.exit(main())
