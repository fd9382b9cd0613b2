Top rebuild on the narrower slices
==================================

The top was rebuilt from synthesis on the slice of run slice_rebuild_53
(91.80 x 214.65 um), which made it 495.94 x 218.97 um with 8.42 um
channels. The build carries the new grid (run top_grid), the top's flops
at the end of each scan chain (run top_scan_order), the ring clock's
leaves built by script (run top_ring_clock), the timing ECO stage and the
final report on extracted parasitics. Every stage ran with 10 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis to the tree
     - 8 min
     - tree step setup -13.3 ps on estimates, hold +9.0 ps
   * - global route and repair
     - 28 min
     - overflow 0 after 6 extra iterations, setup +3.2 ps, hold +10.0 ps
   * - detailed route
     - 31 min
     - router DRC 0
   * - ECO rounds 1 and 2
     - 2 min
     - nothing to repair: setup +14.7 ps, hold +2.9 ps extracted
   * - finish, GDS, views
     - 4 min
     -

Three starts failed before this one:

- The grid check stopped placement (PSM-0069) on 171 M5 stubs that the
  top's straps left inside each slice's south edge row, where the grid
  stage now removes them.
- Repair at global route put three wire buffers on the ring return nets
  over slices 1 to 3, where no site lies within 80 um, and legalization
  stopped (DPL-0036 on ``wire2264``, ``wire2267``, ``wire2269``). Repair now
  leaves the repeater nets across the slices unbuffered.
- The first ECO round counted 177 slew misses, all on scan-enable pins of
  nets that the functional mode holds constant, so it could not mend them,
  and its detailed route then stopped on a pin without access point
  (DRT-1231 on ``u_ingress_rx.request[46]`` SE). The ECO now leaves those
  pins out of its count.

Sign-off
--------

``signoff run signoff/pdc_cache.toml --record`` on this build (the slice's
run of slice_rebuild_53 beside it) ended in SIGNOFF FAIL with 23 checks
passed, failed on ir, drc, slack and electrical, and open on lvs, clocks
and levels. ir, drc and slack failed only because their pending rows had
nothing left under them::

    SIGNOFF FAIL pdc_cache (not signed off): 23 passed; failed: ir, drc, slack, electrical; open: lvs, clocks, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Previous outline (top_route)
     - This run
   * - slack
     - hold -4.2 ps on 3 port endpoints
     - passes; setup +14.5 ps at SS, hold +2.9 ps at FF (the row left in
       pending failed as empty)
   * - ir
     - 9.61% VDD, 9.31% VSS
     - 1.19% VDD, 1.33% VSS (limit 2.0%, the row left in pending failed
       as empty)
   * - equiv, rtl
     - fail on the slices' scan inputs and two lane registers
     - pass
   * - clocks
     - 37 pins over 60 ps, worst 113.6 ps on ring_clk
     - 6 pins over, worst 71.2 ps at ``u_freeid.buffer_q[48]`` on clk
   * - electrical
     - pass
     - 171 scan-enable pins over 320 ps at SS, worst 512.7 ps
   * - lvs
     - 2,204 n-wells without tap
     - 2,016 n-wells without tap, reported at the middle of each slice
   * - drc
     - 541 markers (M6.W.2, V7.M7.EN.1)
     - passes on 220 of 1,100 windows (the row left in pending failed as
       empty)

With those rows removed, ``--only slack,electrical,clocks,lvs,levels``
on the same build gave slack PASS and the other four OPEN under their rows.

The scan-enable slews are new. These nets, of about 100 loads each, are
driven by repair buffers at the west edge of the top. Global-route repair
judged them within its 40% margin on estimates, and extraction reads
512.7 ps. Neither mode lets the ECO's repair see them, because both hold
``scan_en`` constant.

Own checks
----------

``make checks``: scan shift passes on all chains of both levels. Flat
timing passes setup and hold in both modes at SS and FF (func: setup
+5.4 ps at SS, hold +2.9 ps at FF). The targets miss clock insertion,
607.6 ps at ``u_slice2/u_lookup.next[284]`` against 595 ps: the top brings
clk to the slices at 271.7 to 301.1 ps and the slice's own tree adds up to
293.4 ps. Neighbour skew is at most 28.2 ps (limit 34) and the SLVT share
9.7% flat.

Open items
----------

- Scan-enable slew at the top, clk slew at six ``u_freeid`` pins, and the
  clock insertion to ``u_slice2``.
- The n-well item of lvs, which the slice alone passes.
- Figures rest on the typical-only SRAM views and are estimates.
