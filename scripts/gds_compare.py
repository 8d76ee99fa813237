#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_compare.py  layer-by-layer XOR of two GDS files
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_UM = 250.0


class InputError(Exception):
    pass


# name of each layer and datatype, from the kit's layer properties
def read_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError('layer names: %s' % error)
    names = {}
    for entry in root.iter('properties'):
        name = entry.findtext('name')
        source = entry.findtext('source')
        if not name or not source or '/' not in source:
            continue
        layer, datatype = source.split('@')[0].split('/')
        names[(int(layer), int(datatype))] = name
    if not names:
        raise InputError('layer names: no layer in %s' % path)
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise InputError('%s: no such file' % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError('%s: unreadable: %s' % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError('%s: %d top cells, expected one' % (path, len(tops)))
    return layout, tops[0]


# An allowed entry is a layer name of the kit (every datatype of its layer),
# a full name such as Metal1.filler, or LAYER or LAYER/DATATYPE.
def allowed_pairs(entries, names, pairs):
    numbers = {}
    for (layer, datatype), name in names.items():
        numbers.setdefault(name, set()).add((layer, datatype))
        if name.endswith('.drawing'):
            numbers.setdefault(name.split('.')[0], set()).add((layer, None))
    allowed = set()
    for entry in entries:
        if entry in numbers:
            found = numbers[entry]
        elif entry.replace('/', '').isdigit():
            parts = [int(part) for part in entry.split('/')]
            found = {(parts[0], parts[1] if len(parts) > 1 else None)}
        else:
            raise InputError('allowed layer %s is no layer of the kit' % entry)
        for layer, datatype in found:
            if datatype is None:
                allowed |= {pair for pair in pairs if pair[0] == layer}
                allowed.add((layer, -1))
            else:
                allowed.add((layer, datatype))
    return allowed


def layer_index(layout, pair):
    index = layout.find_layer(pair[0], pair[1])
    return layout.layer(pair[0], pair[1]) if index is None else index


# content of a cell and everything below it, for matching cells by what
# they hold rather than by name
def signatures(layout):
    pairs = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
             for index in layout.layer_indexes()}
    known = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        digest = hashlib.sha1()
        for index in sorted(pairs, key=pairs.get):
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                digest.update(('%d/%d:' % pairs[index] + ';'.join(shapes)).encode())
        children = sorted(instance_key(instance, known) for instance in cell.each_inst())
        digest.update(repr(children).encode())
        known[cell_index] = digest.hexdigest()
    return known


def instance_key(instance, known):
    return (known[instance.cell_index], str(instance.cplx_trans), str(instance.a), str(instance.b),
            instance.na, instance.nb)


# The top cell of each file split into the instances that the other file
# holds as well, of the same content at the same place, and the rest. The
# common instances cover the same shapes on both sides, so the flat XOR is
# the XOR of the rests less those shapes, and the common cells, which hold
# the macros' arrays, are flattened only where the rests differ.
def split(first, first_top, second, second_top):
    first_known = signatures(first)
    second_known = signatures(second)
    waiting = {}
    for instance in second_top.each_inst():
        waiting.setdefault(instance_key(instance, second_known), []).append(instance)
    tops = {}
    for name, layout, top in (('rest', first, first_top), ('common', first, first_top),
                              ('rest', second, second_top)):
        tops[(id(layout), name)] = layout.create_cell('%s_%s' % (top.name, name))
    common = 0
    for instance in first_top.each_inst():
        matches = waiting.get(instance_key(instance, first_known))
        if matches:
            matches.pop()
            tops[(id(first), 'common')].insert(instance.cell_inst)
            common += 1
        else:
            tops[(id(first), 'rest')].insert(instance.cell_inst)
    for matches in waiting.values():
        for instance in matches:
            tops[(id(second), 'rest')].insert(instance.cell_inst)
    for layout, top in ((first, first_top), (second, second_top)):
        for index in layout.layer_indexes():
            tops[(id(layout), 'rest')].shapes(index).insert(top.shapes(index))
    return tops[(id(first), 'rest')], tops[(id(second), 'rest')], tops[(id(first), 'common')], common


def texts(layout, top, pair, area=None):
    if area is None:
        shapes = db.RecursiveShapeIterator(layout, top, layer_index(layout, pair))
    else:
        shapes = db.RecursiveShapeIterator(layout, top, layer_index(layout, pair), area, False)
    shapes.shape_flags = db.Shapes.STexts
    found = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description='Compare two GDS files layer by layer.')
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--allow', nargs='*', default=[],
                        help='layers that may differ: kit names, LAYER or LAYER/DATATYPE')
    parser.add_argument('--names', default=os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2',
                                                        'libs.tech', 'klayout', 'tech', 'sg13g2.lyp'))
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    try:
        names = read_names(args.names)
        first, first_top = read_layout(args.first)
        second, second_top = read_layout(args.second)
        if abs(first.dbu - second.dbu) > 1e-12:
            raise InputError('database units differ: %g against %g' % (first.dbu, second.dbu))
        if first_top.name != second_top.name:
            raise InputError('top cells differ: %s against %s' % (first_top.name, second_top.name))
        pairs = sorted({(info.layer, info.datatype) for layout in (first, second)
                        for info in (layout.get_info(index) for index in layout.layer_indexes())})
        allowed = allowed_pairs(args.allow, names, pairs)
    except InputError as error:
        print('FAIL gds compare: %s' % error)
        return 1
    first_rest, second_rest, common, count = split(first, first_top, second, second_top)
    print('gds compare: %d of %d and %d top instances in common, %.0f s' % (
        count, first_top.child_instances(), second_top.child_instances(), time.time() - start))

    # rests merged and XORed tile by tile
    processor = db.TilingProcessor()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = args.threads
    processor.dbu = first.dbu
    rests = {}
    script = []
    for number, pair in enumerate(pairs):
        processor.input('a%d' % number, first, first_rest.cell_index(), layer_index(first, pair))
        processor.input('b%d' % number, second, second_rest.cell_index(), layer_index(second, pair))
        rests[pair] = db.Region()
        processor.output('x%d' % number, rests[pair])
        script.append('_output(x{0}, (a{0} ^ b{0}) & _tile)'.format(number))
    processor.queue('; '.join(script))
    try:
        processor.execute('gds compare')
    except RuntimeError as error:
        print('FAIL gds compare: tiles: %s' % str(error).splitlines()[0])
        return 1

    unit = first.dbu ** 2
    failed = []
    different = 0
    print('%-7s %-22s %14s %7s  %s' % ('layer', 'name', 'XOR (um2)', 'texts', 'result'))
    for pair in pairs:
        xor = rests[pair]
        text_diff = texts(first, first_rest, pair) ^ texts(second, second_rest, pair)
        if not xor.is_empty():
            near = xor.sized(1)
            xor -= db.Region(db.RecursiveShapeIterator(first, common, layer_index(first, pair), near, True))
        if text_diff:
            text_diff -= texts(first, common, pair, db.Region(
                [db.Box(x - 1, y - 1, x + 1, y + 1) for _, x, y in text_diff]))
        differs = not xor.is_empty() or bool(text_diff)
        different += differs
        if not differs:
            result = 'same'
        elif pair in allowed:
            result = 'differs, allowed'
        else:
            result = 'DIFFERS'
            failed.append(pair)
        print('%-7s %-22s %14.3f %7d  %s' % ('%d/%d' % pair, names.get(pair, '-'), xor.area() * unit,
                                              len(text_diff), result))

    print('gds compare: %d layers and datatypes in %.0f s' % (len(pairs), time.time() - start))
    if failed:
        print('FAIL gds compare: %d outside the allowed list differ: %s' % (
            len(failed), ', '.join('%d/%d %s' % (pair + (names.get(pair, '-'),)) for pair in failed)))
        return 1
    print('PASS gds compare: %s' % ('only allowed layers differ' if different else 'no difference'))
    return 0


if __name__ == '__main__':
    sys.exit(main())
