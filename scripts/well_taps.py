#!/usr/bin/env python3
import argparse
import collections
import os
import sys

import klayout.db as db

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL_ASAP7_75t_"


def fail(message):
    print(f"FAIL well_taps: {message}")
    print("FAIL well_taps")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--inside", metavar="CELL")
parser.add_argument("--groups", action="store_true", help="also count the n-wells by west edge and width")
args = parser.parse_args()

# LOAD
if not os.path.isfile(args.gds):
    fail(f"no file {args.gds}")
layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    fail(f"no cell {args.top} in {args.gds}")
top = layout.cell(args.top)
inside = None
if args.inside:
    if not layout.has_cell(args.inside):
        fail(f"no cell {args.inside} in {args.gds}")
    inside = layout.cell(args.inside).cell_index()

# WELLS
layer = layout.find_layer(*NWELL)
wells = db.Region()
if layer is not None:
    wells = db.Region(top.begin_shapes_rec(layer)).merged()
if wells.is_empty():
    fail(f"no shapes on NWELL {NWELL[0]}/{NWELL[1]} under {args.top}")

# TAPS
# Each tap counts by its placed bounding box, and a well must overlap it by
# some area. A tap that only abuts a well does not tap it.
tap_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(TAP_PREFIX)]
taps = db.Region()
taps_outside = db.Region()
if tap_cells:
    instances = top.begin_instances_rec()
    instances.targets = tap_cells
    while not instances.at_end():
        box = (instances.trans() * instances.inst_trans()) * instances.inst_cell().bbox()
        taps.insert(box)
        if not any(element.cell_inst().cell_index == inside for element in instances.path()):
            taps_outside.insert(box)
        instances.next()
if taps.is_empty():
    fail(f"no {TAP_PREFIX}* instance under {args.top}")

# UNTAPPED WELLS
untapped = wells.not_overlapping(taps)
for polygon in untapped.each():
    box = polygon.bbox().to_dtype(layout.dbu)
    centre = box.center()
    print(f"FAIL well_taps: n-well at {centre.x:.3f},{centre.y:.3f} um "
          f"({box.width():.3f} x {box.height():.3f} um) holds no tap")

# GROUPS
if args.groups:
    groups = collections.Counter()
    for polygon in wells.each():
        box = polygon.bbox().to_dtype(layout.dbu)
        groups[(round(box.left, 3), round(box.width(), 3))] += 1
    for (left, width), number in sorted(groups.items()):
        print(f"well_taps: {number} n-wells from x = {left:.3f} um, {width:.3f} um wide")

# SUMMARY
count = wells.count()
missing = untapped.count()
print(f"well_taps: {count} n-wells, {count - missing} tapped, {missing} without a tap")
if args.inside:
    only_inside = count - missing - wells.overlapping(taps_outside).count()
    print(f"well_taps: {only_inside} of {count} n-wells are tapped only inside {args.inside}")
print("FAIL well_taps" if missing else "PASS well_taps")
sys.exit(1 if missing else 0)
