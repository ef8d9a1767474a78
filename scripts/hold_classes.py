#!/usr/bin/env python3
"""Hold buffers of a placed or routed DEF by the class of the path that they pad."""
import argparse
import re
import sys
from collections import defaultdict

from hold_share import PHYSICAL, read_sizes

CLASSES = ('fabric inputs', 'memory inputs', 'other inputs', 'scan', 'slice inputs', 'other')
FABRIC = re.compile(r'^fab\d*_')
MEMORY = re.compile(r'^mem\d*_')
SCAN_PINS = {'SI'}
BUFFERS = re.compile(r'^(BUF|INV|HB)')


def read_def(path):
    """Masters of the components, and the pins on each net before its routing."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith('COMPONENTS '):
                    section = 'components'
                elif text.startswith('NETS '):
                    section = 'nets'
                continue
            if text.startswith('END COMPONENTS') or text.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
                if text.startswith('- '):
                    fields = text.split()
                    if len(fields) < 3:
                        sys.exit(f'{path}:{number}: component line not understood: {text}')
                    masters[fields[1]] = fields[2]
                continue
            if not statement and not text.startswith('- '):
                continue
            statement.append(text)
            if text.endswith(';'):
                words = ' '.join(statement).split()
                statement = []
                name = words[1]
                head = words[2:]
                if '+' in head:
                    head = head[:head.index('+')]
                head = [word for word in head if word != ';']
                pins = []
                for at in range(0, len(head), 4):
                    group = head[at:at + 4]
                    if len(group) != 4 or group[0] != '(' or group[3] != ')':
                        sys.exit(f'{path}:{number}: connections of net {name} not understood')
                    pins.append((group[1], group[2]))
                nets[name] = pins
    if statement:
        sys.exit(f'{path}: net statement not ended: {statement[0][:80]}')
    if not masters:
        sys.exit(f'{path}: no COMPONENTS section')
    if not nets:
        sys.exit(f'{path}: no NETS section')
    return masters, nets


def port_class(port):
    if FABRIC.match(port):
        return 'fabric inputs'
    if MEMORY.match(port):
        return 'memory inputs'
    return 'other inputs'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('lef_files', nargs='+')
    parser.add_argument('--pattern', default=r'^hold\d+$', help='names of the hold buffers')
    parser.add_argument('--slices', default=r'^u_slice\d+$', help='names of the slice instances')
    parser.add_argument('--macros', default='fakeregfile_64x64,amo_slice', help='masters that are not standard cells')
    parser.add_argument('--input-pin', default='A')
    parser.add_argument('--output-pin', default='Y')
    args = parser.parse_args()

    sizes = read_sizes(args.lef_files)
    masters, nets = read_def(args.def_file)
    pattern = re.compile(args.pattern)
    slices = re.compile(args.slices)
    holds = {name for name in masters if pattern.match(name)}
    if not holds:
        sys.exit(f'{args.def_file}: no hold buffers')

    # input and output net of each hold buffer
    net_in = {}
    net_out = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in holds:
                if pin == args.input_pin:
                    net_in[inst] = net
                elif pin == args.output_pin:
                    net_out[inst] = net
    for inst in sorted(holds):
        if inst not in net_in or inst not in net_out:
            sys.exit(f'{args.def_file}: hold buffer {inst} is not connected on {args.input_pin} and {args.output_pin}')
        if masters[inst] not in sizes:
            sys.exit(f'{args.def_file}: no LEF size for {masters[inst]}')
    driver = {net_out[inst]: inst for inst in holds}

    # buffers and inverters that a path passes on its way from a port
    through = {}
    through_in = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in holds or not BUFFERS.match(masters.get(inst, '')):
                continue
            if pin == args.output_pin:
                through[net] = inst
            elif pin == args.input_pin:
                through_in[inst] = net

    def source_ports(net):
        seen = set()
        while True:
            ports = [pin for owner, pin in nets[net] if owner == 'PIN']
            if ports:
                return ports
            inst = through.get(net)
            if inst is None or inst in seen or inst not in through_in:
                return []
            seen.add(inst)
            net = through_in[inst]

    # root of each chain, walking back through hold buffers
    def root(inst):
        seen = set()
        while True:
            seen.add(inst)
            net = net_in[inst]
            before = driver.get(net)
            if before is None:
                return net
            if before in seen:
                sys.exit(f'{args.def_file}: hold buffers {inst} and {before} form a loop')
            inst = before

    # loads at the ends of each chain, walking forward
    ends_memo = {}

    def ends(inst):
        if inst in ends_memo:
            return ends_memo[inst]
        found = set()
        for load, pin in nets[net_out[inst]]:
            if load == inst:
                continue
            if load in holds:
                found |= ends(load)
            else:
                found.add((load, pin))
        ends_memo[inst] = frozenset(found)
        return ends_memo[inst]

    sys.setrecursionlimit(max(10000, 4 * len(holds)))
    counts = defaultdict(int)
    areas = defaultdict(float)
    for inst in holds:
        start = root(inst)
        loads = ends(inst)
        if not loads:
            sys.exit(f'{args.def_file}: hold buffer {inst} drives no load')
        ports = source_ports(start)
        if ports:
            kind = port_class(ports[0])
        elif all(pin in SCAN_PINS for _, pin in loads):
            kind = 'scan'
        elif any(slices.match(owner) for owner, _ in loads):
            kind = 'slice inputs'
        else:
            kind = 'other'
        counts[kind] += 1
        areas[kind] += sizes[masters[inst]]

    macros = set(args.macros.split(','))
    cell_area = 0.0
    for master in masters.values():
        if master in macros or PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f'{args.def_file}: no LEF size for {master}')
        cell_area += sizes[master]
    total = sum(areas.values())
    print(f'{"class":<14} {"buffers":>8} {"um2":>8} {"share %":>8}')
    for kind in CLASSES:
        print(f'{kind:<14} {counts[kind]:>8} {areas[kind]:>8.1f} {100.0 * areas[kind] / cell_area:>8.2f}')
    print(f'{"all":<14} {len(holds):>8} {total:>8.1f} {100.0 * total / cell_area:>8.2f}')
    masters_used = defaultdict(int)
    for inst in holds:
        masters_used[masters[inst]] += 1
    print('cells: ' + ', '.join(f'{name} {count}' for name, count in sorted(masters_used.items())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
