#!/usr/bin/env python3
"""Clock-path transitions of a stage report against the SDC's clock-path limit.

The top's stage report (flow/hibbing_amo/report_stage.tcl) writes a table of
every pin and port that the timer places on a clock network, one row a pin
and corner:

    corner  pin  master  slew_ps

The limit is read from the mode's SDC, from its one line

    set_max_transition -clock_path LIMIT [all_clocks]

A table fails when it cannot be read, when a row does not parse, when a
corner of slow, typical and fast has no row or a pin is missing at one of
them, and when any pin is over the limit. An SDC without exactly one such
line fails too.
"""
import argparse
import re
import sys

CORNERS = ('slow', 'typical', 'fast')
SDC_LIMIT = re.compile(r'^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]\s*$')
HEADER = ['corner', 'pin', 'master', 'slew_ps']


def read_limit(path):
    with open(path) as handle:
        limits = [float(match.group(1)) for match in map(SDC_LIMIT.match, handle) if match]
    if len(limits) != 1:
        raise ValueError(f'{len(limits)} clock-path limit lines in {path}, one expected')
    return limits[0]


def read_table(path):
    rows = {corner: {} for corner in CORNERS}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != HEADER:
            raise ValueError(f'header {header}, expected {HEADER}')
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4 or fields[0] not in rows:
                raise ValueError(f'line {number} does not parse: {line.strip()!r}')
            try:
                slew = float(fields[3])
            except ValueError:
                raise ValueError(f'line {number} has no slew: {line.strip()!r}') from None
            if fields[1] in rows[fields[0]]:
                raise ValueError(f'line {number} repeats {fields[1]} at {fields[0]}')
            rows[fields[0]][fields[1]] = (slew, fields[2])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--sdc', required=True, help="the mode's SDC, which sets the clock-path limit")
    parser.add_argument('tables', nargs='+', help='clock-path tables of report_stage.tcl')
    args = parser.parse_args()

    try:
        limit = read_limit(args.sdc)
    except (OSError, ValueError) as error:
        print(f'clock-path limits: FAIL, no limit from {args.sdc} ({error})')
        return 1

    failed = False
    for path in args.tables:
        try:
            rows = read_table(path)
        except OSError as error:
            print(f'clock-path limits {path}: FAIL, cannot read the table ({error.strerror})')
            failed = True
            continue
        except ValueError as error:
            print(f'clock-path limits {path}: FAIL, {error}')
            failed = True
            continue
        pins = set().union(*(set(corner_rows) for corner_rows in rows.values()))
        for corner in CORNERS:
            corner_rows = rows[corner]
            if not corner_rows:
                print(f'clock-path limits {path} {corner}: FAIL, no pin')
                failed = True
                continue
            missing = pins - set(corner_rows)
            over = sorted(((slew, pin, master) for pin, (slew, master) in corner_rows.items() if slew > limit),
                          reverse=True)
            worst = max((slew, pin) for pin, (slew, _) in corner_rows.items())
            verdict = 'FAIL' if over or missing else 'PASS'
            failed |= verdict == 'FAIL'
            print(f'clock-path limits {path} {corner}: {len(corner_rows)} pins, {len(over)} over {limit:g} ps, '
                  f'worst {worst[0]:.2f} ps at {worst[1]}'
                  + (f', {len(missing)} pins missing' if missing else '') + f': {verdict}')
            for slew, pin, master in over[:20]:
                print(f'  {slew:7.2f} ps  {pin} ({master})')
            if len(over) > 20:
                print(f'  and {len(over) - 20} more')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
