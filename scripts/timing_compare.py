#!/usr/bin/env python3
"""Clock arrivals and slacks of one layout, estimated against extracted, by kind of pin."""
import argparse
import re
import statistics
import sys

KINDS = ('register', 'slice', 'tree', 'hold', 'setup')


def read_table(path):
    table = {kind: {} for kind in KINDS}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ['kind', 'pin', 'value_ps']:
            sys.exit(f'{path}: not a timing table')
        for number, line in enumerate(handle, 2):
            fields = line.split('\t')
            if len(fields) != 3 or fields[0] not in table:
                sys.exit(f'{path}:{number}: line not understood')
            table[fields[0]][fields[1]] = float(fields[2])
    for kind in ('register', 'hold'):
        if not table[kind]:
            sys.exit(f'{path}: no {kind} rows')
    return table


def group_of(kind, pin):
    if kind in ('register', 'slice', 'tree'):
        return kind
    if pin.startswith('u_slice'):
        return f'{kind} slice pins'
    if pin.endswith('/SI'):
        return f'{kind} scan'
    if '/' not in pin:
        return f'{kind} outputs'
    return f'{kind} registers'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('estimate')
    parser.add_argument('extracted')
    parser.add_argument('--under', type=float, default=5.0,
                        help='hold slack in ps under which an estimate asks for repair')
    parser.add_argument('--worst', type=int, default=0, help='pins of largest difference to list')
    parser.add_argument('--match', default='', help='only pins whose names match')
    args = parser.parse_args()

    estimate = read_table(args.estimate)
    extracted = read_table(args.extracted)
    match = re.compile(args.match)
    groups = {}
    for kind in KINDS:
        for pin, value in estimate[kind].items():
            if pin in extracted[kind] and match.search(pin):
                groups.setdefault(group_of(kind, pin), []).append((value - extracted[kind][pin], pin, value))
    if not groups.get('register') or not any(name.startswith('hold') for name in groups):
        sys.exit('no register or hold pin is in both tables')

    print(f'{"group":<22} {"pins":>7} {"mean":>7} {"min":>7} {"max":>7} {"stdev":>7}  estimate minus extracted, ps')
    for name in sorted(groups):
        values = [entry[0] for entry in groups[name]]
        spread = statistics.pstdev(values) if len(values) > 1 else 0.0
        print(f'{name:<22} {len(values):>7} {statistics.mean(values):>7.1f} {min(values):>7.1f} '
              f'{max(values):>7.1f} {spread:>7.1f}')

    # ends that the estimate sends to repair and that extraction would pass
    for name in sorted(groups):
        if not name.startswith('hold'):
            continue
        asked = [entry for entry in groups[name] if entry[2] < args.under]
        needless = [entry for entry in asked if entry[2] - entry[0] >= args.under]
        print(f'{name:<22} under {args.under:.0f} ps estimated: {len(asked)}, of which {len(needless)} '
              f'are over it extracted')
    if args.worst:
        for name in sorted(groups):
            ranked = sorted(groups[name], key=lambda entry: -abs(entry[0]))[:args.worst]
            for difference, pin, value in ranked:
                print(f'  {name:<20} {pin} estimate {value:.1f} difference {difference:+.1f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
