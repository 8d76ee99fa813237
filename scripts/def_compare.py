#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_compare.py  net by net comparison of two releases' DEF
# -----------------------------------------------------------------------------
"""Net by net comparison of a metal-only change with its base release."""

import argparse
import collections
import sys

from def_splice import LOWER_LAYERS, Def, Lef, SpliceError, pin_shapes, read_pins, shapes_touch, statement_shapes


def statement_layers(statement, lef):
    layers = {layer for layer, _ in statement_shapes(statement, lef, {})}
    layers.add(statement.split()[0])
    return layers


def length(statement):
    """Drawn length of a segment statement, 0 for a via or a patch."""
    if "RECT" in statement:
        return 0
    points = [group.split() for group in statement.split("(")[1:]]
    if len(points) < 2:
        return 0
    (x1, y1), (x2, y2) = points[0][:2], [value.rstrip(")").strip() for value in points[1][:2]]
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    return abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))


def open_pieces(net, design, lef):
    """Pieces of a net's wiring and pins that are not joined to its first pin."""
    shapes = [statement_shapes(statement, lef, {}) for statement in net.statements]
    shapes += [pin_shapes(design, lef, instance, pin) for instance, pin in net.pins()]
    reached = {len(net.statements)} if net.pins() else set()
    stack = list(reached)
    while stack:
        node = stack.pop()
        for other in range(len(shapes)):
            if other not in reached and shapes_touch(shapes[node], shapes[other]):
                reached.add(other)
                stack.append(other)
    count = len(net.statements)
    return ([net.statements[number] for number in range(count) if number not in reached],
            ["/".join(pin) for number, pin in enumerate(net.pins()) if count + number not in reached])


def compare(base, new, changes, lef):
    faults = []
    if base.before != new.before:
        first = next(number for number, (old, now) in enumerate(zip(base.before, new.before)) if old != now)
        faults.append(f"header, components, pins or special nets differ from line {first + 1}")
    if base.after != new.after:
        faults.append("text after the nets differs")

    joined = collections.defaultdict(set)
    left = collections.defaultdict(set)
    for action, net, instance, pin in changes:
        (joined if action == "joined" else left)[net].add((instance, pin))
    changed = set(joined) | set(left)

    for name in base.order:
        if name not in new.nets:
            faults.append(f"{name} is missing")
    for name in new.order:
        if name not in base.nets and name not in joined:
            faults.append(f"{name} is new but joins no listed pin")

    held = 0
    gained = collections.Counter()
    lost = collections.Counter()
    summary = []
    for name in new.order:
        now = new.nets[name]
        old = base.nets.get(name)
        if name not in changed:
            held += 1
            if old.head != now.head or old.statements != now.statements:
                faults.append(f"held net {name} differs")
            continue
        old_pins = set(old.pins()) if old else set()
        expected = (old_pins | joined[name]) - left[name]
        if set(now.pins()) != expected:
            faults.append(f"{name}: pins {sorted(set(now.pins()) ^ expected)} differ from the pin list")
        old_statements = collections.Counter(old.statements if old else [])
        new_statements = collections.Counter(now.statements)
        added = new_statements - old_statements
        removed = old_statements - new_statements
        if removed and not left[name]:
            faults.append(f"{name}: loses {sum(removed.values())} statements but no pin left it")
        for kind, statements, counter in (("gains", added, gained), ("loses", removed, lost)):
            for statement in statements.elements():
                layers = statement_layers(statement, lef)
                upper = layers - LOWER_LAYERS
                if upper:
                    faults.append(f"{name} {kind} a statement on {' '.join(sorted(upper))}: {statement.strip()}")
                counter[statement.split()[0]] += length(statement)
        loose, unreached = open_pieces(now, new, lef)
        if unreached:
            faults.append(f"{name}: pins {' '.join(unreached)} are not joined to the net")
        if loose:
            faults.append(f"{name}: {len(loose)} statements joined to no pin, first {loose[0].strip()}")
        summary.append(f"  {name}: +{sum(added.values())} -{sum(removed.values())} statements, "
                       f"+{len(joined[name])} -{len(left[name])} pins")
    return faults, held, summary, gained, lost


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        lef = Lef(arguments.lef)
        faults, held, summary, gained, lost = compare(
            Def(arguments.base), Def(arguments.new), read_pins(arguments.pins), lef)
    except (SpliceError, OSError, StopIteration) as error:
        print(f"def_compare: FAIL, {error}")
        return 1
    print(f"def_compare: {held} held nets, {len(summary)} changed nets")
    for line in summary:
        print(line)
    for layer in sorted(set(gained) | set(lost)):
        print(f"  {layer:<8} {gained[layer] / 1000:9.2f} um gained {lost[layer] / 1000:9.2f} um lost")
    for fault in faults[:40]:
        print(f"def_compare: {fault}")
    if faults:
        print(f"def_compare: FAIL, {len(faults)} differences outside the change")
        return 1
    print("def_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
