#!/usr/bin/env python3
"""Standard cells of a gate-level netlist grouped by instance-name prefix, with the flip-flops of each group."""
import argparse
import re
import sys

# first match wins, so the response slots go before the rest of u_merge
HUB_GROUPS = [
    ('fabric ingress', r'g_ingress\[\d+\]\.u_ingress\.'),
    ('distribution queues', r'u_distribute\.'),
    ('response slots', r'u_merge\.g_slot\[\d+\]\.'),
    ('port merge', r'u_merge\.'),
    ('register block', r'u_csr\.'),
    ('settings crossing', r'u_cdc\.'),
    ('reset synchronizers', r'u_(core|reg)_reset_sync\.'),
    ('slice reset stages', r'slice_reset_stage\['),
    ('idle and error registers', r'(slice_idle_held|slice_error_held|quiet)[\[$]'),
]

# names that the layout flow gives to the cells it adds
LAYOUT_GROUPS = [
    ('bus repeaters', r'bus_\w+_r\d+$'),
    ('clock tree buffers', r'clkbuf_'),
    ('hold buffers', r'hold\d+$'),
    ('timing repair buffers', r'(rebuffer|split|clone)\d+$'),
    ('slew repair buffers', r'load_slew\d+$'),
    ('wire length buffers', r'(max_length|wire)\d+$'),
    ('cells restructured by repair', r'remap\d+$'),
    ('port buffers', r'(input|output)\d+$'),
    ('unnamed logic', r'_\d+_'),
]

FLOP = re.compile(r'^(ASYNC_)?S?DFF|^SDF')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|FILLCELL|DECAP)')
DECLARATION = re.compile(r'^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b')
INSTANCE = re.compile(r'^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*\)\s*)?\(', re.S)


def read_module(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f'{path}: cannot read: {error.strerror}')
    text = re.sub(r'/\*.*?\*/|\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)

    bodies = re.split(r'\bendmodule\b', text)
    if bodies[-1].strip():
        sys.exit(f'{path}: netlist ends without endmodule')
    modules = {}
    for body in bodies[:-1]:
        body = body.strip()
        if not body:
            continue
        header = re.match(r'module\s+(\\\S+|[A-Za-z_][\w$]*)', body)
        if not header:
            sys.exit(f'{path}: text outside a module: {body[:60]!r}')
        modules[header.group(1).lstrip('\\')] = body
    if not modules:
        sys.exit(f'{path}: no module')
    if top is None:
        if len(modules) > 1:
            sys.exit(f'{path}: {len(modules)} modules, name one with --top')
        top = next(iter(modules))
    if top not in modules:
        sys.exit(f'{path}: no module {top}')

    statements = modules[top].split(';')
    if statements[-1].strip():
        sys.exit(f'{path}: module {top} ends in an unfinished statement')
    instances = []
    for statement in statements[1:-1]:
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        found = INSTANCE.match(statement)
        if not found:
            sys.exit(f'{path}: statement not understood in {top}: {statement[:80]!r}')
        instances.append((found.group(1), found.group(2).lstrip('\\')))
    return top, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--top', help='module to count, when the netlist holds more than one')
    parser.add_argument('--macros', default='fakeregfile_64x64,amo_slice', help='masters that are not standard cells')
    parser.add_argument('--cells', type=int, help='expected number of standard cells; a different count fails')
    args = parser.parse_args()

    top, instances = read_module(args.netlist, args.top)
    macros = set(args.macros.split(','))
    groups = (HUB_GROUPS if top == 'hibbing_amo' else []) + LAYOUT_GROUPS
    patterns = [(label, re.compile(pattern)) for label, pattern in groups]
    counts = {}
    macro_count = 0
    physical = 0
    for master, name in instances:
        if master in macros:
            macro_count += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        label = next((label for label, pattern in patterns if pattern.match(name)), None)
        if label is None:
            label = 'by name: ' + re.split(r'[.\[$]', name)[0]
        cells, flops = counts.get(label, (0, 0))
        counts[label] = (cells + 1, flops + bool(FLOP.match(master)))

    total = sum(cells for cells, _ in counts.values())
    if total == 0:
        sys.exit(f'{args.netlist}: no standard cells in {top}')

    order = sorted(label for label in counts if label.startswith('by name: ')) + [label for label, _ in groups]
    width = max(len(label) for label in order)
    print(f'{"group":<{width}}  {"cells":>7}  {"flops":>7}')
    for label in order:
        if label in counts:
            cells, flops = counts[label]
            print(f'{label:<{width}}  {cells:>7}  {flops:>7}')
    print(f'{"total":<{width}}  {total:>7}  {sum(flops for _, flops in counts.values()):>7}')
    print(f'{top}: {total} standard cells, {macro_count} macro instances and {physical} tap, fill or decap cells left out')

    if args.cells is not None and args.cells != total:
        print(f'cell breakdown: FAIL, {total} standard cells against {args.cells} expected')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
