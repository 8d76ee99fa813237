#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# activity_split.py  shift slot capacitance by unit and register bank
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

from activity_figures import SLOTS, SLOT_NS, InputError, bare, read_loads, scan_log, vcd_slots
from activity_loads import NAME
from activity_probe import read_netlist

TOLERANCE = 0.001
TOP_BANKS = 25

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'p2c'}
FLOP = re.compile(r'sg13g2_s?df\w+$')
LATCH = re.compile(r'sg13g2_dl[hl]\w*$')
CLOCK_GATE = re.compile(r'sg13g2_s?lgcp\w*$')
PASSING = re.compile(r'sg13g2_(buf|inv|dlygate4sd\d)_\d+$')
MUX = re.compile(r'sg13g2_mux2_\d+$')
GENERATED = re.compile(r'^(rebuffer|fanout|hold|remap|load_slew|max_cap|wire|split|clone|input|output)\d+$')
STATEMENT = r'^\s*(?!module\b|endmodule\b|input\b|output\b|inout\b|wire\b)[A-Za-z]\w*\s+(?:\\\S+|[\w$\[\]]+)\s*\('
GROUP_GATE = re.compile(r'u_clock_root/u_gate(\d+)/')
CLOCK_PADS = {'clk': 'clk', 'cam_clk': 'camera', 'spi_sclk': 'spi'}


# =============================================================================
# Inputs
# =============================================================================

# (name, cell, {pin: net}) of every instance; bus pins bit by bit, the first
# item of a concatenation being the highest bit
def read_instances(path):
    text = open(path).read()
    if re.search(r'^\s*assign\s', text, re.M):
        raise InputError('%s holds assign statements; a netlist of cells alone is expected' % path)
    body_start = text.find(';', text.find('module'))
    body = text[body_start:]

    instances = []
    pattern = r'^\s*(\w+)\s+(' + NAME + r')\s*\(((?:\s*\..*?)?)\s*\);'
    for cell, name, connections in re.findall(pattern, body, re.M | re.S):
        pins = {}
        for pin, connection in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|' + NAME + r')?\s*\)', connections):
            if not connection:
                continue
            if connection.startswith('{'):
                items = [item.strip() for item in connection[1:-1].split(',')]
                for offset, item in enumerate(items):
                    if re.match(r"^\d+'[bh]", item):
                        continue
                    pins['%s[%d]' % (pin, len(items) - 1 - offset)] = bare(item)
            else:
                pins[pin] = bare(connection)
        instances.append((bare(name), cell, pins))

    statements = re.findall(STATEMENT, body, re.M)
    if len(statements) != len(instances):
        raise InputError('%s: %d instance statements, %d of them readable' % (path, len(statements), len(instances)))
    if not instances:
        raise InputError('no instances in %s' % path)
    return instances


def read_ports(path):
    ports = {}
    for width, names in re.findall(r'^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', open(path).read(), re.M):
        bits = 1
        if width:
            high, low = [int(bound) for bound in width[1:-1].split(':')]
            bits = abs(high - low) + 1
        for name in names.split(','):
            ports[bare(name)] = bits
    return ports


# chain, listed group and lockup latch of every chain flop
def read_chains(path):
    flops = {}
    latches = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        parts = line.split()
        if len(parts) != 7 or not (parts[0].isdigit() and parts[1].isdigit() and parts[3].isdigit()):
            raise InputError('%s:%d: unreadable line: %s' % (path, number, line.strip()))
        chain, group = int(parts[0]), int(parts[3])
        flops[parts[2]] = (chain, group)
        if parts[6] != '-':
            latches[parts[6]] = (chain, group)
    if not flops:
        raise InputError('%s lists no flops' % path)
    return flops, latches


# Toggles of every netlist wire in each slot of the rounds that start at
# starts, counted as activity_figures.py counts them. The whole dump is read,
# so that a cut or foreign line fails.
def read_dump(path, starts, wires, ports, end):
    starts = sorted(starts)
    span = SLOTS * SLOT_NS
    tally = {}
    code_net = {}
    known = set()
    value = {}
    scopes = []
    var_scopes = set()
    scale = None
    now = 0.0
    slot = -1
    following = 0
    with open(path) as vcd:
        lines = enumerate(vcd, 1)
        for number, line in lines:
            first = line[:1]
            if first in '01xz':
                code = line[1:].rstrip('\n')
                counts = tally.get(code)
                if counts is None:
                    if code not in known:
                        raise InputError('%s:%d: unknown identifier: %s' % (path, number, line.strip()))
                    continue
                old = value.get(code)
                value[code] = first
                if slot >= 0 and old is not None and old != first and old in '01' and first in '01':
                    counts[slot] += 1
                continue

            if first == '#':
                try:
                    now = int(line[1:]) * scale
                except (ValueError, TypeError):
                    raise InputError('%s:%d: unreadable line: %s' % (path, number, line.strip()))
                while following < len(starts) and starts[following] <= now:
                    following += 1
                slot = -1
                if following and now < starts[following - 1] + span:
                    slot = int((now - starts[following - 1]) // SLOT_NS)
                continue

            if first in 'br':
                if len(line.split()) != 2 or line.split()[1] not in known:
                    raise InputError('%s:%d: unreadable line: %s' % (path, number, line.strip()))
                continue

            # header
            parts = line.split()
            if not parts or parts[0] in ('$end', '$dumpvars', '$dumpall', '$dumpon', '$dumpoff', '$upscope'):
                if parts and parts[0] == '$upscope':
                    scopes.pop()
                continue
            if parts[0] == '$timescale':
                text = ''.join(line.replace('$timescale', '').replace('$end', '').split())
                if not text:
                    number, line = next(lines)
                    text = ''.join(line.replace('$end', '').split())
                match = re.match(r'^(\d+)(s|ms|us|ns|ps|fs)$', text)
                if not match:
                    raise InputError('%s: unreadable timescale %s' % (path, text))
                scale = int(match.group(1)) * {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0,
                                               'ps': 1e-3, 'fs': 1e-6}[match.group(2)]
            elif parts[0] == '$scope' and len(parts) >= 3:
                scopes.append(parts[2])
            elif parts[0] == '$var':
                if len(parts) < 6:
                    raise InputError('%s:%d: unreadable line: %s' % (path, number, line.strip()))
                name = bare(parts[4])
                if parts[2] == '1' and name in wires:
                    code_net[parts[3]] = name
                    tally[parts[3]] = [0] * SLOTS
                elif ports.get(name) != int(parts[2]):
                    raise InputError('%s:%d: net %s is not in the netlist' % (path, number, name))
                known.add(parts[3])
                var_scopes.add('.'.join(scopes))
            elif parts[0] in ('$date', '$version', '$comment'):
                while '$end' not in line:
                    number, line = next(lines)
            elif parts[0] == '$enddefinitions':
                if scale is None:
                    raise InputError('%s: no timescale' % path)
            else:
                raise InputError('%s:%d: unreadable line: %s' % (path, number, line.strip()))

    if len(var_scopes) > 1:
        raise InputError('%s holds nets of %d scopes, %s' % (path, len(var_scopes), ', '.join(sorted(var_scopes))))
    dumped = set(code_net.values())
    if len(dumped) != len(wires):
        missing = sorted(set(wires) - dumped)
        raise InputError('%s holds %d of the %d netlist wires, %s missing first' % (path, len(dumped), len(wires),
                                                                                      missing[0]))
    if now < end:
        raise InputError('%s ends at %.2f ns, before the end of the last round at %.2f ns' % (path, now, end))
    toggles = defaultdict(lambda: [0] * SLOTS)
    for code, net in code_net.items():
        for slot in range(SLOTS):
            toggles[net][slot] += tally[code][slot]
    return toggles


# =============================================================================
# Netlist graph
# =============================================================================

class Design:

    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.sinks = defaultdict(list)
        for index, (name, cell, pins) in enumerate(instances):
            for pin, net in pins.items():
                if pin == 'pad':
                    continue
                if pin in OUTPUT_PINS or pin.startswith('A_DOUT['):
                    if net in self.driver:
                        other = instances[self.driver[net]][0]
                        raise InputError('net %s has two drivers, %s and %s' % (net, other, name))
                    self.driver[net] = index
                else:
                    self.sinks[net].append((index, pin))

    def output(self, index):
        pins = self.instances[index][2]
        return [net for pin, net in pins.items() if pin in OUTPUT_PINS or pin.startswith('A_DOUT[')]

    def inputs(self, index):
        pins = self.instances[index][2]
        return [net for pin, net in pins.items()
                if pin != 'pad' and pin not in OUTPUT_PINS and not pin.startswith('A_DOUT[')]

    def pin(self, index, name):
        return self.instances[index][2].get(name)


# =============================================================================
# Clocks and groups
# =============================================================================

# Label every clock net with the clocks that reach it from the clk, camera and
# SPI pads and from the four group gates, through buffers, inverters and the
# data inputs of muxes.
def clock_labels(design):
    labels = defaultdict(set)
    queue = []
    gates = {}
    for index, (name, cell, pins) in enumerate(design.instances):
        if CLOCK_GATE.match(cell):
            match = GROUP_GATE.search(name)
            if not match or 'GCLK' not in pins:
                raise InputError('clock gate %s is none of the group gates' % name)
            group = int(match.group(1))
            if group in gates:
                raise InputError('two gates of group %d' % group)
            gates[group] = pins['GCLK']
            labels[pins['GCLK']].add('group %d' % group)
            queue.append(pins['GCLK'])
        elif cell.startswith('sg13g2_IOPadIn') and pins.get('pad') in CLOCK_PADS and 'p2c' in pins:
            labels[pins['p2c']].add(CLOCK_PADS[pins['pad']])
            queue.append(pins['p2c'])
    if sorted(gates) != list(range(SLOTS)):
        raise InputError('group gates found for groups %s, not 0 to %d' % (sorted(gates), SLOTS - 1))

    while queue:
        net = queue.pop()
        for index, pin in design.sinks.get(net, []):
            cell = design.instances[index][1]
            if PASSING.match(cell) or (MUX.match(cell) and pin in ('A0', 'A1')):
                for output in design.output(index):
                    if not labels[net] <= labels[output]:
                        labels[output] |= labels[net]
                        queue.append(output)
    return {net: names for net, names in labels.items() if names}


def tree_name(names):
    groups = sorted(name for name in names if name.startswith('group'))
    return ' and '.join(groups) if groups else ' and '.join(sorted(names))


# Group of every flop and latch: 0 to 3 for those clocked through a group
# gate, 'root' for the clock root flops on clk itself. Chain flops are checked
# against the chain list.
def element_groups(design, labels, chain_flops, chain_latches):
    groups = {}
    for index, (name, cell, pins) in enumerate(design.instances):
        if FLOP.match(cell):
            clock = pins.get('CLK')
        elif LATCH.match(cell):
            clock = pins.get('GATE_N', pins.get('GATE'))
        else:
            continue
        names = labels.get(clock, set())
        gates = sorted(int(label.split()[1]) for label in names if label.startswith('group'))
        if len(gates) == 1:
            group = gates[0]
        elif not gates and names == {'clk'}:
            group = 'root'
        else:
            raise InputError('flop %s has no group: its clock %s comes from %s'
                             % (name, clock, ', '.join(sorted(names)) or 'no clock source'))
        listed = chain_flops.get(name, chain_latches.get(name))
        if listed is None and group != 'root':
            raise InputError('flop %s of group %s is in no chain' % (name, group))
        if listed is not None:
            chain, column = listed
            if group != column or group != chain // 3:
                raise InputError('%s: the chain list gives group %d (chain %d), its clock is %s'
                                 % (name, column, chain, 'group %s' % group if group != 'root' else 'clk'))
        groups[index] = group
    unknown = (set(chain_flops) | set(chain_latches)) - {design.instances[index][0] for index in groups}
    if unknown:
        raise InputError('chain list names %d instances that are no flop of the netlist, first %s'
                         % (len(unknown), sorted(unknown)[0]))
    return groups


# nets between the scan enable source and the SE pins, through buffers and
# inverters
def scan_enable_tree(design):
    tree = set()
    for name, cell, pins in design.instances:
        net = pins.get('SCE') if FLOP.match(cell) else None
        while net is not None and net not in tree:
            tree.add(net)
            index = design.driver.get(net)
            if index is None or not PASSING.match(design.instances[index][1]):
                break
            net = design.pin(index, 'A')
    return tree


# =============================================================================
# Banks and units
# =============================================================================

def bank_name(name, cell):
    if LATCH.match(cell):
        return 'scan lockup latches'
    name = re.sub(r'\$.*$', '', name)
    return re.sub(r'(\[\d+\])+$', '', name)


def cut(path):
    parts = path.split('/')[:-1]
    if parts[0] != 'u_core':
        return 'top level, ' + re.sub(r'_\d+$', '', parts[0])
    if len(parts) >= 3 and '[' in parts[2]:
        return '/'.join(parts[:3])
    return '/'.join(parts[:2])


def top_name(name):
    if name.startswith('u_'):
        return 'top level, ' + re.sub(r'_\d+$', '', name)
    words = re.findall(r'[a-z]+', name)
    return 'top level, ' + ('_'.join(words[:2]) if words else 'glue')


class Units:

    def __init__(self, design, labels):
        self.design = design
        self.labels = labels
        self.resolved = {}

    # Buffers and remapped cells of the layout flow carry generated names, so
    # they take the unit of the net they drive where its name has one, or the
    # most common unit of the cells that feed them.
    def of_instance(self, index):
        if index in self.resolved:
            return self.resolved[index]
        self.resolved[index] = 'top level, loop'
        name, cell, pins = self.design.instances[index]
        if cell.startswith('sg13g2_IOPad'):
            unit = 'pads'
        elif '/' in name:
            unit = cut(name)
        elif GENERATED.match(name):
            outputs = [cut(net) for net in self.design.output(index) if net.count('/') >= 2]
            if outputs:
                unit = outputs[0]
            else:
                feeding = Counter(self.of_net(net) for net in self.design.inputs(index))
                unit = min(feeding.items(), key=lambda item: (-item[1], item[0]))[0] if feeding else 'top level, glue'
        else:
            unit = top_name(name)
        self.resolved[index] = unit
        return unit

    def of_net(self, net):
        index = self.design.driver.get(net)
        if index is None:
            return 'undriven'
        name, cell, _ = self.design.instances[index]
        if net in self.labels and '/' not in name and not cell.startswith('sg13g2_IOPad'):
            return 'clock tree, ' + tree_name(self.labels[net])
        return self.of_instance(index)


# =============================================================================
# Cones
# =============================================================================

class Cones:

    def __init__(self, design, labels, groups):
        self.design = design
        self.labels = labels
        self.leaf = {}
        self.element = {}
        self.masks = defaultdict(int)
        self.banks = defaultdict(lambda: defaultdict(int))
        self.flops = Counter()
        self.cone = {}

        bit = 0
        for index, group in sorted(groups.items()):
            name, cell, _ = design.instances[index]
            key = (bank_name(name, cell), group)
            self.element[index] = key
            self.flops[key] += 1
            self.masks[group] |= 1 << bit
            self.banks[group][key] |= 1 << bit
            self.leaf[index] = 1 << bit
            bit += 1
        for index, (name, cell, pins) in enumerate(design.instances):
            kind = None
            if cell.startswith('RM_'):
                kind = 'memory'
            elif cell.startswith('sg13g2_IOPadIn'):
                kind = 'tester'
            if kind:
                self.leaf[index] = 1 << bit
                self.masks[kind] |= 1 << bit
                bit += 1
        self.masks['clock'] = 1 << bit

    def of(self, root):
        stack = [root]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in self.cone:
                stack.pop()
                continue
            index = self.design.driver.get(net)
            if net in self.labels:
                self.cone[net] = self.masks['clock']
            elif index is None:
                self.cone[net] = 0
            elif index in self.leaf:
                self.cone[net] = self.leaf[index]
            elif self.design.instances[index][1].startswith('sg13g2_tie'):
                self.cone[net] = 0
            else:
                inputs = self.design.inputs(index)
                pending = [other for other in inputs if other not in self.cone]
                if pending:
                    if net in visiting:
                        raise InputError('combinational loop through net %s' % net)
                    visiting.add(net)
                    stack.extend(pending)
                    continue
                value = 0
                for other in inputs:
                    value |= self.cone[other]
                self.cone[net] = value
            stack.pop()
        return self.cone[root]


# Capacitance of one net in slot g shared out over the register banks: its own
# bank for a flop output, else the group-g flops of its fan-in cone by count.
def bank_shares(net, slot, design, labels, cones, scan_enable):
    index = design.driver.get(net)
    if net in labels:
        return [(('(clock tree, %s)' % tree_name(labels[net]), '-'), 1.0)]
    if index in cones.element:
        return [(cones.element[index], 1.0)]
    cone = cones.of(net)
    launched = cone & cones.masks[slot]
    if launched:
        total = launched.bit_count()
        shares = []
        for key, mask in cones.banks[slot].items():
            count = (launched & mask).bit_count()
            if count:
                shares.append((key, count / total))
        return shares
    if net in scan_enable:
        name = '(scan enable tree)'
    elif cone & cones.masks['root']:
        name = '(clock root logic)'
    elif any(cone & cones.masks[group] for group in range(SLOTS)):
        name = '(other groups only)'
    elif cone & cones.masks['tester']:
        name = '(tester inputs)'
    elif cone & cones.masks['memory']:
        name = '(memory outputs)'
    elif cone & cones.masks['clock']:
        name = '(clock as data)'
    elif index is None:
        name = '(undriven)'
    else:
        name = '(constants)'
    return [((name, '-'), 1.0)]


# =============================================================================
# Report
# =============================================================================

def rule(widths):
    return '  '.join('=' * width for width in widths)


def unit_table(units, unit_flops, totals, reference, rounds):
    print('Switched capacitance by unit of the driving cell, pF, mean of %d fill rounds' % rounds)
    print()
    widths = [40, 5, 7, 7, 7, 7, 7, 6]
    print(rule(widths))
    print('%-40s  %5s  %s  %7s  %6s' % ('Unit', 'Flops', '  '.join('%7s' % ('Slot %d' % slot) for slot in range(SLOTS)),
                                        'Round', 'Share'))
    print(rule(widths))
    whole = sum(totals)
    for name, slots in sorted(units.items(), key=lambda item: (-sum(item[1]), item[0])):
        print('%-40s  %5s  %s  %7.2f  %5.1f%%' % (name, unit_flops.get(name, '') or '',
                                                  '  '.join('%7.2f' % value for value in slots), sum(slots),
                                                  100.0 * sum(slots) / whole))
    print(rule(widths))
    print('%-40s  %5d  %s  %7.2f' % ('total', sum(unit_flops.values()), '  '.join('%7.2f' % value for value in totals),
                                     whole))
    print('%-40s  %5s  %s  %7.2f' % ('activity_figures.py', '', '  '.join('%7.2f' % value for value in reference),
                                     sum(reference)))
    print(rule(widths))
    print()


def bank_table(slot, banks, own, flops, total):
    print('Slot %d: register banks that launch its capacitance, pF (Outputs: on the flop outputs themselves)' % slot)
    print()
    widths = [52, 5, 5, 7, 7, 6]
    print(rule(widths))
    print('%-52s  %5s  %5s  %7s  %7s  %6s' % ('Bank', 'Group', 'Flops', 'pF', 'Outputs', 'Share'))
    print(rule(widths))
    ranked = sorted(((key, value) for key, value in banks.items() if key[1] != '-'), key=lambda item: -item[1])
    named = sorted(((key, value) for key, value in banks.items() if key[1] == '-'), key=lambda item: -item[1])
    for key, value in ranked[:TOP_BANKS]:
        print('%-52s  %5s  %5d  %7.2f  %7.2f  %5.1f%%' % (key[0], key[1], flops[key], value, own.get(key, 0.0),
                                                         100.0 * value / total))
    rest = ranked[TOP_BANKS:]
    rest_value = sum(value for _, value in rest)
    print('%-52s  %5s  %5d  %7.2f  %7.2f  %5.1f%%' % ('%d other banks' % len(rest), '', sum(flops[key] for key, _ in rest),
                                                     rest_value, sum(own.get(key, 0.0) for key, _ in rest),
                                                     100.0 * rest_value / total))
    for key, value in named:
        print('%-52s  %5s  %5s  %7.2f  %7s  %5.1f%%' % (key[0], '', '', value, '', 100.0 * value / total))
    print(rule(widths))
    print('%-52s  %5s  %5s  %7.2f' % ('total', '', '', sum(banks.values())))
    print(rule(widths))
    print()


def main():
    parser = argparse.ArgumentParser(
        description='Split the switched capacitance of each scan shift slot by unit and by register bank.')
    parser.add_argument('--dir', required=True, help='activity folder of make activity')
    parser.add_argument('--netlist', required=True, help='final netlist')
    parser.add_argument('--chains', required=True, help='scan chain list of the layout')
    parser.add_argument('--csv', help='write every row to this CSV file as well')
    args = parser.parse_args()
    folder = args.dir
    sys.setrecursionlimit(20000)

    try:
        # netlist
        flop_nets, wires = read_netlist(args.netlist)
        wires = {bare(net) for net in wires}
        flop_nets = {bare(net) for net in flop_nets}
        ports = read_ports(args.netlist)
        design = Design(read_instances(args.netlist))
        chain_flops, chain_latches = read_chains(args.chains)

        # loads
        loads = read_loads(os.path.join(folder, 'net_loads.txt'))
        flop_loads = read_loads(os.path.join(folder, 'flop_loads.txt'))
        for net in sorted(wires):
            if net not in loads:
                raise InputError('%s: no load for net %s' % (os.path.join(folder, 'net_loads.txt'), net))
        flop_names = {name for name, cell, _ in design.instances if FLOP.match(cell)}
        if set(flop_loads) != flop_names:
            odd = sorted(set(flop_loads) ^ flop_names)
            raise InputError('%s: %d flops differ from the netlist, first %s'
                             % (os.path.join(folder, 'flop_loads.txt'), len(odd), odd[0]))

        # groups and clocks
        labels = clock_labels(design)
        groups = element_groups(design, labels, chain_flops, chain_latches)
        scan_enable = scan_enable_tree(design)

        # dump
        scan = scan_log(os.path.join(folder, 'scan', 'scan_shift.log'))
        rounds = len(scan['fill'])
        dump = os.path.join(folder, 'scan', 'scan_nets.vcd')
        end = max(scan['fill'] + scan['capture']) + SLOTS * SLOT_NS
        toggles = read_dump(dump, scan['fill'], wires, ports, end)
        sums = vcd_slots(dump, {'fill': scan['fill']}, loads, wires, flop_nets)
        reference = [entry[1] / rounds / 1000.0 for entry in sums['fill']]

        # split
        units = Units(design, labels)
        cones = Cones(design, labels, groups)
        unit_rows = defaultdict(lambda: [0.0] * SLOTS)
        bank_rows = [defaultdict(float) for _ in range(SLOTS)]
        own_rows = [defaultdict(float) for _ in range(SLOTS)]
        for net in sorted(toggles):
            counts = toggles[net]
            if not any(counts):
                continue
            if net not in design.driver and net not in labels:
                raise InputError('net %s toggles in the fill rounds but has no driver' % net)
            unit = units.of_net(net)
            for slot in range(SLOTS):
                if not counts[slot]:
                    continue
                value = counts[slot] * loads[net] / rounds / 1000.0
                unit_rows[unit][slot] += value
                shares = bank_shares(net, slot, design, labels, cones, scan_enable)
                for key, share in shares:
                    bank_rows[slot][key] += value * share
                if design.driver.get(net) in cones.element:
                    own_rows[slot][shares[0][0]] += value

        # against the figures
        totals = [sum(row[slot] for row in unit_rows.values()) for slot in range(SLOTS)]
        for slot in range(SLOTS):
            banked = sum(bank_rows[slot].values())
            for name, value in (('unit', totals[slot]), ('bank', banked)):
                if abs(value - reference[slot]) > TOLERANCE * reference[slot]:
                    raise InputError('slot %d: the %s split sums to %.3f pF, activity_figures.py gives %.3f pF'
                                     % (slot, name, value, reference[slot]))
    except (InputError, OSError, KeyError, ValueError, IndexError, TypeError, StopIteration) as error:
        print('activity_split: %s' % error)
        sys.exit(1)

    unit_flops = Counter(units.of_instance(index) for index in groups)
    print('Shift slot capacitance of %s' % args.netlist)
    print('chains from %s, toggles from %s, loads from %s' % (args.chains, dump, os.path.join(folder, 'net_loads.txt')))
    print('%d flops and latches: %s' % (len(groups), ', '.join('%d in group %s' % (count, group) for group, count in
                                                               sorted(Counter(groups.values()).items(), key=str))))
    print()
    unit_table(unit_rows, unit_flops, totals, reference, rounds)
    for slot in range(SLOTS):
        bank_table(slot, bank_rows[slot], own_rows[slot], cones.flops, totals[slot])

    if args.csv:
        with open(args.csv, 'w', newline='') as handle:
            writer = csv.writer(handle)
            writer.writerow(['slot', 'kind', 'name', 'group', 'flops', 'pF'])
            for slot in range(SLOTS):
                for name, slots in sorted(unit_rows.items()):
                    writer.writerow([slot, 'unit', name, '', unit_flops.get(name, 0), '%.4f' % slots[slot]])
                for key, value in sorted(bank_rows[slot].items(), key=lambda item: (-item[1], item[0][0])):
                    writer.writerow([slot, 'bank', key[0], key[1] if key[1] != '-' else '',
                                     cones.flops.get(key, 0), '%.4f' % value])


if __name__ == '__main__':
    main()
