#!/usr/bin/env python3
"""Move the clock-to-output arcs of a written timing model onto the derated arrivals.

The model writer ignores set_timing_derate, so the layout script records each
output's worst derated arrival, and each pin's late and early arcs are shifted
so that they give those arrivals at an ideal clock edge and the SDC's load.
"""
import argparse
import re
import sys

VALUES = re.compile(r'values\((.*?)\);', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
TABLE = re.compile(r'(cell_rise|cell_fall)\s*\((\w+)\)\s*\{')


def fail(message):
    sys.exit(f'derate view: {message}')


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == 'port':
                continue
            if len(fields) != 5:
                fail(f'{path}:{number}: expected a port and four arrivals, read "{line.strip()}"')
            late, _, early, _ = (float(value) for value in fields[1:])
            arrivals[fields[0]] = (late, early)
    if not arrivals:
        fail(f'{path}: no arrivals')
    return arrivals


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    fail('unbalanced braces in the model')


def read_templates(text):
    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        variables = re.findall(r'variable_\d\s*:\s*(\w+)\s*;', body)
        indexes = [[float(value) for value in axis.split(',')] for axis in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = (variables, indexes)
    return templates


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def table_at(templates, template, body, load):
    if template not in templates:
        fail(f'no template {template} in the model')
    variables, indexes = templates[template]
    if sorted(variables) != ['input_net_transition', 'total_output_net_capacitance']:
        fail(f'template {template} has axes {variables}, expected the clock transition and the load')
    rows = [[float(number) for number in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', body)]
    points = {'input_net_transition': 0.0, 'total_output_net_capacitance': load}
    if len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows):
        fail(f'a table of template {template} does not match its indexes')
    column = [interpolate(indexes[1], row, points[variables[1]]) for row in rows]
    return interpolate(indexes[0], column, points[variables[0]])


def arc_value(templates, group, load, pick):
    values = []
    for table in TABLE.finditer(group):
        end = block_end(group, table.end() - 1)
        body = VALUES.search(group[table.start():end])
        if not body:
            fail('a clock-to-output table without values')
        values.append(table_at(templates, table.group(2), body.group(1), load))
    if not values:
        fail('a clock-to-output arc without delay tables')
    return pick(values)


def shift_tables(group, offset):
    def shift_values(match):
        return 'values(' + NUMBER.sub(lambda number: f'{float(number.group()) + offset:.2f}', match.group(1)) + ');'

    out = []
    position = 0
    for table in TABLE.finditer(group):
        end = block_end(group, table.end() - 1)
        out.append(group[position:table.start()])
        out.append(VALUES.sub(shift_values, group[table.start():end]))
        position = end
    out.append(group[position:])
    return ''.join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', required=True)
    parser.add_argument('--arrivals', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--load', type=float, default=5.0, help='fF at every output, as in the SDC')
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    text = open(args.model).read()
    templates = read_templates(text)
    out = []
    position = 0
    offsets = []
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        end = block_end(text, pin.end() - 1)
        body = text[pin.start():end]
        if not re.search(r'direction\s*:\s*output\s*;', body):
            continue
        arcs = []
        for timing in re.finditer(r'timing\(\)\s*\{', body):
            timing_end = block_end(body, timing.end() - 1)
            group = body[timing.start():timing_end]
            if re.search(r'timing_type\s*:\s*(rising_edge|falling_edge)\s*;', group):
                arcs.append((timing.start(), timing_end, group))
        name = pin.group(1)
        if not arcs and name not in arrivals:
            continue
        if name not in arrivals:
            fail(f'{args.arrivals}: no arrival for output {name}')
        if len(arcs) != 2:
            fail(f'{name} has {len(arcs)} clock-to-output arcs, expected an early and a late one')
        late, early = arrivals[name]
        values = [arc_value(templates, group, args.load, max) for _, _, group in arcs]
        late_index = 0 if values[0] > values[1] else 1
        pieces = []
        cursor = 0
        for index, (start, stop, group) in enumerate(arcs):
            if index == late_index:
                offset = late - values[index]
            else:
                offset = early - arc_value(templates, group, args.load, min)
            offsets.append(offset)
            pieces.append(body[cursor:start])
            pieces.append(shift_tables(group, offset))
            cursor = stop
        pieces.append(body[cursor:])
        out.append(text[position:pin.start()])
        out.append(''.join(pieces))
        position = end
    out.append(text[position:])
    shifted = len(offsets) // 2
    if shifted != len(arrivals):
        fail(f'{args.model}: {shifted} outputs shifted, but the arrivals list {len(arrivals)}')
    with open(args.out, 'w') as handle:
        handle.write(''.join(out))
    print(f'derate view: {shifted} outputs, arcs moved by {min(offsets):+.1f} to {max(offsets):+.1f} ps')


if __name__ == '__main__':
    main()
