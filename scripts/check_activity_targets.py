#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_activity_targets.py  scan shift switching targets on the activity report
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from activity_figures import CYCLE_KINDS, SLOTS

SLOT_BALANCE_BOUND = 1.10
ROUND_BOUND_PF = 265.8
SHARE_LOW = 24.0
SHARE_HIGH = 26.0

FLOP_TITLE = 'Scan shift simulation: flop output toggles by slot'
NET_TITLE = 'Every net inside the pads by slot'
CYCLE_TITLE = 'Scan shift simulation: every clk cycle by round kind'
NUMBER = r'(\d[\d,]*\.\d+|\d[\d,]*)'
SHIFT_KINDS = [kind for kind in CYCLE_KINDS if kind != 'capture']


class Unreadable(Exception):
    pass


def number(text):
    return float(text.replace(',', ''))


# =============================================================================
# Report sections
# =============================================================================

# body rows of the first table after the title, between its second and third
# rule, and the lines after the table up to the next blank line
def table(lines, title):
    starts = [index for index, line in enumerate(lines) if line.startswith(title)]
    if len(starts) != 1:
        raise Unreadable('%d tables titled "%s"' % (len(starts), title))
    rules = []
    index = starts[0] + 1
    while len(rules) < 3:
        if index >= len(lines):
            raise Unreadable('the table "%s" ends early' % title)
        if lines[index] and re.match(r'^=+( +=+)*$', lines[index]):
            rules.append(index)
        elif len(rules) == 0 and lines[index].strip():
            raise Unreadable('no rule under "%s"' % title)
        index += 1
    notes = []
    index = rules[2] + 1
    if index < len(lines) and not lines[index].strip():
        index += 1
    while index < len(lines) and lines[index].strip():
        notes.append(lines[index])
        index += 1
    return lines[rules[1] + 1:rules[2]], notes


def flop_shares(lines):
    rows, _ = table(lines, FLOP_TITLE)
    toggles = {}
    printed = {}
    round_toggles = None
    for row in rows:
        match = re.match(r'^shift, slot (\d)\s+(\d)\s+%s\s+%s\s+([\d.]+)%%\s+%s\s+([\d.]+) pF$'
                         % (NUMBER, NUMBER, NUMBER), row)
        if match:
            slot = int(match.group(1))
            toggles[slot] = number(match.group(4))
            printed[slot] = float(match.group(5))
            continue
        match = re.match(r'^shift, round\s+all\s+%s\s+%s\s+%s\s+([\d.]+) pF$' % (NUMBER, NUMBER, NUMBER), row)
        if match:
            round_toggles = number(match.group(2))
            continue
        if not re.match(r'^capture, slots? [\d-]+\s', row):
            raise Unreadable('unreadable row of the flop toggle table: %s' % row.strip())
    if sorted(toggles) != list(range(SLOTS)) or round_toggles is None:
        raise Unreadable('the flop toggle table lacks a shift slot or the round')
    if abs(sum(toggles.values()) - round_toggles) > 0.3:
        raise Unreadable('flop toggles of the slots sum to %.1f, the round gives %.1f'
                         % (sum(toggles.values()), round_toggles))
    shares = [100.0 * toggles[slot] / round_toggles for slot in range(SLOTS)]
    for slot in range(SLOTS):
        if abs(shares[slot] - printed[slot]) > 0.06:
            raise Unreadable('slot %d: share %.1f%% printed, %.2f%% from its toggles'
                             % (slot, printed[slot], shares[slot]))
    return shares


# slot capacitance and round of each row of the all-net table
def net_rows(lines):
    rows, notes = table(lines, NET_TITLE)
    values = {}
    name = None
    for row in rows:
        match = re.match(r'^(\S.*?)\s+toggles(\s+%s){%d}$' % (NUMBER, SLOTS + 1), row)
        if match:
            name = match.group(1)
            continue
        match = re.match(r'^\s+pF\s+([\d.]+)' + r'\s+([\d.]+)' * SLOTS + r'$', row)
        if match and name is not None:
            fields = [float(field) for field in match.groups()]
            values[name] = {'slots': fields[:SLOTS], 'round': fields[SLOTS]}
            continue
        if re.match(r'^\s+share(\s+[\d.]+%){4}$', row) and name is not None:
            name = None
            continue
        raise Unreadable('unreadable row of the all-net table: %s' % row.strip())
    ratios = {}
    for note in notes:
        match = re.match(r'^(.*): busiest slot ([\d.]+) times the mean slot$', note)
        if not match:
            raise Unreadable('unreadable line under the all-net table: %s' % note.strip())
        ratios[match.group(1)] = float(match.group(2))
    return values, ratios


def fill_row(values, ratios, prefix):
    names = [name for name in values if name.startswith(prefix)]
    if len(names) != 1:
        raise Unreadable('%d rows "%s" in the all-net table' % (len(names), prefix))
    name = names[0]
    slots = values[name]['slots']
    total = values[name]['round']
    if abs(sum(slots) - total) > 0.03:
        raise Unreadable('%s: slots sum to %.2f pF, the round gives %.2f pF' % (name, sum(slots), total))
    ratio = max(slots) / (sum(slots) / SLOTS)
    if name not in ratios or abs(ratios[name] - ratio) > 0.006:
        raise Unreadable('%s: no busiest slot ratio, or one that differs from its slots' % name)
    match = re.search(r'\((\d+)\)$', name)
    return slots, total, ratio, int(match.group(1)) if match else None


def cycle_rows(lines):
    rows, notes = table(lines, CYCLE_TITLE)
    found = []
    for row in rows:
        match = re.match(r'^(\S.*?)\s+%s\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\d|-)$' % NUMBER, row)
        if not match:
            raise Unreadable('unreadable row of the cycle table: %s' % row.strip())
        found.append((match.group(1), int(number(match.group(2))), float(match.group(3)), float(match.group(4)),
                      float(match.group(5)), match.group(6)))
    names = [row[0] for row in found]
    if names != CYCLE_KINDS + ['outside', 'whole dump']:
        raise Unreadable('cycle table rows %s, expected %s' % (', '.join(names),
                                                               ', '.join(CYCLE_KINDS + ['outside', 'whole dump'])))
    kinds = {row[0]: row for row in found}
    if sum(row[1] for row in found[:-1]) != found[-1][1]:
        raise Unreadable('the cycle counts of the kinds do not add up to the whole dump')
    for kind in CYCLE_KINDS:
        if kinds[kind][1] == 0:
            raise Unreadable('no %s cycle counted' % kind)
    summary = [note for note in notes if note.startswith('largest cycle of the shift and idle rounds: ')]
    if len(summary) != 1 or not re.search(r'capture cycle, [\d.]+ pF at [\d.]+ ns$', summary[0]):
        raise Unreadable('no closing line under the cycle table')
    return kinds


# =============================================================================
# Targets
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description='Judge the scan shift switching targets on a report of '
                                                 'make activity.')
    parser.add_argument('report', help='activity.rpt of make activity')
    args = parser.parse_args()

    try:
        lines = open(args.report).read().split('\n')
    except OSError as error:
        lines = None
        missing = str(error)

    def read(reader):
        if lines is None:
            raise Unreadable(missing)
        return reader(lines)

    results = []

    def judge(name, work):
        try:
            passed, text = work()
        except (Unreadable, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
            passed, text = False, 'unreadable figure, %s' % error
        results.append(passed)
        print('%s %s: %s' % ('PASS' if passed else 'FAIL', name, text))

    figures = []

    def figure(name, value, digits):
        figures.append('FIGURE %s %.*f' % (name, digits, value))

    # all-net table
    def fill():
        values, ratios = read(net_rows)
        slots, total, ratio, rounds = fill_row(values, ratios, 'scan shift, fill (')
        if rounds is None:
            raise Unreadable('no round count in the fill row')
        figure('fill_rounds', rounds, 0)
        for slot, value in enumerate(slots):
            figure('fill_slot%d_pf' % slot, value, 2)
        figure('fill_round_pf', total, 2)
        figure('fill_busiest_over_mean', ratio, 3)
        window = fill_row(values, ratios, 'shift run, window (')
        figure('window_round_pf', window[1], 2)
        figure('window_busiest_over_mean', window[2], 3)
        return slots, total, ratio, rounds

    def balance():
        slots, _, ratio, rounds = fill()
        return (ratio <= SLOT_BALANCE_BOUND,
                'busiest shift slot (slot %d) %.3f times the mean slot over %d fill rounds, bound %.2f'
                % (slots.index(max(slots)), ratio, rounds, SLOT_BALANCE_BOUND))

    def round_capacitance():
        _, total, _, rounds = read(lambda text: fill_row(*net_rows(text), 'scan shift, fill ('))
        return (total <= ROUND_BOUND_PF,
                '%.2f pF switched in a shift round, mean of %d fill rounds, bound %.1f pF'
                % (total, rounds, ROUND_BOUND_PF))

    def busiest_cycle():
        kinds = read(cycle_rows)
        busiest = max((kinds[kind] for kind in SHIFT_KINDS), key=lambda row: row[3])
        capture = kinds['capture']
        figure('largest_shift_idle_cycle_pf', busiest[3], 2)
        figure('largest_capture_cycle_pf', capture[3], 2)
        for kind in ('idle, hold release', 'idle, hold set'):
            figure('largest_%s_cycle_pf' % kind.split()[-1], kinds[kind][3], 2)
        return (busiest[3] <= capture[3],
                'largest shift or idle cycle %.2f pF (%s, slot %s, %.2f ns), bound the largest capture cycle '
                '%.2f pF (%.2f ns)' % (busiest[3], busiest[0], busiest[5], busiest[4], capture[3], capture[4]))

    def shares():
        values = read(flop_shares)
        for slot, value in enumerate(values):
            figure('flop_share_slot%d_pct' % slot, value, 2)
        return (all(SHARE_LOW <= value <= SHARE_HIGH for value in values),
                'flop toggles of the shift slots %s of the round, bound %.0f%% to %.0f%%'
                % (', '.join('%.2f%%' % value for value in values), SHARE_LOW, SHARE_HIGH))

    judge('slot balance', balance)
    judge('shift round', round_capacitance)
    judge('busiest cycle', busiest_cycle)
    judge('flop toggle shares', shares)
    for line in figures:
        print(line)
    sys.exit(0 if all(results) else 1)


if __name__ == '__main__':
    main()
