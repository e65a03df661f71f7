"""Cell functions read from Liberty files: pins, Boolean functions, flops, latches and clock gates."""

import gzip
import re

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*(?:,[^)]*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
SEQUENTIAL_GROUPS = ('ff', 'latch', 'statetable')
CELL_ATTRIBUTES = ('clock_gating_integrated_cell', 'dont_use')
PIN_ATTRIBUTES = ('direction', 'function', 'state_function', 'internal_node', 'clock_gate_enable_pin',
                  'clock_gate_test_pin', 'clock_gate_clock_pin', 'clock_gate_out_pin')
SEQUENTIAL_ATTRIBUTES = ('clocked_on', 'next_state', 'clear', 'preset', 'clear_preset_var1',
                         'clear_preset_var2', 'enable', 'data_in', 'table')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.order = []
        self.attributes = {}
        self.sequential = []

    def pins_of(self, direction):
        return [name for name in self.order if self.pins[name].get('direction') == direction]


def read(path, cells=None):
    """Return {name: Cell} for every cell of a Liberty file (plain or gzipped)."""
    cells = {} if cells is None else cells
    opener = gzip.open if path.endswith('.gz') else open
    stack = []
    cell = pin = sequential = None
    with opener(path, 'rt') as text:
        for line in text:
            if '{' not in line and '}' not in line and ':' not in line:
                continue
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip()
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind == 'pin' and cell is not None and len(stack) == 3:
                    pin = cell.pins.setdefault(name, {})
                    if name not in cell.order:
                        cell.order.append(name)
                elif kind in SEQUENTIAL_GROUPS and cell is not None and len(stack) == 3:
                    variables = [word.strip() for word in opened.group(0).split('(', 1)[1].split(')')[0].split(',')]
                    sequential = {'kind': kind, 'variables': [word.strip('" ') for word in variables]}
                    cell.sequential.append(sequential)
                if kind == 'statetable':
                    statetable_line = line
                    while line.count('}') < 1:
                        line = next(text)
                        statetable_line += line
                    sequential['table'] = re.search(r'table\s*:\s*"([^"]*)"', statetable_line, re.S).group(1)
                    stack.pop()
                    sequential = None
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                where = stack[-1]
                if where == 'cell' and key in CELL_ATTRIBUTES and cell is not None:
                    cell.attributes[key] = value
                elif where == 'pin' and key in PIN_ATTRIBUTES and pin is not None:
                    pin[key] = value
                elif where in SEQUENTIAL_GROUPS and key in SEQUENTIAL_ATTRIBUTES and sequential is not None:
                    sequential[key] = value
            for _ in range(line.count('}')):
                if not stack:
                    raise ValueError('%s: unbalanced braces near: %s' % (path, line.strip()))
                closed = stack.pop()
                if closed == 'cell':
                    cell = None
                elif closed == 'pin':
                    pin = None
                elif closed in SEQUENTIAL_GROUPS:
                    sequential = None
    if stack:
        raise ValueError('%s: %d groups left open' % (path, len(stack)))
    return cells


# Boolean expressions
# Liberty precedence, tightest first: ' and !, then ^, then & * and a space, then | and +.

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'()^&*|+])")


def tokenize(text):
    tokens, position = [], 0
    text = text.strip()
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise ValueError('unreadable function: %r' % text)
        tokens.append(found.group(1))
        position = found.end()
    return tokens


def parse(text):
    tokens = tokenize(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = disjunction()
            if take() != ')':
                raise ValueError('unbalanced parenthesis in %r' % text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise ValueError('unexpected %r in %r' % (token, text))
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ('|', '+', ')'):
            if peek() in ('&', '*'):
                take()
            node = ('and', node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError('trailing %r in %r' % (peek(), text))
    return tree


def verilog(tree, rename=None):
    kind = tree[0]
    if kind == 'const':
        return "1'b%d" % tree[1]
    if kind == 'var':
        return rename.get(tree[1], tree[1]) if rename else tree[1]
    if kind == 'not':
        return '~' + verilog(tree[1], rename)
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return '(%s %s %s)' % (verilog(tree[1], rename), operator, verilog(tree[2], rename))


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(variables(node) for node in tree[1:]))
