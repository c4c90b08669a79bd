"""Small Liberty reader: cell groups, their pins and timing tables."""

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or (child.args and child.args[0] == name))]

    def first(self, kind, name=None):
        found = self.find(kind, name)
        return found[0] if found else None


def _unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_group(text):
    """Parse one Liberty group (e.g. a whole cell) from its text."""
    tokens = [token for token in TOKEN.findall(re.sub(r'/\*.*?\*/', '', text, flags=re.S)) if token != '\\\n']
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2
        args = []
        while tokens[position] != ')':
            if tokens[position] != ',':
                args.append(_unquote(tokens[position]))
            position += 1
        position += 1
        node = Group(kind, args)
        if tokens[position] != '{':
            return node
        position += 1
        while tokens[position] != '}':
            word = tokens[position]
            following = tokens[position + 1]
            if following == ':':
                value = tokens[position + 2]
                node.attrs[word] = _unquote(value)
                position += 3
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
            elif following == '(':
                node.children.append(group())
                if position < len(tokens) and tokens[position] == ';':
                    position += 1
            else:
                position += 1
        position += 1
        return node

    return group()


def cell_text(library_text, cell):
    """Return the text of one cell group of a library."""
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), library_text)
    if not match:
        raise KeyError('cell %s not found' % cell)
    depth = 0
    for index in range(match.end() - 1, len(library_text)):
        character = library_text[index]
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
            if depth == 0:
                return library_text[match.start():index + 1]
    raise ValueError('cell %s is not closed' % cell)


def cell_names(library_text):
    return re.findall(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', library_text)


def numbers(text):
    return [float(value) for value in re.split(r'[,\s]+', text.strip()) if value]


def table(group):
    """Return (index_1, index_2, rows) of a two-dimensional table group."""
    first = numbers(group.attrs.get('index_1', ''))
    second = numbers(group.attrs.get('index_2', ''))
    values = [group for group in group.children if group.kind == 'values']
    rows = [numbers(row) for row in values[0].args]
    return first, second, rows


def lookup(group, x, y):
    """Bilinear interpolation of a table at (index_1, index_2) = (x, y)."""
    first, second, rows = table(group)

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        for low in range(len(axis) - 1):
            if value <= axis[low + 1] or low == len(axis) - 2:
                span = axis[low + 1] - axis[low]
                return low, low + 1, (value - axis[low]) / span
        return 0, 0, 0.0

    i0, i1, fx = bracket(first, x)
    j0, j1, fy = bracket(second, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx
