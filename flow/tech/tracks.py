#!/usr/bin/env python3
"""Routing tracks for every routing layer, from the kit's tracks file, checked against the technology LEF."""

import argparse
import sys


def lef_layers(path):
    """Routing layers of a technology LEF with their pitch and offset (x, y)."""
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'LAYER' and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[0] == 'END' and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] in ('TYPE', 'PITCH', 'OFFSET', 'DIRECTION'):
            values = [word for word in words[1:] if word != ';']
            layers[name][words[0]] = values
    return {layer: fields for layer, fields in layers.items() if fields.get('TYPE') == ['ROUTING']}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--tracks', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    tracks = {}
    for line in open(args.tracks):
        words = line.split()
        if len(words) == 4:
            layer, axis, offset, pitch = words
            tracks.setdefault(layer, {})[axis.upper()] = (float(offset), float(pitch))

    layers = lef_layers(args.lef)
    lines = ['# Routing tracks of sky130_fd_sc_hd, from the kit\'s tracks file']
    for layer in layers:
        if layer not in tracks or set(tracks[layer]) != {'X', 'Y'}:
            sys.exit('tracks.py: no X and Y tracks for routing layer %s' % layer)
        pitch = [float(value) for value in layers[layer]['PITCH']]
        preferred = 'Y' if layers[layer]['DIRECTION'] == ['HORIZONTAL'] else 'X'
        if abs(tracks[layer][preferred][1] - pitch[0]) > 1e-6:
            sys.exit('tracks.py: %s pitch %.3f in the tracks file, %.3f in the LEF'
                     % (layer, tracks[layer][preferred][1], pitch[0]))
        (x_offset, x_pitch), (y_offset, y_pitch) = tracks[layer]['X'], tracks[layer]['Y']
        lines.append('make_tracks %s -x_offset %.3f -x_pitch %.3f -y_offset %.3f -y_pitch %.3f'
                     % (layer, x_offset, x_pitch, y_offset, y_pitch))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('tracks: %d routing layers' % (len(lines) - 1))


if __name__ == '__main__':
    main()
