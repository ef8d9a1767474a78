#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed DEF."""
import argparse
import re
import sys

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
VT = re.compile(r'_ASAP7_75t_(L|R|SL|SRAM)$')


def count_cells(path, macros):
    counts = {}
    in_components = False
    declared = None
    seen = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith('COMPONENTS '):
                declared = int(text.split()[1])
                in_components = True
                continue
            if not in_components:
                continue
            if text.startswith('END COMPONENTS'):
                break
            if not text.startswith('- '):
                continue
            fields = text.split()
            if len(fields) < 3:
                sys.exit(f'{path}:{number}: component line not understood: {text}')
            master = fields[2]
            seen += 1
            if master in macros or PHYSICAL.match(master):
                continue
            found = VT.search(master)
            if not found:
                sys.exit(f'{path}:{number}: cell {master} has no threshold flavour')
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    if declared is None:
        sys.exit(f'{path}: no COMPONENTS section')
    if seen != declared:
        sys.exit(f'{path}: {seen} components read, {declared} declared')
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--limit', type=float, default=28.0, help='largest SLVT share in percent')
    parser.add_argument('--macros', default='fakeregfile_64x64,amo_slice', help='masters that are not standard cells')
    args = parser.parse_args()

    counts = count_cells(args.def_file, set(args.macros.split(',')))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f'{args.def_file}: no standard cells')
    share = 100.0 * counts.get('SL', 0) / total
    flavours = ', '.join(f'{name} {counts[name]}' for name in sorted(counts))
    print(f'vt share: {total} cells ({flavours}), SLVT {share:.1f}% against {args.limit:.1f}%')
    if share > args.limit:
        print('vt share: FAIL')
        return 1
    print('vt share: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
