Slice scan order and hold repair
================================

The slice's tree step inserted 5,661 hold buffers at a 20 ps margin, and
routed hold at FF still ended at +5.4 ps. We traced the buffers to the
scan chain order and to the margin, and changed the tree step
(``flow/scripts/cts.tcl``) only. The clock tree itself is unchanged. All
figures come from the tree step run on its own with 4 threads, on a copy of
the previous placement (93.96 x 214.65 um) and on a copy of the 775-row
placement (93.96 x 209.79 um). They use placement parasitics and the
typical-only SRAM view, so they are estimates.

Cause
-----

Before repair, 3,591 endpoints were under 20 ps at FF. 2,956 of them were
scan inputs, and 1,925 of those were hops between two queue entries, each of
which has its own gated tree::

    0.2  153.0 ^ u_queue.g_entry[4].stored[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   28.5  181.5 v u_queue.g_entry[4].stored[122]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.6  185.4 ^ u_queue.g_entry[1].stored[119]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -8.1  185.3   clock reconvergence pessimism
          -8.6   slack (VIOLATED)

The two entries are clocked at nearly the same time (means of 166.8 and
172.7 ps at FF). The loss comes from the 5% derates on the branches that
the two flops do not share. Their paths part at ``clkbuf_0_clk``, so only
8 ps of pessimism is given back, against about 22 ps for two flops on one
leaf. The chains are stitched by location after global placement, while the
tree clusters by gate and then by location, so only 1,263 of the 3,922 hops
had both flops on one leaf.

A hop within one leaf has 16 to 20 ps of hold slack at FF (29 to 33 ps
clock-to-output, 5 ps hold, 8 ps uncertainty)::

   u_station_a.word[42]$_DFF_P_/QN -> u_station_a.word[51]$_DFF_P_/SI
   -22.7  167.7   clock reconvergence pessimism
           20.0   slack (MET)

A 20 ps margin therefore buffered nearly every hop, including those with
both flops on one leaf.

Fix
---

- After the tree, each chain is stitched again, depth first along the clock
  tree, with the nearest branch taken first. Chains keep their flops, ports
  and lengths. Hops within a leaf rose from 1,263 to 3,190 of 3,922. The
  scan hops' driver-to-pin length rose from 10.6 to 14.8 mm.
- The HB delay cells (``HB1xp67`` to ``HB4xp67``, RVT) are freed for
  ``repair_timing -hold`` alone and barred again afterwards.
- The hold margin is 10 ps. Flat timing reads hold inside a block 4 to
  6 ps worse than the block alone. We compared the previous build's tree
  estimates with its extracted routed database (``5_2_route.odb`` with the
  ECO's SPEF). Of the 3,244 endpoints under 30 ps whose paths routing did
  not change, the median moved by +0.4 ps, 5% lost more than 1.6 ps and 1%
  lost more than 4.3 ps. The margin is 6 + 4.3 ps, rounded to 10. A few
  SRAM write data pins lost up to 22.6 ps (``u_ctx2.u_macro/wd_in[87]``),
  which the repair after global route and the ECO must cover.
- Legalizing the delay cells cost the bounded ``w_pos[1]`` paths 1.9 ps of
  setup (+1.3 to -0.6 ps), so setup is repaired once more after
  legalization.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree step
     - Previous placement, before
     - Previous placement, after
     - 775 rows, before
     - 775 rows, after
   * - Hold endpoints under the margin
     - 3,593 (20 ps)
     - 474 (10 ps)
     - 3,781 (20 ps)
     - 408 (10 ps)
   * - Hold cells
     - 5,661 BUFx2
     - 432 HB4xp67
     - 5,577 BUFx2
     - 318 HB4xp67
   * - Setup WNS at SS after repair (ps)
     - +1.3
     - +0.7
     - +0.3
     - +0.6
   * - Hold WNS at FF after repair (ps)
     - +18.3
     - +10.0
     - +18.6
     - +10.0
   * - Cell area (um2)
     - 3,869
     - 3,500
     - 3,874
     - 3,500
   * - ``clk`` insertion at SS, min, mean, max (ps)
     - 242.9, 266.4, 298.6
     - 242.9, 266.4, 298.6
     - 245.5, 268.5, 311.9
     - 245.5, 268.5, 311.9
   * - Wall time, 4 threads (s)
     - 79
     - 80
     - not run
     - 85

The 775-row "before" column is the tree step of the 775-row build, run with
6 threads. On that placement the resizer reports ``Inserted 17 hold
buffers``, but the database holds 318 new ``hold*`` cells, all
``HB4xp67_ASAP7_75t_R``. We count the cells.

Each change alone, on the previous placement:

.. list-table::
   :header-rows: 1

   * - Variant
     - Hold cells
     - Hold WNS at FF (ps)
   * - New scan order only, 20 ps margin
     - 3,884
     - +18.6
   * - Delay cells and 10 ps margin, old order
     - 2,018
     - +10.0
   * - New scan order and 10 ps margin, no delay cells
     - 791
     - +8.3
   * - All three
     - 432
     - +10.0

The scan shift check (``scripts/scan_shift.sh``) passes on the reordered
775-row slice with the previous top, with 0 mismatches in all eight slice
chains and all eight top chains.

What remains
------------

- 198 of the 474 endpoints still under 10 ps on the previous placement are
  SRAM inputs, which need 50 ps of hold. There the SRAM clock pins arrive
  27 ps after the registers' mean at FF. They also set the maximum
  insertion, 311.9 ps at SS on 775 rows against 298.6 ps on the previous
  outline, with the same tree script. We tried placing each SRAM buffer
  beside its leaf buffer instead of at the pin. On 775 rows the maximum then
  rose to 337.5 ps, so that change was dropped.
- 162 endpoints are lane and ring inputs, whose minimum input delay counts
  from the mean arrival.
- The slice was not routed or extracted with these changes, and flat timing
  was not run, so the 10 ps margin is not yet confirmed at sign-off.
- The repair after global route (``flow/scripts/route.tcl``) still keeps
  20 ps of hold with plain buffers. On the 775-row tree step's output,
  2,981 endpoints are under 20 ps with placement parasitics, 2,636 of them
  scan inputs, so that stage would add back most of the buffers removed
  here unless it takes the same margin and delay cells.
