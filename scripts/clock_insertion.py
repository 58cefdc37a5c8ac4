#!/usr/bin/env python3
"""Clock insertion delay of a hardened level as its Liberty views state it."""

import argparse
import bisect
import hashlib
import re
import subprocess
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or child.args[:1] == [name])]


def parse(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            stack.pop()
            index += 1
            continue
        name = token
        index += 1
        if tokens[index] == ':':
            end = tokens.index(';', index)
            stack[-1].attributes[name] = ' '.join(tokens[index + 1:end]).strip('"')
            index = end + 1
        elif tokens[index] == '(':
            end = tokens.index(')', index)
            args = [value.strip('"') for value in tokens[index + 1:end] if value != ',']
            index = end + 1
            if index < len(tokens) and tokens[index] == '{':
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[name] = args
                if index < len(tokens) and tokens[index] == ';':
                    index += 1
        else:
            raise ValueError(f'unexpected token {tokens[index]!r} after {name!r}')
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(',')]


def at_slew(table, template, slew):
    index = numbers(table.attributes.get('index_1') or template.attributes['index_1'])
    values = numbers(table.attributes['values'])
    if len(index) != len(values):
        raise ValueError('table is not one-dimensional in input transition')
    if not index[0] <= slew <= index[-1]:
        raise ValueError(f'slew {slew} ps outside the table, {index[0]} to {index[-1]} ps')
    upper = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (slew - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def insertion(path, pins, slews):
    with open(path) as file:
        library = parse(file.read()).find('library')[0]
    if library.attributes.get('time_unit') != '1ps':
        raise ValueError(f'{path}: time unit {library.attributes.get("time_unit")}, 1ps expected')
    templates = {group.args[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f'{path}: {len(cells)} cells, one expected')
    found = {}
    for pin_name in pins:
        pins_found = cells[0].find('pin', pin_name)
        if not pins_found:
            raise ValueError(f'{path}: no pin {pin_name}')
        arcs = {timing.attributes.get('timing_type'): timing for timing in pins_found[0].find('timing')}
        for side in ('min', 'max'):
            arc = arcs.get(f'{side}_clock_tree_path')
            if arc is None:
                raise ValueError(f'{path}: pin {pin_name} has no {side}_clock_tree_path')
            for edge in ('rise', 'fall'):
                tables = arc.find(f'cell_{edge}')
                if not tables:
                    raise ValueError(f'{path}: pin {pin_name} {side} path has no cell_{edge}')
                template = templates.get(tables[0].args[0])
                for slew in slews:
                    found[pin_name, edge, side, slew] = at_slew(tables[0], template, slew)
    return found


def source_commit():
    try:
        return subprocess.run(['git', 'describe', '--always', '--dirty', '--abbrev=12'],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return 'unknown'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--view', action='append', required=True, metavar='CORNER=LIB',
                        help='corner label and Liberty view, in the order to report')
    parser.add_argument('--pin', action='append', required=True, help='clock pin')
    parser.add_argument('--slew', action='append', type=float, required=True, help='input transition, ps')
    parser.add_argument('--run', default='', help='run name to print with the figures')
    options = parser.parse_args()

    views = [view.split('=', 1) for view in options.view]
    lines = ['clock insertion delay from the Liberty views, ps; rising and falling edge at the port',
             f'views of run {options.run or "(not named)"}, read at commit {source_commit()}']
    rows = []
    try:
        for corner, path in views:
            with open(path, 'rb') as file:
                digest = hashlib.sha256(file.read()).hexdigest()
            lines.append(f'  {corner:<3} {path}  sha256 {digest}')
            found = insertion(path, options.pin, options.slew)
            for pin in options.pin:
                for slew in options.slew:
                    rows.append(f'{pin:<6} {corner:<6} {slew:>6.0f}'
                                + ''.join(f' {found[pin, edge, side, slew]:>9.1f}'
                                          for edge in ('rise', 'fall') for side in ('min', 'max')))
    except (OSError, ValueError, IndexError, KeyError) as error:
        print('\n'.join(lines))
        print(f'CLOCK INSERTION FAIL: {error}')
        return 1

    lines.append(f'{"pin":<6} {"corner":<6} {"slew":>6} {"rise min":>9} {"rise max":>9} {"fall min":>9} {"fall max":>9}')
    lines.extend(sorted(rows, key=lambda row: options.pin.index(row.split()[0])))
    print('\n'.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())
