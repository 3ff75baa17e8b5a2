#!/usr/bin/env python3
"""Output bits cut off a flat netlist"""

import argparse
import re
import sys

BITS = re.compile(r'^(\w+)\[(\d+):(\d+)\]$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--bits', action='append', required=True, help='PORT[HIGH:LOW], an output bus range')
    parser.add_argument('--tie', default='TIELOx1_ASAP7_75t_L:L', help='CELL:PIN that drives each cut bit low')
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r'module\s+\w+\s*\(.*?\);', text, re.S)
    if not header:
        print(f'cut bits: no module header in {args.netlist}', file=sys.stderr)
        return 1
    wires = []
    for spec in args.bits:
        match = BITS.match(spec)
        if not match:
            print(f'cut bits: unparsed range {spec}', file=sys.stderr)
            return 1
        port, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        if not re.search(r'^\s*output\s+\[\d+:\d+\]\s+' + re.escape(port) + r'\s*;', text, re.M):
            print(f'cut bits: {port} is no output bus of {args.netlist}', file=sys.stderr)
            return 1

        # Move each bit's driver onto a wire of its own and drive the bit low, the same in both netlists
        for bit in range(min(high, low), max(high, low) + 1):
            wire = f'{port}_cut_{bit}'
            pattern = re.compile(r'\(\s*' + re.escape(f'{port}[{bit}]') + r'\s*\)')
            text, count = pattern.subn(f'({wire})', text)
            if count == 0:
                print(f'cut bits: nothing drives {port}[{bit}] in {args.netlist}', file=sys.stderr)
                return 1
            wires.append((wire, f'{port}[{bit}]'))
        print(f'cut bits: took {port}[{high}:{low}] off')

    # Declare the new wires after the port declarations, and put the tie cells at the module's end
    tie_cell, tie_pin = args.tie.split(':')
    ports = list(re.finditer(r'^\s*(input|output|inout)\b[^;]*;', text, re.M))
    if not ports:
        print(f'cut bits: no port declarations in {args.netlist}', file=sys.stderr)
        return 1
    declarations = ''.join(f'\n  wire {wire};' for wire, bit in wires)
    text = text[:ports[-1].end()] + declarations + text[ports[-1].end():]
    ties = ''.join(f'  {tie_cell} {wire}_tie (.{tie_pin}({bit}));\n' for wire, bit in wires)
    end = text.rindex('endmodule')
    text = text[:end] + ties + text[end:]
    with open(args.output, 'w') as handle:
        handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
