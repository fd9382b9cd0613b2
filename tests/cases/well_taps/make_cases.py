#!/usr/bin/env python3
# Generates the test inputs of the well tap check.
import os
import sys

import klayout.db as db

ROW = 0.27


def case(path, extra_well):
    layout = db.Layout()
    layout.dbu = 0.00025
    nwell = layout.layer(1, 0)
    boundary = layout.layer(100, 0)

    # TAP CELL
    tap = layout.create_cell("TAPCELL_ASAP7_75t_R")
    tap.shapes(boundary).insert(db.DBox(0, 0, 0.108, ROW))

    # SLICE
    # One well tapped from inside the child cell, at one level of depth.
    slice_cell = layout.create_cell("pdc_slice")
    slice_cell.shapes(nwell).insert(db.DBox(0, ROW / 2, 5, 3 * ROW / 2))
    slice_cell.insert(db.DCellInstArray(tap.cell_index(), db.DTrans(db.DVector(2, 0))))

    # TOP
    top = layout.create_cell("top")
    top.shapes(nwell).insert(db.DBox(0, ROW / 2, 10, 3 * ROW / 2))
    top.insert(db.DCellInstArray(tap.cell_index(), db.DTrans(db.DVector(1, 0))))
    top.insert(db.DCellInstArray(slice_cell.cell_index(), db.DTrans(db.DVector(20, 0))))

    # The extra well has a tap beside it that abuts it and does not overlap.
    if extra_well:
        top.shapes(nwell).insert(db.DBox(40, ROW / 2, 44, 3 * ROW / 2))
        top.insert(db.DCellInstArray(tap.cell_index(), db.DTrans(db.DVector(44, 0))))

    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
case(os.path.join(folder, "tapped.gds"), False)
case(os.path.join(folder, "untapped.gds"), True)
