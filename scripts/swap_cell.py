#!/usr/bin/env python3
"""Copy a gate netlist with the first instance of one cell changed to another cell of the same pins.

usage: swap_cell.py NETLIST OUT FROM_CELL TO_CELL [PREFIX]

With PREFIX, the instance is the first whose name begins with it (a module's cells, such as u_spline.).
"""

import re
import sys


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    source, target, old, new = sys.argv[1:5]
    prefix = sys.argv[5] if len(sys.argv) == 6 else ''
    text = open(source).read()

    match = re.search(r'^(\s*)%s(\s+)(\\?%s\S*)' % (re.escape(old), re.escape(prefix)), text, re.M)
    if not match:
        sys.exit('swap_cell.py: no instance of %s named %s* in %s' % (old, prefix, source))
    start = match.start(0) + len(match.group(1))
    text = text[:start] + new + text[start + len(old):]

    with open(target, 'w') as stream:
        stream.write(text)
    print('swap_cell.py: %s is now %s in %s' % (match.group(3), new, target))


if __name__ == '__main__':
    main()
