#!/usr/bin/env python3
# ============================================================================
# view_arcs.py: clocked output arcs of the Liberty views
# ============================================================================
#
# view_arcs.py loads MODEL
# view_arcs.py rewrite MODEL SWEEP LATE EARLY

import argparse
import os
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*$')
COMPLEX = re.compile(r'^(\s*)(\w+)\s*\((.*)\)\s*;\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')

CLOCK_EDGES = {'rising_edge': 'rise', 'falling_edge': 'fall'}
TABLES = {
    'cell_rise':       ('rise', 'arrival'),
    'cell_fall':       ('fall', 'arrival'),
    'rise_transition': ('rise', 'slew'),
    'fall_transition': ('fall', 'slew'),
}
SIDES = {'late': 'max', 'early': 'min'}


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------
# The parser is line based, as write_timing_model writes one statement a
# line. Any line that is not a group, an attribute or a closing brace stops it.
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args.strip().strip('"')
        self.line = line
        self.groups = []
        self.simple = {}
        self.complex = {}
        self.repeated = set()

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name):
        entry = self.simple.get(name)
        return None if entry is None else entry[0].strip('"')


def parse(lines, path):
    root = Group('file', '', 0)
    stack = [root]
    for number, text in enumerate(lines, 1):
        where = f'{path} line {number}'
        if not text.strip():
            continue
        match = GROUP.match(text)
        if match:
            group = Group(match.group(1), match.group(2), number)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if CLOSE.match(text):
            if len(stack) == 1:
                raise LibertyError(f'{where}: closing brace without a group')
            stack.pop()
            continue
        match = COMPLEX.match(text)
        if match:
            attributes, name, value = stack[-1].complex, match.group(2), match.group(3)
        else:
            match = SIMPLE.match(text)
            if not match:
                raise LibertyError(f'{where}: not understood: {text.strip()}')
            attributes, name, value = stack[-1].simple, match.group(1), match.group(2)
        if name in attributes:
            stack[-1].repeated.add(name)
        attributes[name] = (value, number)
    if len(stack) != 1:
        raise LibertyError(f'{path}: group at line {stack[-1].line} is not closed')
    libraries = root.children('library')
    if len(libraries) != 1 or len(root.groups) != 1:
        raise LibertyError(f'{path}: expected exactly one library group')
    return libraries[0]


def numbers(text, where):
    try:
        return [float(item) for item in text.strip().strip('"').split(',')]
    except ValueError:
        raise LibertyError(f'{where}: not a list of numbers: {text}') from None


# ----------------------------------------------------------------------------
# Clocked output arcs
# ----------------------------------------------------------------------------
# Returns {(port, clock pin, clock edge): (pin capacitance, tables)}, with
# tables as {table kind: (index, index line, values line)}.
def clocked_arcs(library, path):
    templates = {}
    for template in library.children('lu_table_template'):
        if 'variable_2' in template.simple:
            raise LibertyError(f'{path} line {template.line}: two-axis template')
        variable = template.value('variable_1')
        index = template.complex.get('index_1')
        templates[template.args] = (variable, index)

    cells = library.children('cell')
    if len(cells) != 1:
        raise LibertyError(f'{path}: expected exactly one cell')
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append((group, None))
        elif group.kind == 'bus':
            if group.children('timing'):
                raise LibertyError(f'{path} line {group.line}: bus with its own timing')
            for pin in group.children('pin'):
                pins.append((pin, group))

    arcs = {}
    for pin, bus in pins:
        direction = pin.value('direction') or (bus and bus.value('direction'))
        if direction != 'output':
            continue
        where = f'{path} line {pin.line}'
        if pin.repeated:
            raise LibertyError(f'{where}: repeated attributes {sorted(pin.repeated)}')
        if {'rise_capacitance', 'fall_capacitance'} & set(pin.simple):
            raise LibertyError(f'{where}: rise and fall capacitances are not handled')
        capacitance = pin.value('capacitance') or (bus and bus.value('capacitance'))
        if capacitance is None:
            raise LibertyError(f'{where}: output without capacitance')
        capacitance = numbers(capacitance, where)[0]
        for timing in pin.children('timing'):
            where = f'{path} line {timing.line}'
            timing_type = timing.value('timing_type')
            clock = timing.value('related_pin')
            if timing_type not in CLOCK_EDGES:
                raise LibertyError(f'{where}: output arc of type {timing_type} is not handled')
            if clock is None:
                raise LibertyError(f'{where}: clocked arc without related_pin')
            extra = set(timing.simple) - {'related_pin', 'timing_type'}
            if extra or timing.complex or timing.repeated:
                raise LibertyError(f'{where}: unexpected attributes {sorted(extra)}')
            key = (pin.args, clock, CLOCK_EDGES[timing_type])
            if key in arcs:
                raise LibertyError(f'{where}: second arc for {key}')
            tables = {}
            for table in timing.groups:
                table_where = f'{path} line {table.line}'
                if table.kind not in TABLES or table.kind in tables:
                    raise LibertyError(f'{table_where}: unexpected table {table.kind}')
                if set(table.complex) - {'index_1', 'values'} or table.simple or table.repeated:
                    raise LibertyError(f'{table_where}: unexpected table attributes')
                if table.args not in templates:
                    raise LibertyError(f'{table_where}: unknown template {table.args}')
                variable, template_index = templates[table.args]
                if variable != 'total_output_net_capacitance':
                    raise LibertyError(f'{table_where}: table is not against load')
                index = table.complex.get('index_1', template_index)
                if index is None or 'values' not in table.complex:
                    raise LibertyError(f'{table_where}: table without index or values')
                index_line = table.complex['index_1'][1] if 'index_1' in table.complex else None
                index = numbers(index[0], table_where)
                values, line = table.complex['values']
                if len(numbers(values, table_where)) != len(index):
                    raise LibertyError(f'{table_where}: values do not match the index')
                tables[table.kind] = (index, index_line, line)
            if set(tables) != set(TABLES):
                raise LibertyError(f'{where}: tables {sorted(tables)} incomplete')
            arcs[key] = (capacitance, tables)
    if not arcs:
        raise LibertyError(f'{path}: no clocked output arcs')
    return arcs


def load_key(load):
    return f'{load:.5f}'


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# One line per output, clock edge, output edge and side at one load:
#   port clock_pin clock_edge output_edge max|min load arrival_ps slew_ps
def read_sweep(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != 'END':
        raise LibertyError(f'{path} ends early')
    sweep = {}
    for number, text in enumerate(lines[:-1], 1):
        fields = text.split()
        if (len(fields) != 8 or fields[2] not in ('rise', 'fall')
                or fields[3] not in ('rise', 'fall') or fields[4] not in ('max', 'min')):
            raise LibertyError(f'{path} line {number}: unreadable: {text}')
        try:
            load, arrival, slew = (float(field) for field in fields[5:])
        except ValueError:
            raise LibertyError(f'{path} line {number}: unreadable: {text}') from None
        key = (fields[0], fields[1], fields[2], fields[3], fields[4], load_key(load))
        if key in sweep:
            raise LibertyError(f'{path} line {number}: repeated: {text}')
        sweep[key] = {'arrival': arrival, 'slew': slew}
    return sweep


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_loads(arguments):
    with open(arguments.model) as handle:
        lines = handle.read().splitlines()
    arcs = clocked_arcs(parse(lines, arguments.model), arguments.model)
    loads = set()
    for _, tables in arcs.values():
        for index, _, _ in tables.values():
            loads.update(load_key(load) for load in index)
    print(' '.join(sorted(loads, key=float)))


def command_rewrite(arguments):
    with open(arguments.model) as handle:
        lines = handle.read().splitlines()
    library = parse(lines, arguments.model)
    arcs = clocked_arcs(library, arguments.model)
    sweep = read_sweep(arguments.sweep)

    measured = {key[:3] for key in sweep}
    unmodelled = sorted(measured - set(arcs))
    if unmodelled:
        raise LibertyError(f'{len(unmodelled)} measured arcs are not in the model, '
                           f'first {unmodelled[:5]}')

    # The sweep loads are external to the port, while a reader of the view
    # adds the output pin's own capacitance to the load. That capacitance is
    # the port's wire when write_timing_model had parasitics, so it is added to
    # the index of every table to avoid counting the wire twice.
    views = {}
    for view, side in SIDES.items():
        output = list(lines)
        missing = set()
        for (port, clock, clock_edge), (capacitance, tables) in arcs.items():
            for kind, (index, index_line, line) in tables.items():
                edge, quantity = TABLES[kind]
                values = []
                for load in index:
                    key = (port, clock, clock_edge, edge, side, load_key(load))
                    if key not in sweep:
                        missing.add(key)
                        continue
                    values.append(f'{sweep[key][quantity]:.5f}')
                indent = COMPLEX.match(output[line - 1]).group(1)
                output[line - 1] = f'{indent}values("{",".join(values)}");'
                if capacitance == 0.0:
                    continue
                if index_line is None:
                    raise LibertyError(f'{port}: {kind} takes its index from the template, '
                                       f'which cannot be moved by the pin capacitance')
                shifted = ',  '.join(f'{load + capacitance:.5f}' for load in index)
                output[index_line - 1] = f'{indent}index_1("{shifted}");'
        if missing:
            raise LibertyError(f'{len(missing)} {view} points were not measured, '
                               f'first {sorted(missing)[:3]}')
        views[view] = output

    # Early view under its own library name
    number = library.line
    name = library.args
    text = views['early'][number - 1]
    renamed = re.sub(r'\(\s*"?' + re.escape(name) + r'"?\s*\)', f'({name}_early)', text)
    if renamed == text:
        raise LibertyError(f'{arguments.model} line {number}: library name not found')
    views['early'][number - 1] = renamed

    for view, output in views.items():
        path = getattr(arguments, view)
        header = [
            '/*',
            f' * {os.path.basename(path)}: {view} Liberty view of the crf macro. Generated file,',
            ' * written by scripts/views.tcl (write_timing_model on the final database with',
            ' * its extracted SPEF, one corner in the session) and scripts/view_arcs.py',
            ' * (clocked output arcs timed again at every load), from `make views`.',
            ' * Do not edit: rebuild it.',
            ' */',
        ]
        with open(path, 'w') as handle:
            handle.write('\n'.join(header + output) + '\n')
    print(f'{len(arcs)} clocked output arcs rewritten from {len(sweep)} sweep points')


def main():
    parser = argparse.ArgumentParser(description='Clocked output arcs of the Liberty views')
    commands = parser.add_subparsers(dest='command', required=True)
    loads = commands.add_parser('loads', help='load axis of the clocked output arcs')
    loads.add_argument('model')
    loads.set_defaults(run=command_loads)
    rewrite = commands.add_parser('rewrite', help='late and early views from a sweep')
    rewrite.add_argument('model')
    rewrite.add_argument('sweep')
    rewrite.add_argument('late')
    rewrite.add_argument('early')
    rewrite.set_defaults(run=command_rewrite)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (LibertyError, OSError) as error:
        print(f'view_arcs.py: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
