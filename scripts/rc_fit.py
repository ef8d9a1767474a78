#!/usr/bin/env python3
"""Wire resistance and capacitance per layer, fitted to extracted nets against their routed length on each layer."""
import argparse
import sys

import numpy

LAYERS = ('M2', 'M3', 'M4', 'M5', 'M6', 'M7')


def read_spef(path):
    """Total capacitance (fF), summed resistance (ohm) and the driver's master of each net."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map' and head.startswith('*') and len(fields) == 2 and head[1:].isdigit():
                names[head] = fields[1]
                continue
            if head == '*D_NET':
                section = None
                net = [float(fields[2]) * 1e3, 0.0, '']
                nets[names.get(fields[1], fields[1])] = net
                continue
            if net is None:
                continue
            if head in ('*CONN', '*CAP', '*RES'):
                section = head
            elif head == '*END':
                net = None
            elif section == '*RES' and len(fields) == 4:
                net[1] += float(fields[3])
            elif section == '*CONN' and head == '*I' and len(fields) >= 3 and fields[2] == 'O':
                net[2] = fields[-1]
    if not nets:
        sys.exit(f'{path}: no *D_NET')
    return nets


def read_wires(path):
    """Routed length of each net on each layer and its via count, from report_wire_length -verbose -file."""
    wires = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ['tool', 'net', 'total_wl', '#pins', '#vias']:
            sys.exit(f'{path}: not a wire length table')
        columns = [header.index(f'{layer}_wl') for layer in LAYERS]
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if fields[0] != 'drt:':
                continue
            if len(fields) < len(header):
                sys.exit(f'{path}:{number}: line not understood')
            wires[fields[1]] = [float(fields[column]) for column in columns] + [float(fields[4])]
    if not wires:
        sys.exit(f'{path}: no detailed-route lengths')
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('wires')
    parser.add_argument('--clock', default='_ASAP7_75t_SL', help='driver masters that make a net a clock net')
    args = parser.parse_args()

    nets = read_spef(args.spef)
    wires = read_wires(args.wires)
    for kind in ('signal', 'clock'):
        rows = []
        for name, (capacitance, resistance, master) in nets.items():
            if name not in wires or wires[name][-1] == 0:
                continue
            clock = master.startswith('BUF') and master.endswith(args.clock)
            if (kind == 'clock') != clock:
                continue
            rows.append((wires[name], capacitance, resistance))
        if len(rows) < 10 * (len(LAYERS) + 1):
            sys.exit(f'{kind}: {len(rows)} nets in both files, too few to fit')
        lengths = numpy.array([row[0] for row in rows])
        capacitance, *_ = numpy.linalg.lstsq(lengths, numpy.array([row[1] for row in rows]), rcond=None)
        resistance, *_ = numpy.linalg.lstsq(lengths, numpy.array([row[2] for row in rows]), rcond=None)
        print(f'{kind} nets: {len(rows)}')
        for at, layer in enumerate(LAYERS):
            print(f'  {layer}: {resistance[at] / 1e3:.4f} kohm/um, {capacitance[at]:.3f} fF/um')
        print(f'  via: {resistance[-1]:.1f} ohm, {capacitance[-1]:.3f} fF')
    return 0


if __name__ == '__main__':
    sys.exit(main())
