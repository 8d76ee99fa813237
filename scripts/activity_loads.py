#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# activity_loads.py  load of every net and flop output
# -----------------------------------------------------------------------------

import argparse
import re
import sys

NAME = r'\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?'
GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|capacitance)\s*:\s*"?([\w.+-]+)"?\s*;')
RANGE = re.compile(r'^(\w+)\[(\d+):(\d+)\]$')


class InputError(Exception):
    pass


def bare(name):
    return name.strip().lstrip('\\')


# =============================================================================
# Liberty
# =============================================================================

# Pin capacitance in pF of every input pin, bus bits one by one. A bus gives
# its direction and capacitance to bits that set none of their own.
def read_liberty(paths):
    capacitance = {}
    cells = set()
    known = set()
    for path in paths:
        stack = []
        for number, line in enumerate(open(path), 1):
            group = GROUP.match(line)
            if group:
                stack.append({'kind': group.group(1), 'name': group.group(2).strip().strip('"')})
                if group.group(1) == 'cell':
                    cells.add(stack[-1]['name'])
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack and stack[-1]['kind'] in ('pin', 'bus'):
                    stack[-1].setdefault(attribute.group(1), attribute.group(2))
            opened = line.count('{') - (1 if group else 0)
            if opened:
                raise InputError('%s:%d: more than one group opens on a line' % (path, number))
            for _ in range(line.count('}')):
                if not stack:
                    raise InputError('%s:%d: unbalanced brace' % (path, number))
                closed = stack.pop()
                if closed['kind'] == 'pin':
                    add_pin(capacitance, known, stack, closed, path)
        if stack:
            raise InputError('%s: cut short inside %s' % (path, stack[-1]['name']))
    if not capacitance:
        raise InputError('no input pins found in the Liberty files')
    return capacitance, cells, known


def add_pin(capacitance, known, stack, pin, path):
    # pins of a test_cell describe the scan view, not loads
    if not stack or stack[-1]['kind'] not in ('cell', 'bus'):
        return
    cells = [group['name'] for group in stack if group['kind'] == 'cell']
    buses = [group for group in stack if group['kind'] == 'bus']
    if not cells:
        return
    inherited = buses[-1] if buses else {}
    names = [pin['name']]
    bits = RANGE.match(pin['name'])
    if bits:
        high, low = int(bits.group(2)), int(bits.group(3))
        names = ['%s[%d]' % (bits.group(1), bit) for bit in range(min(high, low), max(high, low) + 1)]
    known.update((cells[-1], name) for name in names)
    direction = pin.get('direction', inherited.get('direction'))
    if direction != 'input':
        return
    value = pin.get('capacitance', inherited.get('capacitance'))
    if value is None:
        raise InputError('%s: input pin %s of %s has no capacitance' % (path, pin['name'], cells[-1]))
    for name in names:
        capacitance.setdefault((cells[-1], name), float(value))


# =============================================================================
# Netlist
# =============================================================================

# (cell, pin) of every instance pin on each net; a concatenation on a bus pin
# lists its bits from the highest down
def read_netlist(path):
    text = open(path).read()
    nets = [bare(name) for name in re.findall(r'^\s*wire\s+(' + NAME + r')\s*;', text, re.M)]
    ports = []
    for width, names in re.findall(r'^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = bare(name)
            if width:
                high, low = [int(bound) for bound in width[1:-1].split(':')]
                ports += ['%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    if re.search(r'^\s*wire\s+\[', text, re.M):
        raise InputError('%s has vector wires; a flat netlist of one-bit nets is expected' % path)

    pins = {}
    flops = {}
    instances = 0
    body_start = text.find(';', text.find('module'))
    for cell, instance, body in re.findall(r'^\s*(\w+)\s+(' + NAME + r')\s*\((\s*\..*?)\);',
                                           text[body_start:], re.M | re.S):
        instances += 1
        instance = bare(instance)
        for pin, connection in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|' + NAME + r')?\s*\)', body):
            if not connection:
                continue
            if connection.startswith('{'):
                items = [item.strip() for item in connection[1:-1].split(',')]
                for offset, item in enumerate(items):
                    bit = len(items) - 1 - offset
                    if re.match(r"^\d+'[bh]", item):
                        continue
                    pins.setdefault(bare(item + ' '), []).append((cell, '%s[%d]' % (pin, bit)))
            else:
                pins.setdefault(bare(connection), []).append((cell, pin))
            if re.match(r'sg13g2_s?df', cell) and pin == 'Q':
                flops[instance] = bare(connection)
    if instances == 0 or not flops:
        raise InputError('no instances or no flops found in %s' % path)
    return nets, ports, pins, flops, instances


# =============================================================================
# Parasitics
# =============================================================================

# total capacitance of each net in fF
def read_spef(path):
    scale = None
    names = {}
    total = {}
    in_map = False
    for number, line in enumerate(open(path), 1):
        if line.startswith('*C_UNIT'):
            value, unit = line.split()[1:3]
            scale = float(value) * {'PF': 1000.0, 'FF': 1.0}[unit.upper()]
            continue
        if line.startswith('*NAME_MAP'):
            in_map = True
            continue
        if in_map:
            parts = line.split()
            if len(parts) == 2 and re.match(r'^\*\d+$', parts[0]):
                names[parts[0]] = parts[1].replace('\\', '')
                continue
            if parts:
                in_map = False
        if line.startswith('*D_NET'):
            parts = line.split()
            if len(parts) != 3 or scale is None:
                raise InputError('%s:%d: unreadable net header' % (path, number))
            total[names.get(parts[1], parts[1])] = float(parts[2]) * scale
    if not total:
        raise InputError('no nets in %s' % path)
    return total


# =============================================================================
# Loads
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--flops', required=True)
    args = parser.parse_args()

    try:
        capacitance, cells, known = read_liberty(args.lib)
        nets, ports, pins, flops, instances = read_netlist(args.netlist)
        wire = read_spef(args.spef)
    except (InputError, OSError, KeyError, ValueError) as error:
        sys.exit('activity_loads: %s' % error)

    unknown = sorted({cell for sinks in pins.values() for cell, _ in sinks if cell not in cells})
    if unknown:
        sys.exit('activity_loads: cells without Liberty: %s' % ', '.join(unknown))
    strange = sorted({sink for sinks in pins.values() for sink in sinks if sink not in known})
    if strange:
        sys.exit('activity_loads: %d connected pins unknown to the Liberty, first %s of %s'
                 % (len(strange), strange[0][1], strange[0][0]))

    # A port net runs from its pad to the bond pad, which the extraction
    # leaves out, so it carries the pad pin alone. A net with a driver and no
    # input pin, such as a spare tie cell whose loads have all been taken,
    # has no wire and no load.
    load = {}
    unrouted = []
    for net in nets + ports:
        sinks = pins.get(net, [])
        pin_ff = sum(1000.0 * capacitance.get(sink, 0.0) for sink in sinks)
        loaded = any(sink in capacitance for sink in sinks)
        if net not in wire and loaded and net not in ports:
            unrouted.append(net)
        load[net] = wire.get(net, 0.0) + pin_ff
    if unrouted:
        sys.exit('activity_loads: %d connected nets missing from %s, first %s'
                 % (len(unrouted), args.spef, unrouted[0]))
    missing = sorted(set(flops.values()) - set(load))
    if missing:
        sys.exit('activity_loads: flop outputs on undeclared nets, first %s' % missing[0])

    header = '# load in fF: wire from %s, input pins from %s\n' % (args.spef, ' '.join(args.lib))
    with open(args.nets, 'w') as out:
        out.write(header)
        for net in sorted(load):
            out.write('%s %.3f\n' % (net, load[net]))
    with open(args.flops, 'w') as out:
        out.write(header)
        for instance in sorted(flops):
            out.write('%s %.3f\n' % (instance, load[flops[instance]]))
    print('loads of %d nets and %d flop outputs from %d instances' % (len(load), len(flops), instances))


if __name__ == '__main__':
    main()
