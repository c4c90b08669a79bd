#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one block (a layout and an ECO of it).

A net counts as changed when its routing statements differ after whitespace is folded, as new when only the
second file has it and as removed when only the first has it. This is a development figure for comparing ECO
trials; the sign-off's frozen check counts nets_rerouted its own way (on release 1.4's ECO this script gives
3,621 changed and 419 new nets where the sign-off counts 3,978). A file without a NETS section, or whose
section holds another number of nets than its header gives, fails."""
import argparse
import re
import sys


def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    header = re.search(r'^NETS\s+(\d+)\s*;', text, re.M)
    end = text.find('\nEND NETS', header.end() if header else 0)
    if header is None or end < 0:
        sys.exit(f'{path}: no NETS section')
    nets = {}
    for match in re.finditer(r'^\s*-\s+(\S+)(.*?);\s*$', text[header.end():end], re.M | re.S):
        body = match.group(2)
        start = body.find('+ ROUTED')
        nets[match.group(1)] = ' '.join(body[start:].split()) if start >= 0 else ''
    if len(nets) != int(header.group(1)):
        sys.exit(f'{path}: {len(nets)} nets read, the header gives {header.group(1)}')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('base', help='DEF of the layout before the change')
    parser.add_argument('changed', help='DEF of the layout after it')
    args = parser.parse_args()
    base = read_nets(args.base)
    after = read_nets(args.changed)
    changed = sum(1 for name in base if name in after and base[name] != after[name])
    new = sum(1 for name in after if name not in base)
    removed = sum(1 for name in base if name not in after)
    print(f'nets: {len(base)} before, {len(after)} after; {changed} changed, {new} new, {removed} removed')


if __name__ == '__main__':
    main()
