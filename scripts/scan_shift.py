#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a layout netlist and check that each chain carries it."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

STATEMENT = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)')
TOKEN = re.compile(r'\\\S+\s|[^,\s{}]+')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;', re.M)
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;', re.M)
BUS = re.compile(r'^\s*(?:wire|input|output|inout)\s+\[(\d+):(\d+)\]\s*([^;]+);', re.M)
MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)
KIT_MODELS = ['asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
              'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v']
OUTPUT_PINS = ('Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'CON', 'SN')


def name(text):
    return text.strip().lstrip('\\')


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", text)
    if not match:
        return None
    digits = match.group(2).replace('_', '')
    width = int(match.group(1))
    digits = digits.rjust(width, '0')[-width:]
    return [f"1'b{digit}" for digit in digits]


def expand(text, buses):
    """Bits of a connection, most significant first."""
    bits = []
    for token in TOKEN.findall(text):
        token = token.strip()
        constant = constant_bits(token)
        part = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', token)
        if constant:
            bits += constant
        elif part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            bits += [f'{part.group(1)}[{index}]' for index in range(high, low + step, step)]
        elif token in buses:
            high, low = buses[token]
            step = -1 if high >= low else 1
            bits += [f'{token}[{index}]' for index in range(high, low + step, step)]
        else:
            bits.append(name(token))
    return bits


class Netlist:
    def __init__(self, path, module, library):
        self.path = path
        self.module = module
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f'{path}: {error.strerror}')
        match = re.search(r'\bmodule\s+%s\b(.*?)\bendmodule\b' % re.escape(module), text, re.S)
        if not match:
            sys.exit(f'{path}: no module {module}')
        body = match.group(1)
        self.ports = [(kind, word, int(high) if high else None, int(low) if low else None)
                      for kind, _, high, low, word in PORT.findall(body)]
        if not self.ports:
            sys.exit(f'{path}: no port declarations in {module}')
        self.inputs = set()
        self.outputs = set()
        for kind, word, high, low in self.ports:
            names = self.port_bits(word)
            (self.inputs if kind == 'input' else self.outputs).update(names)
        buses = {}
        for high, low, words in BUS.findall(body):
            for word in words.split(','):
                buses[name(word)] = (int(high), int(low))

        self.loads = {}
        self.pins = {}
        self.drivers = {}
        self.masters = {}
        for master, instance, connections in STATEMENT.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            instance = name(instance)
            block = library.block(master)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                bits = expand(net or '', buses)
                if block:
                    width = block.width(pin)
                    if width is None:
                        sys.exit(f'{path}: {instance} connects {pin}, which {master} does not have')
                    if len(bits) != width:
                        sys.exit(f'{path}: {instance}.{pin} has {len(bits)} bits for a {width}-bit port')
                    names = block.port_bits(pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    continue
                for pin_bit, net_bit in zip(names, bits):
                    pins[pin_bit] = net_bit
                    self.loads.setdefault(net_bit, []).append((master, instance, pin_bit))
                    if pin_bit in (block.outputs if block else OUTPUT_PINS):
                        self.drivers[net_bit] = (master, instance, pin_bit)
            self.pins[instance] = pins
            self.masters[master] = self.masters.get(master, 0) + 1
        for left, right in ASSIGN.findall(body):
            self.loads.setdefault(name(right), []).append(('assign', name(left), ''))
            self.drivers[name(left)] = ('assign', name(right), '')
        self.flops = sum(count for master, count in self.masters.items() if re.match(r'(SDF|DFF)', master))
        self.clock_cache = {}

    def port(self, word):
        for port in self.ports:
            if port[1] == word:
                return port
        return None

    def width(self, word):
        port = self.port(word)
        if port is None:
            return None
        _, _, high, low = port
        return 1 if high is None else abs(high - low) + 1

    def port_bits(self, word):
        _, _, high, low = self.port(word)
        if high is None:
            return [word]
        step = -1 if high >= low else 1
        return [f'{word}[{index}]' for index in range(high, low + step, step)]

    def net_of(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def clock(self, net):
        """Input port that a clock net comes from, through buffers, inverters and clock gates."""
        start = net
        if start in self.clock_cache:
            return self.clock_cache[start]
        result = None
        for _ in range(256):
            if net in self.inputs:
                result = net
                break
            if net not in self.drivers:
                break
            master, instance, pin = self.drivers[net]
            if master == 'assign':
                net = instance
            elif master.startswith('ICG'):
                net = self.pins[instance].get('CLK')
            elif re.match(r'(BUF|HB|INV|CKINV)', master):
                net = self.pins[instance].get('A')
            else:
                break
        self.clock_cache[start] = result
        return result


def is_flop(master):
    return re.match(r'SDF[HL]', master) is not None


class Library:
    """Netlists of the hierarchy, each parsed once, and the scan paths through each block."""

    def __init__(self, blocks):
        self.paths = blocks
        self.netlists = {}
        self.arcs = {}

    def block(self, master):
        if master not in self.paths:
            return None
        if master not in self.netlists:
            self.netlists[master] = Netlist(self.paths[master], master, self)
        return self.netlists[master]

    def all_flops(self, netlist):
        return netlist.flops + sum(self.all_flops(self.block(master)) * count
                                   for master, count in netlist.masters.items() if self.block(master))

    def block_arcs(self, master):
        if master not in self.arcs:
            netlist = self.block(master)
            targets = {bit for bit in netlist.outputs if bit.startswith('scan_out')}
            self.arcs[master] = {bit: trace(netlist, bit, targets, self)
                                 for bit in sorted(netlist.inputs) if bit.startswith('scan_in')}
        return self.arcs[master]


class Path:
    def __init__(self):
        self.end = None
        self.flops = 0
        self.own_flops = 0
        self.parity = 0
        self.blocks = []
        self.clocks = set()
        self.fault = None


def trace(netlist, start, targets, library):
    """Flops from one scan input to a scan output, with the inversions on the way."""
    path = Path()
    net = start
    inversions = 0
    seen = set()
    while True:
        queue = [(net, 0)]
        found = None
        while queue and found is None:
            net, inverted = queue.pop(0)
            if net in targets:
                path.end = net
                path.parity = (inversions + inverted) % 2
                return path
            if net in seen:
                continue
            seen.add(net)
            for master, instance, pin in netlist.loads.get(net, []):
                if master == 'assign':
                    queue.append((instance, inverted))
                elif is_flop(master) and pin == 'SI':
                    found = (master, instance, pin, inverted)
                    break
                elif library.block(master) and pin in library.block_arcs(master):
                    found = (master, instance, pin, inverted)
                    break
                elif re.match(r'(BUF|HB|INV)', master) and pin == 'A':
                    queue.append((netlist.net_of(instance, 'Y'), inverted + master.startswith('INV')))
        if found is None:
            path.fault = f'breaks after {path.flops} flops'
            return path
        master, instance, pin, inverted = found

        if is_flop(master):
            path.flops += 1
            path.own_flops += 1
            clock = netlist.clock(netlist.net_of(instance, 'CLK'))
            if clock is None:
                path.fault = f'flop {instance} has no clock from a port'
                return path
            path.clocks.add(clock)
            output = 'QN' if 'QN' in netlist.pins[instance] else 'Q'
            inversions += inverted + (output == 'QN')
            net = netlist.net_of(instance, output)
            if net is None:
                path.fault = f'flop {instance} drives nothing'
                return path
            continue

        # through one chain of a block instance
        arc = library.block_arcs(master)[pin]
        if arc.fault:
            path.fault = f'breaks in {instance} ({master} {pin} {arc.fault})'
            return path
        for block_clock in arc.clocks:
            clock = netlist.clock(netlist.net_of(instance, block_clock))
            if clock is None:
                path.fault = f'{instance}.{block_clock} has no clock from a port'
                return path
            path.clocks.add(clock)
        path.flops += arc.flops
        path.blocks.append((instance, pin, arc))
        inversions += inverted + arc.parity
        net = netlist.net_of(instance, arc.end)
        if net is None:
            path.fault = f'{instance}.{arc.end} drives nothing'
            return path


def describe(path):
    if not path.blocks:
        return f'{path.flops} flops'
    parts = [f'{path.own_flops} own']
    for instance in dict.fromkeys(instance for instance, _, _ in path.blocks):
        arcs = [arc for owner, _, arc in path.blocks if owner == instance]
        parts.append(f'{sum(arc.flops for arc in arcs)} in {instance} through {len(arcs)} chains')
    return f'{path.flops} flops ({", ".join(parts)})'


def write_models(work):
    """Run-time copies of the kit's RVT models, renamed for the LVT and SLVT cells too."""
    if 'FLOW_HOME' not in os.environ:
        sys.exit('FLOW_HOME is not set, so the kit\'s cell models cannot be found')
    folder = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/verilog/stdcell')
    paths = []
    for model in KIT_MODELS:
        text = open(os.path.join(folder, model)).read()
        bodies = {}
        for flavour in ('R', 'L', 'SL'):
            path = os.path.join(work, model.replace('_RVT_', f'_{flavour}VT_'))
            if flavour == 'R':
                body = text
            else:
                body = re.sub(r'\b(module\s+\w+)_ASAP7_75t_R\b', rf'\1_ASAP7_75t_{flavour}', text)
                body = re.sub(r'^\s*primitive\b.*?\bendprimitive\b', '', body, flags=re.S | re.M)
            bodies[path] = bodies.get(path, '') + body
        for path, body in bodies.items():
            open(path, 'w').write(body)
            paths.append(path)
    return paths


def write_bench(work, top, ports, chains, lengths, parities, clocks, running):
    cycles = 2 * max(lengths) + 64
    domains = {}
    for chain, clock in enumerate(clocks):
        domains.setdefault(clock, []).append(chain)
    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;']
    for kind, word, high, low in ports:
        width = f'[{high}:{low}] ' if high is not None else ''
        lines.append(f'  {"logic" if kind == "input" else "wire"} {width}{word};')
    lines.append(f'  {top} dut (' + ', '.join(f'.{word}({word})' for _, word, _, _ in ports) + ');')
    lines.append(f'  logic [{cycles - 1}:0] pattern [{chains}];')
    lines.append(f'  int lengths [{chains}] = \'{{{", ".join(map(str, lengths))}}};')
    lines.append(f'  bit parities [{chains}] = \'{{{", ".join(map(str, parities))}}};')
    lines.append(f'  int errors [{chains}];')
    lines.append(f'  int compared [{chains}];')
    for clock, members in domains.items():
        lines.append(f'  int {clock}_chains [{len(members)}] = \'{{{", ".join(map(str, members))}}};')
    for clock in running:
        lines.append(f'  always #5 {clock} = ~{clock};')
    lines.append('  initial begin')
    for kind, word, high, low in ports:
        if kind == 'input' and word not in running and word != 'scan_in':
            lines.append(f'    {word} = \'0;')
    lines += ['    scan_en = 1;', '    test_mode = 1;']
    for kind, word, high, low in ports:
        if kind == 'input' and (word == 'rst_n' or word.endswith('_rst_n')):
            lines.append(f'    {word} = 1;')
    for clock in running:
        lines.append(f'    {clock} = 0;')
    lines += [
        '    scan_in = \'0;',
        f'    for (int c = 0; c < {chains}; c++) begin',
        f'      for (int k = 0; k < {cycles}; k++) pattern[c][k] = $urandom();',
        '      errors[c] = 0;',
        '      compared[c] = 0;',
        '    end',
        '    fork',
    ]
    for clock in domains:
        lines += [
            '      begin',
            f'        for (int k = 0; k < {cycles}; k++) begin',
            f'          foreach ({clock}_chains[i]) scan_in[{clock}_chains[i]] = pattern[{clock}_chains[i]][k];',
            f'          @(posedge {clock});',
            f'          @(negedge {clock});',
            f'          foreach ({clock}_chains[i]) begin',
            f'            automatic int c = {clock}_chains[i];',
            '            if (k + 1 >= lengths[c]) begin',
            '              if (scan_out[c] !== (pattern[c][k + 1 - lengths[c]] ^ parities[c])) errors[c]++;',
            '              compared[c]++;',
            '            end',
            '          end',
            '        end',
            '      end',
        ]
    lines += [
        '    join',
        f'    for (int c = 0; c < {chains}; c++) begin',
        '      if (errors[c] == 0 && compared[c] > lengths[c])',
        '        $display("scan shift chain %0d: %0d flops, %0d bits compared, pattern carried", c, lengths[c], compared[c]);',
        '      else',
        '        $error("scan shift chain %0d: %0d flops, %0d of %0d bits wrong", c, lengths[c], errors[c], compared[c]);',
        '    end',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    path = os.path.join(work, 'scan_shift_tb.sv')
    open(path, 'w').write('\n'.join(lines) + '\n')
    return path


def block_argument(text):
    module, separator, path = text.partition('=')
    if not separator or not re.fullmatch(r'\w+', module) or not path:
        raise argparse.ArgumentTypeError(f'{text}: expected MODULE=NETLIST')
    return module, os.path.abspath(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--work', required=True, help='folder for the bench and the run')
    parser.add_argument('--simulator', required=True, help='command that compiles and runs, given -f FILE --top TOP')
    parser.add_argument('--top', default='amo_slice')
    parser.add_argument('--chains', type=int, help='number of chains, by default the width of scan_in')
    parser.add_argument('--block', type=block_argument, action='append', default=[],
                        help='MODULE=NETLIST of a block that the netlist instantiates, repeatable')
    parser.add_argument('--macro-model', default='rtl/models/fakeregfile_64x64.sv')
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    blocks = {}
    for module, path in args.block:
        if module in blocks:
            sys.exit(f'--block {module} given twice')
        if module == args.top:
            sys.exit(f'--block {module} names the top')
        blocks[module] = path
    library = Library(blocks)
    netlist = Netlist(args.netlist, args.top, library)

    # every master needs a model or a netlist
    models = write_models(args.work)
    defined = set()
    for path in models + [args.macro_model]:
        try:
            defined.update(MODULE.findall(open(path).read()))
        except OSError as error:
            sys.exit(f'{path}: {error.strerror}')
    for module in blocks:
        library.block(module)
    missing = set()
    for level in [netlist] + list(library.netlists.values()):
        missing |= {master for master in level.masters if master not in defined and master not in blocks}
    if missing:
        print(f'scan shift: FAIL, no model or netlist for {", ".join(sorted(missing))} (give --block MODULE=NETLIST)')
        return 1
    unused = set(blocks) - {master for level in [netlist] + list(library.netlists.values()) for master in level.masters}
    if unused:
        print(f'scan shift: FAIL, --block {", ".join(sorted(unused))} is never instantiated')
        return 1

    chains = args.chains if args.chains is not None else netlist.width('scan_in')
    if not chains or chains > (netlist.width('scan_in') or 0) or chains > (netlist.width('scan_out') or 0):
        print(f'scan shift: FAIL, {args.top} has no scan_in and scan_out ports for {chains} chains')
        return 1

    # chains through the hierarchy
    for module in blocks:
        library.block_arcs(module)
    for module in sorted(library.arcs):
        for pin, arc in library.arcs[module].items():
            if arc.fault:
                print(f'scan shift {module}: {pin} {arc.fault}')
            else:
                print(f'scan shift {module}: {pin} to {arc.end}, {describe(arc)}, on {", ".join(sorted(arc.clocks))}')
    lengths = []
    parities = []
    clocks = []
    running = set()
    broken = []
    for chain in range(chains):
        path = trace(netlist, f'scan_in[{chain}]', {f'scan_out[{chain}]'}, library)
        fault = path.fault
        if not fault and len(path.clocks) > 1:
            fault = f'mixes the clocks {", ".join(sorted(path.clocks))}'
        if not fault and not path.clocks:
            fault = 'holds no flop'
        clock = f', on {min(path.clocks)}' if len(path.clocks) == 1 else ''
        print(f'scan shift chain {chain}: {describe(path)} traced{clock}' + (f', {fault}' if fault else ''))
        if fault:
            broken.append(chain)
        lengths.append(max(path.flops, 1))
        parities.append(path.parity)
        clocks.append(min(path.clocks) if path.clocks else None)
        running |= path.clocks
    running = sorted(running)
    if not running or not all(re.fullmatch(r'\w+', clock) for clock in running):
        print(f'scan shift: FAIL, no chain clock that the bench can drive ({", ".join(running) or "none"})')
        return 1
    clocks = [clock or running[0] for clock in clocks]
    total = library.all_flops(netlist)
    traced = sum(length for chain, length in enumerate(lengths) if chain not in broken)
    print(f'scan shift: {traced} of {total} flip-flops on the traced chains')
    if not broken and traced != total:
        print(f'scan shift: FAIL, {total - traced} flip-flops are on no chain')
        return 1

    # shift in the simulator
    bench = write_bench(args.work, args.top, netlist.ports, chains, lengths, parities, clocks, running)
    files = models + [os.path.abspath(args.macro_model)] + sorted(set(blocks.values())) + \
        [os.path.abspath(args.netlist), bench]
    file_list = os.path.join(args.work, 'files.f')
    open(file_list, 'w').write('\n'.join(files) + '\n')
    command = shlex.split(args.simulator) + ['-f', file_list, '--top', 'scan_shift_tb', '-nospecify']
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=args.work, capture_output=True, text=True)
    except OSError as error:
        print(f'scan shift: FAIL, {command[0]}: {error.strerror}')
        return 1
    seconds = time.monotonic() - started
    open(os.path.join(args.work, 'run.log'), 'w').write(result.stdout + result.stderr)

    carried = set()
    for line in result.stdout.splitlines():
        found = re.search(r'scan shift chain (\d+): \d+ flops, \d+ bits compared, pattern carried', line)
        if found:
            carried.add(int(found.group(1)))
        if 'scan shift chain' in line:
            print(line.strip())
    failed = sorted(set(range(chains)) - carried | set(broken))
    if result.returncode != 0 or failed:
        print(f'scan shift: FAIL (exit {result.returncode}, chains {failed or "none"} broken or not carried, '
              f'{seconds:.0f} s), see {os.path.join(args.work, "run.log")}')
        return 1
    print(f'scan shift: PASS, {chains} chains, {sum(lengths)} flops, {seconds:.0f} s in the simulator')
    return 0


if __name__ == '__main__':
    sys.exit(main())
