#!/usr/bin/env python3
"""Spare-cell set check"""

import argparse
import json
import math
import re
import statistics
import sys
from collections import defaultdict


# Cells of one cluster by role, all LVT
FLAVOUR = '_ASAP7_75t_L'
CLUSTER_MIX = {
    'inv0': 'INVx2', 'inv1': 'INVx2', 'buf0': 'BUFx4', 'buf1': 'BUFx4',
    'nand0': 'NAND2x1', 'nand1': 'NAND2x1', 'nor0': 'NOR2x1', 'nor1': 'NOR2x1',
    'aoi21': 'AOI21x1', 'oai21': 'OAI21x1', 'aoi22': 'AOI22x1', 'xor': 'XOR2x1',
    'flop': 'SDFHx1', 'tie': 'TIELOx1',
}
SPARE_NAME = re.compile(r'spare_(\d{2})_([a-z0-9]+)$')
LOGIC_REGIONS = ('west', 'north_west', 'north_east', 'east')
CHANNELS = ('channel_0', 'channel_1', 'channel_2')


class ParseError(Exception):
    def __init__(self, path, number, text, reason):
        super().__init__(f'{path} line {number}: {reason}: {text[:120]}')


# Read class, size and signal pin directions of every macro
# Statements that a macro may hold are listed, and any other line inside a macro stops the read.
MACRO_STATEMENTS = {'CLASS', 'ORIGIN', 'FOREIGN', 'SIZE', 'SYMMETRY', 'SITE', 'PROPERTY', 'DIRECTION', 'USE',
                    'SHAPE', 'LAYER', 'RECT', 'POLYGON', 'VIA', 'WIDTH', 'SPACING', 'DESIGNRULEWIDTH', 'MASK',
                    'ANTENNAPARTIALMETALAREA', 'ANTENNAPARTIALMETALSIDEAREA', 'ANTENNAPARTIALCUTAREA',
                    'ANTENNADIFFAREA', 'ANTENNAGATEAREA', 'ANTENNAMODEL', 'MUSTJOIN', 'TAPERRULE', 'NETEXPR',
                    'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY', 'EEQ', 'SOURCE', 'FIXEDMASK'}


def read_lef(paths):
    masters = {}
    vias = set()
    for path in paths:
        macro = None
        blocks = []
        skipping = None
        for number, raw in enumerate(open(path), 1):
            line = raw.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if skipping:
                if words == ['END', skipping]:
                    skipping = None
                continue
            if macro is None:
                if words[0] == 'MACRO' and len(words) == 2:
                    macro = {'name': words[1], 'class': None, 'size': None, 'pins': {}}
                    masters[words[1]] = macro
                    blocks = [('MACRO', words[1])]
                elif words[0] == 'PROPERTYDEFINITIONS' and len(words) == 1:
                    skipping = 'PROPERTYDEFINITIONS'
                elif words[0] == 'VIA' and len(words) in (2, 3):
                    vias.add(words[1])
                continue
            kind, name = blocks[-1]
            if words[0] == 'END':
                expected = ['END', name] if kind in ('MACRO', 'PIN') else ['END']
                if words != expected:
                    raise ParseError(path, number, line, f'{" ".join(expected)} expected')
                blocks.pop()
                if not blocks:
                    if macro['class'] is None or macro['size'] is None:
                        raise ParseError(path, number, line, f'macro {name} has no CLASS or SIZE')
                    macro = None
                continue
            if words[0] == 'PIN' and len(words) == 2 and kind == 'MACRO':
                blocks.append(('PIN', words[1]))
                macro['pins'][words[1]] = {'direction': None, 'use': 'SIGNAL'}
                continue
            if words in (['PORT'], ['OBS']) and kind in ('PIN', 'MACRO'):
                blocks.append((words[0], None))
                continue
            if words[0] not in MACRO_STATEMENTS or not line.endswith(';'):
                raise ParseError(path, number, line, f'unexpected line in macro {macro["name"]}')
            if words[0] == 'CLASS' and kind == 'MACRO':
                macro['class'] = ' '.join(words[1:-1])
            elif words[0] == 'SIZE' and kind == 'MACRO':
                match = re.fullmatch(r'SIZE (\d+(?:\.\d+)?) BY (\d+(?:\.\d+)?) ;', ' '.join(words))
                if not match:
                    raise ParseError(path, number, line, 'unreadable SIZE')
                macro['size'] = (float(match.group(1)), float(match.group(2)))
            elif words[0] in ('DIRECTION', 'USE') and kind == 'PIN':
                macro['pins'][name][words[0].lower()] = words[1]
        if macro is not None or skipping:
            raise ParseError(path, number, '', 'file ends inside a block')
    return masters, vias


# Read the components and nets of a DEF
# The other sections are passed over whole. Every line of the two that are read must be one of the forms below, so
# a line that the writer has never produced fails the check instead of being skipped.
HEADER_STATEMENTS = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'UNITS', 'DIEAREA', 'ROW',
                     'TRACKS', 'GCELLGRID', 'HISTORY'}
SKIPPED_SECTIONS = {'VIAS', 'NONDEFAULTRULES', 'PINS', 'SPECIALNETS', 'BLOCKAGES', 'REGIONS', 'GROUPS',
                    'PROPERTYDEFINITIONS', 'FILLS', 'SCANCHAINS', 'PINPROPERTIES', 'STYLES'}
COMPONENT = re.compile(r'- (\S+) (\S+)(?: \+ SOURCE (?:DIST|NETLIST|TIMING|USER))?'
                       r'(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ([NSEW]|F[NSEW])| \+ UNPLACED)? ;')
NET_START = re.compile(r'- (\S+)(.*)')
CONNECTIONS = re.compile(r'((?:\( \S+ \S+(?: \+ SYNTHESIZED)? \) ?)*)')
PROPERTIES = re.compile(r'((?:\+ (?:USE (?:SIGNAL|CLOCK|POWER|GROUND|TIEOFF|ANALOG|SCAN|RESET)|NONDEFAULTRULE \S+|'
                        r'SOURCE (?:DIST|NETLIST|TEST|TIMING|USER)|WEIGHT \d+|FIXEDBUMP|PATTERN \w+) ?)*)(;?)')
POINT = r'\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)'
ROUTE = re.compile(r'(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) [A-Za-z]\w*(?: TAPER| TAPERRULE \S+| STYLE \d+)?'
                   r'(?: (?:' + POINT + r'|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|VIRTUAL \( -?\d+ -?\d+ \)|MASK \d+|'
                   r'[A-Za-z_][\w\[\]]*))+( ;)?')
MEMBER = re.compile(r'\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)')
VIA_NAME = re.compile(r'\) ([A-Za-z_][\w\[\]]*)')
ROUTE_WORDS = {'RECT', 'MASK', 'VIRTUAL'}


# Vias that a wire may name are those of the technology LEF and of the DEF's own VIAS section
def read_def(path, keep_net, vias):
    design = {'units': None, 'components': {}, 'nets': {}, 'net_count': 0}
    vias = set(vias) | ROUTE_WORDS
    section = None
    declared = None
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0].startswith('#'):
                continue
            line = ' '.join(words)

            # Top level
            if section is None:
                if words[0] in HEADER_STATEMENTS and line.endswith(';'):
                    if words[0] == 'UNITS':
                        match = re.fullmatch(r'UNITS DISTANCE MICRONS (\d+) ;', line)
                        if not match:
                            raise ParseError(path, number, line, 'unreadable UNITS')
                        design['units'] = int(match.group(1))
                elif words[0] in SKIPPED_SECTIONS or words[0] in ('COMPONENTS', 'NETS'):
                    section = words[0]
                    if section in ('COMPONENTS', 'NETS'):
                        match = re.fullmatch(section + r' (\d+) ;', line)
                        if design['units'] is None:
                            raise ParseError(path, number, line, f'{section} before UNITS')
                        if not match:
                            raise ParseError(path, number, line, f'unreadable {section} count')
                        declared = int(match.group(1))
                elif line == 'END DESIGN':
                    section = 'done'
                else:
                    raise ParseError(path, number, line, 'unexpected line at the top level')
                continue
            if section == 'done':
                raise ParseError(path, number, line, 'line after END DESIGN')
            if section in SKIPPED_SECTIONS:
                if line == 'END ' + section:
                    section = None
                elif section == 'VIAS' and words[0] == '-':
                    vias.add(words[1])
                continue

            # Components
            if section == 'COMPONENTS':
                if line == 'END COMPONENTS':
                    if len(design['components']) != declared:
                        raise ParseError(path, number, line, f'{len(design["components"])} components, '
                                                             f'{declared} declared')
                    section = None
                    continue
                match = COMPONENT.fullmatch(line)
                if not match:
                    raise ParseError(path, number, line, 'unexpected line in COMPONENTS')
                name, master, status, x, y, orient = match.groups()
                if name in design['components']:
                    raise ParseError(path, number, line, f'component {name} given twice')
                design['components'][name] = {
                    'master': master, 'status': status or 'UNPLACED', 'orient': orient,
                    'x': int(x) / design['units'] if x else None, 'y': int(y) / design['units'] if y else None}
                continue

            # Nets, each a statement of connections, then properties and wires, ended by a semicolon
            if line == 'END NETS':
                if net is not None or design['net_count'] != declared:
                    raise ParseError(path, number, line, f'{design["net_count"]} nets, {declared} declared'
                                     if net is None else 'last net not ended')
                section = None
                continue
            if net is None:
                match = NET_START.fullmatch(line)
                if not match:
                    raise ParseError(path, number, line, 'net statement expected in NETS')
                net = {'name': match.group(1), 'members': [], 'state': 'connections'}
                design['net_count'] += 1
                rest = match.group(2).strip()
            else:
                rest = line
            ended = False
            if rest.startswith(('+ ROUTED', '+ FIXED', '+ COVER', '+ NOSHIELD', 'NEW ')):
                match = ROUTE.fullmatch(rest)
                if not match or (rest.startswith('NEW') and net['state'] != 'wires'):
                    raise ParseError(path, number, line, f'unexpected wire in net {net["name"]}')
                unknown = set(VIA_NAME.findall(rest)) - vias
                if unknown:
                    raise ParseError(path, number, line, f'unknown via {" ".join(sorted(unknown))} in net {net["name"]}')
                net['state'] = 'wires'
                ended = bool(match.group(1))
            elif rest:
                connections = CONNECTIONS.match(rest)
                properties = PROPERTIES.fullmatch(rest, connections.end())
                if not properties or (connections.group(1) and net['state'] != 'connections'):
                    raise ParseError(path, number, line, f'unexpected line in net {net["name"]}')
                net['members'] += MEMBER.findall(connections.group(1))
                if properties.group(1):
                    net['state'] = 'properties'
                ended = bool(properties.group(2))
            if ended:
                if keep_net(net['name'], net['members']):
                    if net['name'] in design['nets']:
                        raise ParseError(path, number, line, f'net {net["name"]} given twice')
                    design['nets'][net['name']] = net['members']
                net = None
    if section != 'done':
        raise ParseError(path, number, '', f'file ends in {section or "the top level"} without END DESIGN')
    if design['units'] is None:
        raise ParseError(path, 1, '', 'no UNITS')
    return design


# Read the chain table, and the chain order if given
def read_chains(path, order_path):
    chains = []
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ['chain', 'clock', 'length', 'first', 'last', 'inverted']:
        raise ParseError(path, 1, lines[0] if lines else '', 'chain table header expected')
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r'(\d+) (\S+) (\d+) (\S+) (\S+) ([01])', line.strip())
        if not match:
            raise ParseError(path, number, line, 'unexpected line in the chain table')
        chains.append({'chain': int(match.group(1)), 'length': int(match.group(3)),
                       'ends': {match.group(4).replace('\\', ''), match.group(5).replace('\\', '')}})
    ordered = None
    if order_path:
        ordered = set()
        lines = open(order_path).read().splitlines()
        if not lines or lines[0].split() != ['chain', 'position', 'instance']:
            raise ParseError(order_path, 1, lines[0] if lines else '', 'chain order header expected')
        for number, line in enumerate(lines[1:], 2):
            match = re.fullmatch(r'(\d+) (\d+) (\S+)', line.strip())
            if not match:
                raise ParseError(order_path, number, line, 'unexpected line in the chain order')
            ordered.add(match.group(3).replace('\\', ''))
    return chains, ordered


class Check:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)

    def figure(self, name, value):
        print(f'FIGURE {name} {value}', flush=True)


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def listed(items, limit=6):
    items = list(items)
    return '; '.join(items[:limit]) + (f'; and {len(items) - limit} more' if len(items) > limit else '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--floorplan', required=True, help='floorplan.json written by the floorplan stage')
    parser.add_argument('--lef', action='append', required=True,
                        help='technology LEF for the vias, then the cell and macro LEFs')
    parser.add_argument('--chains', default='build/peak/base/scan_chains.txt')
    parser.add_argument('--order', help='chain order, to look for the spare flops in every position')
    parser.add_argument('--clusters', type=int, default=60)
    args = parser.parse_args()

    check = Check()
    try:
        status = run(args, check)
    except (ParseError, OSError, KeyError, ValueError) as error:
        check.result('input', False, f'{type(error).__name__}: {error}')
        status = 1
    if check.failed:
        print(f'spare check: FAIL ({check.passed} passed, {len(check.failed)} failed: {", ".join(check.failed)})')
    else:
        print(f'spare check: PASS ({check.passed} passed)')
    return 1 if check.failed or status else 0


def run(args, check):
    plan = json.load(open(args.floorplan))
    regions = {name: plan['regions'][name]['box'] for name in LOGIC_REGIONS}
    channels = {name: plan['regions'][name]['box'] for name in CHANNELS}
    field, core = plan['field'], plan['core']
    masters, vias = read_lef(args.lef)
    print(f'spare check: {len(masters)} macros and {len(vias)} vias read from {len(args.lef)} LEF files', flush=True)
    chains, ordered = read_chains(args.chains, args.order)
    print(f'spare check: {len(chains)} chains read from {args.chains}' +
          (f', {len(ordered)} chain positions from {args.order}' if ordered is not None else ''), flush=True)

    print(f'spare check: reading {args.def_file}', flush=True)
    design = read_def(args.def_file, lambda name, members: name.startswith('spare_') or
                      any(inst.startswith('spare_') for inst, _ in members), vias)
    components = design['components']
    print(f'spare check: {len(components)} components, {design["net_count"]} nets, '
          f'{len(design["nets"])} of them on spare cells', flush=True)

    # Sort the cells by kind
    missing = sorted({entry['master'] for entry in components.values() if entry['master'] not in masters})
    if missing:
        check.result('views', False, f'no LEF macro for {listed(missing)}')
        return 1
    spares, strays, logic, flops = {}, [], {}, 0
    macro_area = 0.0
    for name, entry in components.items():
        master = masters[entry['master']]
        if master['class'].startswith('BLOCK'):
            macro_area += master['size'][0] * master['size'][1]
            continue
        if name.startswith('spare_'):
            match = SPARE_NAME.fullmatch(name)
            if match and match.group(2) in CLUSTER_MIX:
                spares[name] = (match.group(1), match.group(2))
            else:
                strays.append(name)
            continue
        if master['class'] in ('CORE', 'CORE TIELOW', 'CORE TIEHIGH'):
            logic[name] = entry
            flops += entry['master'].startswith('SDFH')

    def box(name):
        entry = components[name]
        width, height = masters[entry['master']]['size']
        if entry['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return entry['x'], entry['y'], entry['x'] + width, entry['y'] + height

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # Count of clusters and cells
    clusters = defaultdict(dict)
    for name, (index, role) in spares.items():
        clusters[index][role] = name
    indices = sorted(clusters)
    planned = [f'{index:02d}' for index in range(args.clusters)]
    unplaced = sorted(name for name in spares if components[name]['x'] is None)
    cell_count = len(spares) + len(strays)
    problems = []
    if indices != planned:
        problems.append(f'cluster indices {indices[0] if indices else "none"} to {indices[-1] if indices else "none"}'
                        f' ({len(indices)}), planned 00 to {planned[-1]}')
    if strays:
        problems.append(f'names off the pattern spare_NN_ROLE: {listed(sorted(strays), 4)}')
    if unplaced:
        problems.append(f'unplaced: {listed(unplaced, 4)}')
    planned_cells = args.clusters * len(CLUSTER_MIX)
    ok = not problems and cell_count == planned_cells
    check.result('cluster count', ok,
                 f'{len(indices)} clusters and {cell_count} spare cells, planned {args.clusters} and {planned_cells}, '
                 f'{100 * cell_count / max(len(logic), 1):.2f}% of the {len(logic)} other logic cells'
                 + (f'; {listed(problems)}' if problems else ''))
    check.figure('spare_clusters', len(indices))
    check.figure('spare_cells', cell_count)
    if unplaced:
        return 1

    # Mix of each cluster
    wrong = []
    for index in indices:
        roles = clusters[index]
        absent = [role for role in CLUSTER_MIX if role not in roles]
        if absent:
            wrong.append(f'cluster {index} lacks {" ".join(absent)}')
        for role, name in sorted(roles.items()):
            expected = CLUSTER_MIX[role] + FLAVOUR
            if components[name]['master'] != expected:
                wrong.append(f'{name} is {components[name]["master"]}, planned {expected}')
    check.result('cluster mix', not wrong,
                 listed(wrong) or f'every cluster holds {" ".join(CLUSTER_MIX)} with '
                                  f'{len(set(CLUSTER_MIX.values()))} kinds of cell')
    other_flavour = sorted(name for name in list(spares) + strays if not components[name]['master'].endswith(FLAVOUR))
    flavours = [name + ' ' + components[name]['master'] for name in other_flavour]
    check.result('LVT flavour', not other_flavour,
                 f'{len(other_flavour)} spare cells of another flavour than {FLAVOUR[1:]}' +
                 (f': {listed(flavours)}' if flavours else ''))

    # Cluster centres and their regions
    centres = {}
    for index in indices:
        points = [centre(name) for name in clusters[index].values()]
        centres[index] = (statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points))
    region_of = {}
    for index, (x, y) in centres.items():
        found = [name for name, area in regions.items() if inside(x, y, area)]
        region_of[index] = found[0] if len(found) == 1 else None
    members = {name: [index for index in indices if region_of[index] == name] for name in LOGIC_REGIONS}

    # Grid pitch of each region
    pitches, bad_pitch = [], []
    for name, area in regions.items():
        count = len(members[name])
        surface = (area[2] - area[0]) * (area[3] - area[1])
        pitch = math.sqrt(surface / count) if count else math.inf
        nearest = [min((math.dist(centres[index], centres[other]) for other in members[name] if other != index),
                       default=math.inf) for index in members[name]]
        spread = f' (nearest neighbour {min(nearest):.1f} to {max(nearest):.1f} um)' if count > 1 else ''
        pitches.append(f'{name} {count} clusters at {pitch:.1f} um{spread}')
        if not 15.0 <= pitch <= 21.0:
            bad_pitch.append(name)
        check.figure(f'spare_pitch_um_{name}', f'{pitch:.1f}')
    check.result('grid pitch', not bad_pitch, ', '.join(pitches) + ', limits 15 and 21 um' +
                 (f'; off: {" ".join(bad_pitch)}' if bad_pitch else ''))

    # Distance between clusters
    closest = (math.inf, None, None)
    crowded = []
    for position, index in enumerate(indices):
        for other in indices[position + 1:]:
            distance = math.dist(centres[index], centres[other])
            closest = min(closest, (distance, index, other))
            if distance < 10.0:
                crowded.append(f'{index} and {other} {distance:.1f} um apart')
    check.result('cluster spacing', not crowded,
                 f'closest centres {closest[0]:.1f} um apart (clusters {closest[1]} and {closest[2]}), limit 10 um'
                 + (f'; {listed(crowded)}' if crowded else ''))

    # Spread of each cluster's cells
    farthest = (0.0, None)
    scattered = []
    for index in indices:
        for name in clusters[index].values():
            distance = math.dist(centre(name), centres[index])
            farthest = max(farthest, (distance, name))
            if distance > 6.0:
                scattered.append(f'{name} {distance:.1f} um from its cluster centre')
    check.result('cluster size', not scattered,
                 f'farthest cell {farthest[0]:.1f} um from its cluster centre ({farthest[1]}), limit 6 um'
                 + (f'; {listed(scattered)}' if scattered else ''))

    # Share of each region by logic cell count
    region_cells = {name: 0 for name in LOGIC_REGIONS}
    for name, entry in logic.items():
        if entry['x'] is None:
            continue
        x, y = centre(name)
        for region, area in regions.items():
            if inside(x, y, area):
                region_cells[region] += 1
                break
    total = sum(region_cells.values())
    shares, uneven = [], []
    for name in LOGIC_REGIONS:
        share = args.clusters * region_cells[name] / total
        shares.append(f'{name} {len(members[name])} (share {share:.1f} of {region_cells[name]} cells)')
        if abs(len(members[name]) - share) > 1.0:
            uneven.append(name)
    check.result('region spread', not uneven, ', '.join(shares) + ', within one of the share' +
                 (f'; off: {" ".join(uneven)}' if uneven else ''))

    # Macro field and read channels
    intruders = []
    for index in indices:
        if region_of[index] is None:
            places = [name for name, area in channels.items() if inside(*centres[index], area)]
            places = places or (['the macro field'] if inside(*centres[index], field) else ['no logic region'])
            intruders.append(f'cluster {index} at ({centres[index][0]:.1f}, {centres[index][1]:.1f}) in {places[0]}')
        cells = [name for name in clusters[index].values() if overlaps(box(name), field)]
        if cells:
            intruders.append(f'cluster {index} has {len(cells)} cells in the macro field')
    check.result('macro field and channels', not intruders,
                 listed(intruders) or f'every cluster centre in one of {", ".join(LOGIC_REGIONS)}, '
                                      'no spare cell in the macro field or a read channel')

    # Connections of the spare pins
    net_of = defaultdict(list)
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            net_of[(inst, pin)].append(net)
    untied, opened = [], []
    for index in indices:
        low = f'spare_{index}_low'
        cluster_cells = set(clusters[index].values())
        if low not in design['nets']:
            untied.append(f'no net {low}')
        else:
            foreign = [f'{inst} {pin}' for inst, pin in design['nets'][low] if inst not in cluster_cells]
            if foreign:
                untied.append(f'{low} reaches {listed(foreign, 3)}')
        for role, name in sorted(clusters[index].items()):
            for pin, view in masters[components[name]['master']]['pins'].items():
                if view['use'] in ('POWER', 'GROUND'):
                    continue
                nets = net_of.get((name, pin), [])
                if view['direction'] == 'INPUT' or (role == 'tie' and view['direction'] == 'OUTPUT'):
                    if nets != [low]:
                        untied.append(f'{name} {pin} on {" ".join(nets) or "no net"}')
                elif view['direction'] == 'OUTPUT':
                    loaded = [net for net in nets if len(design['nets'][net]) > 1]
                    if loaded:
                        opened.append(f'{name} {pin} on {" ".join(loaded)}')
                else:
                    untied.append(f'{name} {pin} is {view["direction"]}')
    check.result('inputs tied', not untied,
                 listed(untied) or 'every input of a cluster and its tie cell output on spare_NN_low, '
                                   'which reaches no other cell')
    check.result('outputs open', not opened,
                 listed(opened) or 'every gate and flop output of the spare cells on no net or alone on one')

    # Scan chains
    spare_flops = {name for name, (_, role) in spares.items() if role == 'flop'}
    on_chain = sorted(name for name in spare_flops
                      if any(name in chain['ends'] for chain in chains) or (ordered is not None and name in ordered))
    chained = sum(chain['length'] for chain in chains)
    chain_ok = not on_chain and chained == flops
    check.result('scan chains', chain_ok,
                 f'{len(spare_flops)} spare flops, {len(on_chain)} on a chain' +
                 (f' ({listed(on_chain, 4)})' if on_chain else '') +
                 f'; the {len(chains)} chains hold {chained} flops and the layout {flops} other scan flops' +
                 ('' if ordered is not None else ', chain order not read, so only the chain ends were searched'))

    # Utilization at the outline, shown and not judged
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    cell_area = {'before': 0.0, 'after': 0.0}
    for name, entry in components.items():
        master = masters[entry['master']]
        if master['class'].startswith('BLOCK') or master['class'] == 'CORE SPACER':
            continue
        area = master['size'][0] * master['size'][1]
        cell_area['after'] += area
        if not name.startswith('spare_'):
            cell_area['before'] += area
    print(f'utilization: standard cells without fill and decap (taps counted) {cell_area["before"]:.1f} um2 '
          f'before the spares and {cell_area["after"]:.1f} um2 after, over {core_area:.1f} um2 of core without '
          f'macros: {100 * cell_area["before"] / core_area:.2f}% before, {100 * cell_area["after"] / core_area:.2f}% '
          f'after (not judged)', flush=True)
    check.figure('spare_area_um2', f'{cell_area["after"] - cell_area["before"]:.1f}')
    check.figure('cell_utilization_before_pct', f'{100 * cell_area["before"] / core_area:.2f}')
    check.figure('cell_utilization_after_pct', f'{100 * cell_area["after"] / core_area:.2f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
