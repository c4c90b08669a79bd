#!/usr/bin/env python3
"""Copy a flat gate netlist without some output ports of its top, whose nets then stay as inner wires.

usage: strip_ports.py NETLIST OUT PORT...
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r'\bmodule\s+\S+\s*\((.*?)\)\s*;', text, re.S)
    if not header:
        sys.exit('strip_ports.py: no module header in %s' % source)
    names = [name.strip() for name in header.group(1).split(',')]
    missing = ports - set(names)
    if missing:
        sys.exit('strip_ports.py: no port %s in %s' % (' '.join(sorted(missing)), source))
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ', '.join(kept) + text[header.end(1):]

    # The declarations become wires, so that the drivers stay connected inside.
    pattern = re.compile(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(%s)\s*;' % '|'.join(map(re.escape, ports)), re.M)
    text, count = pattern.subn(r'\1wire\2\3;', text)
    if count != len(ports):
        sys.exit('strip_ports.py: found %d of %d output declarations' % (count, len(ports)))
    with open(target, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
