Top power grid and slice joins
==============================

The last full sign-off run of the top failed the static drop on both rails
and found two rule classes at the grid's joins over the slices that stock
blocks do not break::

   fail drop/VDD: 9.6083 % (at most 2), 67.3 mV at u_slice2 (349.373, 109.618)
   fail drop/VSS: 9.3099 % (at most 2), 65.2 mV at u_slice2 (349.371, 109.351)
   475 of M6.W.2 (M6 wider than 640 nm vertically) and 66 of V7.M7.EN.1

Cause
-----

The analysis fed each rail at the grid's 94 M9 pin shapes on the north and
south edges, so every M9 strap carried its column's current over half the
die height. It also draws a slice's whole current at the middle of its M5
straps, while the nearest joins stood 4.4 um (VDD) and 2.2 um (VSS) from
that line on 0.12 um M5. The voltage file shows the slices' terminals at
0.633 to 0.642 V on VDD and the tie cells in the east channel at 0.658 to
0.673 V, so about half of the drop lay in the M9 and M8 straps and half in
the joins and the slices' M5 straps.

pdngen's stack from M8 to a slice's M5 strap is one array of 20 cuts on a
78 nm pitch. Its M6 pad is 0.054 x 1.536 um, which breaks M6.W.2, and its
M7 pad ends flush with the outer V7 cuts, which breaks V7.M7.EN.1.

Fix
---

The grid is now fed at the chip's bump pads, each rail every 51.84 um with
one row on the slices' middle line. M8 and M9 straps of 1.6 um stand in
pairs every 5.76 um, one M8 pair straddles the middle line, and every bump
lies on the middle of an M9 strap of its rail. The script replaces pdngen's
joins over the slices with three stacks of 6 x 2 cuts at every crossing,
whose M6 and M7 pads are 0.132 x 0.444 um. The derivation is in the
specification's Power grid section.

Runs
----

The grid was rebuilt by the new script on the last routed top, with its old
supply wires and pins removed, and judged by sign-off ir at the last full
run's power (136.2 mW), with the bump pads as power sources. The outline is
the one before the slice was made narrower (93.96 um slices, a 509.76 um
die). The kit's deck (the platform's
asap7.lydrc) was run on the grid alone, built on the last floorplan, with
M4 to M9 and their vias, over the whole die. Global route was run on the last
top's clock-tree database with its grid replaced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - static drop, VDD
     - 9.61% (67.3 mV)
     - 1.18% (8.27 mV)
   * - static drop, VSS
     - 9.31% (65.2 mV)
     - 1.25% (8.75 mV)
   * - M6.W.2 and V7.M7.EN.1 markers
     - 475 and 66 (full GDS)
     - none (grid alone)
   * - other classes on the grid
     - V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2, M8.S.8, M9.S.8
     - V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2, M8.S.8 (37)
   * - global route overflow
     - 0
     - 0
   * - M6 and M7 resources at global route
     - 1,210,317 and 1,994,971
     - 1,183,705 and 1,965,389
   * - global route wire length
     - 281,352 um
     - 292,018 um

Not checked
-----------

- The top was not placed, routed and streamed again with the new grid, so
  the routed top's drc and the sign-off ir on a fresh build are not run.
- The deck ran on the grid without the slices' layout, so rules between the
  joins and a slice's own M5 wiring were not seen there. The join's M5 pad
  is the slice strap's own width and adds no edge to it.
- The drop figures rest on the specification's SRAM power and are
  estimates.
