#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slot_power.py  power and drop of the slot and capture windows
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

FIGURES = ['power_mw', 'pad_power_mw', 'clock_power_mw', 'sequential_power_mw',
           'combinational_power_mw', 'macro_power_mw']
DROP = re.compile(r'^[0-9.e+-]+ % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+)')


class InputError(Exception):
    pass


# figures and per-rail drop of one partial run of power and ir
def read_run(folder):
    path = os.path.join(folder, 'report.json')
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get('checks', {})
    for name in ('power', 'ir'):
        if name not in checks:
            raise InputError('%s: no %s check' % (path, name))
        if checks[name].get('status') != 'pass':
            raise InputError('%s: the %s check did not pass' % (path, name))

    row = {}
    for name in FIGURES:
        if name not in report.get('figures', {}):
            raise InputError('%s: no figure %s' % (path, name))
        row[name] = float(report['figures'][name])
    row['core_power_mw'] = row['power_mw'] - row['pad_power_mw']

    for item in checks['ir'].get('items', []):
        rail = item.get('name', '').split('/')[-1]
        match = DROP.match(item.get('text', ''))
        if not match:
            raise InputError('%s: unreadable drop item: %s' % (path, item))
        row['drop_' + rail] = float(match.group(1))
    for rail in ('VDD', 'VSS'):
        if 'drop_' + rail not in row:
            raise InputError('%s: no drop of %s' % (path, rail))
    return row


def main():
    parser = argparse.ArgumentParser(description='Tabulate the per-slot and capture power and drop runs.')
    parser.add_argument('runs', nargs='+', help='sign-off output folders, slot 0 first')
    parser.add_argument('--capture', help='sign-off output folder of the capture window')
    args = parser.parse_args()

    try:
        rows = [read_run(folder) for folder in args.runs]
        capture = read_run(args.capture) if args.capture else None
    except (InputError, OSError, ValueError) as error:
        print('FAIL slot power: %s' % error)
        return 1

    print('%-7s %8s %9s %9s %9s %9s %9s %9s %9s' % (
        'window', 'total', 'pads', 'core', 'clock', 'seq', 'comb', 'drop VDD', 'drop VSS'))
    print('%-7s %8s %9s %9s %9s %9s %9s %9s %9s' % ('', 'mW', 'mW', 'mW', 'mW', 'mW', 'mW', 'mV', 'mV'))
    labelled = [(str(slot), row) for slot, row in enumerate(rows)]
    if capture:
        labelled.append(('capture', capture))
    for label, row in labelled:
        print('%-7s %8.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.3f %9.3f' % (
            label, row['power_mw'], row['pad_power_mw'], row['core_power_mw'], row['clock_power_mw'],
            row['sequential_power_mw'], row['combinational_power_mw'], row['drop_VDD'], row['drop_VSS']))
    cores = [row['core_power_mw'] for row in rows]
    mean = sum(cores) / len(cores)
    print('core power: mean %.2f mW, busiest slot %.2f times the mean' % (mean, max(cores) / mean))
    if capture:
        print('capture: core power %.2f times the mean slot and %.2f times the busiest; '
              'drop VDD %.2f and VSS %.2f times the worst slot' % (
                  capture['core_power_mw'] / mean, capture['core_power_mw'] / max(cores),
                  capture['drop_VDD'] / max(row['drop_VDD'] for row in rows),
                  capture['drop_VSS'] / max(row['drop_VSS'] for row in rows)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
