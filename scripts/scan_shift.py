#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a layout netlist and check that each chain carries it."""
import argparse
import os
import re
import shlex
import subprocess
import sys

STATEMENT = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;', re.M)
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;', re.M)
KIT_MODELS = ['asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
              'asap7sc7p5t_SIMPLE_RVT_TT_201020.v']


def name(text):
    return text.strip().lstrip('\\')


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r'\bmodule\s+%s\b(.*?)\bendmodule\b' % re.escape(top), text, re.S)
    if not match:
        sys.exit(f'{path}: no module {top}')
    body = match.group(1)
    ports = [(kind, word, int(high) if high else None, int(low) if low else None)
             for kind, _, high, low, word in PORT.findall(body)]
    if not ports:
        sys.exit(f'{path}: no port declarations in {top}')
    loads = {}
    drivers = {}
    for master, instance, pins in STATEMENT.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        instance = name(instance)
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            net = name(net)
            loads.setdefault(net, []).append((master, instance, pin))
    for left, right in ASSIGN.findall(body):
        loads.setdefault(name(right), []).append(('assign', name(left), ''))
    return ports, loads


def trace_chain(loads, chain):
    """Flops of one chain from scan_in to scan_out, with the inversions on the way."""
    net = f'scan_in[{chain}]'
    target = f'scan_out[{chain}]'
    flops = 0
    inversions = 0
    seen = set()
    while True:
        queue = [(net, 0)]
        found = None
        while queue and found is None:
            net, inverted = queue.pop(0)
            if net == target:
                return flops, (inversions + inverted) % 2, None
            if net in seen:
                continue
            seen.add(net)
            for master, instance, pin in loads.get(net, []):
                if master == 'assign':
                    queue.append((instance, inverted))
                elif master.startswith('SDFH') and pin == 'SI':
                    found = (instance, inverted)
                    break
                elif re.match(r'(BUF|HB|INV)', master) and pin == 'A':
                    queue.append((output_net(loads, instance), inverted + master.startswith('INV')))
        if found is None:
            return flops, 0, f'breaks after {flops} flops'
        instance, inverted = found
        flops += 1
        inversions += inverted + 1
        net = output_net(loads, instance)
        if net is None:
            return flops, 0, f'flop {instance} drives nothing'


OUTPUTS = {}


def output_net(loads, instance):
    if not OUTPUTS:
        for net, pins in loads.items():
            for master, owner, pin in pins:
                if pin in ('Y', 'QN'):
                    OUTPUTS[owner] = net
    return OUTPUTS.get(instance)


def write_models(work):
    """Run-time copies of the kit's RVT models, renamed for the LVT and SLVT cells too."""
    folder = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/verilog/stdcell')
    paths = []
    for model in KIT_MODELS:
        text = open(os.path.join(folder, model)).read()
        for flavour in ('R', 'L', 'SL'):
            path = os.path.join(work, model.replace('_RVT_', f'_{flavour}VT_'))
            if flavour == 'R':
                body = text
            else:
                body = re.sub(r'\b(module\s+\w+)_ASAP7_75t_R\b', rf'\1_ASAP7_75t_{flavour}', text)
                body = re.sub(r'^\s*primitive\b.*?\bendprimitive\b', '', body, flags=re.S | re.M)
            open(path, 'w').write(body)
            paths.append(path)
    return paths


def write_bench(work, top, ports, chains, lengths, parities):
    longest = max(lengths)
    cycles = longest + 64
    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;']
    for kind, word, high, low in ports:
        width = f'[{high}:{low}] ' if high is not None else ''
        lines.append(f'  {"logic" if kind == "input" else "wire"} {width}{word};')
    lines.append(f'  {top} dut (' + ', '.join(f'.{word}({word})' for _, word, _, _ in ports) + ');')
    lines.append(f'  logic [{cycles - 1}:0] pattern [{chains}];')
    lines.append(f'  int lengths [{chains}] = \'{{{", ".join(map(str, lengths))}}};')
    lines.append(f'  bit parities [{chains}] = \'{{{", ".join(map(str, parities))}}};')
    lines.append(f'  int errors [{chains}];')
    lines.append('  always #5 core_clk = ~core_clk;')
    lines.append('  initial begin')
    for kind, word, high, low in ports:
        if kind == 'input' and word not in ('core_clk', 'scan_in'):
            lines.append(f'    {word} = \'0;')
    lines += [
        '    scan_en = 1;',
        '    test_mode = 1;',
        '    rst_n = 1;',
        '    core_clk = 0;',
        '    scan_in = \'0;',
        f'    for (int c = 0; c < {chains}; c++) begin',
        f'      for (int k = 0; k < {cycles}; k++) pattern[c][k] = $urandom();',
        '      errors[c] = 0;',
        '    end',
        f'    for (int k = 0; k < {cycles}; k++) begin',
        f'      for (int c = 0; c < {chains}; c++) scan_in[c] = pattern[c][k];',
        '      @(posedge core_clk);',
        '      @(negedge core_clk);',
        f'      for (int c = 0; c < {chains}; c++) begin',
        '        if (k + 1 >= lengths[c]) begin',
        '          if (scan_out[c] !== (pattern[c][k + 1 - lengths[c]] ^ parities[c])) errors[c]++;',
        '        end',
        '      end',
        '    end',
        f'    for (int c = 0; c < {chains}; c++) begin',
        '      if (errors[c] == 0) $display("scan shift chain %0d: %0d flops, pattern carried", c, lengths[c]);',
        '      else $error("scan shift chain %0d: %0d flops, %0d bits wrong", c, lengths[c], errors[c]);',
        '    end',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    path = os.path.join(work, 'scan_shift_tb.sv')
    open(path, 'w').write('\n'.join(lines) + '\n')
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--work', required=True, help='folder for the bench and the run')
    parser.add_argument('--simulator', required=True, help='command that compiles and runs, given -f FILE --top TOP')
    parser.add_argument('--top', default='amo_slice')
    parser.add_argument('--chains', type=int, default=4)
    parser.add_argument('--macro-model', default='rtl/models/fakeregfile_64x64.sv')
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    ports, loads = read_netlist(args.netlist, args.top)
    lengths = []
    parities = []
    broken = []
    for chain in range(args.chains):
        flops, parity, fault = trace_chain(loads, chain)
        print(f'scan shift chain {chain}: {flops} flops traced' + (f', {fault}' if fault else ''))
        if fault:
            broken.append(chain)
        lengths.append(max(flops, 1))
        parities.append(parity)

    files = write_models(args.work) + [os.path.abspath(args.macro_model), os.path.abspath(args.netlist),
                                       write_bench(args.work, args.top, ports, args.chains, lengths, parities)]
    file_list = os.path.join(args.work, 'files.f')
    open(file_list, 'w').write('\n'.join(files) + '\n')
    command = shlex.split(args.simulator) + ['-f', file_list, '--top', 'scan_shift_tb', '-nospecify']
    result = subprocess.run(command, cwd=args.work, capture_output=True, text=True)
    open(os.path.join(args.work, 'run.log'), 'w').write(result.stdout + result.stderr)

    carried = set()
    for line in result.stdout.splitlines():
        found = re.search(r'scan shift chain (\d+): \d+ flops, pattern carried', line)
        if found:
            carried.add(int(found.group(1)))
        if 'scan shift chain' in line:
            print(line.strip())
    failed = sorted(set(range(args.chains)) - carried | set(broken))
    if result.returncode != 0 or failed:
        print(f'scan shift: FAIL (exit {result.returncode}, chains {failed or "none"} not carried), '
              f'see {os.path.join(args.work, "run.log")}')
        return 1
    print(f'scan shift: PASS, {args.chains} chains, {sum(lengths)} flops')
    return 0


if __name__ == '__main__':
    sys.exit(main())
