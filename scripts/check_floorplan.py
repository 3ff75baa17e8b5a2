#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import gzip
import json
import re
import sys
from collections import defaultdict


# Read the flow settings
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r'\s*set\s+(\w+)\s+(.+?)\s*$', line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith('{') and value.endswith('}'):
            settings[name] = re.findall(r'\S+', value[1:-1])
        else:
            settings[name] = value
    return settings


# Read cell sizes, types and pin directions from LEF
def read_lef(paths):
    masters = {}
    layers = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        macro = None
        pin = None
        layer = None
        for line in opener(path, 'rt'):
            words = line.split()
            if not words:
                continue
            if words[0] == 'LAYER' and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == 'DIRECTION' and layer and macro is None:
                layers[layer] = words[1]
            elif words[0] == 'END' and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == 'MACRO':
                macro = {'name': words[1], 'pins': {}, 'class': ''}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                macro['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin:
                macro['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro['name']:
                    macro = None
    return masters, layers


# Read the parts of a DEF that the checks need
def read_def(path):
    text = open(path).read()
    design = {'components': {}, 'pins': {}, 'nets': {}, 'wired_layers': defaultdict(set)}
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    design['die'] = die

    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design['components'][name.replace('\\', '')] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            match = re.search(r'-\s+(\S+)\s+(\S+)', entry)
            if match:
                design['components'][match.group(1).replace('\\', '')] = (match.group(2), 'UNPLACED', None, None, None)

    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)', entry)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r'LAYER\s+(\S+)', entry)
        place = re.search(r'(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
        design['pins'][name] = {
            'net': match.group(2),
            'special': '+ SPECIAL' in entry,
            'layer': layer.group(1) if layer else None,
            'at': (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        }

    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    for entry in (section.group(1).split(';\n') if section else []):
        match = re.search(r'-\s+(\S+)', entry)
        if not match:
            continue
        name = match.group(1).replace('\\', '')
        pins = re.split(r'\s\+\s', entry, maxsplit=1)[0]
        design['nets'][name] = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\(\s+(\S+)\s+(\S+)\s+\)', pins)]
        for layer in re.findall(r'(?:ROUTED|NEW)\s+(\w+)', entry):
            design['wired_layers'][layer].add(name)
    return design


class Check:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failed += 1

    def figure(self, name, value):
        print(f"FIGURE {name} {value}", flush=True)


def is_fill(master):
    return master.startswith(('FILLER', 'DECAP'))


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def layer_number(layer):
    match = re.match(r'M(\d+)$', layer or '')
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--floorplan', required=True, help='floorplan.json written by the floorplan stage')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--no-scan', action='store_true', help='for a floorplan before the chains are stitched')
    parser.add_argument('--spare-flops', default='', help='name pattern of spare flops, which join no chain')
    parser.add_argument('--chain-spread', type=int, default=1,
                        help='most flops between the longest and shortest clk chain; an ECO that adds flops to one '
                             'chain passes its count')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    plan = json.load(open(args.floorplan))
    masters, layer_directions = read_lef(args.lef)
    print(f"floorplan check: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    check = Check()

    def size(master):
        return masters[master]['size']

    # Outline
    die = design['die']
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings['aspect_ratio'])
    check.result('outline', abs(width / height - aspect) <= 0.01 * aspect and width > height,
                 f'die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, planned {aspect} east-west')
    fixed = float(settings['die_width']), float(settings['die_height'])
    check.result('fixed outline', abs(width - fixed[0]) < 0.001 and abs(height - fixed[1]) < 0.001,
                 f'die {width:.3f} x {height:.3f} um, fixed at {fixed[0]:.3f} x {fixed[1]:.3f} um in the settings')
    check.figure('die_width_um', f'{width:.3f}')
    check.figure('die_height_um', f'{height:.3f}')

    # Utilization at the floorplan and as placed
    core = plan['core']
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings['target_utilization'])
    planned = (plan['synth_cell_area_um2'] + plan['synth_macro_area_um2']) / core_area
    check.result('utilization', abs(planned - target) <= 0.01,
                 f'synthesized cells and macros {100 * planned:.1f}% of the core, target {100 * target:.0f}%')
    placed_area = 0.0
    unplaced = 0
    for name, (master, status, x, y, orient) in design['components'].items():
        if master not in masters:
            check.result('views', False, f'no LEF for {master}')
            return 1
        if status == 'UNPLACED':
            unplaced += 1
        if is_fill(master):
            continue
        placed_area += size(master)[0] * size(master)[1]
    check.figure('placed_utilization_pct', f'{100 * placed_area / core_area:.1f}')
    check.result('placed', unplaced == 0, f'{unplaced} instances unplaced')

    # Macro field
    macro_master = settings['macro_master']
    macro_width = float(settings['macro_width'])
    macro_height = float(settings['macro_height'])
    row_pitch = macro_height + float(settings['macro_row_gap'])
    macros = {name: entry for name, entry in design['components'].items() if entry[0] == macro_master}
    expected = 2 * int(settings['field_pairs']) * int(settings['field_rows'])
    check.result('macro count', len(macros) == expected, f'{len(macros)} {macro_master}, {expected} planned')
    columns = {}
    wrong = []
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        match = re.search(r'g_slot\[(\d)\]\.g_bank\[(\d)\]\.g_word\[(\d)\]', name)
        if not match:
            wrong.append(f'{name} is no slot, bank and word')
            continue
        slot, bank, word = map(int, match.groups())
        want_orient = 'FN' if bank == 0 else 'N'
        if orient != want_orient:
            wrong.append(f'{name} is {orient}, bank {bank} must be {want_orient}')
        if abs(y - (core[1] + word * row_pitch)) > 0.001:
            wrong.append(f'{name} at y {y:.3f}, word {word} belongs in row {word}')
        if status not in ('FIXED', 'FIRM'):
            wrong.append(f'{name} is {status}')
        columns.setdefault((slot, bank), set()).add(round(x, 3))
    for (slot, bank), xs in columns.items():
        if len(xs) != 1:
            wrong.append(f'slot {slot} bank {bank} spreads over columns {sorted(xs)}')
    order = sorted(columns, key=lambda key: min(columns[key]))
    if order != sorted(columns):
        wrong.append(f'columns from west to east are {order}, expected slot by slot with bank 0 first')
    check.result('macro orientation and order', not wrong, '; '.join(wrong[:6]) or 'slot s in pair s, bank 0 MY, bank 1 R0, word w in row w')

    field = plan['field']
    field_ok = abs(field[1] - core[1]) < 0.001 and (field[0] + field[2]) / 2 > (core[0] + core[2]) / 2
    check.result('macro field', field_ok, f'field x {field[0]:.2f} to {field[2]:.2f}, flush with the south core edge, centre east of the core centre')
    channel = float(settings['channel_width'])
    gaps = []
    for slot in range(int(settings['field_pairs'])):
        if (slot, 0) in columns and (slot, 1) in columns:
            gaps.append(min(columns[(slot, 1)]) - (min(columns[(slot, 0)]) + macro_width))
    check.result('channels', gaps and all(abs(gap - channel) <= 0.5 for gap in gaps),
                 'widths ' + ', '.join(f'{gap:.2f}' for gap in gaps) + f' um, planned {channel}')

    # Keep-outs around the macros
    halo = float(settings['macro_halo'])
    keepouts = [(x - halo, y - halo, x + macro_width + halo, y + macro_height + halo) for _, _, x, y, _ in
                (entry for entry in macros.values())]
    intruders = []
    for name, (master, status, x, y, orient) in design['components'].items():
        if master == macro_master or x is None:
            continue
        cell_width, cell_height = size(master)
        for box in keepouts:
            if x < box[2] - 1e-6 and x + cell_width > box[0] + 1e-6 and y < box[3] - 1e-6 and y + cell_height > box[1] + 1e-6:
                intruders.append(name)
                break
    check.result('keep-outs', not intruders, f'{len(intruders)} cells within {halo} um of a macro' + (f', first {intruders[:3]}' if intruders else ''))

    # Pin sides and layers
    sides = {'west': settings['west_ports'], 'east': settings['east_ports'], 'north': settings['north_ports']}
    lowest, highest = layer_number(settings['min_routing_layer']), layer_number(settings['max_routing_layer'])
    misplaced = []
    for name, pin in sorted(design['pins'].items()):
        if pin['special']:
            if layer_number(pin['layer']) not in (8, 9):
                misplaced.append(f'supply pin {name} on {pin["layer"]}')
            continue
        want = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not pin['at']:
            misplaced.append(f'{name} unplaced')
            continue
        x, y = pin['at']
        edge = 'west' if abs(x - die[0]) < 0.2 else 'east' if abs(x - die[2]) < 0.2 else \
               'north' if abs(y - die[3]) < 0.2 else 'south' if abs(y - die[1]) < 0.2 else 'none'
        layer = layer_number(pin['layer'])
        direction = layer_directions.get(pin['layer'])
        wanted_direction = 'VERTICAL' if edge in ('north', 'south') else 'HORIZONTAL'
        if len(want) != 1 or edge != want[0]:
            misplaced.append(f'{name} on the {edge} edge, planned {want[0] if want else "none"}')
        elif layer is None or not lowest <= layer <= highest or direction != wanted_direction:
            misplaced.append(f'{name} on {pin["layer"]}, which is no {wanted_direction.lower()} signal layer')
    check.result('pin sides', not misplaced, f'{len(misplaced)} pins off their side or layer' + (f': {"; ".join(misplaced[:5])}' if misplaced else ''))

    # Routing layers
    power_only = settings['power_only_layers']
    on_power_layers = sorted({net for layer in power_only for net in design['wired_layers'].get(layer, ())})
    layers_ok = settings['max_routing_layer'] == 'M7' and not on_power_layers
    check.result('routing layers', layers_ok,
                 f'signals {settings["min_routing_layer"]} to {settings["max_routing_layer"]}, '
                 f'{len(on_power_layers)} signal nets on {" ".join(power_only)}')

    # Cell density in each unit region
    limit = float(settings['region_max_density'])
    bins = {region: 0.0 for region in plan['regions']}
    for name, (master, status, x, y, orient) in design['components'].items():
        if master == macro_master or x is None or is_fill(master):
            continue
        cell_width, cell_height = size(master)
        centre_x, centre_y = x + cell_width / 2, y + cell_height / 2
        for region, entry in plan['regions'].items():
            if inside(centre_x, centre_y, entry['box']):
                bins[region] += cell_width * cell_height
    dense = []
    for region, entry in plan['regions'].items():
        box = entry['box']
        density = bins[region] / ((box[2] - box[0]) * (box[3] - box[1]))
        check.figure(f'region_density_pct_{region}', f'{100 * density:.1f}')
        if density > limit:
            dense.append(f'{region} {100 * density:.1f}%')
    check.result('region density', not dense, (', '.join(dense) or 'every region') + f' against {100 * limit:.0f}%')

    # Scan chains
    if args.no_scan:
        print('floorplan check: scan chains not judged before stitching', flush=True)
        return finish(check)
    pins_of = defaultdict(dict)
    for net, members in design['nets'].items():
        for inst, pin in members:
            pins_of[inst][pin] = net
    port_net = {name: pin['net'].replace('\\', '') for name, pin in design['pins'].items()}
    net_ports = defaultdict(list)
    for name, net in port_net.items():
        net_ports[net].append(name)

    def kind(inst):
        return design['components'][inst][0] if inst in design['components'] else ''

    def is_output(inst, pin):
        return masters.get(kind(inst), {}).get('pins', {}).get(pin) == 'OUTPUT'

    def driver(net):
        for inst, pin in design['nets'].get(net, ()):
            if inst != 'PIN' and is_output(inst, pin):
                return inst, pin
        return None

    clock_memo = {}

    def clock_of(net):
        seen = []
        while net and net not in clock_memo and len(seen) < 64:
            seen.append(net)
            ports = [p for p in net_ports.get(net, ()) if design['pins'][p]['net']]
            if ports:
                clock_memo[net] = ports[0]
                break
            found = driver(net)
            if not found:
                clock_memo[net] = 'none'
                break
            inst, _ = found
            master = kind(inst)
            if master.startswith('ICG'):
                net = pins_of[inst].get('CLK')
            elif re.match(r'(BUF|INV|CKINV|HB)', master):
                net = pins_of[inst].get('A')
            else:
                clock_memo[net] = 'none'
                break
        result = clock_memo.get(net, 'none')
        for item in seen:
            clock_memo[item] = result
        return result

    # Follow a net through buffers and inverters to the scan inputs and ports it reaches
    def reach(net):
        found, ports, inversions = [], [], {}
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, inverted = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            ports += [(p, inverted) for p in net_ports.get(current, ()) if p.startswith('scan_out')]
            for inst, pin in design['nets'].get(current, ()):
                if inst == 'PIN':
                    continue
                master = kind(inst)
                if pin == 'SI' and master.startswith('SDFH'):
                    found.append((inst, inverted))
                elif pin == 'A' and re.match(r'(BUF|INV|CKINV|HB)', master):
                    out = pins_of[inst].get('Y')
                    if out:
                        queue.append((out, inverted ^ ('INV' in master)))
        return found, ports

    # Scan enable tree
    enable_nets, widest = ['scan_en'], 0
    for net in enable_nets:
        loads = [(inst, pin) for inst, pin in design['nets'].get(port_net.get(net, net), ())
                 if inst != 'PIN' and not is_output(inst, pin)]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if pin == 'A' and re.match(r'(BUF|HB)', kind(inst)) and pins_of[inst].get('Y'):
                enable_nets.append(pins_of[inst]['Y'])
    limit = int(settings['scan_enable_max_fanout'])
    check.result('scan enable tree', widest <= limit, f'{len(enable_nets)} nets, widest fanout {widest}, limit {limit}')

    scan_flops = {name for name, entry in design['components'].items() if entry[0].startswith('SDFH')}
    plain = [name for name, entry in design['components'].items() if re.match(r'DFF|DHL|DLL', entry[0])]
    check.result('scan flops', not plain, f'{len(scan_flops)} scan flops, {len(plain)} plain flops left' + (f', first {plain[:3]}' if plain else ''))

    chains = []
    used = set()
    problems = []
    for index in range(int(settings['scan_chains_core']) + int(settings['scan_chains_register'])):
        start = port_net.get(f'scan_in[{index}]')
        members, clocks, inverted = [], set(), 0
        net = start
        end = None
        while net:
            loads, ports = reach(net)
            if f'scan_out[{index}]' in [p for p, _ in ports]:
                end = f'scan_out[{index}]'
                inverted ^= dict(ports)[end]
                if loads:
                    problems.append(f'chain {index} goes on past scan_out[{index}]')
                break
            if len(loads) != 1:
                problems.append(f'chain {index} splits or stops after {len(members)} flops ({len(loads)} scan inputs)')
                break
            inst, flip = loads[0]
            if inst in used:
                problems.append(f'chain {index} meets {inst} twice')
                break
            used.add(inst)
            members.append(inst)
            inverted ^= flip ^ 1
            clocks.add(clock_of(pins_of[inst].get('CLK')))
            net = pins_of[inst].get('QN')
        chains.append((index, members, clocks, inverted))
        if end is None and net is None:
            problems.append(f'chain {index} has no end')
        if len(clocks) > 1:
            problems.append(f'chain {index} mixes clocks {sorted(clocks)}')
        print(f'floorplan check: chain {index}, {len(members)} flops, clock {" ".join(sorted(clocks))}, '
              f'{"inverts" if inverted else "keeps polarity"}', flush=True)
    missing = scan_flops - used
    spares = {name for name in missing if args.spare_flops and fnmatch.fnmatchcase(name, args.spare_flops)}
    if spares:
        print(f'floorplan check: {len(spares)} spare flops ({args.spare_flops}) on no chain, as built', flush=True)
        missing -= spares
    if missing:
        problems.append(f'{len(missing)} scan flops on no chain, first {sorted(missing)[:3]}')
    core_clock = [len(m) for i, m, c, _ in chains if c == {'clk'}]
    register_clock = [len(m) for i, m, c, _ in chains if c == {'clk_reg'}]
    if len(core_clock) != int(settings['scan_chains_core']) or len(register_clock) != int(settings['scan_chains_register']):
        problems.append(f'{len(core_clock)} chains on clk and {len(register_clock)} on clk_reg')
    if core_clock and max(core_clock) - min(core_clock) > args.chain_spread:
        problems.append(f'clk chains from {min(core_clock)} to {max(core_clock)} flops')
    check.result('scan chains', not problems, '; '.join(problems[:5]) or
                 f'{len(chains)} chains, clk {min(core_clock)} to {max(core_clock)} flops, clk_reg {register_clock}')
    check.figure('scan_chain_longest', max(len(m) for _, m, _, _ in chains))
    return finish(check)


def finish(check):
    if check.failed:
        print(f'floorplan check: FAIL, {check.failed} checks failed', flush=True)
        return 1
    print('floorplan check: PASS', flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
