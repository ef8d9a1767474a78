#!/usr/bin/env python3
"""Slew, capacitance and fanout limits in a stage report of the layout flow.

The stage report prints the timer's count of pins over Liberty's and the
SDC's limits, the SDC's clock-path transition limit among them, as

    limits MODE: N slew, N capacitance, N fanout violations

with the table of violators before it. Each report must hold that line
exactly once, with every count zero and no violator in its tables; a
missing or repeated line fails, and so does a violator row while the
counts read zero.
"""
import argparse
import re
import sys

COUNT = re.compile(r'^limits (\S+): (\d+) slew, (\d+) capacitance, (\d+) fanout violations$')
VIOLATOR = re.compile(r'^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$')
TABLES = ('max slew', 'max capacitance', 'max fanout')


def read_report(path):
    counts = []
    violators = []
    table = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            match = COUNT.match(line)
            if match:
                counts.append((match.group(1), [int(value) for value in match.group(2, 3, 4)]))
                continue
            if line in TABLES:
                table = line
                continue
            match = VIOLATOR.match(line)
            if match and table:
                violators.append((table, match.group(1), match.group(2), match.group(3)))
    return counts, violators


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('reports', nargs='+', help='stage reports of report_stage.tcl')
    args = parser.parse_args()

    failed = False
    for path in args.reports:
        try:
            counts, violators = read_report(path)
        except OSError as error:
            print(f'stage limits {path}: FAIL, cannot read the report ({error.strerror})')
            failed = True
            continue
        if len(counts) != 1:
            print(f'stage limits {path}: FAIL, {len(counts)} limit count lines, one expected')
            failed = True
            continue
        mode, (slew, capacitance, fanout) = counts[0]
        verdict = 'PASS'
        if slew or capacitance or fanout or violators:
            verdict = 'FAIL'
            failed = True
        print(f'stage limits {path}: {mode}: {slew} slew, {capacitance} capacitance, {fanout} fanout, '
              f'{len(violators)} violator rows: {verdict}')
        for table, pin, limit, value in violators[:20]:
            print(f'  {table}: {pin} {value} against {limit}')
        if len(violators) > 20:
            print(f'  and {len(violators) - 20} more')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
