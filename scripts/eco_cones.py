#!/usr/bin/env python3
"""Functional ECO patch from two netlists"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

REGISTER_CELL = re.compile(r'^(DFF|SDF)')
CLOCK_GATE_CELL = re.compile(r'^ICG')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
LIBRARY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
LIBRARY_PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
LIBRARY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')


class PatchError(Exception):
    pass


def say(text):
    print(f'eco cones: {text}', flush=True)


def plain(name):
    return name[1:] if name.startswith('\\') else name


# Read pin directions from the Liberty files
def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = LIBRARY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = LIBRARY_PIN.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = LIBRARY_DIRECTION.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


# Read a flat netlist: ports and instances
def read_netlist(path, directions):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule', text, re.S)
    if not module:
        raise PatchError(f'{path} has no module')
    body = module.group(1)
    if re.search(r'^\s*assign\b', body, re.M):
        raise PatchError(f'{path} has assignments, which this script does not read')
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ('input', 'output', 'inout', 'wire', 'module'):
            continue
        if cell not in directions:
            raise PatchError(f'{path}: cell {cell} of {plain(name)} is in no Liberty file')
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            if pin not in directions[cell]:
                raise PatchError(f'{path}: {cell} has no pin {pin}')
            connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path, directions)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if directions[cell][pin] == 'output':
                    if net in self.driver:
                        raise PatchError(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
        self.registers = {name for name, (cell, _) in self.instances.items() if REGISTER_CELL.match(cell)}

    def is_boundary(self, name):
        cell = self.instances[name][0]
        return name in self.registers or CLOCK_GATE_CELL.match(cell) or cell.startswith('fakeram')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist of the routed design, as synthesized')
    parser.add_argument('--new', required=True, help='netlist of the patched design, as synthesized')
    parser.add_argument('--lib', action='append', default=[], help='Liberty file, once for each')
    parser.add_argument('--prefix', default='peak_eco_', help='name prefix of the added cells and nets')
    parser.add_argument('--patch', required=True, help='patch file to write')
    args = parser.parse_args()

    try:
        directions = read_directions(args.lib)
        say(f'read pin directions of {len(directions)} cells')
        old = Netlist(args.old, directions)
        new = Netlist(args.new, directions)
        say(f'old netlist: {len(old.instances)} instances, {len(old.registers)} registers')
        say(f'new netlist: {len(new.instances)} instances, {len(new.registers)} registers')

        # Sort the registers
        added = sorted(new.registers - old.registers)
        dropped = sorted(old.registers - new.registers)
        if dropped:
            raise PatchError(f'the patched design drops {len(dropped)} registers, the first {dropped[:3]}')
        if not added:
            raise PatchError('the patched design adds no register')
        if set(old.ports) != set(new.ports):
            raise PatchError('the two netlists have different ports')
        say(f'{len(added)} registers added, the first {added[0]}')

        # Find what the added registers reach
        # Every register or output whose logic reads an added register is changed, and so is every register that
        # reads a changed one through logic, since both sides are taken from the patched netlist.
        changed = set()
        reached_outputs = set()
        frontier = list(added)
        seen_nets = set()
        while frontier:
            start = frontier.pop()
            cell, connections = new.instances[start]
            nets = [net for pin, net in connections.items() if directions[cell][pin] == 'output']
            while nets:
                net = nets.pop()
                if net in seen_nets:
                    continue
                seen_nets.add(net)
                if new.ports.get(net) == 'output':
                    reached_outputs.add(net)
                for load, pin in new.loads.get(net, []):
                    if load in new.registers:
                        if pin != 'D':
                            raise PatchError(f'added logic reaches pin {pin} of register {load}')
                        if load not in changed and load not in added:
                            changed.add(load)
                        continue
                    if new.is_boundary(load):
                        raise PatchError(f'added logic reaches {new.instances[load][0]} {load}')
                    load_cell, load_connections = new.instances[load]
                    nets.extend(n for p, n in load_connections.items() if directions[load_cell][p] == 'output')
        if reached_outputs:
            raise PatchError(f'added logic reaches outputs through gates alone: {sorted(reached_outputs)[:4]}')
        changed = sorted(changed)
        say(f'{len(changed)} registers of the routed design take new logic, the first {changed[:2]}')

        # Collect the logic in front of every added and changed register
        copied = {}
        boundary = {}
        targets = added + changed
        pending = [new.instances[name][1]['D'] for name in targets]
        while pending:
            net = pending.pop()
            if net in copied or net in boundary:
                continue
            if net not in new.driver:
                raise PatchError(f'net {net} of the patched netlist has no driver')
            driver, pin = new.driver[net]
            if driver == 'port':
                boundary[net] = f'port {net}'
                continue
            if driver in added:
                boundary[net] = f'added {driver} {pin}'
                continue
            if new.is_boundary(driver):
                if driver not in old.instances or pin not in old.instances[driver][1]:
                    raise PatchError(f'{driver} has no pin {pin} in the routed design')
                boundary[net] = f'reg {driver} {pin}'
                continue
            copied[net] = driver
            cell, connections = new.instances[driver]
            pending.extend(n for p, n in connections.items() if directions[cell][p] != 'output')
        gates = sorted(set(copied.values()))
        say(f'{len(gates)} gates copied, {len(boundary)} nets taken from the routed design')

        # Name the new cells and nets
        gate_names = {gate: f'{args.prefix}{index}' for index, gate in enumerate(gates)}
        net_names = {}
        for index, net in enumerate(sorted(set(copied) | {new.instances[name][1]['QN'] for name in added})):
            net_names[net] = f'{args.prefix}n{index}'

        def reference(net):
            if net in net_names:
                return f'net {net_names[net]}'
            if net in boundary:
                kind = boundary[net].split()
                if kind[0] == 'added':
                    return f'net {net_names[new.instances[kind[1]][1][kind[2]]]}'
                return boundary[net]
            raise PatchError(f'net {net} is neither copied nor on the boundary')

        # Write the patch
        with open(args.patch, 'w') as out:
            out.write(f'# functional ECO patch written by scripts/eco_cones.py from {args.new}\n')
            for name in added:
                cell, connections = new.instances[name]
                out.write(f'register {name} {cell}\n')
            for gate in gates:
                out.write(f'gate {gate_names[gate]} {new.instances[gate][0]}\n')
            for name in added:
                cell, connections = new.instances[name]
                clock_driver = new.driver.get(connections['CLK'])
                if not clock_driver:
                    raise PatchError(f'the clock of {name} has no driver')
                out.write(f'clock {name} {"port" if clock_driver[0] == "port" else "gate"} {clock_driver[0]}\n')
                out.write(f'connect {name} D {reference(connections["D"])}\n')
                out.write(f'connect {name} QN {reference(connections["QN"])}\n')
            for gate in gates:
                cell, connections = new.instances[gate]
                for pin, net in sorted(connections.items()):
                    out.write(f'connect {gate_names[gate]} {pin} {reference(net)}\n')
            for name in changed:
                out.write(f'reconnect {name} D {reference(new.instances[name][1]["D"])}\n')
        say(f'written {args.patch}')
    except (PatchError, OSError) as error:
        say(f'FAIL: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
