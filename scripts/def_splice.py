#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_splice.py  cut and splice of a metal-only change in DEF
# -----------------------------------------------------------------------------
"""Cut, route plan and splice of the wiring of a metal-only change."""

import argparse
import collections
import re
import sys

LOWER_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


class SpliceError(Exception):
    pass


# =============================================================================
# LEF
# =============================================================================

class Lef:
    def __init__(self, paths):
        self.units = 1000
        self.widths = {}
        self.areas = {}
        self.vias = {}
        self.macros = {}
        self.obstructions = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif keyword == "LAYER" and len(words) == 2:
                name = words[1]
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["WIDTH"] and len(inner) >= 2 and name not in self.widths:
                        self.widths[name] = round(float(inner[1].rstrip(";")) * self.units)
                    if inner[:1] == ["AREA"] and len(inner) >= 2:
                        self.areas[name] = float(inner[1].rstrip(";")) * self.units ** 2
            elif keyword == "VIA" and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                while index < len(lines):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        shapes.append((layer, self.rect(inner[1:5])))
                self.vias[name] = shapes
            elif keyword == "MACRO":
                index = self.read_macro(words[1], lines, index)

    def rect(self, values):
        x1, y1, x2, y2 = (round(float(value) * self.units) for value in values)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def read_macro(self, name, lines, index):
        size = (0, 0)
        pins = collections.defaultdict(list)
        obstructions = []
        pin = None
        obstruction = False
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["SIZE"]:
                size = (round(float(words[1]) * self.units), round(float(words[3]) * self.units))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                obstruction = False
            elif words[:1] == ["OBS"]:
                pin = None
                obstruction = True
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin is not None:
                pins[pin].append((layer, self.rect(words[1:5])))
            elif words[:1] == ["RECT"] and obstruction:
                obstructions.append((layer, self.rect(words[1:5])))
            elif words[:1] == ["POLYGON"] and pin is not None:
                points = [(round(float(x) * self.units), round(float(y) * self.units))
                          for x, y in zip(words[1::2], words[2::2])]
                pins[pin].extend((layer, rect) for rect in slabs(points))
        self.macros[name] = (size, dict(pins))
        self.obstructions[name] = obstructions
        return index


def slabs(points):
    """Rectilinear polygon as rectangles, one per band between its y values."""
    edges = [(points[number][0], *sorted((points[number][1], points[(number + 1) % len(points)][1])))
             for number in range(len(points)) if points[number][0] == points[(number + 1) % len(points)][0]]
    levels = sorted({y for _, y in points})
    rects = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        for left, right in zip(crossings[::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def place(rect, origin, orient, size):
    """Rectangle of a master placed at origin with orientation orient."""
    x, y = origin
    width, height = size
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x + px, y + py))
        elif orient == "S":
            corners.append((x + width - px, y + height - py))
        elif orient == "FN":
            corners.append((x + width - px, y + py))
        elif orient == "FS":
            corners.append((x + px, y + height - py))
        elif orient == "W":
            corners.append((x + height - py, y + px))
        elif orient == "E":
            corners.append((x + py, y + width - px))
        elif orient == "FW":
            corners.append((x + py, y + px))
        elif orient == "FE":
            corners.append((x + height - py, y + width - px))
        else:
            raise SpliceError(f"orientation {orient} not known")
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# =============================================================================
# DEF
# =============================================================================

class Net:
    def __init__(self, name, head, statements):
        self.name = name
        self.head = head
        self.statements = statements

    def pins(self):
        return re.findall(r"\( (\S+) (\S+) \)", " ".join(self.head))

    def text(self):
        lines = list(self.head)
        for number, statement in enumerate(self.statements):
            keyword = "+ ROUTED" if number == 0 else "NEW"
            lines.append(f"      {keyword} {statement}")
        lines[-1] += " ;"
        return lines


class Def:
    """A DEF file as text, with its NETS section parsed net by net."""

    def __init__(self, path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line == "END NETS")
        self.before = lines[:start]
        self.after = lines[end:]
        self.nets = {}
        self.order = []
        current = None
        for line in lines[start + 1:end]:
            stripped = line.strip()
            if stripped.startswith("- "):
                current = Net(stripped.split()[1], [], [])
                self.nets[current.name] = current
                self.order.append(current.name)
                routed = False
            if current is None:
                raise SpliceError(f"{path}: line outside a net: {line}")
            ends = line.endswith(" ;")
            if ends:
                line = line[:-2]
            body = line.lstrip()
            if body.startswith("+ ROUTED "):
                routed = True
                current.statements.append(body[len("+ ROUTED "):])
            elif body.startswith("NEW "):
                if not routed:
                    raise SpliceError(f"{path}: NEW ahead of ROUTED in {current.name}")
                current.statements.append(body[len("NEW "):])
            elif routed:
                raise SpliceError(f"{path}: unread line in the wiring of {current.name}: {line}")
            else:
                current.head.append(line)
            if ends:
                current = None
            elif line.rstrip().endswith(";"):
                raise SpliceError(f"{path}: unread end of net: {line}")
        self.components = {}
        in_components = False
        for line in self.before:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line == "END COMPONENTS":
                in_components = False
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.components[name] = (master, (int(x), int(y)), orient)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.before) + "\n")
            handle.write(f"NETS {len(self.order)} ;\n")
            for name in self.order:
                handle.write("\n".join(self.nets[name].text()) + "\n")
            handle.write("\n".join(self.after))


# =============================================================================
# Wire shapes
# =============================================================================

def statement_shapes(statement, lef, widths):
    """Layer rectangles of one wiring statement; widths maps layer to width."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens.pop(0)
    shapes = []
    last = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("TAPER", "VIRTUAL"):
            position += 1
        elif token == "MASK":
            position += 2
        elif token == "STYLE" or token == "TAPERRULE":
            raise SpliceError(f"{token} in wiring is not read: {statement}")
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            position = close + 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            width = widths.get(layer, lef.widths.get(layer))
            if width is None:
                raise SpliceError(f"no width for {layer}")
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if last is not None:
                shapes.append((layer, segment(last, point, width)))
            last = point
        elif token == "RECT":
            close = tokens.index(")", position)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
            shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            position = close + 1
        elif token in lef.vias:
            via = lef.vias[token]
            for via_layer, (x1, y1, x2, y2) in via:
                shapes.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            metals = [via_layer for via_layer, _ in via if via_layer.startswith(("Metal", "TopMetal"))]
            layer = metals[-1] if layer == metals[0] else metals[0]
            position += 1
            if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise SpliceError(f"rotated via is not read: {statement}")
        else:
            raise SpliceError(f"unread token {token} in wiring: {statement}")
    return shapes


def segment(start, end, width):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if x1 == x2:
        low, high = (y1, e1), (y2, e2)
        if y2 < y1:
            low, high = high, low
        return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
    if y1 == y2:
        low, high = (x1, e1), (x2, e2)
        if x2 < x1:
            low, high = high, low
        return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
    raise SpliceError(f"diagonal segment {start} {end}")


def touch(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def shapes_touch(first, second):
    return any(layer_a == layer_b and touch(rect_a, rect_b)
               for layer_a, rect_a in first for layer_b, rect_b in second)


def pin_shapes(design, lef, instance, pin):
    if instance == "PIN":
        raise SpliceError(f"port {pin}: a net with a port is not cut")
    master, origin, orient = design.components[instance]
    size, pins = lef.macros[master]
    return [(layer, place(rect, origin, orient, size)) for layer, rect in pins[pin]]


def centre(shapes):
    xs = [(rect[0] + rect[2]) / 2 for _, rect in shapes]
    ys = [(rect[1] + rect[3]) / 2 for _, rect in shapes]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


# =============================================================================
# Cut
# =============================================================================

def cut_branches(net, design, lef, departed, unwired, keepouts=()):
    """Removes from net the wiring that leads only to the departed pins.

    A statement is removed when, with it and the statements removed before,
    every remaining statement still reaches a remaining pin and the remaining
    pins stay joined. The search starts at the departed pins and stops at
    Via3 and above, which the change keeps.
    """
    shapes = [statement_shapes(statement, lef, {}) for statement in net.statements]
    wired = [pin for pin in net.pins() if pin not in unwired]
    pins = [pin_shapes(design, lef, instance, pin) for instance, pin in wired]
    gone = [shape for instance, pin in departed for shape in pin_shapes(design, lef, instance, pin)]
    count = len(shapes)
    neighbours = [set() for _ in range(count + len(pins))]
    for first in range(count):
        for second in range(first + 1, count):
            if shapes_touch(shapes[first], shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
        for number, pin in enumerate(pins):
            if shapes_touch(shapes[first], pin):
                neighbours[first].add(count + number)
                neighbours[count + number].add(first)

    def sound(removed):
        seen = set()
        groups = 0
        for number in range(len(pins)):
            node = count + number
            if node in seen:
                continue
            groups += 1
            stack = [node]
            seen.add(node)
            while stack:
                for other in neighbours[stack.pop()]:
                    if other not in seen and other not in removed:
                        seen.add(other)
                        stack.append(other)
        return groups <= 1 and all(number in seen or number in removed for number in range(count))

    if not keepouts and not sound(set()):
        raise SpliceError(f"{net.name}: the wiring left after the change does not join its pins")
    # A Metal3 wire under a kept Via3 stays too, or the via's own Metal3
    # would be left below the minimum area.
    upper = {number for number in range(count)
             if any(layer not in LOWER_LAYERS for layer, _ in shapes[number])}
    landing = {number for number in range(count) if number not in upper
               and net.statements[number].split()[0] == "Metal3" and "Via" not in net.statements[number]
               and neighbours[number] & upper}
    removed = set()
    kept_upper = 0
    queue = [number for number in range(count) if shapes_touch(shapes[number], gone)]
    while queue:
        number = queue.pop(0)
        if number in removed:
            continue
        if number in upper or number in landing:
            kept_upper += 1
            continue
        if sound(removed | {number}):
            removed.add(number)
            queue.extend(other for other in neighbours[number] if other < count)
    # A wire that still overlaps a departed pin on the pin's own layer would
    # join it to the net. It goes too, with every piece that no longer
    # reaches a remaining pin, and the pieces that hold pins are joined
    # again by the router.
    through = [number for number in range(count)
               if number not in removed and (shapes_touch(shapes[number], gone)
                                             or shapes_touch(shapes[number], keepouts))]
    for number in through:
        if any(layer not in LOWER_LAYERS for layer, _ in shapes[number]):
            raise SpliceError(f"{net.name}: {net.statements[number]} overlaps a pin that left"
                              " or blocks a joined one")
        removed.add(number)
    groups = components(neighbours, count, len(pins), removed)
    for group in groups:
        if not any(node >= count for node in group):
            for number in group:
                if any(layer not in LOWER_LAYERS for layer, _ in shapes[number]):
                    raise SpliceError(f"{net.name}: {net.statements[number]} is left without a pin")
                removed.add(number)
    # A via that the cut leaves hanging from one wire, or standing on a pin
    # with nothing above it, is a stub below the minimum area; it goes as
    # well.
    changed = bool(removed)
    while changed:
        changed = False
        for number in range(count):
            if number in removed or "Via" not in net.statements[number] \
                    or any(layer not in LOWER_LAYERS for layer, _ in shapes[number]) \
                    or not neighbours[number] & removed:
                continue
            others = [other for other in neighbours[number] if other not in removed]
            wires = [other for other in others if other < count]
            if (len(others) <= 1 and len(wires) == len(others)) \
                    or (not wires and sound(removed | {number})):
                removed.add(number)
                changed = True
    # A piece of Metal1 to Metal3 that the cut leaves below the minimum area
    # (a via stack whose wire went) keeps the cut wire that touched it.
    changed = True
    while changed:
        changed = False
        for layer in ("Metal1", "Metal2", "Metal3"):
            minimum = lef.areas.get(layer)
            if minimum is None:
                continue
            kept = [(number, rect) for number in range(count) if number not in removed
                    for shape_layer, rect in shapes[number] if shape_layer == layer]
            for island in islands(kept):
                rects = [rect for _, rect in island]
                if union_area(rects) >= minimum:
                    continue
                stubs = [number for number in sorted(removed) if "Via" not in net.statements[number]
                         and net.statements[number].split()[0] == layer
                         and any(touch(rect, other) for _, rect in shapes[number] for other in rects)]
                if stubs:
                    removed.discard(stubs[0])
                    changed = True
                    break
            if changed:
                break
    rejoin = []
    if through:
        groups = [group for group in components(neighbours, count, len(pins), removed)
                  if any(node >= count for node in group)]
        if len(groups) > 1:
            broken = [shape for number in through for shape in shapes[number]]
            target = centre(broken)
            for group in groups:
                ranked = sorted((abs(centre(pins[node - count])[0] - target[0])
                                 + abs(centre(pins[node - count])[1] - target[1]), node - count)
                                for node in group if node >= count)
                pieces = [net.statements[node] for node in group if node < count]
                rejoin.append((wired[ranked[0][1]], pieces, target))
    left = [net.statements[number] for number in range(count) if number not in removed]
    cut = [net.statements[number] for number in sorted(removed)]
    net.statements = left
    return cut, kept_upper, len(through), rejoin


def islands(items):
    """Groups of (number, rect) whose rectangles touch."""
    groups = []
    for item in items:
        joined = [group for group in groups if any(touch(item[1], other) for _, other in group)]
        merged = [item]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return groups


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def components(neighbours, count, pin_count, removed):
    seen = set()
    groups = []
    for start in range(count + pin_count):
        if start in seen or start in removed:
            continue
        group = {start}
        seen.add(start)
        stack = [start]
        while stack:
            for other in neighbours[stack.pop()]:
                if other not in seen and other not in removed:
                    seen.add(other)
                    group.add(other)
                    stack.append(other)
        groups.append(group)
    return groups


def wire_anchor(statements, lef, target, half=200):
    """Piece of the net's Metal2 or Metal3 wire nearest target, as a pin box."""
    best = None
    for statement in statements:
        if "RECT" in statement or "Via" in statement or statement.split()[0] not in ("Metal2", "Metal3"):
            continue
        for layer, rect in statement_shapes(statement, lef, {}):
            x = min(max(target[0], rect[0]), rect[2])
            y = min(max(target[1], rect[1]), rect[3])
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, layer, rect, round(x), round(y))
    if best is None:
        raise SpliceError("no Metal2 or Metal3 wire to join")
    _, layer, rect, x, y = best
    box = (max(rect[0], x - half), max(rect[1], y - half), min(rect[2], x + half), min(rect[3], y + half))
    return f"{layer} {box[0]} {box[1]} {box[2]} {box[3]}"


def rejoin_anchors(net, pieces, lef, kind, plan):
    """Anchors of the pieces of a net to be joined again: a wire box of each
    piece that has Metal2 or Metal3 wire, else its pin nearest the cut."""
    pins = []
    for pin, statements, target in pieces:
        if kind == "wire":
            try:
                plan.append(f"anchor {net} {wire_anchor(statements, lef, target)}")
                continue
            except SpliceError:
                pass
        pins.append(pin)
    return pins


def escaped(name):
    """Name as the DEF writes it; a name that holds a backslash is kept."""
    if "\\" in name:
        return name
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def read_pins(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[0] not in ("joined", "left"):
                raise SpliceError(f"{path}:{number}: unread line: {line.rstrip()}")
            action, net, instance, pin = words
            changes.append((action, escaped(net), escaped(instance), pin))
    if not changes:
        raise SpliceError(f"{path}: no pin changes")
    return changes


def command_cut(arguments):
    lef = Lef(arguments.lef)
    design = Def(arguments.def_file)
    changes = read_pins(arguments.pins)
    left = collections.defaultdict(list)
    joined = collections.defaultdict(list)
    for action, net, instance, pin in changes:
        if net not in design.nets:
            raise SpliceError(f"net {net} of the pin list is not in {arguments.def_file}")
        (joined if action == "joined" else left)[net].append((instance, pin))
        on_net = (instance, pin) in design.nets[net].pins()
        if on_net != (action == "joined"):
            raise SpliceError(f"{action} {net} {instance} {pin} does not match the patched DEF")
    plan = []
    rejoined = {}
    for net in sorted(left):
        if net in joined and not design.nets[net].statements:
            continue
        before = len(design.nets[net].statements)
        removed, kept_upper, through, rejoin = cut_branches(design.nets[net], design, lef, left[net], joined.get(net, []))
        for statement in removed:
            plan.append(f"cut {net} {statement}")
        if rejoin:
            rejoined[net] = rejoin
        note = f", {kept_upper} upper statement(s) kept" if kept_upper else ""
        if through:
            note += f", {through} statement(s) over a departed pin, {len(rejoin)} pieces to join"
        print(f"cut: {net} loses {len(removed)} of {before} statements for "
              f"{' '.join('/'.join(pin) for pin in left[net])}{note}")
    unwired = [(net, instance, pin) for net in sorted(joined) for instance, pin in joined[net]]
    blocked = blocked_pins(design, lef, unwired)
    if arguments.clear_ties or arguments.clear_neighbours:
        # A net that lost pins and whose Metal2 blocks a joined pin is cut
        # clear of that pin, and its pieces are joined again by the router.
        # With clear_neighbours any other net but a clock net is cut so too,
        # which the comparison with the base release then refuses.
        grow = 360
        for net, instance, pin, in_way in blocked:
            rects = [rect for layer, rect in pin_shapes(design, lef, instance, pin) if layer == "Metal1"]
            keepouts = [("Metal2", (r[0] - grow, r[1] - grow, r[2] + grow, r[3] + grow)) for r in rects]
            for other in [name for name in in_way if name in design.nets]:
                clock = "+ USE CLOCK" in " ".join(design.nets[other].head)
                if other == net or clock or (other not in left and not arguments.clear_neighbours):
                    continue
                kept = list(design.nets[other].statements)
                try:
                    removed, _, through, rejoin = cut_branches(
                        design.nets[other], design, lef, [], joined.get(other, []), keepouts)
                except SpliceError as error:
                    design.nets[other].statements = kept
                    print(f"cut: {other} is not cut clear of {instance}/{pin}: {error}")
                    continue
                for statement in removed:
                    plan.append(f"cut {other} {statement}")
                if rejoin:
                    rejoined[other] = rejoin
                print(f"cut: {other} loses {len(removed)} more statements clear of {instance}/{pin}"
                      f"{f', {len(rejoin)} pieces to join' if rejoin else ''}")
        blocked = blocked_pins(design, lef, unwired)
    for net in sorted(joined):
        statements = design.nets[net].statements
        if not statements:
            plan.append(f"new {net}")
            continue
        new_pins = joined[net]
        old_pins = [pin for pin in design.nets[net].pins() if pin not in new_pins]
        if not old_pins:
            raise SpliceError(f"{net}: wiring but no pin of its own")
        target = centre([shape for pin in new_pins for shape in pin_shapes(design, lef, *pin)])
        if arguments.anchor == "wire":
            plan.append(f"anchor {net} {wire_anchor(statements, lef, target)}")
            chosen = []
        else:
            ranked = []
            for pin in old_pins:
                if pin[0] == "PIN":
                    continue
                x, y = centre(pin_shapes(design, lef, *pin))
                ranked.append((abs(x - target[0]) + abs(y - target[1]), pin))
            ranked.sort()
            chosen = [pin for _, pin in ranked[:1]]
        chosen += rejoin_anchors(net, rejoined.get(net, []), lef, arguments.anchor, plan)
        anchors = " ".join(f"{instance} {pin}" for instance, pin in chosen)
        plan.append(f"branch {net} {anchors}".rstrip())
        for instance, pin in new_pins:
            plan.append(f"pin {net} {instance} {pin}")
    for net in sorted(rejoined):
        if net not in joined:
            chosen = rejoin_anchors(net, rejoined[net], lef, arguments.anchor, plan)
            anchors = " ".join(f"{instance} {pin}" for instance, pin in chosen)
            plan.append(f"branch {net} {anchors}".rstrip())
    for net, instance, pin, in_way in blocked:
        print(f"cut: no Via1 fits on {instance}/{pin} ({net}) clear of {' '.join(in_way)}")
        plan.append(f"blocked {net} {instance} {pin} {' '.join(in_way)}")
    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(plan) + "\n")
    design.write(arguments.out)
    kinds = collections.Counter(line.split()[0] for line in plan)
    print(f"cut: {kinds['new']} new nets, {kinds['branch']} nets with new branches, "
          f"{kinds['cut']} statements cut from {len(left)} nets")


# =============================================================================
# Pin access
# =============================================================================

class WireIndex:
    """Metal1 and Metal2 of every net's wiring, binned for lookup by area."""

    def __init__(self, design, lef, size=5000):
        self.size = size
        self.shapes = []
        self.bins = collections.defaultdict(list)
        for name, net in design.nets.items():
            for number, statement in enumerate(net.statements):
                if not any(layer in statement for layer in ("Metal1", "Metal2", "Via1", "Via2")):
                    continue
                for layer, rect in statement_shapes(statement, lef, {}):
                    if layer in ("Metal1", "Metal2"):
                        self.add((name, number, layer, rect))

    def add(self, shape):
        index = len(self.shapes)
        self.shapes.append(shape)
        rect = shape[3]
        for bx in range(rect[0] // self.size, rect[2] // self.size + 1):
            for by in range(rect[1] // self.size, rect[3] // self.size + 1):
                self.bins[(bx, by)].append(index)

    def near(self, box):
        found = set()
        for bx in range(box[0] // self.size, box[2] // self.size + 1):
            for by in range(box[1] // self.size, box[3] // self.size + 1):
                found.update(self.bins.get((bx, by), ()))
        return [self.shapes[index] for index in sorted(found)]


def grown(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def via_access(design, lef, index, net, instance, pin, gone=frozenset(), moving=False, columns=None):
    """Nets in the way of a Via1 on a pin, or None where one fits.

    The pin is tried on a 10 nm grid with both Via1 shapes of the kit. A
    place counts when the via's Metal2 keeps the spacing of Metal2 to every
    other net's Metal2, and its Metal1 keeps the spacing of Metal1 to the
    cell's own Metal1 of other pins and obstructions and to other nets'
    Metal1 wire. Wiring listed in gone, as (net, statement number), is taken
    as cut. A pin that moves to another net must also keep the spacing of
    Metal1 to other nets' wire with its own shape. Where columns is a set,
    the Metal2 tracks on which a via fits are added to it.
    """
    vias = [{layer: shape for layer, shape in lef.vias[name]} for name in ("Via1_XY", "Via1_YX")]
    m2_spacing, m1_spacing, pitch = 210, 180, 480
    rects = [rect for layer, rect in pin_shapes(design, lef, instance, pin) if layer == "Metal1"]
    master, origin, orient = design.components[instance]
    size = lef.macros[master][0]
    own = [(f"{instance}/{other}", rect) for other in lef.macros[master][1] if other != pin
           for layer, rect in pin_shapes(design, lef, instance, other) if layer == "Metal1"]
    own += [(f"{instance}/OBS", place(rect, origin, orient, size))
            for layer, rect in lef.obstructions.get(master, []) if layer == "Metal1"]
    area = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    wires = [(name, layer, rect) for name, number, layer, rect in index.near(grown(area, 1000))
             if name != net and (name, number) not in gone]
    metal2 = [(name, rect) for name, layer, rect in wires if layer == "Metal2"]
    metal1 = [(name, rect) for name, layer, rect in wires if layer == "Metal1"]
    in_way = set()
    if moving:
        for rect in rects:
            in_way.update(name for name, other in metal1 if touch(grown(rect, m1_spacing - 1), other))
        if in_way:
            return sorted(in_way)
    metal1 = own + metal1

    def hits(x, y, via):
        top = grown(placed(via["Metal2"], x, y), m2_spacing - 1)
        bottom = grown(placed(via["Metal1"], x, y), m1_spacing - 1)
        return ([name for name, other in metal2 if touch(top, other)]
                + [name for name, other in metal1 if touch(bottom, other)])

    fits = False
    for rect in rects:
        for x in range(rect[0], rect[2] + 1, 10):
            for y in range(rect[1], rect[3] + 1, 10):
                for via in vias:
                    found = hits(x, y, via)
                    if not found:
                        fits = True
                        break
                    in_way.update(found)
                if fits:
                    break
            if fits:
                break
        if fits:
            break
    if fits and columns is not None:
        for rect in rects:
            for x in range(-(-rect[0] // pitch) * pitch, rect[2] + 1, pitch):
                if any(not hits(x, y, via) for y in range(rect[1], rect[3] + 1, 10) for via in vias):
                    columns.add(x)
    return None if fits else sorted(in_way)


def placed(rect, x, y):
    return (x + rect[0], y + rect[1], x + rect[2], y + rect[3])


def blocked_pins(design, lef, pins):
    """Joined pins on which no Via1 fits, with the nets in the way."""
    index = WireIndex(design, lef)
    found = []
    for net, instance, pin in pins:
        in_way = via_access(design, lef, index, net, instance, pin)
        if in_way is not None:
            found.append((net, instance, pin, in_way))
    return found


# =============================================================================
# Spare access
# =============================================================================

def without(head, pins):
    """Net head lines with the given pins taken off, as the connection script leaves them."""
    lines = []
    for line in head:
        for instance, pin in pins:
            line = line.replace(f" ( {instance} {pin} )", "")
        lines.append(line)
    return lines


def command_reach(arguments):
    lef = Lef(arguments.lef)
    design = Def(arguments.def_file)
    index = WireIndex(design, lef)
    pins_of = collections.defaultdict(dict)
    for name in design.order:
        for instance, pin in design.nets[name].pins():
            pins_of[instance][pin] = name
    ties = {name for name in design.order
            if any(instance != "PIN" and design.components.get(instance, ("",))[0].startswith("sg13g2_tie")
                   for instance, _ in design.nets[name].pins())}
    climbing = {name for name in ties if any(layer not in LOWER_LAYERS for statement in design.nets[name].statements
                                            for layer, _ in statement_shapes(statement, lef, {}))}
    spares = sorted(name for name, (master, _, _) in design.components.items()
                    if re.match(arguments.match, name) and not master.startswith("sg13g2_tie"))
    lines = []
    counts = collections.Counter()
    for instance in spares:
        master = design.components[instance][0]
        # Every pin of the spare on a tie net leaves it when the spare is
        # used. Where that cut splits the tie net, because its wire runs over
        # a departed pin, the pieces would have to be joined again by new
        # wire, and every pin of the spare is marked for it.
        gone = set()
        split = False
        departing = collections.defaultdict(list)
        for pin, net in pins_of[instance].items():
            if net in ties:
                departing[net].append((instance, pin))
        for net, pins in departing.items():
            copy = Net(net, without(design.nets[net].head, pins), list(design.nets[net].statements))
            removed, _, _, rejoin = cut_branches(copy, design, lef, pins, [])
            split |= bool(rejoin)
            numbers = {statement: number for number, statement in enumerate(design.nets[net].statements)}
            gone.update((net, numbers[statement]) for statement in removed)
        for pin in sorted(lef.macros[master][1]):
            if pin in ("VDD", "VSS"):
                continue
            net = pins_of[instance].get(pin, "-")
            if net not in ties and net != "-":
                joined = "kept"
            else:
                joined = "free"
            own = None if net in ties else net
            moving = net in ties or net == "-"
            columns = set()
            in_way = via_access(design, lef, index, own, instance, pin, gone, moving, columns)
            # A tie wire in the way is cut clear of the pin, as the cut does.
            # One that climbs to Metal4 stays, because with the other spares
            # of its net gone the cut can leave the upper piece without a pin.
            cleared = set()
            pieces = False
            for other in [name for name in in_way or [] if name in ties and name not in climbing]:
                rects = [rect for layer, rect in pin_shapes(design, lef, instance, pin) if layer == "Metal1"]
                keepouts = [("Metal2", grown(rect, 360)) for rect in rects]
                statements = [statement for number, statement in enumerate(design.nets[other].statements)
                              if (other, number) not in gone]
                copy = Net(other, without(design.nets[other].head, departing.get(other, [])), statements)
                try:
                    removed, _, _, rejoin = cut_branches(copy, design, lef, departing.get(other, []), [], keepouts)
                except SpliceError:
                    continue
                pieces |= bool(rejoin)
                numbers = {statement: number for number, statement in enumerate(design.nets[other].statements)}
                cleared.update((other, numbers[statement]) for statement in removed)
            if cleared:
                columns = set()
                in_way = via_access(design, lef, index, own, instance, pin, gone | cleared, moving, columns)
            if in_way is not None:
                state, rest = "blocked", " ".join(in_way)
            else:
                state = "rejoin" if split or (cleared and pieces) else "reachable"
                rest = ",".join(str(x) for x in sorted(columns)) or "-"
            counts[state] += 1
            lines.append(f"{instance} {master} {pin} {joined} {state} {rest}")
    with open(arguments.out, "w") as handle:
        handle.write("# spare pin access: instance master pin free|kept reachable|rejoin|blocked"
                     " Metal2 tracks|nets in the way\n")
        handle.write("\n".join(lines) + "\n")
    print(f"reach: {len(spares)} spares, {len(lines)} pins, {counts['reachable']} reachable, "
          f"{counts['rejoin']} reachable with a tie net joined again, {counts['blocked']} blocked")


# =============================================================================
# Splice
# =============================================================================

def command_splice(arguments):
    design = Def(arguments.def_file)
    routed = Def(arguments.routed)
    planned = []
    with open(arguments.plan) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("new", "branch"):
                planned.append(words[1])
    known_vias = set(re.findall(r"^\s+- (\S+)", "\n".join(design.before), re.M))
    lef = Lef(arguments.lef)
    counts = collections.Counter()
    for name in planned:
        if name not in routed.nets:
            raise SpliceError(f"{name} is not in {arguments.routed}")
        added = routed.nets[name].statements
        if not added:
            raise SpliceError(f"{name} has no wiring in {arguments.routed}")
        # A via that the router drops on the net's own held via is the same
        # cut twice, which the rule check reports as a cut short; it goes.
        present = {" ".join(statement.split()) for statement in design.nets[name].statements}
        fresh = []
        for statement in added:
            for token in statement.split():
                if token.startswith("Via") and token not in lef.vias and token not in known_vias:
                    raise SpliceError(f"{name}: via {token} is defined nowhere")
            if " ".join(statement.split()) in present:
                counts["repeated"] += 1
                continue
            counts[statement.split()[0]] += 1
            fresh.append(statement)
        design.nets[name].statements.extend(fresh)
    design.write(arguments.out)
    repeated = counts.pop("repeated", 0)
    print(f"splice: {len(planned)} nets, " +
          ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts)) + " statements added, "
          f"{repeated} repeated statements left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("--def", dest="def_file", required=True)
    cut.add_argument("--pins", required=True)
    cut.add_argument("--lef", nargs="+", required=True)
    cut.add_argument("--out", required=True)
    cut.add_argument("--plan", required=True)
    cut.add_argument("--anchor", choices=("pin", "wire"), default="pin")
    cut.add_argument("--clear-ties", action="store_true")
    cut.add_argument("--clear-neighbours", action="store_true")
    splice = commands.add_parser("splice")
    splice.add_argument("--def", dest="def_file", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--plan", required=True)
    splice.add_argument("--lef", nargs="+", required=True)
    splice.add_argument("--out", required=True)
    reach = commands.add_parser("reach")
    reach.add_argument("--def", dest="def_file", required=True)
    reach.add_argument("--lef", nargs="+", required=True)
    reach.add_argument("--match", default=r"^spare_")
    reach.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"cut": command_cut, "splice": command_splice, "reach": command_reach}[arguments.command](arguments)
    except SpliceError as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
