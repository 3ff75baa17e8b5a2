#!/usr/bin/env python3
"""Scan shift simulation of the final netlist"""

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys
import threading
import time
from collections import defaultdict

CHAIN_CELL = re.compile(r'^SDFH')
PASS_CELL = re.compile(r'^(BUF|HB)')
INVERT_CELL = re.compile(r'^(INV|CKINV)')
PHYSICAL_CELL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)')
INSTANCE = re.compile(r'^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', re.S)
ASSIGN = re.compile(r'^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]\']+)$')
MODULE = re.compile(r'^\s*(?:module|primitive)\s+(\w+)', re.M)
LIBRARY_FLAVOUR = re.compile(r'^(\w+_ASAP7_75t_)(L|SL)$')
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


# Read the order table that the layout wrote, one flop a line
def read_order(path, table):
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[0] != ['chain', 'position', 'instance']:
        raise CheckError(f'{path} has no order table header')
    order = defaultdict(dict)
    owner = {}
    for words in lines[1:]:
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f'unparsed line in {path}: {" ".join(words)}')
        chain, position, flop = int(words[0]), int(words[1]), words[2].replace('\\', '')
        if chain not in table:
            raise CheckError(f'{path} lists chain {chain}, which the chain table lacks')
        if position in order[chain]:
            raise CheckError(f'{path} gives position {position} of chain {chain} twice')
        if flop in owner:
            raise CheckError(f'{path} lists {flop} twice, in chain {owner[flop]} and chain {chain}')
        order[chain][position] = flop
        owner[flop] = chain

    # Hold the order table to the chain table, so that both come from one layout
    flops = {}
    for chain, entry in sorted(table.items()):
        positions = order.get(chain, {})
        if sorted(positions) != list(range(entry['length'])):
            raise CheckError(f'{path} gives {len(positions)} positions of chain {chain}, '
                             f'the chain table says {entry["length"]} flops')
        flops[chain] = [positions[position] for position in range(entry['length'])]
        if flops[chain] and (flops[chain][0] != entry['first'] or flops[chain][-1] != entry['last']):
            raise CheckError(f'{path} disagrees with the chain table on the ends of chain {chain}')
    return flops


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


def net_loads(instances):
    loads = defaultdict(list)
    for inst, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((inst, pin))
    return loads


# Trace one chain from scan_in to scan_out
# A chain that breaks, branches or loops keeps the flops found so far and the reason.
def trace_chain(chain, loads, instances, port_of_net):
    flops = []
    members = set()
    inversions = 0
    buffers = 0
    net = f'scan_in[{chain}]'
    while True:
        found = endpoints(net, loads, instances, port_of_net)
        where = flops[-1] if flops else f'scan_in[{chain}]'
        if not found:
            return flops, inversions % 2, buffers, f'chain {chain} breaks after {where}'
        if len(found) > 1:
            return flops, inversions % 2, buffers, f'chain {chain} branches after {where} into {len(found)} scan inputs or ports'
        kind, target, inverted, passed = found[0]
        inversions += inverted
        buffers += passed
        if kind == 'port':
            if target != chain:
                return flops, inversions % 2, buffers, f'chain {chain} ends on scan_out[{target}]'
            return flops, inversions % 2, buffers, None
        if target in members:
            return flops, inversions % 2, buffers, f'chain {chain} loops at {target}'
        flops.append(target)
        members.add(target)
        inversions += 1
        net = instances[target][1].get('QN')
        if not net:
            return flops, inversions % 2, buffers, f'scan flop {target} has no QN connection'


def trace_chains(instances, aliases, chains):
    loads = net_loads(instances)
    port_of_net = {f'scan_out[{chain}]': chain for chain in chains}
    for target, source in aliases:
        match = re.match(r'scan_out\[(\d+)\]$', target)
        if match:
            port_of_net[source] = int(match.group(1))
    traced = {}
    for chain in chains:
        flops, inverted, buffers, error = trace_chain(chain, loads, instances, port_of_net)
        traced[chain] = {'flops': flops, 'inverted': inverted, 'buffers': buffers, 'error': error}
    return traced


# Hold each traced chain to the tables: length and inversion, then the flop at every position
# A chain that breaks is held to the order table up to the break.
def compare_table(table, order, traced):
    faults = []
    for chain, entry in sorted(table.items()):
        flops = traced[chain]['flops']
        if not traced[chain]['error']:
            if len(flops) != entry['length']:
                faults.append(f'chain {chain} has {len(flops)} flops, the table says {entry["length"]}')
                continue
            if traced[chain]['inverted'] != entry['inverted']:
                faults.append(f'chain {chain} inverts {traced[chain]["inverted"]}, the table says {entry["inverted"]}')
        held = zip(flops, order[chain])
        misplaced = [position for position, (flop, listed) in enumerate(held) if flop != listed]
        if misplaced:
            first = misplaced[0]
            faults.append(f'chain {chain} has {len(misplaced)} flops out of place, the first at position {first}: '
                          f'{flops[first]}, the order table says {order[chain][first]}')
    return faults


# Pick a model for every cell of the netlist
# The kit ships RVT models only, and the L and SL cells have the same function, so their names are mapped to the R
# model in the simulation copy. A cell that the kit lacks takes a project model of its own name.
def choose_models(masters, kit_files, model_files):
    kit = set()
    for path in kit_files:
        kit.update(MODULE.findall(open(path, errors='replace').read()))
    project = {}
    for path in model_files:
        for name in MODULE.findall(open(path, errors='replace').read()):
            project.setdefault(name, path)
    renamed = {}
    used = []
    missing = []
    for master in sorted(masters):
        match = LIBRARY_FLAVOUR.match(master)
        kit_name = match.group(1) + 'R' if match else master
        if kit_name in kit:
            if kit_name != master:
                renamed[master] = kit_name
        elif master in project:
            if project[master] not in used:
                used.append(project[master])
            say(f'{master} from {project[master]}')
        else:
            missing.append(master)
    if missing:
        raise CheckError(f'no model for {len(missing)} cell types, the first {missing[0]}')
    return renamed, used


# Copy the netlist for simulation
# Fill, decap and tap cells have no function and no connection, so they are left out. Cell names take the kit's
# flavour of their model.
def simulation_netlist(path, instances, renamed, build):
    physical = {name for name, (master, pins) in instances.items() if PHYSICAL_CELL.match(master)}
    connected = [name for name in physical if instances[name][1]]
    if connected:
        raise CheckError(f'physical cell {connected[0]} has connections')
    text = open(path).read()
    pattern = re.compile(r'^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$', re.M)
    text, removed = pattern.subn('', text)
    if removed != len(physical):
        raise CheckError(f'{len(physical)} physical cells in the netlist, {removed} removed from the copy')
    master = re.compile(r'^(\s*)(\w+)(\s)', re.M)
    text = master.sub(lambda match: match.group(1) + renamed.get(match.group(2), match.group(2)) + match.group(3), text)
    target = os.path.join(build, 'netlist.v')
    with open(target, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n')
        handle.write(text)
    return target, removed


# Choose the least busy CPUs for the simulator
# It sizes its thread pools from the CPUs that it may run on, so its affinity bounds its threads.
def quiet_cpus(count):
    allowed = sorted(os.sched_getaffinity(0))
    if len(allowed) <= count:
        return allowed

    def sample():
        times = {}
        for line in open('/proc/stat'):
            words = line.split()
            if re.fullmatch(r'cpu\d+', words[0]):
                values = [int(value) for value in words[1:]]
                times[int(words[0][3:])] = (sum(values) - values[3] - values[4], sum(values))
        return times

    before = sample()
    time.sleep(0.5)
    after = sample()
    load = {}
    for cpu in allowed:
        if cpu in before and cpu in after:
            busy = after[cpu][0] - before[cpu][0]
            total = after[cpu][1] - before[cpu][1]
            load[cpu] = busy / total if total else 1.0
    return sorted(allowed, key=lambda cpu: (load.get(cpu, 1.0), cpu))[:count]


def simulate(command, cpus, log, cwd, limit):
    say(f'running {" ".join(command[:2])} ... on CPUs {",".join(map(str, cpus))}, log in {log}')
    with open(log, 'w') as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                                   preexec_fn=lambda: os.sched_setaffinity(0, cpus))
        watchdog = threading.Timer(limit, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith('scan shift:'):
                print(f'  {line.rstrip()}', flush=True)
        status = process.wait()
        expired = not watchdog.is_alive() and status < 0
        watchdog.cancel()
    if expired:
        raise CheckError(f'the simulator ran past {limit} s, log in {log}')
    if status != 0:
        for line in open(log).read().splitlines()[-15:]:
            print(f'    {line}')
        raise CheckError(f'the simulator exited with {status}, log in {log}')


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
    parser.add_argument('--order', required=True, help='order table of every chain, written by the layout')
    parser.add_argument('--simulator', required=True, help='command of the four-state simulator')
    parser.add_argument('--cells', action='append', required=True, help="Verilog model file of the kit's cells")
    parser.add_argument('--model', action='append', default=[], help='Verilog model of a macro or of a cell the kit lacks')
    parser.add_argument('--bench', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'scan', 'scan_shift_tb.sv'))
    parser.add_argument('--build', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--pattern-bits', type=int, default=256)
    parser.add_argument('--time-limit', type=int, default=600, help='seconds that the simulation may take')
    parser.add_argument('--report')
    parser.add_argument('--spare-flops', default='', help='name pattern of spare flops, which join no chain')
    args = parser.parse_args()

    # Hand the simulator whole paths, since it runs in the build folder
    args.build = os.path.abspath(args.build)
    start = time.time()
    os.makedirs(args.build, exist_ok=True)
    lines = []
    faults = []

    try:
        for path in [args.netlist, args.chains, args.order, args.bench] + args.cells + args.model:
            if not os.path.isfile(path):
                raise CheckError(f'missing input {path}')
        if not args.simulator.strip():
            raise CheckError('no simulator command')

        # Read the chain and order tables and the netlist
        table = read_table(args.chains)
        say(f'{len(table)} chains in {args.chains}')
        order = read_order(args.order, table)
        say(f'{sum(len(flops) for flops in order.values())} flop positions in {args.order}')
        say(f'reading {args.netlist}')
        instances, aliases = read_netlist(args.netlist)
        say(f'{len(instances)} instances, {len(aliases)} assignments')
        chains = sorted(table)
        if chains != list(range(len(chains))):
            raise CheckError(f'chains are numbered {chains}')

        # Trace the chains in the netlist and hold the table to them
        traced = trace_chains(instances, aliases, chains)
        scan_flops = {name for name, (master, pins) in instances.items() if CHAIN_CELL.match(master)}
        stitched = set()
        for chain in chains:
            flops = traced[chain]['flops']
            stitched.update(flops)
            entry = table[chain]
            if traced[chain]['error']:
                line = f'chain {chain} {entry["clock"]}: {traced[chain]["error"]}, {len(flops)} flops before'
                faults.append(traced[chain]['error'])
            else:
                line = (f'chain {chain} {entry["clock"]}: {len(flops)} flops traced, {entry["length"]} in the table, '
                        f'inverted {traced[chain]["inverted"]} traced, {entry["inverted"]} in the table, '
                        f'{traced[chain]["buffers"]} buffers')
            say(line)
            lines.append(line)
        traced_order = os.path.join(args.build, 'chain_order.txt')
        with open(traced_order, 'w') as handle:
            handle.write('chain position instance\n')
            for chain in chains:
                for position, flop in enumerate(traced[chain]['flops']):
                    handle.write(f'{chain} {position} {flop}\n')
        say(f'traced order written to {traced_order}')
        table_faults = compare_table(table, order, traced)
        for fault in table_faults:
            say(fault)
        faults += table_faults
        unstitched = scan_flops - stitched
        spares = {name for name in unstitched if args.spare_flops and fnmatch.fnmatchcase(name, args.spare_flops)}
        unstitched -= spares
        lines.append(f'scan flops {len(scan_flops)}, stitched {len(stitched)}, spare flops on no chain {len(spares)}')
        say(lines[-1])
        if unstitched:
            faults.append(f'{len(unstitched)} of {len(scan_flops)} scan flops on no chain, the first {sorted(unstitched)[0]}')

        # Take each chain's length and inversion from the trace, or from the table where the trace broke
        shape = {}
        for chain in chains:
            if traced[chain]['error']:
                shape[chain] = (table[chain]['length'], table[chain]['inverted'])
            else:
                shape[chain] = (len(traced[chain]['flops']), traced[chain]['inverted'])

        # Build the stimulus
        longest = max(length for length, inverted in shape.values())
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
        say(f'{args.pattern_bits} pattern bits a chain, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, from an unknown state')

        # Copy the netlist with the kit's cell names and list the sources
        masters = {master for master, pins in instances.values() if not PHYSICAL_CELL.match(master)}
        renamed, models = choose_models(masters, args.cells, args.model)
        netlist, removed = simulation_netlist(args.netlist, instances, renamed, args.build)
        say(f'{removed} fill, decap and tap cells left out of the simulation copy')
        lines.append(f'cell models: {len(args.cells)} kit files, {len(renamed)} LVT and SLVT cell types mapped to '
                     f'their RVT models in {netlist}, project models {" ".join(models) or "none"}')
        say(lines[-1])
        for path in args.model:
            if path not in models:
                say(f'{path} not needed, the kit or another model has its cells')
        sources = os.path.join(args.build, 'sources.f')
        with open(sources, 'w') as handle:
            for path in args.cells + models + [netlist, args.bench]:
                handle.write(os.path.abspath(path) + '\n')

        # Shift from an unknown state, timing checks and path delays off
        response = os.path.join(args.build, 'response.txt')
        if os.path.exists(response):
            os.remove(response)
        simulation_start = time.time()
        command = shlex.split(args.simulator) + [sources, 'scan_shift_tb', '1', '--no-delays',
                                                 f'+stimulus={stimulus}', f'+response={response}', f'+cycles={cycles}']
        simulate(command, quiet_cpus(args.threads), os.path.join(args.build, 'simulate.log'), args.build,
                 args.time_limit)
        say(f'simulated in {time.time() - simulation_start:.0f} s')
        words = []
        for text in open(response):
            text = text.strip()
            if not re.fullmatch(r'[01xXzZ]{16}', text):
                raise CheckError(f'unparsed response line: {text}')
            words.append(text.lower())
        if len(words) != cycles + 1:
            raise CheckError(f'{len(words)} response lines, {cycles + 1} expected')

        # Hold every bit out of each chain, from its length on, to the stream in, inverted where the chain inverts
        unknown_chains = []
        wrong_chains = []
        for chain in chains:
            length, inverted = shape[chain]
            observed = [word[15 - chain] for word in words]
            sent = streams[chain] + [0] * (cycles - args.pattern_bits)
            expected = [str(bit ^ inverted) for bit in sent]
            got = observed[length:]
            unknown = sum(1 for bit in got if bit not in '01')
            wrong = sum(1 for bit, want in zip(got, expected) if bit in '01' and bit != want)
            seen = ''
            if unknown:
                unknown_chains.append(chain)
                first = next(index for index, bit in enumerate(got) if bit not in '01')
                seen = f', first unknown after {length + first} cycles'
            elif wrong:
                wrong_chains.append(chain)
                stream = ''.join(map(str, streams[chain]))
                flipped = ''.join(str(1 - bit) for bit in streams[chain])
                delays = [delay for delay in range(1, len(words) - args.pattern_bits + 1)
                          if ''.join(observed[delay:delay + args.pattern_bits]) in (stream, flipped)]
                seen = f', stream seen after {delays[0]} cycles' if delays else ', stream not seen at any delay'
            line = f'chain {chain}: {len(got)} bits out after {length} cycles, {wrong} wrong, {unknown} unknown{seen}'
            say(line)
            lines.append(line)
        if unknown_chains:
            faults.append(f'chains {unknown_chains} shifted unknown bits')
        if wrong_chains:
            faults.append(f'chains {wrong_chains} shifted wrong bits')
        if faults:
            verdict = f'FAIL scan shift: {"; ".join(faults)}'
        else:
            verdict = f'PASS scan shift: {len(chains)} chains, {len(stitched)} flops in table order, every bit shifted through'
    except (CheckError, OSError) as error:
        say(str(error))
        verdict = f'FAIL scan shift: {"; ".join(faults + [str(error)])}'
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
