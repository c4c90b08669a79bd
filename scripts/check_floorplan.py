#!/usr/bin/env python3
"""Holds a layout of ictcp_tmo to its floorplan settings.

usage: check_floorplan.py --def PLACED.def --scan-def SCAN.def [--setup flow/setup.tcl]
       check_floorplan.py --def PLACED.def --move-pin PIN --write BAD.def

The first form exits 1 on any miss. The second writes a copy of the DEF with one pin moved to the
opposite edge, as the bad input of the self-test.
"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys


def flow_settings(setup):
    script = (
        'source [lindex $argv 0]\n'
        'foreach name {sram_master macro_columns macro_edge_gap macro_halo channel_min target_utilization '
        'die_area core_area aspect_ratio gcell_pitch macro_top_window pin_interfaces signal_layers '
        'filler_pattern pdk_ref} {\n'
        '  puts [list $name [string map [list "\\n" { }] [set $name]]]\n'
        '}\n'
        'if {[info exists outline_slot]} {\n'
        '  puts [list outline_slot $outline_slot]\n'
        '}\n')
    result = subprocess.run(['tclsh', '/dev/stdin', setup], input=script, capture_output=True, text=True,
                            env=dict(os.environ, PDK_ROOT=os.environ.get('PDK_ROOT', '/opt/pdk')))
    if result.returncode != 0:
        sys.exit(f'cannot read {setup}: {result.stderr.strip()}')
    settings = {}
    for line in result.stdout.splitlines():
        name, value = tcl_list(line)
        settings[name] = value
    return settings


def tcl_list(text):
    items, depth, word, quoted = [], 0, '', False
    for char in text:
        if char == '{':
            if depth > 0:
                word += char
            depth += 1
        elif char == '}':
            depth -= 1
            if depth > 0:
                word += char
            else:
                items.append(word)
                word = ''
                quoted = True
        elif char.isspace() and depth == 0:
            if word or quoted:
                if word:
                    items.append(word)
                word, quoted = '', False
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]

    rows = []
    for match in re.finditer(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count_x, count_y, step_x = (int(match.group(i)) for i in (2, 3, 4, 5, 6))
        rows.append((x / units, y / units, (x + count_x * step_x) / units))

    components = {}
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', match.group(3))
        components[match.group(1)] = {
            'master': match.group(2),
            'status': place.group(1) if place else 'UNPLACED',
            'x': int(place.group(2)) / units if place else None,
            'y': int(place.group(3)) / units if place else None,
            'orient': place.group(4) if place else None,
        }

    pins = {}
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for entry in re.split(r'\n\s*- ', '\n' + section):
        match = re.match(r'\s*(\S+) \+ NET (\S+)', entry)
        if not match:
            continue
        layers = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        places = re.findall(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        pins[match.group(1).replace('\\', '')] = {
            'net': match.group(2),
            'special': '+ SPECIAL' in entry,
            'layers': sorted({layer[0] for layer in layers}),
            'places': [(int(x) / units, int(y) / units) for x, y, _ in places],
        }

    blockages = []
    match = re.search(r'^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES', text, re.M | re.S)
    for entry in (match.group(1).split(';') if match else []):
        rect = re.search(r'- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        if rect:
            blockages.append({'soft': 'SOFT' in rect.group(1) or 'PARTIAL' in rect.group(1),
                              'box': [int(rect.group(i)) / units for i in range(2, 6)]})

    def section_layers(name):
        found = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.M | re.S)
        if not found:
            return {}
        layers = {}
        for entry in re.split(r'\n\s*- ', '\n' + found.group(1)):
            net = entry.split(None, 1)[0] if entry.strip() else None
            for layer in re.findall(r'(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (met\d|li1)', entry):
                layers.setdefault(layer, set()).add(net)
        return layers

    return {'units': units, 'die': die, 'rows': rows, 'components': components, 'pins': pins,
            'blockages': blockages, 'net_layers': section_layers('NETS'),
            'special_layers': section_layers('SPECIALNETS'), 'text': text}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r'MACRO (\S+)(.*?)END \1', text, re.S):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def check(arguments):
    settings = flow_settings(arguments.setup)
    layout = read_def(arguments.placed_def)
    scan = read_def(arguments.scan_def)
    failures, notes = [], []
    tolerance = 0.01

    sram = settings['sram_master']
    sizes = lef_sizes([os.path.join(settings['pdk_ref'], 'sky130_fd_sc_hd', 'lef', 'sky130_fd_sc_hd.lef')])
    macro_width, macro_height = 683.1, 416.54

    rows = layout['rows']
    if not rows:
        return ['no rows in the placed DEF'], notes
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), None]
    row_height = 2.72
    core[3] = max(r[1] for r in rows) + row_height

    # Utilization at the floorplan, scan flops in
    fillers = tcl_list(settings['filler_pattern'])
    cell_area = 0.0
    for name, component in scan['components'].items():
        master = component['master']
        if master == sram or any(fnmatch.fnmatch(master, pattern) for pattern in fillers):
            continue
        if master not in sizes:
            failures.append(f'no LEF size for {master}')
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    macros = {name: c for name, c in layout['components'].items() if c['master'] == sram}
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - len(macros) * macro_width * macro_height
    utilization = cell_area / free_area
    # The outline was sized at the starting utilization and is frozen since, so utilization follows the netlist
    # and the outline must be the frozen one
    target = float(settings['target_utilization'])
    notes.append(f'utilization {100 * utilization:.2f}% at the floorplan, in the outline frozen at {100 * target:.0f}%')
    die = layout['die']
    frozen_die = [float(value) for value in tcl_list(settings['die_area'])]
    frozen_core = [float(value) for value in tcl_list(settings['core_area'])]
    if any(abs(a - b) > 0.005 for a, b in zip(die, frozen_die)):
        failures.append(f'die {die} differs from the frozen outline {frozen_die}')
    if any(abs(a - b) > 0.005 for a, b in zip(core, frozen_core)):
        failures.append(f'core {[round(value, 2) for value in core]} differs from the frozen core {frozen_core}')

    # A derivative laid out in a slot of the chip's floorplan keeps to its width and height
    if 'outline_slot' in settings:
        slot_width, slot_height = (float(value) for value in tcl_list(settings['outline_slot']))
        notes.append(f'slot {slot_width:.2f} x {slot_height:.2f} um')
        if die[2] - die[0] > slot_width + 0.0005 or die[3] - die[1] > slot_height + 0.0005:
            failures.append(f'die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um exceeds the slot of '
                            f'{slot_width:.2f} x {slot_height:.2f} um')

    aspect = (die[2] - die[0]) / (die[3] - die[1])
    notes.append(f'die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}')
    if abs(aspect - float(settings['aspect_ratio'])) > 0.02:
        failures.append(f'die aspect {aspect:.3f}, planned {settings["aspect_ratio"]}')

    # Macro columns
    columns = tcl_list(settings['macro_columns'])
    gap = float(settings['macro_edge_gap'])
    halo = float(settings['macro_halo'])
    gcell = float(settings['gcell_pitch'])
    window_low, window_high = (float(v) for v in tcl_list(settings['macro_top_window']))
    if len(macros) != 6:
        failures.append(f'{len(macros)} macros, planned 6')
    swapped = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX', 'W': 'R90', 'E': 'R270', 'FW': 'MX90', 'FE': 'MY90'}
    for side, column in zip(columns[0::2], columns[1::2]):
        entries = tcl_list(column)
        expected_top = core[3]
        for wrapper, orient in zip(entries[0::2], entries[1::2]):
            matches = [n for n in macros if n.split('.')[0].split('/')[0] == wrapper]
            if len(matches) != 1:
                failures.append(f'{wrapper}: {len(matches)} macros')
                continue
            macro = macros[matches[0]]
            x0, y0 = macro['x'], macro['y']
            x1, y1 = x0 + macro_width, y0 + macro_height
            if macro['status'] not in ('FIXED', 'FIRM'):
                failures.append(f'{wrapper} is {macro["status"]}, not fixed')
            if swapped.get(macro['orient'], macro['orient']) != orient:
                failures.append(f'{wrapper} is {swapped.get(macro["orient"], macro["orient"])}, planned {orient}')
            if side == 'west' and abs(x0 - core[0] - gap) > 0.5:
                failures.append(f'{wrapper} stands {x0 - core[0]:.2f} um off the west core edge, planned {gap}')
            if side == 'east' and abs(core[2] - x1 - gap) > 0.5:
                failures.append(f'{wrapper} stands {core[2] - x1:.2f} um off the east core edge, planned {gap}')
            if expected_top == core[3] and abs(y1 - core[3]) > tolerance:
                failures.append(f'{wrapper} top at {y1:.2f}, not flush with the north core edge {core[3]:.2f}')
            if expected_top != core[3]:
                channel = expected_top - y1
                notes.append(f'channel above {wrapper}: {channel:.2f} um')
                if channel < float(settings['channel_min']):
                    failures.append(f'channel above {wrapper} is {channel:.2f} um, under {settings["channel_min"]}')
            offset = y1 % gcell
            if not window_low - tolerance <= offset <= window_high + tolerance:
                failures.append(f'{wrapper} top {offset:.2f} um above a router line, outside {window_low}..{window_high}')
            keepout = [x0 - halo if side == 'east' else core[0], y0 - halo,
                       x1 + halo if side == 'west' else core[2], min(y1 + halo, core[3])]
            covered = any(not b['soft'] and b['box'][0] <= keepout[0] + tolerance and b['box'][1] <= keepout[1] + tolerance
                          and b['box'][2] >= keepout[2] - tolerance and b['box'][3] >= keepout[3] - tolerance
                          for b in layout['blockages'])
            if not covered:
                failures.append(f'{wrapper}: no hard blockage over its keep-out {keepout}')
            intruders = [n for n, c in layout['components'].items()
                         if c['master'] != sram and c['x'] is not None and c['master'] in sizes
                         and c['x'] < keepout[2] - tolerance and c['x'] + sizes[c['master']][0] > keepout[0] + tolerance
                         and c['y'] < keepout[3] - tolerance and c['y'] + sizes[c['master']][1] > keepout[1] + tolerance]
            if intruders:
                failures.append(f'{wrapper}: {len(intruders)} cells in its keep-out, such as {intruders[0]}')
            expected_top = y0
        south = expected_top - core[1]
        notes.append(f'south channel ({side}): {south:.2f} um')

    # Pins on their edges
    interfaces = tcl_list(settings['pin_interfaces'])
    edge_of = {}
    for name, edge, span, patterns in zip(interfaces[0::4], interfaces[1::4], interfaces[2::4], interfaces[3::4]):
        for pattern in tcl_list(patterns):
            edge_of[pattern] = (name, edge)
    signal_layers = settings['signal_layers']
    low, high = (int(v[3:]) for v in signal_layers.split('-'))
    allowed = {f'met{i}' for i in range(low, high + 1)}
    for pin, entry in layout['pins'].items():
        if entry['special']:
            if entry['layers'] != ['met5']:
                failures.append(f'supply pin {pin} on {entry["layers"]}, planned met5')
            continue
        group = next((edge_of[p] for p in edge_of if fnmatch.fnmatchcase(pin, p)), None)
        if group is None:
            failures.append(f'pin {pin} belongs to no interface')
            continue
        if not entry['places']:
            failures.append(f'pin {pin} is not placed')
            continue
        x, y = entry['places'][0]
        sides = {'west': abs(x - die[0]), 'east': abs(die[2] - x), 'south': abs(y - die[1]), 'north': abs(die[3] - y)}
        nearest = min(sides, key=sides.get)
        if nearest != group[1] or sides[nearest] > 1.0:
            failures.append(f'pin {pin} ({group[0]}) on the {nearest} edge at ({x:.2f}, {y:.2f}), planned {group[1]}')
        for layer in entry['layers']:
            if layer not in allowed:
                failures.append(f'pin {pin} on {layer}, outside {signal_layers}')

    # Routing layers: signals on met1..met4, met5 only for supply
    for layer, nets in layout['net_layers'].items():
        if layer not in allowed and layer != 'li1':
            failures.append(f'{len(nets)} signal nets on {layer}, such as {sorted(nets)[0]}')
    for layer, nets in layout['special_layers'].items():
        if layer == 'met5' and not nets <= {'VPWR', 'VGND'}:
            failures.append(f'met5 carries {sorted(nets - {"VPWR", "VGND"})}')
    if 'met5' not in layout['special_layers']:
        failures.append('no met5 supply straps')
    return failures, notes


def move_pin(arguments):
    layout = read_def(arguments.placed_def)
    die = layout['die']
    units = layout['units']
    text = layout['text']
    name = re.escape(arguments.move_pin)
    pattern = re.compile(r'(- ' + name + r' \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)', re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f'no placed pin {arguments.move_pin}')
    x, y = int(match.group(2)), int(match.group(3))
    mirrored_x = int(die[2] * units) - x + int(die[0] * units)
    mirrored_y = int(die[3] * units) - y + int(die[1] * units)
    on_side_edge = min(x - die[0] * units, die[2] * units - x) < min(y - die[1] * units, die[3] * units - y)
    if on_side_edge:
        replacement = f'{match.group(1)}{mirrored_x} {y}{match.group(4)}{match.group(5)}{match.group(6)}'
    else:
        replacement = f'{match.group(1)}{x} {mirrored_y}{match.group(4)}{match.group(5)}{match.group(6)}'
    with open(arguments.write, 'w') as stream:
        stream.write(text[:match.start()] + replacement + text[match.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--def', dest='placed_def', required=True)
    parser.add_argument('--scan-def')
    parser.add_argument('--setup', default=os.path.join(os.path.dirname(__file__), '..', 'flow', 'setup.tcl'))
    parser.add_argument('--move-pin')
    parser.add_argument('--write')
    parser.add_argument('--json')
    arguments = parser.parse_args()

    if arguments.move_pin:
        if not arguments.write:
            parser.error('--move-pin needs --write')
        move_pin(arguments)
        return 0
    if not arguments.scan_def:
        parser.error('--scan-def is needed for the check')
    failures, notes = check(arguments)
    for note in notes:
        print(note)
    for failure in failures:
        print(f'FAIL: {failure}')
    if arguments.json:
        with open(arguments.json, 'w') as stream:
            json.dump({'failures': failures, 'notes': notes}, stream, indent=1)
    print(f'floorplan check: {len(failures)} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
