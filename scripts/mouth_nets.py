#!/usr/bin/env python3
"""Nets through each channel mouth of a placed layout, against the routing tracks of the mouth.

usage: mouth_nets.py --plan build/floorplan/plan.json --def build/place/ictcp_tmo.def

A net passes a mouth when it has a cell pin inside the channel and one in the band beyond the mouth. Cells
are taken at their origin. Tracks are the horizontal met1 and met3 tracks across the channel's height between
the keep-outs, and for the frame-store corridor the vertical met2 and met4 tracks across its width. Exits 1
when the plan or the DEF lacks a section that the count needs.
"""

import argparse
import json
import re
import sys

PITCH = {'met1': 0.34, 'met2': 0.46, 'met3': 0.68, 'met4': 0.92}


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not units or not components or not nets:
        raise ValueError(f'{path}: no UNITS, COMPONENTS or NETS section')
    scale = int(units.group(1))
    places = {}
    for match in re.finditer(r'-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', components.group(1)):
        places[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    pins = {}
    for entry in nets.group(1).split(';'):
        name = re.match(r'\s*-\s+(\S+)', entry)
        if not name:
            continue
        pins[name.group(1)] = [places[c] for c in re.findall(r'\(\s*(\S+)\s+\S+\s*\)', entry) if c in places]
    if not places or not pins:
        raise ValueError(f'{path}: no placed cells or no nets')
    return pins


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.plan) as stream:
            plan = json.load(stream)
        channels = {name: plan['channels'][name] for name in ('W1', 'W2', 'E1', 'E2')}
        corridor = plan['corridor']
        nets = read_def(arguments.layout)
    except (OSError, KeyError, ValueError) as error:
        print(f'MOUTH NETS FAIL: {error}')
        return 1

    print(f"{'mouth':6} {'height':>7} {'met1':>5} {'met3':>5} {'nets':>5}")
    for name, box in channels.items():
        west = name.startswith('W')
        count = 0
        for points in nets.values():
            if not any(inside(point, box) for point in points):
                continue
            if any(p[0] > box[2] if west else p[0] < box[0] for p in points):
                count += 1
        height = box[3] - box[1]
        print(f'{name:6} {height:7.2f} {int(height / PITCH["met1"]):5d} {int(height / PITCH["met3"]):5d} {count:5d}')
    width = corridor[1] - corridor[0]
    print(f'corridor {width:.2f} um wide: {int(width / PITCH["met2"])} met2 and {int(width / PITCH["met4"])} met4 tracks')
    return 0


if __name__ == '__main__':
    sys.exit(main())
