#!/usr/bin/env python3
"""Content stamp of a stage's inputs.

usage: stamp.py STAMP [--text WORDS]... FILE...

Writes the SHA-256 of the named files (and texts, such as command lines or tool versions) to STAMP, but only when
it differs from what STAMP holds, so that make redoes a stage when the content of its inputs changes and never
for a newer date alone.
"""

import hashlib
import os
import sys


def main():
    arguments = sys.argv[1:]
    if not arguments:
        sys.exit(__doc__)
    stamp = arguments.pop(0)
    entries = []
    while arguments:
        word = arguments.pop(0)
        if word == '--text':
            entries.append(('text', arguments.pop(0) if arguments else ''))
        else:
            entries.append(('file', word))

    lines = []
    for kind, value in entries:
        if kind == 'text':
            lines.append('%s  text:%s' % (hashlib.sha256(value.encode()).hexdigest(), value))
            continue
        if not os.path.isfile(value):
            sys.exit('stamp.py: %s is missing' % value)
        digest = hashlib.sha256()
        with open(value, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                digest.update(block)
        lines.append('%s  %s' % (digest.hexdigest(), value))
    content = '\n'.join(lines) + '\n'

    if os.path.isfile(stamp) and open(stamp).read() == content:
        return
    os.makedirs(os.path.dirname(stamp) or '.', exist_ok=True)
    temporary = stamp + '.new'
    with open(temporary, 'w') as handle:
        handle.write(content)
    os.replace(temporary, stamp)


if __name__ == '__main__':
    main()
