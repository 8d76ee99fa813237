#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# activity_figures.py  toggle and switched capacitance tables of both cases
# -----------------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys

from activity_probe import NAME, read_netlist

SLOT_NS = 10.0
SLOTS = 4
BUSY_ROUNDS = 100

# group clock pulses of each slot of a round
ROUND_PULSES = {(1, 2, 4, 8): 'shift', (15, 0, 0, 0): 'capture', (0, 0, 0, 0): 'idle'}
CYCLE_KINDS = ['shift, fill rounds', 'shift, other rounds', 'idle', 'idle, hold release', 'idle, hold set',
               'capture']


class InputError(Exception):
    pass


def bare(name):
    return name.strip().lstrip('\\')


# =============================================================================
# Inputs
# =============================================================================

# FIGURE lines and line starts of a testbench run that passed
def read_bench_log(path):
    figures = {}
    lines = []
    passed = False
    for line in open(path):
        parts = line.split()
        if line.startswith('FIGURE '):
            if len(parts) != 3:
                raise InputError('%s: unreadable figure line: %s' % (path, line.strip()))
            figures[parts[1]] = float(parts[2])
        elif line.startswith('LINE '):
            if len(parts) != 2:
                raise InputError('%s: unreadable line mark: %s' % (path, line.strip()))
            lines.append(float(parts[1]))
        elif line.strip() == 'BENCH PASS':
            passed = True
    if not passed:
        raise InputError('%s: the run did not pass' % path)
    return figures, lines


def need(figures, name, path):
    if name not in figures:
        raise InputError('%s: no FIGURE %s' % (path, name))
    return figures[name]


# one row a clk cycle: time, flop toggles, net toggles, test_mode, scan_en
def read_cycles(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if line.startswith('#'):
            continue
        parts = line.split()
        if len(parts) != 5 or parts[3] not in '01x' or parts[4] not in '01x':
            raise InputError('%s:%d: unreadable line: %s' % (path, number, line.strip()))
        rows.append((float(parts[0]), int(parts[1]), int(parts[2]), parts[3], parts[4]))
    if len(rows) < 2:
        raise InputError('%s: fewer than two cycles' % path)
    return rows


def read_loads(path):
    loads = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#'):
            continue
        parts = line.split()
        if len(parts) != 2:
            raise InputError('%s:%d: unreadable line: %s' % (path, number, line.strip()))
        loads[parts[0]] = float(parts[1])
    return loads


# clk pad output, group clocks and applied scan enable, as named in the netlist
def clock_root_nets(path):
    roles = {}
    statement = re.compile(r'^\s*(\w+)\s+' + NAME + r'\s*\(([^;]*)\);', re.M)
    for cell, name, body in statement.findall(open(path).read()):
        name = bare(name)
        gate = re.match(r'^u_core/u_clock_root/u_gate(\d)/u_cell$', name)
        if cell.startswith('sg13g2_IOPadIn') and re.search(r'\.pad\(\s*clk\s*\)', body):
            role, pin = 'clk', 'p2c'
        elif gate:
            role, pin = 'group %s' % gate.group(1), 'GCLK'
        elif re.match(r'^u_core/u_clock_root/applied_q(\$|$)', name) and re.match(r'^sg13g2_s?df', cell):
            role, pin = 'applied', 'Q'
        else:
            continue
        if role in roles:
            raise InputError('%s: two instances for the %s net, the second %s' % (path, role, name))
        match = re.search(r'\.' + pin + r'\(\s*' + NAME + r'\s*\)', body)
        if not match:
            raise InputError('%s: %s has no %s connection' % (path, name, pin))
        roles[role] = bare(match.group(1))
    missing = [role for role in ['clk', 'applied'] + ['group %d' % group for group in range(SLOTS)]
               if role not in roles]
    if missing:
        raise InputError('%s: no net found for %s' % (path, ', '.join(missing)))
    return roles


# =============================================================================
# Stretches
# =============================================================================

class Cycles:

    def __init__(self, rows):
        self.times = [row[0] for row in rows]
        self.rows = rows
        self.half = (self.times[1] - self.times[0]) / 2.0
        self.end = self.times[-1] + self.half

    # samples taken from start up to, not including, end
    def stretch(self, start, end):
        first = bisect.bisect_left(self.times, start)
        last = bisect.bisect_left(self.times, end)
        count = last - first
        flops = sum(row[1] for row in self.rows[first:last])
        nets = sum(row[2] for row in self.rows[first:last])
        return count, flops, nets


def workload_table(cycles, figures, starts, log):
    load_end = need(figures, 'load_end_ns', log)
    busy_start = need(figures, 'busy_line_start_ns', log)
    if len(starts) < 2:
        raise InputError('%s: fewer than two line marks' % log)
    period = (starts[-1] - starts[0]) / (len(starts) - 1)
    window = [k for k, start in enumerate(starts) if abs(start - busy_start) < 1.0]
    if len(window) != 1:
        raise InputError('%s: busy_line_start_ns %.0f is the start of no line' % (log, busy_start))
    window = window[0]

    stretches = [('load end to line 1', load_end, starts[0])]
    for k, start in enumerate(starts):
        end = starts[k + 1] if k + 1 < len(starts) else start + period
        stretches.append(('line %d' % (k + 1), start, end))
    stretches.append(('after line %d' % len(starts), starts[-1] + period, cycles.end))
    stretches.append(('load end to run end', load_end, cycles.end))

    rows = []
    for name, start, end in stretches:
        count, flops, nets = cycles.stretch(start, end)
        if count == 0:
            raise InputError('stretch %s from %.1f to %.1f ns holds no cycle' % (name, start, end))
        rows.append((name, count, flops / count, nets / count))
    reference = rows[window + 1]
    lines = rows[1:1 + len(starts)]
    most_flops = max(lines, key=lambda row: row[2])
    most_nets = max(lines, key=lambda row: row[3])

    print('Workload run: toggles per clk cycle by stretch (window line %d, %.0f to %.0f ns)'
          % (window + 1, starts[window], starts[window] + period))
    print()
    rule = '%s  %s  %s  %s  %s  %s' % ('=' * 22, '=' * 6, '=' * 12, '=' * 11, '=' * 10, '=' * 10)
    print(rule)
    print('%-22s  %6s  %12s  %11s  %10s  %10s' % ('Stretch', 'Cycles', 'Flop toggles', 'Net toggles',
                                                   'Flop of', 'Net of'))
    print('%-22s  %6s  %12s  %11s  %10s  %10s' % ('', '', 'per cycle', 'per cycle',
                                                   'line %d' % (window + 1), 'line %d' % (window + 1)))
    print(rule)
    for name, count, flops, nets in rows:
        print('%-22s  %6s  %12.1f  %11s  %9.1f%%  %9.1f%%' % (name, '{:,}'.format(count), flops, '{:,.1f}'.format(nets),
                                                                100.0 * flops / reference[2],
                                                                100.0 * nets / reference[3]))
    print(rule)
    print()
    print('most flop toggles: %s; most net toggles: %s, %+.1f%% on %s'
          % (most_flops[0], most_nets[0], 100.0 * (most_nets[3] / reference[3] - 1.0), reference[0]))
    print()


def shift_table(cycles, figures, log):
    window_start = need(figures, 'shift_start_ns', log)
    window_end = need(figures, 'shift_end_ns', log)
    test_start = [row[0] - cycles.half for row in cycles.rows if row[3] == '1']
    if not test_start:
        raise InputError('test_mode never rises in the shift run')
    test_start = test_start[0]
    if not test_start < window_start < window_end < cycles.end:
        raise InputError('shift window %.0f to %.0f ns out of order with test mode at %.0f ns'
                         % (window_start, window_end, test_start))

    stretches = [('reset and read', 0.0, test_start),
                 ('chain fill', test_start, window_start),
                 ('window', window_start, window_end),
                 ('reset and reads', window_end, cycles.end),
                 ('whole run', 0.0, cycles.end)]
    print('Shift run: toggles per clk cycle by stretch')
    print()
    rule = '%s  %s  %s  %s  %s' % ('=' * 15, '=' * 16, '=' * 6, '=' * 12, '=' * 11)
    print(rule)
    print('%-15s  %-16s  %6s  %12s  %11s' % ('Stretch', 'Time (us)', 'Cycles', 'Flop toggles', 'Net toggles'))
    print('%-15s  %-16s  %6s  %12s  %11s' % ('', '', '', 'per cycle', 'per cycle'))
    print(rule)
    for name, start, end in stretches:
        count, flops, nets = cycles.stretch(start, end)
        if count == 0:
            raise InputError('stretch %s holds no cycle' % name)
        span = '%.2f to %.2f' % (start / 1000.0, end / 1000.0)
        print('%-15s  %-16s  %6s  %12.1f  %11s' % (name, span, '{:,}'.format(count), flops / count,
                                                     '{:,.1f}'.format(nets / count)))
    print(rule)

    count, flops, _ = cycles.stretch(window_start, window_end)
    length = BUSY_ROUNDS * SLOTS * SLOT_NS
    best = None
    start = window_start
    while start + length <= window_end:
        stretch = cycles.stretch(start, start + length)
        if best is None or stretch[1] > best[1][1]:
            best = (start, stretch)
        start += SLOTS * SLOT_NS
    if best is None:
        raise InputError('the shift window is shorter than %d rounds' % BUSY_ROUNDS)
    print()
    print('busiest %d rounds in the window: from %.0f ns, %.1f flop toggles per cycle, %+.1f%% on the window'
          % (BUSY_ROUNDS, best[0], best[1][1] / best[1][0], 100.0 * (best[1][1] / best[1][0] / (flops / count) - 1.0)))
    print()


# =============================================================================
# Slots
# =============================================================================

# Every one-bit net of the netlist inside the pads, from a VCD, counted in the
# four slots of each round that starts at one of rounds[kind]. Only a change
# between known levels is a toggle.
def vcd_slots(path, rounds, loads, nets, flop_nets):
    begins = sorted((start, kind) for kind, starts in rounds.items() for start in starts)
    times = [start for start, _ in begins]
    span = SLOTS * SLOT_NS
    sums = {kind: [[0, 0.0, 0] for _ in range(SLOTS)] for kind in rounds}
    code_net = {}
    value = {}
    scale = None
    now = 0.0
    dumped = set()
    with open(path) as vcd:
        for line in vcd:
            first = line[:1]
            if first == '#':
                now = int(line[1:]) * scale
                continue
            if first in '01xz':
                code = line[1:].rstrip('\n')
                net = code_net.get(code)
                if net is None:
                    continue
                old = value.get(code)
                value[code] = first
                if old is None or old == first or old not in '01' or first not in '01':
                    continue
                index = bisect.bisect_right(times, now) - 1
                if index < 0 or now >= times[index] + span:
                    continue
                entry = sums[begins[index][1]][int((now - times[index]) // SLOT_NS)]
                entry[0] += 1
                entry[1] += loads[net]
                if net in flop_nets:
                    entry[2] += 1
                continue
            if line.startswith('$timescale'):
                text = ''.join(line.replace('$timescale', '').replace('$end', '').split())
                if not text:
                    text = ''.join(next(vcd).replace('$end', '').split())
                match = re.match(r'^(\d+)(s|ms|us|ns|ps|fs)$', text)
                if not match:
                    raise InputError('%s: unreadable timescale %s' % (path, text))
                scale = int(match.group(1)) * {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0,
                                               'ps': 1e-3, 'fs': 1e-6}[match.group(2)]
            elif line.startswith('$var'):
                parts = line.split()
                name = bare(parts[4])
                if parts[2] == '1' and name in nets:
                    if name not in loads:
                        raise InputError('no load for net %s' % name)
                    code_net[parts[3]] = name
                    dumped.add(name)
            elif first == 'b' or first == 'r':
                continue
            elif line.startswith('$enddefinitions') and scale is None:
                raise InputError('%s: no timescale' % path)
    if not dumped:
        raise InputError('%s holds none of the netlist nets' % path)
    if len(dumped) != len(nets):
        raise InputError('%s holds %d of the %d netlist nets' % (path, len(dumped), len(nets)))
    return sums


def scan_log(path):
    groups = []
    captures = []
    fills = []
    marked = []
    round_row = None
    worst_slot = None
    passed = False
    for line in open(path):
        parts = line.split()
        if line.startswith('group ') and len(parts) == 8 and parts[1].isdigit() and parts[7] == 'pF':
            groups.append((int(parts[1]), int(parts[2]), float(parts[3]), parts[4], int(parts[5]), float(parts[6])))
        elif line.startswith('group  round'):
            round_row = (float(parts[2]), int(parts[3]), float(parts[4]))
        elif line.startswith('group  slot'):
            match = re.search(r'mean of (\d+) rounds', line)
            if not match:
                raise InputError('%s: unreadable header: %s' % (path, line.strip()))
            fills.append(int(match.group(1)))
        elif line.startswith('group  worst single slot'):
            worst_slot = int(parts[4])
        elif line.startswith('capture  slot'):
            match = re.match(r'capture  slot (\d)  toggles +(\d+), +(\d+)  switched +([\d.]+) pF, +([\d.]+) pF', line)
            if not match:
                raise InputError('%s: unreadable capture line (run without loads?): %s' % (path, line.strip()))
            captures.append([float(field) for field in match.groups()])
        elif line.startswith('ROUND '):
            if len(parts) != 3 or parts[1] not in ('fill', 'capture'):
                raise InputError('%s: unreadable round mark: %s' % (path, line.strip()))
            marked.append((parts[1], float(parts[2])))
        elif line.startswith('PASS scan shift'):
            passed = True
    if not passed:
        raise InputError('%s: the scan shift simulation did not pass' % path)
    if len(groups) != SLOTS or len(captures) != SLOTS or len(fills) != 1 or round_row is None or worst_slot is None:
        raise InputError('%s: toggle table incomplete' % path)
    fill_marks = [time for kind, time in marked if kind == 'fill']
    if len(fill_marks) != fills[0]:
        raise InputError('%s: %d fill round marks for %d fill rounds' % (path, len(fill_marks), fills[0]))
    return {'groups': groups, 'round': round_row, 'worst_slot': worst_slot, 'captures': captures,
            'fill': fill_marks, 'capture': [time for kind, time in marked if kind == 'capture']}


def scan_tables(scan, sums, window_sums, window_rounds, flop_count):
    fills = len(scan['fill'])
    captures = len(scan['capture'])
    print('Scan shift simulation: flop output toggles by slot (mean of %d rounds with random fill)' % fills)
    print()
    rule = '%s  %s  %s  %s  %s  %s  %s' % ('=' * 18, '=' * 7, '=' * 5, '=' * 7, '=' * 5, '=' * 12, '=' * 10)
    print(rule)
    print('%-18s  %-7s  %5s  %7s  %5s  %12s  %10s' % ('Slot', 'Group', 'Flops', 'Toggles', 'Share',
                                                       'Toggles in', 'Switched'))
    print('%-18s  %-7s  %5s  %7s  %5s  %12s  %10s' % ('', 'clocked', '', '(mean)', '', 'worst round', '(mean)'))
    print(rule)
    chain_flops = 0
    for slot, flops, toggles, share, worst, switched in scan['groups']:
        chain_flops += flops
        print('%-18s  %-7d  %5d  %7.1f  %5s  %12d  %7.2f pF' % ('shift, slot %d' % slot, slot, flops, toggles,
                                                                 share, worst, switched))
    toggles, worst, switched = scan['round']
    print('%-18s  %-7s  %5s  %7s  %5s  %12s  %7.2f pF' % ('shift, round', 'all', '{:,}'.format(chain_flops),
                                                           '{:,.1f}'.format(toggles), '', '{:,}'.format(worst), switched))
    capture = scan['captures']
    print('%-18s  %-7s  %5s  %7d  %5s  %12d  %7.2f pF' % ('capture, slot 0', 'all', '{:,}'.format(chain_flops),
                                                           capture[0][1], '', capture[0][2], capture[0][3]))
    rest = capture[1:]
    print('%-18s  %-7s  %5s  %7s  %5s  %12s  %7.2f pF' % ('capture, slots 1-3', 'none', '',
                                                           '%d-%d' % (min(row[1] for row in rest), max(row[1] for row in rest)),
                                                           '', '%d-%d' % (min(row[2] for row in rest), max(row[2] for row in rest)),
                                                           max(row[3] for row in rest)))
    print(rule)
    print()
    print('worst single slot of any shift round: %d toggles; flops outside the chains: %d'
          % (scan['worst_slot'], flop_count - chain_flops))
    print()

    # The testbench closes a slot at its strobe, 2.5 ns after the clk edge,
    # and the dump at the next edge, so a flop that changes in between is
    # counted in the next slot by one and in this slot by the other. The
    # rounds must agree, and each slot within 1%.
    dumped = [slot[2] / fills for slot in sums['fill']]
    if abs(sum(dumped) - toggles) > 0.05:
        raise InputError('%.2f flop toggles a round in the dump, %.1f in the testbench' % (sum(dumped), toggles))
    for slot, row in enumerate(scan['groups']):
        if abs(dumped[slot] - row[2]) > 0.01 * row[2]:
            raise InputError('slot %d: %.2f flop toggles in the dump, %.1f in the testbench; '
                             'the slots of the dump are misplaced' % (slot, dumped[slot], row[2]))

    print('Every net inside the pads by slot: toggles, and capacitance of wire and input pins switched')
    print()
    rule = '  '.join(['=' * 26, '=' * 7] + ['=' * 8] * (SLOTS + 1))
    print(rule)
    print('%-26s  %-7s  %s  %8s' % ('Rounds', 'Figure', '  '.join('%8s' % ('Slot %d' % slot) for slot in range(SLOTS)),
                                    'Round'))
    print(rule)
    table = [('scan shift, fill (%d)' % fills, sums['fill'], fills),
             ('scan shift, capture (%d)' % captures, sums['capture'], captures),
             ('shift run, window (%d)' % window_rounds, window_sums['window'], window_rounds)]
    for name, slots, count in table:
        toggles = [slot[0] / count for slot in slots]
        switched = [slot[1] / count / 1000.0 for slot in slots]
        total = sum(switched)
        print('%-26s  %-7s  %s  %8s' % (name, 'toggles', '  '.join('%8s' % '{:,.1f}'.format(value) for value in toggles),
                                        '{:,.1f}'.format(sum(toggles))))
        print('%-26s  %-7s  %s  %8.2f' % ('', 'pF', '  '.join('%8.2f' % value for value in switched), total))
        print('%-26s  %-7s  %s' % ('', 'share', '  '.join('%7.1f%%' % (100.0 * value / total) for value in switched)))
    print(rule)
    print()
    for name, slots, count in table:
        switched = [slot[1] for slot in slots]
        print('%s: busiest slot %.2f times the mean slot' % (name, max(switched) / (sum(switched) / SLOTS)))


# =============================================================================
# Cycles
# =============================================================================

# Toggles and switched capacitance of every clk cycle of a dump, counted as
# vcd_slots counts them. A cycle runs from a rising edge of the clk pad output
# up to the next one, so a change at the edge's own time stamp opens the new
# cycle. Each cycle also holds the group clocks that rose in it, the changes of
# the applied enable and its level at the end of the cycle.
def vcd_cycles(path, loads, nets, roles):
    role_net = {net: role for role, net in roles.items()}
    code_net = {}
    code_role = {}
    value = {}
    scale = None
    now = 0.0
    cycles = []
    before = 0
    stamp_toggles = 0
    stamp_ff = 0.0
    stamp_roles = []
    applied_code = None

    def close_stamp():
        nonlocal before
        if 'clk' in stamp_roles:
            cycles.append({'start': now, 'toggles': 0, 'ff': 0.0, 'pulses': 0, 'changes': 0, 'applied': None})
        if not cycles:
            before += stamp_toggles
            return
        cycle = cycles[-1]
        cycle['toggles'] += stamp_toggles
        cycle['ff'] += stamp_ff
        for role in stamp_roles:
            if role.startswith('group'):
                cycle['pulses'] |= 1 << int(role.split()[1])
            elif role == 'applied':
                cycle['changes'] += 1
        cycle['applied'] = value.get(applied_code)

    with open(path) as vcd:
        for line in vcd:
            first = line[:1]
            if first == '#':
                if stamp_toggles:
                    close_stamp()
                elif cycles:
                    cycles[-1]['applied'] = value.get(applied_code)
                stamp_toggles = 0
                stamp_ff = 0.0
                stamp_roles = []
                now = int(line[1:]) * scale
                continue
            if first in '01xz':
                code = line[1:].rstrip('\n')
                net = code_net.get(code)
                if net is None:
                    continue
                old = value.get(code)
                value[code] = first
                if old is None or old == first or old not in '01' or first not in '01':
                    continue
                stamp_toggles += 1
                stamp_ff += loads[net]
                role = code_role.get(code)
                if role is not None and (first == '1' or role == 'applied'):
                    stamp_roles.append(role)
                continue
            if line.startswith('$timescale'):
                text = ''.join(line.replace('$timescale', '').replace('$end', '').split())
                if not text:
                    text = ''.join(next(vcd).replace('$end', '').split())
                match = re.match(r'^(\d+)(s|ms|us|ns|ps|fs)$', text)
                if not match:
                    raise InputError('%s: unreadable timescale %s' % (path, text))
                scale = int(match.group(1)) * {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0,
                                               'ps': 1e-3, 'fs': 1e-6}[match.group(2)]
            elif line.startswith('$var'):
                parts = line.split()
                name = bare(parts[4])
                if parts[2] == '1' and name in nets:
                    if name not in loads:
                        raise InputError('no load for net %s' % name)
                    code_net[parts[3]] = name
                    if name in role_net:
                        code_role[parts[3]] = role_net[name]
            elif line.startswith('$enddefinitions'):
                if scale is None:
                    raise InputError('%s: no timescale' % path)
                dumped = set(code_role.values())
                missing = [role for role in roles if role not in dumped]
                if missing:
                    raise InputError('%s holds no net for %s' % (path, ', '.join(
                        '%s (%s)' % (role, roles[role]) for role in missing)))
                applied_code = next(code for code, role in code_role.items() if role == 'applied')
    if stamp_toggles:
        close_stamp()
    if len(cycles) < 2:
        raise InputError('%s: fewer than two clk edges' % path)
    return cycles, now, before


# Round kind of every cycle, from the group clock pulses of four cycles at a
# time, starting at the first shift round. The fill and capture marks of the
# testbench must fall on round starts of their kind. The applied enable holds
# one level in every shift round and the other in every capture round, and may
# change only in slot 0 of an idle round: towards the capture level it
# releases the hold, towards the shift level it sets it.
def classify_cycles(cycles, end, fills, captures):
    for this, following in zip(cycles, cycles[1:]):
        if abs(following['start'] - this['start'] - SLOT_NS) > 0.01:
            raise InputError('clk cycle at %.2f ns lasts %.2f ns, not %.0f ns'
                             % (this['start'], following['start'] - this['start'], SLOT_NS))
    pulses = [cycle['pulses'] for cycle in cycles]
    first = next((index for index in range(len(cycles) - SLOTS + 1)
                  if ROUND_PULSES.get(tuple(pulses[index:index + SLOTS])) == 'shift'), None)
    if first is None:
        raise InputError('no shift round in the scan shift dump')
    rounds = []
    for index in range(first, len(cycles) - SLOTS + 1, SLOTS):
        rounds.append([index, ROUND_PULSES.get(tuple(pulses[index:index + SLOTS]))])
    last = max(number for number, (_, kind) in enumerate(rounds) if kind == 'shift')
    rounds = rounds[:last + 1]
    for index, kind in rounds:
        if kind is None:
            raise InputError('the round at %.2f ns fits no kind: group pulse masks %s in slots 0 to 3'
                             % (cycles[index]['start'], ', '.join('%x' % mask for mask in pulses[index:index + SLOTS])))

    # marks of the testbench
    starts = {round(cycles[index]['start'] * 100): number for number, (index, _) in enumerate(rounds)}
    for mark, kind in [(time, 'fill') for time in fills] + [(time, 'capture') for time in captures]:
        number = starts.get(round(mark * 100))
        if number is None or rounds[number][1] != ('shift' if kind == 'fill' else kind):
            raise InputError('%s round mark at %.2f ns is the start of no %s round of the dump'
                             % (kind, mark, 'shift' if kind == 'fill' else kind))
        if kind == 'fill':
            rounds[number][1] = 'fill'
    if sum(1 for _, kind in rounds if kind == 'capture') != len(captures):
        raise InputError('%d capture rounds in the dump, %d capture marks'
                         % (sum(1 for _, kind in rounds if kind == 'capture'), len(captures)))

    # applied enable
    levels = {}
    for kind, members in (('shift', ('shift', 'fill')), ('capture', ('capture',))):
        levels[kind] = {cycles[index + slot]['applied'] for index, round_kind in rounds
                        if round_kind in members for slot in range(SLOTS)}
        if len(levels[kind]) != 1 or not levels[kind] <= {'0', '1'}:
            raise InputError('the applied enable is %s in the %s rounds, one known level expected'
                             % (', '.join(sorted(str(level) for level in levels[kind])), kind))
    if levels['shift'] == levels['capture']:
        raise InputError('the applied enable has the same level in shift and capture rounds')
    capture_level = levels['capture'].pop()

    kinds = ['outside'] * len(cycles)
    slots = [None] * len(cycles)
    names = {'fill': 'shift, fill rounds', 'shift': 'shift, other rounds', 'idle': 'idle', 'capture': 'capture'}
    for index, kind in rounds:
        for slot in range(SLOTS):
            cycle = cycles[index + slot]
            kinds[index + slot] = names[kind]
            slots[index + slot] = slot
            if not cycle['changes']:
                continue
            if kind != 'idle' or slot != 0 or cycle['changes'] != 1:
                raise InputError('the applied enable changes %d times in slot %d of a %s round at %.2f ns, '
                                 'once in slot 0 of an idle round expected'
                                 % (cycle['changes'], slot, kind, cycle['start']))
            kinds[index + slot] = 'idle, hold release' if cycle['applied'] == capture_level else 'idle, hold set'

    # The dump ends at the testbench's last strobe, inside the last cycle.
    cut = end < cycles[-1]['start'] + SLOT_NS - 0.01
    if cut:
        kinds[-1] = 'outside'
        slots[-1] = None
    after = len(cycles) - (rounds[-1][0] + SLOTS)
    return kinds, slots, {'first': first, 'after': after, 'cut': cut}


def cycle_table(cycles, kinds, slots, outside, end, before, sums, fills, captures):
    # against the slot sums of the fill and capture rounds
    for kind, rounds, count in (('shift, fill rounds', sums['fill'], len(fills)),
                                ('capture', sums['capture'], len(captures))):
        for slot in range(SLOTS):
            members = [cycle for cycle, cycle_kind, cycle_slot in zip(cycles, kinds, slots)
                       if cycle_kind == kind and cycle_slot == slot]
            toggles = sum(cycle['toggles'] for cycle in members)
            switched = sum(cycle['ff'] for cycle in members)
            if (len(members) != count or toggles != rounds[slot][0]
                    or abs(switched - rounds[slot][1]) > 1e-6 * max(1.0, switched)):
                raise InputError('%s, slot %d: %d cycles with %d toggles and %.3f fF, the slot sums give '
                                 '%d rounds with %d toggles and %.3f fF'
                                 % (kind, slot, len(members), toggles, switched, count,
                                    rounds[slot][0], rounds[slot][1]))

    rows = []
    for kind in CYCLE_KINDS + ['outside', 'whole dump']:
        members = [(cycle, slot) for cycle, cycle_kind, slot in zip(cycles, kinds, slots)
                   if cycle_kind == kind or kind == 'whole dump']
        if not members:
            raise InputError('no %s cycle in the scan shift dump' % kind)
        largest, slot = max(members, key=lambda member: member[0]['ff'])
        rows.append((kind, len(members), sum(cycle['ff'] for cycle, _ in members) / len(members) / 1000.0,
                     largest['ff'] / 1000.0, largest['start'], slot))

    print('Scan shift simulation: every clk cycle by round kind, capacitance of wire and input pins switched')
    print()
    widths = [24, 6, 8, 8, 10, 4]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('%-24s  %6s  %8s  %8s  %10s  %4s' % ('Cycles', 'Count', 'Mean', 'Largest', 'Largest', 'Slot'))
    print('%-24s  %6s  %8s  %8s  %10s  %4s' % ('', '', '(pF)', '(pF)', 'at (ns)', ''))
    print(rule)
    for kind, count, mean, largest, start, slot in rows:
        print('%-24s  %6s  %8.2f  %8.2f  %10.2f  %4s' % (kind, '{:,}'.format(count), mean, largest, start,
                                                         '-' if slot is None else slot))
    print(rule)
    print()
    first = cycles[outside['first']]['start']
    print('outside: %d cycles from the first clk edge at %.2f ns up to the first shift round at %.2f ns, '
          '%d after the last shift round%s'
          % (outside['first'], cycles[0]['start'], first, outside['after'],
             ', and the last cycle, cut %.2f ns after its edge at %.2f ns by the end of the dump'
             % (end - cycles[-1]['start'], cycles[-1]['start']) if outside['cut'] else ''))
    if before:
        print('outside: %d toggles before the first clk edge, in no cycle' % before)
    judged = [row for row in rows if row[0] != 'capture' and row[0] in CYCLE_KINDS]
    busiest = max(judged, key=lambda row: row[3])
    capture = rows[CYCLE_KINDS.index('capture')]
    print('largest cycle of the shift and idle rounds: %.2f pF at %.2f ns (%s, slot %d), %.3f times the largest '
          'capture cycle, %.2f pF at %.2f ns'
          % (busiest[3], busiest[4], busiest[0], busiest[5], busiest[3] / capture[3], capture[3], capture[4]))


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True)
    args = parser.parse_args()
    folder = args.dir

    try:
        flop_nets, nets = read_netlist(args.netlist)
        nets = {bare(net) for net in nets}
        flop_nets = {bare(net) for net in flop_nets}

        print('Activity of %s' % args.netlist)
        print('loads from %s and the typical Liberty' % args.spef)
        print()

        log = os.path.join(folder, 'workload.log')
        figures, starts = read_bench_log(log)
        workload_table(Cycles(read_cycles(os.path.join(folder, 'workload_cycles.txt'))), figures, starts, log)

        log = os.path.join(folder, 'shift.log')
        figures, _ = read_bench_log(log)
        shift = Cycles(read_cycles(os.path.join(folder, 'shift_cycles.txt')))
        shift_table(shift, figures, log)

        loads = read_loads(os.path.join(folder, 'net_loads.txt'))
        scan = scan_log(os.path.join(folder, 'scan', 'scan_shift.log'))
        sums = vcd_slots(os.path.join(folder, 'scan', 'scan_nets.vcd'),
                         {'fill': scan['fill'], 'capture': scan['capture']}, loads, nets, flop_nets)
        start = figures['shift_start_ns']
        window = []
        while start + SLOTS * SLOT_NS <= figures['shift_end_ns'] + 0.5:
            window.append(start)
            start += SLOTS * SLOT_NS
        window_sums = vcd_slots(os.path.join(folder, 'shift_nets.vcd'), {'window': window}, loads, nets, flop_nets)
        scan_tables(scan, sums, window_sums, len(window), len(flop_nets))

        roles = clock_root_nets(args.netlist)
        cycles, end, before = vcd_cycles(os.path.join(folder, 'scan', 'scan_nets.vcd'), loads, nets, roles)
        kinds, slots, outside = classify_cycles(cycles, end, scan['fill'], scan['capture'])
        print()
        cycle_table(cycles, kinds, slots, outside, end, before, sums, scan['fill'], scan['capture'])
    except (InputError, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print('activity_figures: %s' % error)
        sys.exit(1)


if __name__ == '__main__':
    main()
