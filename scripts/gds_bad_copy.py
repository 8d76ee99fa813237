#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_bad_copy.py  faulty GDS copies for the comparison's own test
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

METAL4 = 50


def main():
    parser = argparse.ArgumentParser(description='Write a GDS copy with one Metal4 shape added, and a cut copy.')
    parser.add_argument('source')
    parser.add_argument('folder')
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    centre = top.bbox().center()
    box = db.Box(centre.x, centre.y, centre.x + int(round(2.0 / layout.dbu)), centre.y + int(round(2.0 / layout.dbu)))
    top.shapes(layout.layer(METAL4, 0)).insert(box)
    layout.write(os.path.join(args.folder, 'metal4.gds'))
    print('metal4.gds: a 2 x 2 um Metal4 box added at (%.3f, %.3f) um' % (centre.x * layout.dbu, centre.y * layout.dbu))

    # cut in the middle of the file, inside the cell records
    with open(args.source, 'rb') as handle:
        data = handle.read()
    with open(os.path.join(args.folder, 'cut.gds'), 'wb') as handle:
        handle.write(data[:len(data) // 2])
    print('cut.gds: the first %d of %d bytes' % (len(data) // 2, len(data)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
