Slice outline from the first global route
=========================================

The first slice outline, 98.01 x 196.56 um, came from the cell count of the
first synthesis at 53% utilization. It placed without trouble, but global
routing of that placement overflowed badly::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              316691        133918           42.29%             4 /  1 / 8638
   M3              422271        223577           52.95%             1 /  3 / 315
   M4              321506         79153           24.62%             6 /  0 / 955
   M5              307634         47847           15.55%             0 /  1 / 13
   Total          1368102        484495           35.41%            11 /  5 / 9921
   [WARNING GRT-0115] Global routing finished with congestion.

Nearly all of the overflow (8,918 of 9,921) lay over the macros, where M2
and M4 have no capacity at all. The router had run out of horizontal tracks
in the 28 um middle band and pushed nets straight across the macro rows.
Counting net spans in the placed database showed 1,077 nets crossing the
column of ``u_ctx0`` and ``u_ctx2``, and that column can only be crossed in
the band. The lanes alone account for 549 of them. With M2 and M4 at the
router's 75%, the band offered about 980 tracks.

Runs
----

Each run below is the full floorplan and placement, then a global route
with the platform's 25% layer reduction. The first five ran on the RTL of
the first synthesis, the last two on the current RTL.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Band (um)
     - Change
     - Overflow
     - Setup WNS at SS (ps)
   * - 98.01 x 196.56
     - 28.0
     - first floorplan, soft blockages over the channels
     - 9,921
     - -6.6
   * - 98.01 x 196.56
     - 28.0
     - west strip cut from 12.0 to 4.1 um
     - 3,681
     - not comparable
   * - 98.01 x 211.14
     - 42.6
     - taller band
     - 558
     - not comparable
   * - 98.01 x 211.14
     - 42.6
     - rows removed from the channels
     - 4,018
     - -65.1
   * - 98.01 x 214.65
     - 38.0
     - 4 um corridors along the north and south edges
     - 0
     - -3.3
   * - 98.01 x 214.65
     - 38.0
     - same, current RTL
     - 92
     - +100.7
   * - 93.96 x 214.65
     - 38.0
     - west strip cut from 12.0 to 8.0 um
     - 0
     - +49.2

The two runs marked not comparable gave ``w_pos`` a clocked input budget,
which the later constraints replaced by a bound.

The taller band removed the band overflow. What was left came from 12 nets
between logic at the top of the pair channel and at the top of the tag
channel. The placer had put the address and enable logic of the macros next
to their pins at the outer ends, and the only path between the two groups
runs down to the band and back. Taking the rows out of the channels only
moved that logic to the tops of the strips and made it worse (113 nets).
Rows along the north and south edges gave the control pins of all five
macros a horizontal path of their own, and the route came out clean.

Fix
---

We took the outline of the last run: a 38 um band, 4 um corridors at the
north and south edges, channels without rows, an 8 um west strip, and
timing repair after the timing-driven placement. On the current RTL the
wider outline left 92 overflow on one lane net whose station had moved to
the south-east. The narrower one routes clean at 51.1% utilization, against
49.1%, and gives up 51 ps of slack on the longest lane output. The
derivation is written up in the bus plan. The first synthesis is kept as
the reference for the outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
   * - Standard cells
     - 23,045 (estimate 26,000)
   * - Flops
     - 3,852, all ``DFFHQNx1`` LVT
   * - Cell area
     - 2,841 um2
   * - SLVT share
     - 13.4%

Open items
----------

- The overflow is that of the global router only. Nothing was routed in
  detail.
- Timing in these runs has ideal clocks and placement parasitics.
- The worst path of the fourth run, from the request station's slice field
  through the compare and the queue's direct issue to the tag address
  (17 levels, 1,137 ps), is gone in the current RTL, which issues from the
  queue's read pointer.
