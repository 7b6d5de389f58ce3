#!/usr/bin/env python3
# ============================================================================
# liberty_compare.py: two Liberty views compared arc by arc
# ============================================================================

import argparse
import re
import sys

SPECIAL = set('(){}:;,')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

class Parser:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        self.text = text.replace('\\\n', ' ')
        self.path = path
        self.position = 0

    def fail(self, message):
        line = self.text.count('\n', 0, self.position) + 1
        raise SystemExit(f'{self.path}:{line}: {message}')

    def skip(self, newlines=True):
        blanks = ' \t\r\n' if newlines else ' \t\r'
        while self.position < len(self.text) and self.text[self.position] in blanks:
            self.position += 1

    def peek(self):
        return self.text[self.position] if self.position < len(self.text) else ''

    def name(self):
        start = self.position
        while self.position < len(self.text) and self.text[self.position] not in SPECIAL \
                and not self.text[self.position].isspace():
            self.position += 1
        if start == self.position:
            self.fail(f'name expected, found {self.peek()!r}')
        return self.text[start:self.position]

    def arguments(self):
        # Read from after the opening parenthesis. Quoted strings keep their commas.
        args = []
        current = ''
        while True:
            char = self.peek()
            if char == '':
                self.fail('unterminated argument list')
            self.position += 1
            if char == '"':
                end = self.text.find('"', self.position)
                if end < 0:
                    self.fail('unterminated string')
                current += self.text[self.position:end]
                self.position = end + 1
            elif char == ',':
                args.append(current.strip())
                current = ''
            elif char == ')':
                if current.strip() or args:
                    args.append(current.strip())
                return args
            else:
                current += char

    def value(self):
        # A simple attribute ends at its semicolon or, as some writers
        # leave the semicolon out, at the end of its line
        start = self.position
        while self.peek() not in (';', '\n', '}', ''):
            if self.peek() == '"':
                end = self.text.find('"', self.position + 1)
                if end < 0:
                    self.fail('unterminated string')
                self.position = end + 1
            else:
                self.position += 1
        value = self.text[start:self.position].strip()
        if self.peek() == ';':
            self.position += 1
        return value.strip('"')

    def body(self, group):
        while True:
            self.skip()
            char = self.peek()
            if char == '}':
                self.position += 1
                return
            if char == '':
                if group.kind == 'file':
                    return
                self.fail(f'group {group.kind} not closed')
            if char == ';':
                self.position += 1
                continue
            key = self.name()
            self.skip(newlines=False)
            char = self.peek()
            if char == ':':
                self.position += 1
                self.skip(newlines=False)
                group.attributes[key] = self.value()
            elif char == '(':
                self.position += 1
                args = self.arguments()
                self.skip()
                if self.peek() == '{':
                    self.position += 1
                    child = Group(key, args)
                    self.body(child)
                    group.groups.append(child)
                else:
                    if self.peek() == ';':
                        self.position += 1
                    group.complex.setdefault(key, []).append(args)
            else:
                self.fail(f'unread statement {key!r}')

    def parse(self):
        top = Group('file', [])
        self.body(top)
        return top


# ----------------------------------------------------------------------------
# Pins, arcs and tables
# ----------------------------------------------------------------------------

def numbers(path, args):
    values = []
    for arg in args:
        row = []
        for field in arg.replace('\\', ' ').split(','):
            field = field.strip()
            if not field:
                continue
            try:
                row.append(float(field))
            except ValueError:
                raise SystemExit(f'{path}: unread table value {field!r}')
        values.append(row)
    return values


def pins_of(group):
    for child in group.groups:
        if child.kind == 'pin':
            yield child
        elif child.kind in ('bus', 'bundle'):
            yield from pins_of(child)


def read(path):
    top = Parser(path).parse()
    libraries = [group for group in top.groups if group.kind == 'library']
    if len(libraries) != 1:
        raise SystemExit(f'{path}: {len(libraries)} library groups')
    cells = {}
    for cell in libraries[0].groups:
        if cell.kind != 'cell':
            continue
        pins = {}
        arcs = {}
        for pin in pins_of(cell):
            for name in pin.args:
                pins[name] = pin.attributes.get('direction', '')
                for timing in pin.groups:
                    if timing.kind != 'timing':
                        continue
                    base = (name, timing.attributes.get('related_pin', ''),
                            timing.attributes.get('timing_type', 'combinational'),
                            timing.attributes.get('timing_sense', ''),
                            timing.attributes.get('when', ''))
                    key = base
                    count = 1
                    while key in arcs:
                        count += 1
                        key = base + (count,)
                    tables = {}
                    for table in timing.groups:
                        if 'values' not in table.complex:
                            continue
                        indices = tuple(tuple(numbers(path, table.complex[index][0])[0])
                                        for index in ('index_1', 'index_2', 'index_3')
                                        if index in table.complex)
                        tables[table.kind] = (indices, numbers(path, table.complex['values'][0]))
                    arcs[key] = tables
        cells[cell.args[0]] = (pins, arcs)
    if not cells:
        raise SystemExit(f'{path}: no cell')
    return cells


def arc_name(key):
    pin, related, kind = key[:3]
    name = f'{pin} from {related} {kind}' if related else f'{pin} {kind}'
    if key[4]:
        name += f' when {key[4]}'
    return name


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--margin', type=float, required=True, help='ns, on every table value')
    parser.add_argument('--top', type=int, default=10, help='differences printed')
    args = parser.parse_args()

    reference = read(args.reference)
    candidate = read(args.candidate)
    faults = []
    differences = []
    arc_count = 0
    table_count = 0

    for cell in sorted(set(reference) | set(candidate)):
        if cell not in candidate or cell not in reference:
            faults.append(f'cell {cell} only in {args.reference if cell in reference else args.candidate}')
            continue
        pins_a, arcs_a = reference[cell]
        pins_b, arcs_b = candidate[cell]
        for pin in sorted(set(pins_a) | set(pins_b)):
            if pin not in pins_b:
                faults.append(f'{cell}: pin {pin} missing from the candidate')
            elif pin not in pins_a:
                faults.append(f'{cell}: pin {pin} not in the reference')
            elif pins_a[pin] != pins_b[pin]:
                faults.append(f'{cell}: pin {pin} is {pins_a[pin]} and {pins_b[pin]}')
        for key in sorted(set(arcs_a) | set(arcs_b), key=str):
            if key not in arcs_b:
                faults.append(f'{cell}: arc {arc_name(key)} missing from the candidate')
                continue
            if key not in arcs_a:
                faults.append(f'{cell}: arc {arc_name(key)} not in the reference')
                continue
            arc_count += 1
            tables_a, tables_b = arcs_a[key], arcs_b[key]
            for table in sorted(set(tables_a) | set(tables_b)):
                if table not in tables_a or table not in tables_b:
                    faults.append(f'{cell}: arc {arc_name(key)} has {table} in one view only')
                    continue
                table_count += 1
                (index_a, values_a), (index_b, values_b) = tables_a[table], tables_b[table]
                if len(index_a) != len(index_b) or any(
                        len(x) != len(y) or any(abs(p - q) > 1e-9 for p, q in zip(x, y))
                        for x, y in zip(index_a, index_b)):
                    faults.append(f'{cell}: arc {arc_name(key)} {table} has other indices')
                    continue
                shape_a = [len(row) for row in values_a]
                shape_b = [len(row) for row in values_b]
                if shape_a != shape_b:
                    faults.append(f'{cell}: arc {arc_name(key)} {table} has {shape_a} and {shape_b} values')
                    continue
                worst = None
                for row, (row_a, row_b) in enumerate(zip(values_a, values_b)):
                    for column, (a, b) in enumerate(zip(row_a, row_b)):
                        if worst is None or abs(b - a) > abs(worst[0]):
                            worst = (b - a, row, column, a, b)
                differences.append((abs(worst[0]), cell, key, table) + worst)

    differences.sort(key=lambda item: item[0], reverse=True)
    over = [item for item in differences if item[0] > args.margin]

    print(f'reference  {args.reference}')
    print(f'candidate  {args.candidate}')
    print(f'compared   {arc_count} arcs, {table_count} tables, margin {args.margin} ns')
    if differences:
        print()
        print(f"{'difference':>10}  {'reference':>9}  {'candidate':>9}  {'entry':<7}  {'table':<16}  arc")
        for _, cell, key, table, difference, row, column, a, b in differences[:args.top]:
            flag = '  over' if abs(difference) > args.margin else ''
            print(f'{difference:+10.4f}  {a:9.4f}  {b:9.4f}  {row},{column:<5}  {table:<16}  '
                  f'{cell} {arc_name(key)}{flag}')
    for fault in faults:
        print(f'fault: {fault}')
    print()
    if faults or over or arc_count == 0:
        print(f'LIBERTY COMPARE FAIL: {len(faults)} structural faults, {len(over)} tables beyond '
              f'{args.margin} ns')
        return 1
    largest = differences[0]
    print(f'LIBERTY COMPARE PASS: {arc_count} arcs, largest difference {largest[4]:+.4f} ns '
          f'({largest[3]} of {arc_name(largest[2])})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
