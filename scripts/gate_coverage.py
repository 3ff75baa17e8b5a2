#!/usr/bin/env python3
# Clock gate coverage

import argparse
import re
import sys
from collections import defaultdict


def unescape(name):
    return name.replace('\\', '')


def read_clocks(path):
    gates = {}
    flops = defaultdict(int)
    macros = defaultdict(int)
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['instance', 'master', 'role', 'clock', 'gate', 'pin', 'depth']:
            raise ValueError(f'{path}: unexpected header {header}')
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 7:
                raise ValueError(f'{path}: line {number} does not parse')
            instance, master, role, clock, gate, pin, depth = fields
            if role == 'gate':
                gates[unescape(instance)] = clock
            elif role == 'sink' and gate != '-':
                if master.startswith('fakeram'):
                    macros[unescape(gate)] += 1
                else:
                    flops[unescape(gate)] += 1
            elif role not in ('sink', 'buffer'):
                raise ValueError(f'{path}: line {number} has role {role}')
    return gates, flops, macros


def read_toggles(path, gates):
    # Take the CLK and GCLK toggle counts of every gate instance
    wanted = {gate: {} for gate in gates}
    instance = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r'\s*\(INSTANCE (\S+)', line)
            if start:
                instance = unescape(start.group(1))
                continue
            pin = re.match(r'\s*\((CLK|GCLK) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)', line)
            if pin and instance in wanted:
                wanted[instance][pin.group(1)] = int(pin.group(2))
    return wanted


def main():
    parser = argparse.ArgumentParser(description='flops behind each clock gate and the share of cycles it is off')
    parser.add_argument('--clocks', required=True, help='clock table of the layout (instance, role, gate)')
    parser.add_argument('--saif', required=True, help='activity of the sustained workload on the same netlist')
    parser.add_argument('--unit-gates', nargs='*', default=[], help='gates of whole units, with no flop limit')
    parser.add_argument('--max-flops', type=int, default=32, help='most flops behind any other gate')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    failures = []
    try:
        gates, flops, macros = read_clocks(args.clocks)
        toggles = read_toggles(args.saif, gates)
    except (OSError, ValueError) as error:
        print(f'FAIL gate coverage: {error}')
        return 1
    print(f'gate coverage: {len(gates)} gates in {args.clocks}')

    rows = []
    for gate in sorted(gates):
        unit = any(gate.startswith(prefix) for prefix in args.unit_gates)
        if not flops[gate] and not macros[gate]:
            failures.append(f'{gate} clocks nothing')
        if not unit and flops[gate] > args.max_flops:
            failures.append(f'{gate} clocks {flops[gate]} flops, limit {args.max_flops}')
        counts = toggles[gate]
        if 'CLK' not in counts or 'GCLK' not in counts:
            failures.append(f'{gate} has no activity in {args.saif}')
            continue
        if counts['CLK'] == 0:
            failures.append(f'{gate} had no clock edge in the workload')
            continue
        on_share = counts['GCLK'] / counts['CLK']
        kind = 'unit' if unit else 'macro' if macros[gate] else 'fine'
        rows.append((kind, gate, flops[gate], macros[gate], on_share))

    with open(args.report, 'w') as report:
        report.write('kind\tgate\tflops\tmacros\toff_share\n')
        for kind, gate, flop_count, macro_count, on_share in rows:
            report.write(f'{kind}\t{gate}\t{flop_count}\t{macro_count}\t{1 - on_share:.4f}\n')
    for kind in ('unit', 'fine', 'macro'):
        group = [row for row in rows if row[0] == kind]
        if not group:
            continue
        flop_total = sum(row[2] for row in group)
        weight = sum(row[2] or row[3] for row in group)
        mean_off = sum((row[2] or row[3]) * (1 - row[4]) for row in group) / weight
        lowest = min(1 - row[4] for row in group)
        print(f'gate coverage: {kind} gates {len(group)}, flops {flop_total}, macros {sum(row[3] for row in group)}, '
              f'off {100 * mean_off:.1f}% of cycles weighted by load, least {100 * lowest:.1f}%')
    print(f'gate coverage: {sum(flops.values())} flops behind a gate, table in {args.report}')

    for failure in failures:
        print(f'FAIL gate coverage: {failure}')
    if failures:
        return 1
    print('PASS gate coverage: every gate clocked in the workload, every fine gate within its flop limit')
    return 0


if __name__ == '__main__':
    sys.exit(main())
