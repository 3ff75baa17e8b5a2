#!/usr/bin/env python3
"""Scan shift simulation of the final netlist"""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

CHAIN_CELL = re.compile(r'^SDFH')
PASS_CELL = re.compile(r'^(BUF|HB)')
INVERT_CELL = re.compile(r'^(INV|CKINV)')
PHYSICAL_CELL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)')
INSTANCE = re.compile(r'^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', re.S)
ASSIGN = re.compile(r'^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]\']+)$')
SHIFT_PERIOD_NS = 10


class CheckError(Exception):
    pass


def say(text):
    print(f'scan shift: {text}', flush=True)


def net_name(text):
    return text[1:] if text.startswith('\\') else text


# Read the chain table that the layout wrote
def read_table(path):
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[0] != ['chain', 'clock', 'length', 'first', 'last', 'inverted']:
        raise CheckError(f'{path} has no chain table header')
    table = {}
    for words in lines[1:]:
        if len(words) != 6 or not words[0].isdigit() or not words[2].isdigit() or words[5] not in ('0', '1'):
            raise CheckError(f'unparsed line in {path}: {" ".join(words)}')
        table[int(words[0])] = {'clock': words[1], 'length': int(words[2]),
                                'first': words[3].replace('\\', ''), 'last': words[4].replace('\\', ''),
                                'inverted': int(words[5])}
    return table


# Read the top module's instances and assignments
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    instances = {}
    aliases = []
    in_module = False
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith('module'):
            if in_module:
                raise CheckError('the netlist holds more than one module')
            in_module = True
            statement = statement.split(')', 1)[1].strip() if ')' in statement else ''
            if not statement:
                continue
        if statement.startswith('endmodule'):
            in_module = False
            statement = statement[len('endmodule'):].strip()
            if not statement:
                continue
        if re.match(r'^(input|output|inout|wire)\b', statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f'unparsed netlist statement: {statement[:120]}')
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[net_name(name)] = (master, pins)
    return instances, aliases


# Follow a net through buffers and inverters to the scan inputs and ports it reaches
def endpoints(net, loads, instances, port_of_net):
    found = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, inversions, buffers = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in port_of_net:
            found.append(('port', port_of_net[current], inversions, buffers))
        for inst, pin in loads.get(current, []):
            master, pins = instances[inst]
            if CHAIN_CELL.match(master) and pin == 'SI':
                found.append(('flop', inst, inversions, buffers))
            elif PASS_CELL.match(master) and pin == 'A' and 'Y' in pins:
                stack.append((pins['Y'], inversions, buffers + 1))
            elif INVERT_CELL.match(master) and pin == 'A' and 'Y' in pins:
                stack.append((pins['Y'], inversions + 1, buffers + 1))
    return found


# Trace every chain from scan_in to scan_out
def trace_chains(instances, aliases, chains):
    loads = defaultdict(list)
    for inst, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((inst, pin))
    port_of_net = {}
    for chain in chains:
        port_of_net[f'scan_out[{chain}]'] = chain
    for target, source in aliases:
        match = re.match(r'scan_out\[(\d+)\]$', target)
        if match:
            port_of_net[source] = int(match.group(1))

    traced = {}
    for chain in chains:
        flops = []
        inversions = 0
        buffers = 0
        net = f'scan_in[{chain}]'
        while True:
            found = endpoints(net, loads, instances, port_of_net)
            if len(found) != 1:
                where = flops[-1] if flops else f'scan_in[{chain}]'
                raise CheckError(f'chain {chain} branches or stops after {where}: {len(found)} scan inputs or ports reached')
            kind, target, inverted, passed = found[0]
            inversions += inverted
            buffers += passed
            if kind == 'port':
                if target != chain:
                    raise CheckError(f'chain {chain} ends on scan_out[{target}]')
                break
            if target in flops or len(flops) > len(instances):
                raise CheckError(f'chain {chain} loops at {target}')
            flops.append(target)
            inversions += 1
            net = instances[target][1].get('QN')
            if not net:
                raise CheckError(f'scan flop {target} has no QN connection')
        traced[chain] = {'flops': flops, 'inverted': inversions % 2, 'buffers': buffers}
    return traced


# Write Verilog models of the cells from their Liberty views
def build_cell_models(libraries, build):
    script = []
    for number, library in enumerate(libraries):
        plain = os.path.join(build, f'library_{number}.lib')
        opener = gzip.open if library.endswith('.gz') else open
        with opener(library, 'rt') as source, open(plain, 'w') as target:
            shutil.copyfileobj(source, target)
        script.append(f'read_liberty -ignore_miss_func -ignore_miss_dir {plain}')
    models = os.path.join(build, 'cells.v')
    script.append(f'write_verilog -noattr {models}')
    with open(os.path.join(build, 'cells.ys'), 'w') as handle:
        handle.write('\n'.join(script) + '\n')
    run(['yosys', '-q', '-s', os.path.join(build, 'cells.ys')], os.path.join(build, 'cells.log'),
        env={**os.environ, 'TMPDIR': '/tmp'})
    return models


# Copy the netlist without fill, decap and tap cells, which have no model and no function
def simulation_netlist(path, instances, build):
    physical = {name for name, (master, pins) in instances.items() if PHYSICAL_CELL.match(master)}
    connected = [name for name in physical if instances[name][1]]
    if connected:
        raise CheckError(f'physical cell {connected[0]} has connections')
    text = open(path).read()
    pattern = re.compile(r'^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$', re.M)
    text, removed = pattern.subn('', text)
    if removed != len(physical):
        raise CheckError(f'{len(physical)} physical cells in the netlist, {removed} removed from the copy')
    target = os.path.join(build, 'netlist.v')
    with open(target, 'w') as handle:
        handle.write(text)
    return target, removed


def run(command, log, env=None):
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        for line in tail:
            print(f'    {line}')
        raise CheckError(f'{command[0]} exited with {result.returncode}, log in {log}')


# Give each chain its own stream: alternating bits, a walking one, all ones and random bits
def chain_stream(chain, pattern_bits):
    stream = [cycle % 2 for cycle in range(32)]
    walking = [0] * 32
    walking[chain % 32] = 1
    stream += walking + [1] * 32
    generator = random.Random(1000 + chain)
    stream += [generator.randint(0, 1) for _ in range(pattern_bits - len(stream))]
    return stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain table written by the layout')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file of the standard cells')
    parser.add_argument('--model', action='append', default=[], help='Verilog model of a macro or clock gate')
    parser.add_argument('--bench', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'scan', 'scan_shift_tb.sv'))
    parser.add_argument('--build', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--pattern-bits', type=int, default=256)
    parser.add_argument('--report')
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.build, exist_ok=True)
    lines = []

    try:
        for path in [args.netlist, args.chains, args.bench] + args.lib + args.model:
            if not os.path.isfile(path):
                raise CheckError(f'missing input {path}')

        # Read the chain table and the netlist
        table = read_table(args.chains)
        say(f'{len(table)} chains in {args.chains}')
        say(f'reading {args.netlist}')
        instances, aliases = read_netlist(args.netlist)
        say(f'{len(instances)} instances, {len(aliases)} assignments')

        # Trace the chains in the netlist and hold the table to them
        chains = sorted(table)
        if chains != list(range(len(chains))):
            raise CheckError(f'chains are numbered {chains}')
        traced = trace_chains(instances, aliases, chains)
        scan_flops = {name for name, (master, pins) in instances.items() if CHAIN_CELL.match(master)}
        stitched = set()
        mismatches = []
        for chain in chains:
            flops = traced[chain]['flops']
            stitched.update(flops)
            entry = table[chain]
            line = (f'chain {chain} {entry["clock"]}: {len(flops)} flops traced, {entry["length"]} in the table, '
                    f'inverted {traced[chain]["inverted"]} traced, {entry["inverted"]} in the table, '
                    f'{traced[chain]["buffers"]} buffers')
            say(line)
            lines.append(line)
            if len(flops) != entry['length'] or traced[chain]['inverted'] != entry['inverted']:
                mismatches.append(f'chain {chain}')
            elif flops[0] != entry['first'] or flops[-1] != entry['last']:
                mismatches.append(f'chain {chain} ends')
        unstitched = scan_flops - stitched
        lines.append(f'scan flops {len(scan_flops)}, stitched {len(stitched)}')
        say(lines[-1])
        if mismatches:
            raise CheckError(f'the netlist and the chain table differ: {", ".join(mismatches)}')
        if unstitched:
            raise CheckError(f'{len(unstitched)} scan flops are on no chain, the first {sorted(unstitched)[0]}')

        # Build the stimulus
        longest = max(len(traced[chain]['flops']) for chain in chains)
        cycles = args.pattern_bits + longest + 2
        streams = {chain: chain_stream(chain, args.pattern_bits) for chain in chains}
        stimulus = os.path.join(args.build, 'stimulus.hex')
        with open(stimulus, 'w') as handle:
            for cycle in range(cycles):
                word = 0
                for chain in chains:
                    if cycle < args.pattern_bits and streams[chain][cycle]:
                        word |= 1 << chain
                handle.write(f'{word:04x}\n')
        say(f'{args.pattern_bits} pattern bits a chain, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns')

        # Compile the netlist with the cell models
        say('writing cell models from Liberty with Yosys')
        models = build_cell_models(args.lib, args.build)
        netlist, removed = simulation_netlist(args.netlist, instances, args.build)
        say(f'{removed} fill, decap and tap cells left out of the simulation copy')
        say(f'compiling with Verilator, {args.threads} threads')
        compile_start = time.time()
        objects = os.path.join(args.build, 'obj')
        shutil.rmtree(objects, ignore_errors=True)
        run(['verilator', '--binary', '--timing', '-j', str(args.threads), '--top-module', 'scan_shift_tb',
             '--timescale', '1ns/1ps', '--x-initial', 'unique', '--x-assign', 'unique',
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN', '--Mdir', objects, '-o', 'scan_shift_sim',
             '-CFLAGS', '-O0', args.bench, netlist, models] + args.model,
            os.path.join(args.build, 'compile.log'))
        say(f'compiled in {time.time() - compile_start:.0f} s')

        # Shift
        response = os.path.join(args.build, 'response.hex')
        if os.path.exists(response):
            os.remove(response)
        run([os.path.join(objects, 'scan_shift_sim'), f'+stimulus={stimulus}', f'+response={response}',
             f'+cycles={cycles}', '+verilator+rand+reset+2', '+verilator+seed+7'],
            os.path.join(args.build, 'simulate.log'))
        words = []
        for text in open(response):
            text = text.strip()
            if not re.fullmatch(r'[0-9a-fA-F]{4}', text):
                raise CheckError(f'unparsed response line: {text}')
            words.append(int(text, 16))
        if len(words) != cycles + 1:
            raise CheckError(f'{len(words)} response lines, {cycles + 1} expected')

        # Compare each chain's output with its input, delayed by its length and inverted where it inverts
        failed = []
        for chain in chains:
            length = len(traced[chain]['flops'])
            inverted = traced[chain]['inverted']
            observed = [(word >> chain) & 1 for word in words]
            expected = [bit ^ inverted for bit in streams[chain]]
            got = observed[length:length + args.pattern_bits]
            errors = sum(1 for a, b in zip(got, expected) if a != b)
            if errors:
                delays = [delay for delay in range(1, len(words) - args.pattern_bits + 1)
                          if observed[delay:delay + args.pattern_bits] in (streams[chain], [1 - bit for bit in streams[chain]])]
                seen = f', stream seen after {delays[0]} cycles' if delays else ', stream not seen at any delay'
                failed.append(chain)
            else:
                seen = ''
            line = f'chain {chain}: {args.pattern_bits} bits out after {length} cycles, {errors} wrong{seen}'
            say(line)
            lines.append(line)
        if failed:
            raise CheckError(f'chains {failed} shifted wrong bits')
        verdict = f'PASS scan shift: {len(chains)} chains, {len(stitched)} flops, every bit shifted through'
    except (CheckError, OSError) as error:
        say(str(error))
        verdict = f'FAIL scan shift: {error}'
    except Exception as error:
        say(f'crashed: {error!r}')
        verdict = 'FAIL scan shift: the check crashed'

    lines.append(f'runtime_s {time.time() - start:.0f}')
    lines.append(verdict)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    print(verdict, flush=True)
    return 0 if verdict.startswith('PASS') else 1


if __name__ == '__main__':
    sys.exit(main())
