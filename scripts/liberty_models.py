#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(')
OPERATORS = str.maketrans({'!': '~', '*': '&', '+': '|'})


class ModelError(Exception):
    pass


def say(text):
    print(f'cell models: {text}', flush=True)


# Read the cells of one Liberty file
# Only what a zero-delay model needs is kept: pin directions, output functions, flop and latch groups.
def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    stack = []
    cell = None
    with opener(path, 'rt') as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                if kind == 'cell' and not stack[1:]:
                    cell = {'pins': {}, 'ff': None, 'icg': None}
                    cells[name] = cell
                elif cell is not None and kind == 'pin' and len(stack) == 2:
                    cell['pins'][name] = {}
                elif cell is not None and kind == 'ff' and len(stack) == 2:
                    state, complement = (part.strip() for part in name.split(','))
                    cell['ff'] = {'state': state, 'complement': complement}
                elif cell is not None and kind in ('latch', 'statetable') and len(stack) == 2:
                    cell.setdefault('state_groups', []).append(kind)
                stack.append((kind, name))
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if kind == 'pin' and len(stack) == 3:
                        cell['pins'][name][key] = value
                    elif kind == 'ff' and len(stack) == 3:
                        cell['ff'][key] = value
                    elif kind == 'cell' and key == 'clock_gating_integrated_cell':
                        cell['icg'] = value
            for _ in range(line.count('}')):
                if stack:
                    kind, _name = stack.pop()
                    if kind == 'cell':
                        cell = None
    return cells


def expression(text):
    if text in ('0', '1'):
        return f"1'b{text}"
    return text.replace('&', '*').translate(OPERATORS)


# Write one module
def model(name, cell):
    pins = cell['pins']
    outputs = [pin for pin, data in pins.items() if data.get('direction') == 'output']
    inputs = [pin for pin, data in pins.items() if data.get('direction') == 'input']
    ports = [f'output wire {pin}' for pin in outputs] + [f'input wire {pin}' for pin in inputs]
    lines = [f'module {name} ({", ".join(ports)});']

    # Flops update in the NBA region, so that no flop sees the new value of another clocked by a deeper branch of the
    # same tree in a zero-delay run.
    if cell['ff']:
        ff = cell['ff']
        clock = ff.get('clocked_on', '')
        edge = 'negedge' if clock.startswith('!') else 'posedge'
        if not clock or 'next_state' not in ff or any(key in ff for key in ('clear', 'preset')):
            raise ModelError(f'{name}: flop group not modelled ({", ".join(sorted(ff))})')
        lines.append(f'  reg {ff["state"]};')
        lines.append(f'  wire {ff["complement"]} = ~{ff["state"]};')
        lines.append(f'  always @({edge} {clock.lstrip("!")}) {ff["state"]} <= {expression(ff["next_state"])};')
    elif cell['icg']:
        if cell['icg'] != 'latch_posedge_precontrol' or sorted(inputs) != ['CLK', 'ENA', 'SE'] or outputs != ['GCLK']:
            raise ModelError(f'{name}: clock gate {cell["icg"]} not modelled')
        lines.append('  reg IQ;')
        lines.append('  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;')
        lines.append('  assign GCLK = CLK & IQ;')
        lines.append('endmodule')
        return lines
    elif cell.get('state_groups'):
        raise ModelError(f'{name}: {", ".join(cell["state_groups"])} not modelled')

    for pin in outputs:
        function = pins[pin].get('function')
        if function is None:
            raise ModelError(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {expression(function)};')
    lines.append('endmodule')
    return lines


# Cell types that a netlist instantiates
def used_cells(path, defined):
    used = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'):
                used.add(match.group(1))
    return sorted(used - defined)


def main():
    parser = argparse.ArgumentParser(description='Write zero-delay models of the cells that a netlist uses')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file, repeated')
    parser.add_argument('--skip', action='append', default=[], help='cell with a model of its own, repeated')
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lib:
            read_liberty(path, cells)
        say(f'{len(cells)} cells in {len(args.lib)} Liberty files')
        with open(args.netlist) as handle:
            defined = set(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
        wanted = [name for name in used_cells(args.netlist, defined) if name not in args.skip]
        missing = [name for name in wanted if name not in cells]
        if missing:
            raise ModelError(f'no Liberty cell for {", ".join(missing)}')
        lines = [f'// Written by scripts/liberty_models.py from {len(args.lib)} Liberty files', '`timescale 1ns/1ps']
        for name in wanted:
            lines.extend(model(name, cells[name]))
        with open(args.output, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        say(f'{len(wanted)} models written to {args.output}')
    except (ModelError, OSError) as error:
        say(f'FAIL {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
