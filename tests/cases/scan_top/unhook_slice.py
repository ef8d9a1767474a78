#!/usr/bin/env python3
"""Copy a top netlist with one slice's scan_in[0] tied low, which must break that slice's chain."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('netlist')
parser.add_argument('output')
parser.add_argument('--instance', default='u_slice5')
args = parser.parse_args()

text = open(args.netlist).read()
statement = re.search(r'^\s*amo_slice\s+%s\s*\(.*?\)\s*;' % re.escape(args.instance), text, re.S | re.M)
if not statement:
    sys.exit(f'{args.netlist}: no amo_slice instance {args.instance}')
body = statement.group(0)
connection = re.search(r'\.scan_in\s*\(\s*\{([^}]*)\}\s*\)', body)
if not connection:
    sys.exit(f'{args.netlist}: {args.instance}.scan_in is not a concatenation')
bits = [bit.strip() for bit in connection.group(1).split(',')]
if len(bits) != 4:
    sys.exit(f'{args.netlist}: {args.instance}.scan_in has {len(bits)} bits')

# scan_in[0] is the last bit of the concatenation
print(f'{args.instance}.scan_in[0] was {bits[-1]}, now tied low')
bits[-1] = "1'b0"
body = body[:connection.start(1)] + ', '.join(bits) + body[connection.end(1):]
open(args.output, 'w').write(text[:statement.start()] + body + text[statement.end():])
