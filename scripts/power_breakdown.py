#!/usr/bin/env python3
"""Power breakdown by class and unit"""

import argparse
import json
import re
import sys
from collections import defaultdict, deque

INSTANCE_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
CLOCK_HEADER = ['instance', 'master', 'role', 'clock', 'gate', 'pin', 'depth']
FANOUT_HEADER = ['instance', 'master', 'sinks']
CLOCK_PIN_HEADER = ['instance', 'cell', 'clock_internal_w']
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
FLOP = re.compile(r'^(SDF|DFF)')
MACRO = 'fakeram_256x64'
FLAVOUR = re.compile(r'_ASAP7_75t_(L|SL|R)$')
FLAVOUR_NAMES = {'L': 'LVT', 'SL': 'SLVT', 'R': 'RVT'}
REPAIR = re.compile(r'^(rebuffer|hold|load_slew|fanout|input|output)\d')
GROUPS = ['clock', 'sequential', 'combinational', 'macro']
TOLERANCE_MW = 0.1


class BreakdownError(Exception):
    pass


def say(text):
    print(f'power breakdown: {text}', flush=True)


def plain(name):
    return name.replace('\\', '')


# Read a table with a fixed header, failing on any line that does not parse
def read_table(path, header, parse):
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip('\n').split('\t')
        if first != header:
            raise BreakdownError(f'{path}: header {first}, expected {header}')
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != len(header):
                    raise ValueError(f'{len(fields)} fields')
                rows.append(parse(fields))
            except ValueError as error:
                raise BreakdownError(f'{path} line {number} does not parse ({error}): {line.strip()[:120]}')
    if not rows:
        raise BreakdownError(f'{path} has no rows')
    return rows


def power_row(fields):
    values = [float(value) for value in fields[2:]]
    if any(value < 0 for value in values) or abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
        raise ValueError('components do not add up to the total')
    return plain(fields[0]), fields[1], values


def clock_row(fields):
    if fields[2] not in ('buffer', 'gate', 'sink') or fields[3] not in ('clk', 'clk_reg'):
        raise ValueError(f'role {fields[2]} on clock {fields[3]}')
    return plain(fields[0]), fields[1], fields[2], fields[3], plain(fields[4]), int(fields[6])


def fanout_row(fields):
    return plain(fields[0]), fields[1], [plain(sink) for sink in fields[2].split()]


def clock_pin_row(fields):
    return plain(fields[0]), fields[1], float(fields[2])


# Figures of the sign-off report, or of the groups that report_power writes as JSON
# The report's macro group and total include the fixed power of the SRAMs, which the groups of report_power lack. Its
# internal, switching and leakage figures leave that power out.
def read_figures(path, added_mw):
    with open(path) as handle:
        data = json.load(handle)
    if 'Total' in data:
        figures = {'power_mw': 1e3 * data['Total']['total'] + added_mw}
        for kind in ('internal', 'switching', 'leakage'):
            figures[f'{kind}_power_mw'] = 1e3 * data['Total'][kind]
        for group in GROUPS:
            figures[f'{group}_power_mw'] = 1e3 * data[group.capitalize()]['total'] + (added_mw if group == 'macro' else 0)
    else:
        figures = data.get('figures', data)
    needed = ['power_mw'] + [f'{group}_power_mw' for group in GROUPS]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f'{path} lacks {", ".join(missing)}')
    return figures


def unit_of_name(name):
    if name.startswith('u_') and '.' in name:
        return name.split('.', 1)[0]
    if name.startswith('spare_'):
        return 'spare'
    return None


# Give each cell without a unit in its name the unit of the nearest register or macro that it feeds
# Cells that feed no named cell (output ports, for example) take the unit of the nearest named cell that feeds them.
def attribute_units(fanout, named, skipped):
    drivers = defaultdict(list)
    for name, (_master, sinks) in fanout.items():
        for sink in sinks:
            drivers[sink].append(name)
    unit = dict(named)
    queue = deque(named)
    while queue:
        name = queue.popleft()
        for driver in drivers.get(name, ()):
            if driver not in unit and driver not in skipped and driver in fanout:
                unit[driver] = unit[name]
                queue.append(driver)
    queue = deque(unit)
    while queue:
        name = queue.popleft()
        for sink in fanout.get(name, ('', ()))[1]:
            if sink not in unit and sink not in skipped and sink in fanout:
                unit[sink] = unit[name]
                queue.append(sink)
    return unit


def add(table, key, values):
    row = table.setdefault(key, [0.0, 0.0, 0.0, 0.0, 0])
    for index, value in enumerate(values):
        row[index] += value
    row[4] += 1


def mw(watts):
    return watts * 1e3


def print_table(title, table, total_mw, order=None):
    print(f'\n{title}')
    print(f'{"":44s} {"count":>7s} {"internal":>9s} {"switching":>9s} {"leakage":>9s} {"total mW":>9s} {"share":>6s}')
    for key in order or sorted(table, key=lambda key: -table[key][3]):
        if key not in table:
            continue
        internal, switching, leakage, total, count = table[key]
        print(f'{key:44s} {count:7d} {mw(internal):9.3f} {mw(switching):9.3f} {mw(leakage):9.3f} {mw(total):9.3f} '
              f'{100 * mw(total) / total_mw:5.1f}%')


def main():
    parser = argparse.ArgumentParser(description='Sum per-instance power by class, unit and threshold voltage')
    parser.add_argument('--report', required=True, help='sign-off report.json, or an estimate with the same figures')
    parser.add_argument('--instances', required=True, help='per-instance power table')
    parser.add_argument('--clocks', required=True, help='clock table of the layout')
    parser.add_argument('--fanout', required=True, help='fanout table of the layout')
    parser.add_argument('--clock-pins', help='flops\' internal power with their clock pins alone switching')
    parser.add_argument('--macros', type=int, default=18, help='SRAM macros whose fixed power the report adds')
    parser.add_argument('--macro-mw', type=float, default=2.5, help='fixed power the report adds for each SRAM')
    parser.add_argument('--compare', help='a sign-off report.json to set the groups against')
    parser.add_argument('--json', help='write the sums here')
    args = parser.parse_args()

    try:
        added_mw = args.macros * args.macro_mw
        figures = read_figures(args.report, added_mw)
        instances = read_table(args.instances, INSTANCE_HEADER, power_row)
        clocks = {row[0]: row[1:] for row in read_table(args.clocks, CLOCK_HEADER, clock_row)}
        fanout = {row[0]: row[1:] for row in read_table(args.fanout, FANOUT_HEADER, fanout_row)}
        say(f'{len(instances)} instances, {len(clocks)} clock cells and sinks, {len(fanout)} fanout rows')

        # Class, STA group and unit of every instance
        classes = {}
        groups = {}
        named = {}
        macros = 0
        for name, cell, _values in instances:
            clock = clocks.get(name)
            if PHYSICAL.match(cell):
                classes[name], groups[name] = 'fill, tap and decap', 'clock'
                continue
            if name not in fanout:
                raise BreakdownError(f'{name} ({cell}) is not in the fanout table')
            if cell == MACRO:
                classes[name], groups[name] = 'SRAM macros', 'macro'
                macros += 1
            elif clock and clock[1] == 'buffer':
                classes[name], groups[name] = 'clock tree buffers and inverters', 'clock'
            elif clock and clock[1] == 'gate':
                classes[name], groups[name] = 'clock gates', 'clock'
            elif FLOP.match(cell):
                groups[name] = 'sequential'
                if name.startswith('spare_'):
                    classes[name] = 'spare cells'
                elif not clock:
                    raise BreakdownError(f'flop {name} is on no clock')
                elif clock[2] == 'clk_reg':
                    classes[name] = 'flops on clk_reg'
                elif clock[3] != '-':
                    classes[name] = f'flops behind gates of {clock[3].split(".")[0]}'
                else:
                    classes[name] = 'ungated flops on clk'
            elif clock:
                raise BreakdownError(f'the clock reaches {name} ({cell}), which is neither buffer, gate, flop nor macro')
            else:
                groups[name] = 'combinational'
                classes[name] = 'spare cells' if name.startswith('spare_') else 'combinational'
            unit = unit_of_name(name)
            if unit is None and (FLOP.match(cell) or cell == MACRO):
                unit = 'top'
            if unit is not None:
                named[name] = unit
        if macros != args.macros:
            raise BreakdownError(f'{macros} SRAM macros in the table, {args.macros} expected')
        skipped = {name for name, role in classes.items() if role.startswith(('clock', 'fill'))}
        units = attribute_units(fanout, named, skipped)

        # Sum by class, group, unit and threshold voltage
        by_class, by_group, by_unit, by_logic_unit, by_flavour, by_unit_flavour = ({} for _ in range(6))
        flops_by_unit = defaultdict(lambda: defaultdict(int))
        repair = {}
        total_w = 0.0
        for name, cell, values in instances:
            total_w += values[3]
            add(by_class, classes[name], values)
            add(by_group, groups[name], values)
            if classes[name].startswith(('clock', 'fill')):
                continue
            unit = units.get(name, 'none')
            add(by_unit, unit, values)
            if classes[name].startswith('flops') or classes[name] == 'ungated flops on clk':
                flops_by_unit[unit][classes[name]] += 1
            if classes[name] == 'combinational':
                flavour = FLAVOUR_NAMES.get((FLAVOUR.search(cell) or [None, '?'])[1], 'other')
                add(by_logic_unit, unit, values)
                add(by_flavour, flavour, values)
                add(by_unit_flavour, f'{unit} {flavour}', values)
                repaired = REPAIR.match(name)
                if repaired:
                    add(repair, repaired.group(1), values)

        # Check the sums against the report
        report_total = figures['power_mw']
        failures = []
        sum_mw = mw(total_w) + added_mw
        if abs(sum_mw - report_total) > TOLERANCE_MW:
            failures.append(f'classes sum to {sum_mw:.3f} mW, the report gives {report_total:.3f} mW')
        for group in GROUPS:
            mine = mw(by_group.get(group, [0, 0, 0, 0])[3]) + (added_mw if group == 'macro' else 0.0)
            theirs = figures[f'{group}_power_mw']
            say(f'{group} group {mine:.3f} mW, report {theirs:.3f} mW')
            if abs(mine - theirs) > TOLERANCE_MW:
                failures.append(f'{group} group sums to {mine:.3f} mW, the report gives {theirs:.3f} mW')

        print(f'\nTotal {sum_mw:.3f} mW: {mw(total_w):.3f} mW of instances and {added_mw:.1f} mW added for '
              f'{args.macros} SRAM macros at {args.macro_mw} mW')
        class_order = ['clock tree buffers and inverters', 'clock gates'] + \
            sorted(key for key in by_class if key.startswith('flops behind')) + \
            ['ungated flops on clk', 'flops on clk_reg', 'SRAM macros', 'combinational', 'spare cells',
             'fill, tap and decap']
        print_table('By class (instances only)', by_class, sum_mw, class_order)
        print_table('By unit, clock tree left out', by_unit, sum_mw)
        print_table('Combinational cells by unit', by_logic_unit, sum_mw)
        print_table('Combinational cells by threshold voltage', by_flavour, sum_mw)
        print_table('Combinational cells by unit and threshold voltage', by_unit_flavour, sum_mw)
        print_table('Repair and port buffers, within the combinational cells', repair, sum_mw)

        print('\nFlops by unit and clock')
        flop_classes = sorted({key for counts in flops_by_unit.values() for key in counts})
        print(f'{"":10s} ' + ' '.join(f'{key:>28s}' for key in flop_classes) + f' {"total":>7s}')
        for unit in sorted(flops_by_unit):
            counts = flops_by_unit[unit]
            print(f'{unit:10s} ' + ' '.join(f'{counts.get(key, 0):28d}' for key in flop_classes) +
                  f' {sum(counts.values()):7d}')
        flop_total = sum(sum(counts.values()) for counts in flops_by_unit.values())
        print(f'{"total":10s} ' + ' '.join(f'{sum(c.get(key, 0) for c in flops_by_unit.values()):28d}'
                                            for key in flop_classes) + f' {flop_total:7d}')

        # Flops' clock pins, where a table of them is given
        clock_pin_mw = {}
        if args.clock_pins:
            rows = read_table(args.clock_pins, CLOCK_PIN_HEADER, clock_pin_row)
            sums = defaultdict(float)
            for name, _cell, watts in rows:
                if name not in classes:
                    raise BreakdownError(f'{name} of {args.clock_pins} is not in the instance table')
                sums[units.get(name, 'none')] += watts
            print('\nFlops\' clock pins (internal power with only the clock switching)')
            for unit in sorted(sums, key=lambda key: -sums[key]):
                clock_pin_mw[unit] = mw(sums[unit])
                print(f'{unit:10s} {mw(sums[unit]):8.3f} mW {100 * mw(sums[unit]) / sum_mw:5.1f}%')
            print(f'{"total":10s} {sum(clock_pin_mw.values()):8.3f} mW '
                  f'{100 * sum(clock_pin_mw.values()) / sum_mw:5.1f}%')

        # Set the groups against another report
        compared = {}
        if args.compare:
            other = read_figures(args.compare, added_mw)
            print(f'\nGroups against {args.compare}')
            print(f'{"":16s} {"this":>9s} {"other":>9s} {"difference":>10s}')
            for name in ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw'] + \
                    [f'{group}_power_mw' for group in GROUPS]:
                if not isinstance(other.get(name), (int, float)) or not isinstance(figures.get(name), (int, float)):
                    raise BreakdownError(f'{name} is missing from {args.report} or {args.compare}')
                compared[name] = [figures[name], other[name]]
                print(f'{name[:-3]:16s} {figures[name]:9.3f} {other[name]:9.3f} {figures[name] - other[name]:+10.3f} '
                      f'{100 * (figures[name] - other[name]) / other[name] if other[name] else 0.0:+6.1f}%')

        if args.json:
            def export(table):
                return {key: {'count': row[4], 'internal_mw': mw(row[0]), 'switching_mw': mw(row[1]),
                              'leakage_mw': mw(row[2]), 'total_mw': mw(row[3])} for key, row in table.items()}
            with open(args.json, 'w') as handle:
                json.dump({'generator': 'scripts/power_breakdown.py', 'total_mw': sum_mw, 'added_mw': added_mw,
                           'report': {key: figures[key] for key in ['power_mw'] + [f'{g}_power_mw' for g in GROUPS]},
                           'class': export(by_class), 'group': export(by_group), 'unit': export(by_unit),
                           'logic_unit': export(by_logic_unit), 'flavour': export(by_flavour),
                           'unit_flavour': export(by_unit_flavour), 'repair': export(repair),
                           'flops': {unit: dict(counts) for unit, counts in flops_by_unit.items()},
                           'clock_pins_mw': clock_pin_mw, 'compared': compared}, handle, indent=1)
        if failures:
            for failure in failures:
                say(f'FAIL {failure}')
            return 1
        say(f'PASS classes and groups within {TOLERANCE_MW} mW of the report')
        return 0
    except (BreakdownError, OSError, json.JSONDecodeError) as error:
        say(f'FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
