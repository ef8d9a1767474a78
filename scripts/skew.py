#!/usr/bin/env python3
"""Skew of core_clk across the hierarchy: the top's registers against every register inside every slice."""
import argparse
import sys


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != columns:
            raise ValueError(f'{path}: header {header} is not {columns}')
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(columns):
                raise ValueError(f'{path}:{number}: {len(fields)} fields, expected {len(columns)}')
            row = dict(zip(columns, fields))
            row['latency_ps'] = float(row['latency_ps'])
            rows.append(row)
    if not rows:
        raise ValueError(f'{path}: no arrivals')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True, help="the top's arrivals: corner, kind (register or slice), pin, latency_ps")
    parser.add_argument('--slice', required=True, help="the slice's register arrivals from its clock pin: corner, pin, latency_ps")
    parser.add_argument('--limit', type=float, required=True, help='largest skew in ps')
    parser.add_argument('--corners', default='slow,typical,fast')
    parser.add_argument('--slices', type=int, default=8, help='slice clock pins expected at the top')
    args = parser.parse_args()

    try:
        top = read_table(args.top, ['corner', 'kind', 'pin', 'latency_ps'])
        inner = read_table(args.slice, ['corner', 'pin', 'latency_ps'])
    except (OSError, ValueError) as error:
        print(f'skew: FAIL, {error}')
        return 1

    failures = []
    for corner in args.corners.split(','):
        registers = [row['latency_ps'] for row in top if row['corner'] == corner and row['kind'] == 'register']
        pins = {row['pin']: row['latency_ps'] for row in top if row['corner'] == corner and row['kind'] == 'slice'}
        unknown = {row['kind'] for row in top if row['kind'] not in ('register', 'slice')}
        inside = [row['latency_ps'] for row in inner if row['corner'] == corner]
        if unknown:
            failures.append(f'{corner}: unknown kinds {sorted(unknown)}')
            continue
        if not registers or not inside or len(pins) != args.slices:
            failures.append(f'{corner}: {len(registers)} top registers, {len(pins)} of {args.slices} slice pins, '
                            f'{len(inside)} slice registers')
            continue
        slice_early = min(pins.values()) + min(inside)
        slice_late = max(pins.values()) + max(inside)
        early = min(min(registers), slice_early)
        late = max(max(registers), slice_late)
        skew = late - early
        print(f'skew {corner}: {skew:.1f} ps; top registers {min(registers):.1f} to {max(registers):.1f}, '
              f'slice pins {min(pins.values()):.1f} to {max(pins.values()):.1f}, '
              f'slice registers {slice_early:.1f} to {slice_late:.1f}')
        if skew > args.limit:
            failures.append(f'{corner}: {skew:.1f} ps over {args.limit:.1f} ps')

    if failures:
        for failure in failures:
            print(f'skew: FAIL, {failure}')
        return 1
    print(f'skew: PASS, at most {args.limit:.1f} ps at {args.corners}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
