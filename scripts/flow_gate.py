#!/usr/bin/env python3
"""Flow gate on the routed layout"""

import argparse
import os
import sys


# Read the route stage's report, one "key value..." line each
def read_report(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    return figures


# Read the keys of the pending list, one "KEY reason" row each
def read_pending(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        words = line.split()
        if words and not words[0].startswith('#'):
            keys.add(words[0])
    return keys


# Count the router's faults in its DRC report
def count_router_faults(path):
    return sum(1 for line in open(path) if line.startswith('violation type:'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True, help='the route stage report')
    parser.add_argument('--drc', required=True, help='the detailed router DRC report')
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--synth-count', help='cell count of the synthesized netlist')
    args = parser.parse_args()

    print(f'flow gate: reading {args.report} and {args.drc}', flush=True)
    if not os.path.isfile(args.report):
        print(f'FAIL flow_report: no report {args.report}', flush=True)
        print('flow gate: FAIL, the report is missing', flush=True)
        return 1
    figures = read_report(args.report)
    pending = read_pending(args.pending)
    failed = 0

    def result(key, ok, detail, waivable=False):
        nonlocal failed
        if ok:
            print(f'PASS {key}: {detail}', flush=True)
        elif waivable and key in pending:
            print(f'OPEN {key}: {detail}, listed in {args.pending}', flush=True)
        else:
            print(f'FAIL {key}: {detail}', flush=True)
            failed += 1

    def number(key):
        if key not in figures:
            return None
        try:
            return float(figures[key][0])
        except ValueError:
            return None

    # Print the synthesized size
    if args.synth_count:
        counts = read_report(args.synth_count)
        if 'cells' in counts:
            print(f'FIGURE synth_cells {counts["cells"][0]}', flush=True)
        else:
            result('flow_synth_cells', False, f'no cell count in {args.synth_count}')

    # Check the router's faults in the report and in its own DRC file
    reported = number('router_drc_violations')
    try:
        listed = count_router_faults(args.drc)
    except FileNotFoundError:
        listed = None
    result('flow_router_drc', reported == 0 and listed == 0,
           f'{"not reported" if reported is None else int(reported)} in the report, '
           f'{"no file" if listed is None else listed} in the DRC file')

    # Check connectivity, placement and macros
    for key, report_key, what in (('flow_unrouted_nets', 'unrouted_nets', 'nets with pins and no wire'),
                                  ('flow_floating_nets', 'floating_nets', 'nets without a driver or a load'),
                                  ('flow_placement', 'placement_faults', 'placement faults'),
                                  ('flow_macros', 'macro_faults', 'macro faults')):
        value = figures.get(report_key, [None])[0]
        result(key, value == '0', f'{value} {what}' if value is not None else 'not reported')

    # Check that both supplies reach every shape
    for net in ('VDD', 'VSS'):
        status = figures.get(f'power_grid_{net}', ['missing'])[0]
        result(f'flow_supply_{net}', status == 'connected', f'{net} grid {status}')

    # Check slack, which the pending list may hold open
    for key, report_key, what in (('flow_setup_slack', 'setup_wns_ps', 'setup'),
                                  ('flow_hold_slack', 'hold_wns_ps', 'hold')):
        value = number(report_key)
        if value is None:
            result(key, False, f'no {what} slack in the report')
        else:
            result(key, value >= 0, f'worst {what} slack {value:+.1f} ps', waivable=True)

    # Print the M6 use over the macro field
    if 'm6_field_tracks_used' in figures:
        print(f'FIGURE m6_field_usage {" ".join(figures["m6_field_tracks_used"])}', flush=True)

    if failed:
        print(f'flow gate: FAIL, {failed} checks failed', flush=True)
        return 1
    print('flow gate: PASS', flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
