#!/usr/bin/env python3
"""Metal-only patch of a spare-cell base"""

import argparse
import gzip
import itertools
import math
import re
import sys

sys.path.insert(0, __import__('os').path.dirname(__file__))
from eco_cones import Netlist, PatchError, read_directions  # noqa: E402

LIBRARY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
LIBRARY_PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
LIBRARY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
COMPONENT = re.compile(r'^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)')
SPARE = re.compile(r'^spare_(\d+)_(\w+)$')
ADDRESS_BITS = range(2, 12)
SIGN_SLACK_PS = 100.0


def say(text):
    print(f'metal patch: {text}', flush=True)


# Read output functions from the Liberty files
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = LIBRARY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIBRARY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBRARY_FUNCTION.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# Evaluate a Liberty function on truth tables held as integers
def evaluate(expression, values, mask):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|\s+", expression)
    tokens = [token for token in tokens if not token.isspace()]
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            return ~primary() & mask
        if token == '(':
            value = expression_or()
            if tokens[position] != ')':
                raise PatchError(f'unbalanced function {expression}')
            position += 1
        elif token in ('0', '1'):
            value = mask if token == '1' else 0
        else:
            if token not in values:
                raise PatchError(f'function {expression} names unknown pin {token}')
            value = values[token]
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = ~value & mask
        return value

    def term():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in ('*', '&') or tokens[position] in ('!', '(')
                                          or re.match(r'[A-Za-z_]', tokens[position])):
            if tokens[position] in ('*', '&'):
                position += 1
            value &= primary()
        return value

    def expression_xor():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            value ^= term()
        return value

    def expression_or():
        nonlocal position
        value = expression_xor()
        while position < len(tokens) and tokens[position] in ('+', '|'):
            position += 1
            value |= expression_xor()
        return value

    result = expression_or()
    if position != len(tokens):
        raise PatchError(f'unparsed function {expression}')
    return result & mask


# Read placed locations from the DEF
def read_locations(path):
    locations = {}
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                raise PatchError(f'unparsed component line: {line.strip()}')
            name = match.group(1).replace('\\', '')
            locations[name] = (int(match.group(3)), int(match.group(4)))
            masters[name] = match.group(2)
    return locations, masters


class Patch:
    def __init__(self, netlist, functions, locations, masters, vt, slack):
        self.slack = slack
        self.netlist = netlist
        self.functions = functions
        self.locations = locations
        self.vt = vt
        self.lines = []
        self.clusters = {}
        for name, master in masters.items():
            match = SPARE.match(name)
            if match:
                self.clusters.setdefault(match.group(1), {})[match.group(2)] = master
        if not self.clusters:
            raise PatchError('the DEF holds no spare cell')
        self.used = set()
        self.centres = {}
        for cluster, cells in self.clusters.items():
            points = [locations[f'spare_{cluster}_{role}'] for role in cells]
            self.centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def cell_function(self, instance):
        cell, connections = self.netlist.instances[instance]
        outputs = [pin for pin in self.functions.get(cell, {}) if pin in connections]
        if len(outputs) != 1:
            return None, None
        return outputs[0], self.functions[cell][outputs[0]]

    def functional_loads(self, net):
        loads = []
        for instance, pin in self.netlist.loads[net]:
            if instance in self.netlist.registers and pin == 'SI':
                continue
            loads.append((instance, pin))
        return loads

    def free_cell(self, cluster, cell):
        for role, master in sorted(self.clusters[cluster].items()):
            name = f'spare_{cluster}_{role}'
            if master == f'{cell}_ASAP7_75t_{self.vt}' and name not in self.used:
                return name
        return None

    def cluster_for(self, cells, points, commit=True):
        best = None
        for cluster in sorted(self.clusters):
            chosen = []
            for cell in cells:
                name = self.free_cell(cluster, cell)
                if name is None:
                    break
                self.used.add(name)
                chosen.append(name)
            for name in chosen:
                self.used.discard(name)
            if len(chosen) != len(cells):
                continue
            cx, cy = self.centres[cluster]
            cost = sum(weight * math.hypot(x - cx, y - cy) for x, y, weight in points)
            if best is None or cost < best[0]:
                best = (cost, cluster, chosen)
        if best is None:
            raise PatchError(f'no cluster has {cells} free')
        if commit:
            self.used.update(best[2])
        return best[1], best[2], best[0]

    def distance_um(self, instance, cluster):
        x, y = self.locations[instance]
        cx, cy = self.centres[cluster]
        return math.hypot(x - cx, y - cy) / 1000.0

    def driver_location(self, net):
        instance, _ = self.netlist.driver[net]
        return self.locations[instance]

    def connect(self, instance, pin, net, note=''):
        self.lines.append(f'connect {instance} {pin} {net}' + (f'  # {note}' if note else ''))

    # Positive flag of a lane: flag_pos OR (clipped AND NOT sign)
    # The flops give only QN, so the gate reads the complements of the flag and the clip bit and the true sign
    # from an inverter that the sign's QN already drives: OAI21(clipped_n, sign, flag_pos_n) is the new flag. An
    # inverter that the flag's QN drives gives the flag to most of its loads, so a spare buffer on the new flag
    # takes over that inverter's output net, and the inverter is left without a load. Any other load of the QN
    # takes the new flag's complement from a spare inverter. The scan chain keeps the QN.
    def lane_flag(self, lane):
        stem = f'u_synth.g_lane[{lane}].u_lane'
        flops = {role: f'{stem}.{bit}$_DFF_P_' for role, bit in
                 (('flag', 'out_flag_pos'), ('clip', 'out_clipped'), ('sign', 'out_residual[10]'))}
        for flop in flops.values():
            if flop not in self.netlist.instances:
                raise PatchError(f'no flop {flop}')
        nets = {role: self.netlist.instances[flop][1]['QN'] for role, flop in flops.items()}
        loads = self.functional_loads(nets['flag'])
        if not loads:
            raise PatchError(f'lane {lane}: the flag has no load outside the scan chain')
        taken = []
        others = []
        for instance, pin in loads:
            output, function = self.cell_function(instance)
            if function is not None and function.replace(' ', '') == f'!{pin}':
                taken.append((instance, output, self.netlist.instances[instance][1][output]))
            else:
                others.append((instance, pin))

        # Take the sign from an inverter with slack to spare
        # The gate and its wire load the inverter's net, so only inverters with SIGN_SLACK_PS of setup slack are
        # taken, and of these the one that gives the shortest wires.
        inverters = [entry for entry in self.slack.get(f'lane{lane}.sign_inverter', []) if entry[2] >= SIGN_SLACK_PS]
        if not inverters:
            raise PatchError(f'lane {lane}: no inverter on the sign has {SIGN_SLACK_PS} ps of setup slack')
        cells = ['OAI21x1'] + ['BUFx4'] * len(taken) + (['INVx2'] if others else [])
        best = None
        for sign_net, sign_driver, sign_slack, sign_arrival in sorted(inverters):
            sign_inverter = sign_driver.split('/')[0].replace('\\', '')
            if self.netlist.instances.get(sign_inverter, (None, {}))[1].get('A') != nets['sign']:
                raise PatchError(f'lane {lane}: {sign_inverter} is not driven by the sign')

            # Weigh each input's wire by how late it arrives
            # The sign arrives last. An input that arrives earlier has slack to spare for a longer wire.
            points = [(*self.locations[sign_inverter], 1.0)]
            for role in ('flag', 'clip'):
                entries = self.slack.get(f'lane{lane}.{role}', [])
                if len(entries) != 1:
                    raise PatchError(f'lane {lane}: the slack table gives no {role} line')
                lead = max(0.0, sign_arrival - entries[0][3])
                points.append((*self.locations[flops[role]], 1.0 / (1.0 + lead / 25.0)))
            points += [(*self.locations[instance], 1.0) for instance, _ in loads]
            cluster, chosen, cost = self.cluster_for(cells, points, commit=False)
            if best is None or cost < best[0]:
                best = (cost, cluster, chosen, sign_net, sign_inverter, sign_slack)
        _, cluster, chosen, sign_net, sign_inverter, sign_slack = best
        self.used.update(chosen)
        gate = chosen[0]
        buffers = chosen[1:1 + len(taken)]
        flag = f'metal_lane{lane}_flag'
        self.lines.append(f'# lane {lane}: flag_pos OR (clipped AND NOT sign) in cluster {cluster}')
        self.lines.append(f'net {flag}')
        self.connect(gate, 'A1', nets['clip'], f'{flops["clip"]} QN')
        self.connect(gate, 'A2', sign_net, f'{sign_inverter} output, setup slack {sign_slack} ps')
        self.connect(gate, 'B', nets['flag'], f'{flops["flag"]} QN')
        self.connect(gate, 'Y', flag)
        for buffer, (instance, output, net) in zip(buffers, taken):
            self.connect(buffer, 'A', flag)
            self.lines.append(f'disconnect {instance} {output}  # was the driver of {net}')
            self.connect(buffer, 'Y', net, f'took over from {instance}')
        if others:
            inverter = chosen[-1]
            flag_n = f'metal_lane{lane}_flag_n'
            self.lines.append(f'net {flag_n}')
            self.connect(inverter, 'A', flag)
            self.connect(inverter, 'Y', flag_n)
            for instance, pin in others:
                self.connect(instance, pin, flag_n, f'was on {nets["flag"]}')
        say(f'lane {lane}: cluster {cluster}, {", ".join(chosen)}; {len(taken)} inverter outputs taken over, '
            f'{len(others)} loads moved, sign from {sign_inverter}, flag flop '
            f'{self.distance_um(flops["flag"], cluster):.1f} um and sign inverter '
            f'{self.distance_um(sign_inverter, cluster):.1f} um from the cluster')

    # Functions of the nets that depend on the read address alone
    def address_functions(self, start, depth):
        mask = (1 << 1024) - 1
        values = {}
        for bit in ADDRESS_BITS:
            table = 0
            for index in range(1024):
                if index >> (bit - 2) & 1:
                    table |= 1 << index
            values[f's_axi_araddr[{bit}]'] = table
        cone = set()
        frontier = [(start, 0)]
        while frontier:
            net, level = frontier.pop()
            if net in cone or level > depth:
                continue
            cone.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == 'port' or driver[0] in self.netlist.registers:
                continue
            for pin, input_net in self.netlist.instances[driver[0]][1].items():
                if pin != driver[1]:
                    frontier.append((input_net, level + 1))

        def value(net, trail=()):
            if net in values:
                return values[net]
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == 'port' or driver[0] in self.netlist.registers or net in trail:
                values[net] = None
                return None
            instance, output = driver
            cell, connections = self.netlist.instances[instance]
            function = self.functions.get(cell, {}).get(output)
            if function is None:
                values[net] = None
                return None
            inputs = {}
            for pin, input_net in connections.items():
                if pin == output:
                    continue
                inputs[pin] = value(input_net, trail + (net,))
                if inputs[pin] is None:
                    values[net] = None
                    return None
            values[net] = evaluate(function, inputs, mask)
            return values[net]

        for net in sorted(cone):
            value(net)
        return {net: table for net, table in values.items() if table is not None and net in cone}, mask

    # PARAMS[8]: the ID decode that sets the bit at address 0 is widened to addresses 0 and 1
    # The read data bit takes the decode (address != 0) at a pin where 0 forces the bit high, which is how ID's 1 in
    # this bit is made. That pin is moved to (address not 0 or 1), built from decode nets of the read mux.
    def params_bit(self, bit):
        flop = f'u_regs.s_axi_rdata[{bit}]$_DFFE_PP_'
        if flop not in self.netlist.instances:
            raise PatchError(f'no flop {flop}')
        data = self.netlist.instances[flop][1]['D']
        tables, mask = self.address_functions(data, 12)
        not_zero = mask & ~1
        wanted = mask & ~3
        pins = []
        frontier = [(data, 0)]
        seen = set()
        while frontier:
            net, level = frontier.pop(0)
            if net in seen or level > 3:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == 'port' or driver[0] in self.netlist.registers:
                continue
            instance, output = driver
            cell, connections = self.netlist.instances[instance]
            for pin, input_net in sorted(connections.items()):
                if pin == output:
                    continue
                if tables.get(input_net) == not_zero:
                    others = {p: 0 for p in connections if p not in (output, pin)}
                    forced = {}
                    for combination in itertools.product((0, 1), repeat=len(others)):
                        inputs = dict(zip(others, combination))
                        inputs[pin] = 0
                        forced[combination] = evaluate(self.functions[cell][output], inputs, 1)
                    if set(forced.values()) == {1}:
                        pins.append((instance, pin, input_net))
                else:
                    frontier.append((input_net, level + 1))
        if len(pins) != 1:
            raise PatchError(f'bit {bit}: {len(pins)} pins take the decode of address 0, expected one')
        target, target_pin, old_net = pins[0]
        candidates = sorted(net for net, table in tables.items() if table not in (0, mask))
        subsets = [net for net in candidates if tables[net] & ~wanted == 0]
        pairs = {}
        for first, second in itertools.combinations(candidates, 2):
            product = tables[first] & tables[second]
            if product and product & ~wanted == 0:
                pairs.setdefault(product, (first, second))
        found = None
        for first, second in itertools.combinations_with_replacement(subsets, 2):
            rest = wanted & ~(tables[first] | tables[second])
            for product, (third, fourth) in sorted(pairs.items(), key=lambda item: item[1]):
                if product & rest == rest:
                    found = (first, second, third, fourth)
                    break
            if found:
                break
        if not found:
            raise PatchError(f'bit {bit}: no two decode nets and pair make address not 0 or 1')
        first, second, third, fourth = found
        points = [(*self.locations[target], 1.0)] + [(*self.driver_location(net), 1.0) for net in found]
        cluster, (nor, nand_pair, nand_out), _ = self.cluster_for(['NOR2x1', 'NAND2x1', 'NAND2x1'], points)
        low = f'metal_params{bit}_low'
        pair = f'metal_params{bit}_pair'
        decode = f'metal_params{bit}_decode'
        self.lines.append(f'# PARAMS[{bit}]: address not 0 or 1 = {first} OR {second} OR ({third} AND {fourth}), '
                          f'in cluster {cluster}')
        for net in (low, pair, decode):
            self.lines.append(f'net {net}')
        self.connect(nor, 'A', first)
        self.connect(nor, 'B', second)
        self.connect(nor, 'Y', low)
        self.connect(nand_pair, 'A', third)
        self.connect(nand_pair, 'B', fourth)
        self.connect(nand_pair, 'Y', pair)
        self.connect(nand_out, 'A', low)
        self.connect(nand_out, 'B', pair)
        self.connect(nand_out, 'Y', decode)
        self.connect(target, target_pin, decode, f'was on {old_net}, address not 0')
        say(f'PARAMS[{bit}]: {target} {target_pin} moved from {old_net} to a decode in cluster {cluster} '
            f'({nor}, {nand_pair}, {nand_out}), {self.distance_um(target, cluster):.1f} um away')


# Read the slack table of the base
# A line gives a role, a net, its driver pin, and setup slack, arrival and hold slack in ps.
def read_slack(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            words = line.split()
            if len(words) != 11 or words[3:11:2] != ['setup', 'arrival', 'hold', 'loads']:
                raise PatchError(f'unparsed slack line: {line.strip()}')
            table.setdefault(words[0], []).append((words[1], words[2], float(words[4]), float(words[6])))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='netlist of the spare-cell base')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the spare-cell base')
    parser.add_argument('--lib', action='append', default=[], help='Liberty file, once for each')
    parser.add_argument('--lanes', type=int, default=2)
    parser.add_argument('--params-bit', type=int, default=8)
    parser.add_argument('--vt', default='L', help='threshold flavour of the spares')
    parser.add_argument('--slack', required=True, help='slack table of the base, from eco/metal_paths.tcl')
    parser.add_argument('--patch', required=True, help='patch file to write')
    args = parser.parse_args()

    try:
        directions = read_directions(args.lib)
        for vt in ('L', 'SL', 'R'):
            for cell in ('TAPCELL', 'FILLER', 'FILLERxp5', 'DECAPx1', 'DECAPx2', 'DECAPx4', 'DECAPx6', 'DECAPx10'):
                directions.setdefault(f'{cell}_ASAP7_75t_{vt}', {})
        functions = read_functions(args.lib)
        netlist = Netlist(args.netlist, directions)
        locations, masters = read_locations(args.def_file)
        say(f'{len(netlist.instances)} instances, {len(functions)} cell functions')
        patch = Patch(netlist, functions, locations, masters, args.vt, read_slack(args.slack))
        say(f'{len(patch.clusters)} spare clusters')
        for lane in range(args.lanes):
            patch.lane_flag(lane)
        patch.params_bit(args.params_bit)
    except (PatchError, KeyError) as error:
        print(f'metal patch: FAIL {error}', file=sys.stderr)
        return 1
    with open(args.patch, 'w') as handle:
        handle.write(f'# Metal-only patch of {args.def_file}, written by scripts/metal_patch.py\n')
        handle.write('\n'.join(patch.lines) + '\n')
    say(f'written {args.patch}, {sum(line.startswith("connect") for line in patch.lines)} connections, '
        f'{len(patch.used)} spare cells used')
    return 0


if __name__ == '__main__':
    sys.exit(main())
