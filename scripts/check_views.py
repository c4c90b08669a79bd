#!/usr/bin/env python3
"""Holds the hand-off views of ictcp_tmo to one another.

usage: check_views.py check --lef LEF --netlist V --pg-netlist V --liberty LIB... [--setup flow/setup.tcl]
       check_views.py drop --liberty LIB --port PORT --out BAD.lib

The first form exits 1 on any mismatch and on any statement that it cannot read. The second writes a copy of
a Liberty model without one pin, as the bad input of the self-test.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import flow_settings, tcl_list  # noqa: E402

TOP = 'ictcp_tmo'
SUPPLIES = {'VPWR': 'power', 'VGND': 'ground'}


class Unreadable(Exception):
    pass


def bit_of(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def add_bit(ports, name, direction, source):
    base, bit = bit_of(name)
    entry = ports.setdefault(base, {'direction': direction, 'bits': set()})
    if entry['direction'] != direction:
        raise Unreadable(f'{source}: {name} is {direction}, other bits of {base} are {entry["direction"]}')
    if bit is not None:
        if bit in entry['bits']:
            raise Unreadable(f'{source}: {name} appears twice')
        entry['bits'].add(bit)


# LEF

def lef_statements(path):
    blocks = {'MACRO': 2, 'PIN': 2, 'PORT': 1, 'OBS': 1, 'UNITS': 1}
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if words[-1] == ';':
            yield words[:-1]
        elif blocks.get(words[0]) == len(words) or (words[0] == 'END' and len(words) <= 2):
            yield words
        else:
            raise Unreadable(f'{path}:{number}: cannot read {line.strip()!r}')


def read_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    scope = []
    header = {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'UNITS', 'DATABASE'}
    pin_attributes = {'DIRECTION', 'USE', 'SHAPE'}
    for words in lef_statements(path):
        keyword = words[0]
        where = scope[-1] if scope else 'library'
        if keyword == 'END':
            if len(words) == 2 and words[1] == 'LIBRARY':
                break
            if not scope:
                raise Unreadable(f'{path}: END {" ".join(words[1:])} outside any block')
            closed = scope.pop()
            if closed == 'units':
                continue
            layer = None
            if closed == 'pin':
                pin = None
            continue
        if where == 'library':
            if keyword == 'UNITS':
                scope.append('units')
            elif keyword in header:
                pass
            elif keyword == 'MACRO':
                if macro is not None:
                    raise Unreadable(f'{path}: a second macro {words[1]}')
                macro = {'name': words[1], 'size': None}
                scope.append('macro')
            else:
                raise Unreadable(f'{path}: cannot read {" ".join(words)}')
        elif where == 'units':
            if keyword != 'DATABASE':
                raise Unreadable(f'{path}: cannot read {" ".join(words)}')
        elif where == 'macro':
            if keyword == 'PIN':
                pin = pins.setdefault(words[1], {'direction': None, 'use': 'signal', 'shapes': []})
                scope.append('pin')
            elif keyword == 'OBS':
                scope.append('obs')
            elif keyword == 'SIZE' and len(words) == 4 and words[2] == 'BY':
                macro['size'] = (float(words[1]), float(words[3]))
            elif keyword in ('FOREIGN', 'CLASS', 'ORIGIN', 'SYMMETRY', 'SITE', 'PROPERTY'):
                pass
            else:
                raise Unreadable(f'{path}: cannot read {" ".join(words)}')
        elif where == 'pin':
            if keyword == 'DIRECTION':
                pin['direction'] = words[1].lower()
            elif keyword == 'USE':
                pin['use'] = words[1].lower()
            elif keyword == 'PORT':
                scope.append('port')
            elif keyword in pin_attributes or keyword.startswith('ANTENNA'):
                pass
            else:
                raise Unreadable(f'{path}: cannot read {" ".join(words)} in a pin')
        elif where in ('port', 'obs'):
            if keyword == 'LAYER':
                layer = words[1]
            elif keyword == 'RECT' and len(words) == 5 and layer:
                box = tuple(float(value) for value in words[1:])
                if where == 'port':
                    pin['shapes'].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            else:
                raise Unreadable(f'{path}: cannot read {" ".join(words)} in a {where}')
    if scope:
        raise Unreadable(f'{path}: the file ends inside a {scope[-1]}')
    if macro is None or macro['size'] is None:
        raise Unreadable(f'{path}: no macro with a size')
    return macro, pins, obstructions


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f'{path}:{line}: cannot read {text[position:position + 30]!r}')
        token = match.group(0)
        position = match.end()
        if not (token.isspace() or token.startswith('/*') or token == '\\\n'):
            tokens.append((token[1:-1] if token.startswith('"') else token, line))
        line += token.count('\n')
    return tokens


def read_liberty_groups(path):
    """Returns the top group as (kind, arguments, attributes, subgroups)."""
    tokens = liberty_tokens(path)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            found = tokens[index] if index < len(tokens) else ('end of file', '-')
            raise Unreadable(f'{path}:{found[1]}: expected {value!r}, found {found[0]!r}')
        index += 1

    def arguments():
        nonlocal index
        expect('(')
        values = []
        while index < len(tokens) and tokens[index][0] != ')':
            if tokens[index][0] != ',':
                values.append(tokens[index][0])
            index += 1
        expect(')')
        return values

    def group(kind):
        nonlocal index
        values = arguments()
        expect('{')
        attributes, groups = {}, []
        while index < len(tokens) and tokens[index][0] != '}':
            name, line = tokens[index]
            if name in '(){}:;,':
                raise Unreadable(f'{path}:{line}: unexpected {name!r}')
            index += 1
            following = tokens[index][0] if index < len(tokens) else ''
            if following == ':':
                index += 1
                attributes[name] = tokens[index][0]
                index += 1
                if index < len(tokens) and tokens[index][0] == ';':
                    index += 1
            elif following == '(':
                start = index
                values_here = arguments()
                if index < len(tokens) and tokens[index][0] == '{':
                    index = start
                    groups.append(group(name))
                else:
                    attributes.setdefault(name, values_here)
                    if index < len(tokens) and tokens[index][0] == ';':
                        index += 1
            else:
                raise Unreadable(f'{path}:{line}: cannot read statement {name!r}')
        expect('}')
        return (kind, values, attributes, groups)

    if not tokens or tokens[0][0] != 'library':
        raise Unreadable(f'{path}: no library group')
    index = 1
    library = group('library')
    if index != len(tokens):
        raise Unreadable(f'{path}:{tokens[index][1]}: text after the library group')
    return library


def read_liberty(path):
    library = read_liberty_groups(path)
    types = {}
    for kind, values, attributes, _ in library[3]:
        if kind == 'type':
            low, high = sorted(int(attributes[key]) for key in ('bit_from', 'bit_to'))
            types[values[0]] = (low, high, int(attributes['bit_width']))
    cells = [item for item in library[3] if item[0] == 'cell']
    if len(cells) != 1:
        raise Unreadable(f'{path}: {len(cells)} cells, expected one')
    cell = cells[0]
    ports, supplies, arcs = {}, {}, {}

    def pin_entry(name, attributes, groups, bus=None):
        direction = attributes.get('direction')
        if direction not in ('input', 'output', 'inout'):
            raise Unreadable(f'{path}: pin {name} has no direction')
        if bus is not None and not name.startswith(bus + '['):
            name = f'{bus}[{name}]'
        add_bit(ports, name, direction, path)
        for timing in groups:
            if timing[0] == 'timing':
                arcs.setdefault(name, []).append(timing)

    for kind, values, attributes, groups in cell[3]:
        if kind == 'pin':
            pin_entry(values[0], attributes, groups)
        elif kind == 'bus':
            name = values[0]
            bus_type = attributes.get('bus_type')
            if bus_type not in types:
                raise Unreadable(f'{path}: bus {name} has no known bus_type')
            low, high, width = types[bus_type]
            if width != high - low + 1:
                raise Unreadable(f'{path}: type {bus_type} gives {width} bits for {low} to {high}')
            members = [item for item in groups if item[0] == 'pin']
            for _, member_values, member_attributes, member_groups in members:
                pin_entry(member_values[0], {**attributes, **member_attributes}, member_groups, bus=name)
            if name not in ports:
                raise Unreadable(f'{path}: bus {name} holds no pins')
            ports[name]['declared'] = (low, high)
        elif kind == 'pg_pin':
            supplies[values[0]] = attributes.get('pg_type', '')
    temperature = float(library[2].get('nom_temperature', 'nan'))
    voltage = float(library[2].get('nom_voltage', 'nan'))
    return {'cell': cell[1][0], 'ports': ports, 'supplies': supplies, 'arcs': arcs,
            'temperature': temperature, 'voltage': voltage}


# Verilog

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    match = re.search(r'\bmodule\s+' + TOP + r'\s*\((.*?)\)\s*;(.*?)\bendmodule\b', text, re.S)
    if not match:
        raise Unreadable(f'{path}: no module {TOP}')
    listed = [name.strip() for name in match.group(1).split(',') if name.strip()]
    ports = {}
    declaration = re.compile(r'(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?'
                             r'([A-Za-z_][\w$]*(?:\s*,\s*[A-Za-z_][\w$]*)*)\s*$')
    for statement in match.group(2).split(';'):
        statement = statement.strip()
        if not re.match(r'(input|output|inout)\b', statement):
            continue
        found = declaration.match(statement)
        if not found:
            raise Unreadable(f'{path}: cannot read declaration {statement[:60]!r}')
        direction, high, low, names = found.groups()
        for name in re.split(r'\s*,\s*', names):
            if name in ports:
                raise Unreadable(f'{path}: {name} is declared twice')
            if high is None:
                ports[name] = {'direction': direction, 'bits': set()}
            else:
                first, last = sorted((int(high), int(low)))
                ports[name] = {'direction': direction, 'bits': set(range(first, last + 1))}
    if sorted(listed) != sorted(ports):
        raise Unreadable(f'{path}: the port list and the declarations name different ports')
    return ports


# Comparison

def describe(entry):
    if not entry['bits']:
        return entry['direction']
    bits = sorted(entry['bits'])
    return f'{entry["direction"]} [{bits[-1]}:{bits[0]}]' + ('' if len(bits) == bits[-1] - bits[0] + 1 else
                                                           f' with {len(bits)} bits')


def edge_of_box(box, size):
    x0, y0, x1, y1 = box
    touching = [side for side, touches in (('west', x0 <= 0.001), ('east', x1 >= size[0] - 0.001),
                                           ('south', y0 <= 0.001), ('north', y1 >= size[1] - 0.001)) if touches]
    return touching


def check(arguments):
    failures = []
    macro, lef_pins, obstructions = read_lef(arguments.lef)
    netlist = read_netlist(arguments.netlist)
    pg_netlist = read_netlist(arguments.pg_netlist)
    models = [(os.path.basename(path), read_liberty(path)) for path in arguments.liberty]

    # Ports of every view
    lef_ports = {}
    for name, pin in lef_pins.items():
        if pin['direction'] is None:
            failures.append(f'LEF pin {name} has no direction')
            continue
        if name in SUPPLIES:
            continue
        add_bit(lef_ports, name, pin['direction'], arguments.lef)
    views = [('netlist', netlist), ('LEF', lef_ports)] + [(name, model['ports']) for name, model in models]
    supply_free = {name: entry for name, entry in pg_netlist.items() if name not in SUPPLIES}
    views.append(('power netlist', supply_free))
    reference_name, reference = views[0]
    for view_name, ports in views[1:]:
        for name in sorted(set(reference) | set(ports)):
            if name not in ports:
                failures.append(f'{name}: in the {reference_name}, missing from the {view_name}')
            elif name not in reference:
                failures.append(f'{name}: in the {view_name}, missing from the {reference_name}')
            elif describe(ports[name]) != describe(reference[name]):
                failures.append(f'{name}: {describe(ports[name])} in the {view_name}, '
                                f'{describe(reference[name])} in the {reference_name}')
    for view_name, ports in views[2:]:
        for name, entry in ports.items():
            if 'declared' in entry and entry['bits'] and (min(entry['bits']), max(entry['bits'])) != entry['declared']:
                failures.append(f'{name}: bus type of the {view_name} spans {entry["declared"]}, its pins '
                                f'[{max(entry["bits"])}:{min(entry["bits"])}]')

    # Supplies
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            failures.append(f'LEF has no {name} pin')
        else:
            layers = sorted({layer for layer, _ in pin['shapes']})
            if pin['use'] != use or layers != ['met5']:
                failures.append(f'LEF pin {name} is {pin["use"]} on {layers}, planned {use} on met5 straps')
        if pg_netlist.get(name, {}).get('direction') != 'inout':
            failures.append(f'power netlist has no inout {name}')
        if name in netlist:
            failures.append(f'netlist without supplies declares {name}')
        for model_name, model in models:
            if name not in model['supplies']:
                failures.append(f'{model_name} has no pg_pin {name}')

    # Obstructions: met1 to met4 over the whole block, nothing on met5 over the strap pins
    whole = (0.0, 0.0) + macro['size']
    for layer in ('met1', 'met2', 'met3', 'met4'):
        boxes = obstructions.get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= whole[2] and box[3] >= whole[3] for box in boxes):
            failures.append(f'LEF obstruction on {layer} does not cover the block')
    if 'met5' in obstructions:
        failures.append(f'LEF has {len(obstructions["met5"])} met5 obstructions over the supply straps')

    # Signal pins on their planned edges and layers
    settings = flow_settings(arguments.setup)
    interfaces = tcl_list(settings['pin_interfaces'])
    planned = []
    for name, edge, _, patterns in zip(interfaces[0::4], interfaces[1::4], interfaces[2::4], interfaces[3::4]):
        planned += [(pattern, name, edge) for pattern in tcl_list(patterns)]
    low, high = (int(value[3:]) for value in settings['signal_layers'].split('-'))
    allowed = {f'met{level}' for level in range(low, high + 1)}
    edges = {}
    for name, pin in sorted(lef_pins.items()):
        if name in SUPPLIES:
            continue
        group = next(((group, edge) for pattern, group, edge in planned
                      if re.fullmatch(re.escape(pattern).replace(r'\*', '.*').replace(r'\?', '.'), name)), None)
        if group is None:
            failures.append(f'LEF pin {name} belongs to no interface of the floorplan settings')
            continue
        if not pin['shapes']:
            failures.append(f'LEF pin {name} has no shape')
            continue
        for layer, box in pin['shapes']:
            if layer not in allowed:
                failures.append(f'LEF pin {name} on {layer}, outside {settings["signal_layers"]}')
            sides = edge_of_box(box, macro['size'])
            if sides != [group[1]]:
                failures.append(f'LEF pin {name} ({group[0]}) touches {sides or "no edge"}, planned {group[1]}')
        edges.setdefault(group, 0)
        edges[group] += 1

    # Corner of each model, and the order of its output delays
    corner_pattern = re.compile(r'(ss|tt|ff)_(n?\d+)C_(\d)v(\d+)')
    order = []
    for model_name, model in models:
        if model['cell'] != TOP:
            failures.append(f'{model_name} models cell {model["cell"]}')
        match = corner_pattern.search(model_name)
        if not match:
            failures.append(f'{model_name} names no corner')
            continue
        temperature = float(match.group(2).replace('n', '-'))
        voltage = float(f'{match.group(3)}.{match.group(4)}')
        if abs(model['temperature'] - temperature) > 0.01 or abs(model['voltage'] - voltage) > 0.001:
            failures.append(f'{model_name} is characterized at {model["temperature"]} C and {model["voltage"]} V')
        delays = []
        for arcs in model['arcs'].values():
            for _, _, attributes, tables in arcs:
                if attributes.get('timing_type') != 'rising_edge' or 'sdf_cond' in attributes:
                    continue
                for kind, _, table, _ in tables:
                    if kind == 'cell_rise':
                        delays.append(float(re.split(r'[,\s]+', table['values'][0].strip())[0]))
        if not delays:
            failures.append(f'{model_name} has no clock-to-output arcs')
            continue
        mode = 'shift' if '.shift.' in model_name else 'func'
        order.append((sum(delays) / len(delays), match.group(1), model_name, mode))

    # Within a mode, a faster corner must give shorter clock-to-output delays
    ranks = {'ss': 0, 'tt': 1, 'ff': 2}
    order.sort(key=lambda item: (item[3], ranks[item[1]]))
    for (slower, _, slow_name, slow_mode), (faster, _, fast_name, fast_mode) in zip(order, order[1:]):
        if slow_mode == fast_mode and faster >= slower:
            failures.append(f'{fast_name} has a mean clock-to-output delay of {faster:.3f} ns, not below '
                            f'{slow_name} ({slower:.3f} ns)')

    # Printed summary
    print(f'LEF {os.path.basename(arguments.lef)}: {macro["name"]} {macro["size"][0]} x {macro["size"][1]} um, '
          f'{sum(1 for name in lef_pins if name not in SUPPLIES)} signal pins, supplies {sorted(SUPPLIES)} on met5, '
          f'obstructions on {sorted(obstructions)}')
    for (group, edge), count in sorted(edges.items(), key=lambda item: item[0]):
        print(f'  {group:10s} {edge:6s} {count:4d} pins')
    widths = sum(len(entry['bits']) or 1 for entry in netlist.values())
    print(f'netlist {os.path.basename(arguments.netlist)}: {len(netlist)} ports, {widths} bits; '
          f'power netlist {os.path.basename(arguments.pg_netlist)}: {len(pg_netlist)} ports')
    for model_name, model in models:
        arcs = sum(len(arcs) for arcs in model['arcs'].values())
        mean = next((f'{delay:.3f} ns' for delay, _, name, _ in order if name == model_name), 'none')
        print(f'Liberty {model_name}: cell {model["cell"]}, {len(model["ports"])} ports, {arcs} timing groups, '
              f'{model["temperature"]:g} C, {model["voltage"]:g} V, mean clock-to-output {mean}')
    for failure in failures:
        print(f'FAIL: {failure}')
    print('VIEWS CHECK FAILED' if failures else 'VIEWS CHECK PASSED')
    return 1 if failures else 0


def pin_group(text, pin, path):
    """Start of the pin group, its opening brace and its closing brace in a Liberty text."""
    match = re.search(r'\n\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        sys.exit(f'no pin {pin} in {path}')
    depth, position = 0, match.end() - 1
    while True:
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                break
        position += 1
    return match.start(), match.end(), position


def drop(arguments):
    text = open(arguments.liberty).read()
    start, _, end = pin_group(text, arguments.port, arguments.liberty)
    with open(arguments.out, 'w') as handle:
        handle.write(text[:start] + text[end + 1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    checking = commands.add_parser('check')
    checking.add_argument('--lef', required=True)
    checking.add_argument('--netlist', required=True)
    checking.add_argument('--pg-netlist', required=True)
    checking.add_argument('--liberty', required=True, action='append')
    checking.add_argument('--setup', default=os.path.join(os.path.dirname(__file__), '..', 'flow', 'setup.tcl'))
    dropping = commands.add_parser('drop')
    dropping.add_argument('--liberty', required=True)
    dropping.add_argument('--port', required=True)
    dropping.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == 'check':
            return check(arguments)
        drop(arguments)
        return 0
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f'FAIL: {error}')
        print('VIEWS CHECK FAILED')
        return 1


if __name__ == '__main__':
    sys.exit(main())
