#!/usr/bin/env python3
"""Every n-well of a level's GDS, its partitions flattened in, holds a tap.

Stand-in for the sign-off command's wells item at the top, which reads the
hardened partitions' n-wells from their GDS but not their tap cells, and so
lists every n-well of every partition. This check merges the n-well layer of
the whole layout and asks, of each merged well, whether a well-tap cell of
any level lies on it.

Usage: check_wells.py GDS [--drop-taps-under INSTANCE_BOX]
The second form leaves out the taps inside a box (x0,y0,x1,y1 in um), so that
the check can be seen to fail on a layout whose wells lack their taps.
"""

import argparse
import sys

import klayout.db as db

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--drop-taps-under", default=None)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        print("check_wells: FAIL no single top cell in the GDS")
        return 1
    layer = layout.find_layer(*NWELL)
    if layer is None:
        print("check_wells: FAIL no n-well layer 1/0 in the GDS")
        return 1

    wells = db.Region(top.begin_shapes_rec(layer))
    wells.merge()

    # Tap cells at every level of the hierarchy, as boxes in top coordinates
    taps = db.Region()
    count = 0
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if cell.name.startswith(TAP_PREFIX):
            box = (iterator.trans() * iterator.inst_trans()) * cell.bbox()
            taps.insert(box)
            count += 1
        iterator.next()
    if args.drop_taps_under:
        x0, y0, x1, y1 = (float(v) for v in args.drop_taps_under.split(","))
        dbu = layout.dbu
        keep_out = db.Region(db.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu)))
        taps = taps.not_interacting(keep_out)
    if not count:
        print("check_wells: FAIL no tap cell found in the GDS")
        return 1

    untapped = wells.not_interacting(taps)
    total = wells.count()
    bad = untapped.count()
    print(f"check_wells: {total} merged n-wells, {count} tap cells, {bad} n-wells without a tap")
    for polygon in list(untapped.each())[:10]:
        box = polygon.bbox()
        print(f"check_wells:   no tap on the n-well at {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f}"
              f" to {box.right * layout.dbu:.3f},{box.top * layout.dbu:.3f} um")
    if bad:
        print("check_wells: FAIL")
        return 1
    print("check_wells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
