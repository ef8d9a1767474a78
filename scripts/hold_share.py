#!/usr/bin/env python3
"""Area of hold buffers as a share of the standard-cell area of a placed or routed DEF."""
import argparse
import re
import sys

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == 'MACRO':
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == 'SIZE' and fields[2] == 'BY':
                    sizes[macro] = float(fields[1]) * float(fields[3].rstrip(';'))
                elif macro and len(fields) >= 2 and fields[0] == 'END' and fields[1] == macro:
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('lef_files', nargs='+')
    parser.add_argument('--limit', type=float, required=True, help='largest share in percent')
    parser.add_argument('--pattern', default=r'^hold\d+$', help='names of the hold buffers')
    parser.add_argument('--macros', default='fakeregfile_64x64,amo_slice', help='masters that are not standard cells')
    args = parser.parse_args()

    sizes = read_sizes(args.lef_files)
    macros = set(args.macros.split(','))
    pattern = re.compile(args.pattern)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    declared = None
    seen = 0
    in_components = False
    with open(args.def_file) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith('COMPONENTS '):
                declared = int(text.split()[1])
                in_components = True
                continue
            if not in_components or not text.startswith('- '):
                if in_components and text.startswith('END COMPONENTS'):
                    break
                continue
            fields = text.split()
            if len(fields) < 3:
                sys.exit(f'{args.def_file}:{number}: component line not understood: {text}')
            name, master = fields[1], fields[2]
            seen += 1
            if master in macros or PHYSICAL.match(master):
                continue
            if master not in sizes:
                sys.exit(f'{args.def_file}:{number}: no LEF size for {master}')
            cell_area += sizes[master]
            if pattern.match(name):
                hold_area += sizes[master]
                hold_count += 1
    if declared is None:
        sys.exit(f'{args.def_file}: no COMPONENTS section')
    if seen != declared:
        sys.exit(f'{args.def_file}: {seen} components read, {declared} declared')
    if cell_area == 0.0:
        sys.exit(f'{args.def_file}: no standard cells')

    share = 100.0 * hold_area / cell_area
    print(f'hold share: {hold_count} buffers, {hold_area:.1f} of {cell_area:.1f} um2 ({share:.2f}%) against {args.limit:.2f}%')
    if share > args.limit:
        print('hold share: FAIL')
        return 1
    print('hold share: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
