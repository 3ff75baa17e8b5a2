#!/usr/bin/env python3
"""Scan chain swap for a bad netlist"""

import argparse
import os
import re
import sys

# Borrow the check's netlist reader, and leave no byte code in the repository
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'scripts'))
import scan_shift  # noqa: E402


def read_case(path):
    settings = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith('#'):
            if len(words) != 2 or not re.fullmatch(r'-?\d+', words[1]):
                raise SystemExit(f'swap: unparsed line in {path}: {line.strip()}')
            settings[words[0]] = int(words[1])
    if set(settings) != {'chain', 'position'}:
        raise SystemExit(f'swap: {path} must give chain and position')
    return settings['chain'], settings['position']


def net_text(net):
    return net if re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', net) else f'\\{net} '


# Reconnect pins of one instance in the netlist text
def connect(text, instance, pin, net):
    statement = re.compile(r'^(\s*\w+\s+\\?' + re.escape(instance) + r'\s*\()([^;]*)(;)', re.M)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f'swap: instance {instance} found {len(matches)} times')
    match = matches[0]
    body, count = re.subn(r'\.' + pin + r'\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', f'.{pin}({net_text(net)})', match.group(2))
    if count != 1:
        raise SystemExit(f'swap: {instance} has {count} {pin} pins')
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--case', required=True, help='file that names the chain and the position of the first flop')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Trace the chain
    chain, position = read_case(args.case)
    table = scan_shift.read_table(args.chains)
    instances, aliases = scan_shift.read_netlist(args.netlist)
    traced = scan_shift.trace_chains(instances, aliases, sorted(table))
    if traced[chain]['error']:
        raise SystemExit(f'swap: {traced[chain]["error"]}')
    flops = traced[chain]['flops']
    if position < 0:
        position += len(flops)
    if not 0 <= position < len(flops) - 1:
        raise SystemExit(f'swap: chain {chain} has no flops at positions {position} and {position + 1}')
    early, late = flops[position], flops[position + 1]
    early_in = instances[early][1]['SI']
    late_in = instances[late][1]['SI']
    late_out = instances[late][1]['QN']

    # Find the pin that carries the chain on from the later flop
    loads = scan_shift.net_loads(instances)
    onward = []
    for inst, pin in loads[late_out]:
        master, pins = instances[inst]
        if scan_shift.CHAIN_CELL.match(master) and pin == 'SI':
            onward.append((inst, pin))
        elif (scan_shift.PASS_CELL.match(master) or scan_shift.INVERT_CELL.match(master)) and pin == 'A':
            port_of_net = {f'scan_out[{number}]': number for number in table}
            if scan_shift.endpoints(pins.get('Y', ''), loads, instances, port_of_net):
                onward.append((inst, pin))
    if len(onward) != 1:
        raise SystemExit(f'swap: {len(onward)} pins carry chain {chain} on from {late}')

    # Reconnect: the later flop takes the chain's input, the earlier one follows it, and the rest follows the
    # earlier one through the path that fed the later flop
    text = open(args.netlist).read()
    text = connect(text, late, 'SI', early_in)
    text = connect(text, early, 'SI', late_out)
    text = connect(text, onward[0][0], onward[0][1], late_in)
    with open(args.out, 'w') as handle:
        handle.write(text)
    print(f'swap: chain {chain}, positions {position} and {position + 1}: {late} now before {early}')


if __name__ == '__main__':
    main()
