Runs
====

Each run that decided something has a record of its own. Timing is at SS
with ideal clocks and placement parasitics until a clock tree exists, and
rests on the typical-only SRAM views, so every figure below is an estimate.
Overflow is that of the global router, and the DRC count is that of the
detailed router's own check. From the clock tree on, timing is taken with SS
and FF loaded together, and the routed row uses extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Record
     - Level and outline (um)
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - slice_outline, first floorplan
     - slice, 98.01 x 196.56
     - placement, global route
     - -6.6
     - -39.2
     - not recorded
     - 9,921
     - not run
     - 3,259
   * - slice_outline, corridors
     - slice, 98.01 x 214.65
     - placement, global route
     - -3.3
     - -3.3
     - +25.4
     - 0
     - not run
     - 3,230
   * - slice_place
     - slice, 93.96 x 214.65
     - placement, global route
     - +49.2
     - 0
     - +25.7
     - 0
     - not run
     - 3,266
   * - slice_cts
     - slice, 93.96 x 214.65
     - clock tree, repair
     - +3.8
     - 0
     - +8.1 (FF)
     - not routed
     - not run
     - see record
   * - slice_route
     - slice, 93.96 x 214.65
     - detailed route, GDS
     - -6.1
     - -33.1
     - +6.4 (FF)
     - 0
     - 0
     - 3,655
   * - slice_rebuild, routed
     - slice, 93.96 x 214.65
     - detailed route
     - +26.0
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 3,966
   * - slice_rebuild, two ECO rounds
     - slice, 93.96 x 214.65
     - ECO, GDS, sign-off
     - +25.4
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 3,968
   * - top_channels, soft blockages
     - top, 523.6 x 219.0
     - placement
     - +52.9
     - 0
     - +5.3
     - not routed
     - not run
     - 2,766
   * - top_place
     - top, 523.6 x 219.0
     - placement
     - +78.0
     - 0
     - +15.2
     - not routed
     - not run
     - 2,744
   * - top_route, second build on the final slice
     - top, 509.76 x 218.97
     - detailed route, GDS, sign-off
     - +74.7
     - 0
     - -4.2 (FF)
     - 0
     - 0
     - 2,886
   * - slice_outline_53, 775 rows
     - slice, 93.96 x 209.79
     - global route (stopped)
     - not recorded
     - not recorded
     - not recorded
     - not converging
     - not run
     - not recorded
   * - slice_outline_53, narrower
     - slice, 91.80 x 214.65
     - global route (failed)
     - not recorded
     - not recorded
     - not recorded
     - 466
     - not run
     - not recorded
   * - slice_outline_53, pins on every second track
     - slice, 91.80 x 214.65
     - global route, repaired
     - +13.1
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - not recorded
   * - slice_outline_53, 775 rows, pins on every second track
     - slice, 93.96 x 209.79
     - global route (failed)
     - +2.5 (tree)
     - 0 (tree)
     - +10.1 (FF, tree)
     - 222
     - not run
     - not recorded
   * - slice_outline_53, 775 rows, pins on every track
     - slice, 93.96 x 209.79
     - global route, repair (stopped)
     - -55.8 (before repair)
     - -4,138 (before repair)
     - -7.5 (FF, before repair)
     - 0 before repair
     - not run
     - not recorded
   * - slice_hold, tree step
     - slice, 93.96 x 209.79
     - clock tree and repair
     - +0.6
     - 0
     - +10.0 (FF), 318 hold cells
     - not run
     - not run
     - 3,500
   * - top_scan_order
     - top, 509.76 x 218.97
     - clock tree
     - -0.1
     - -0.1
     - +10.0 (FF)
     - not routed
     - not run
     - 2,860
   * - slice_rebuild_53
     - slice, 91.80 x 214.65
     - GDS after two ECO rounds, sign-off
     - +5.4
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 3,541
   * - top_rebuild_53
     - top, 495.94 x 218.97
     - GDS, sign-off
     - +14.5
     - 0
     - +2.9 (FF)
     - 0
     - 0 (router)
     - not recorded
   * - slice_slew_eco
     - slice, 91.80 x 214.65
     - GDS after two ECO rounds with driver upsizing, sign-off PASS
     - +5.4
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 3,541
   * - top_fanout_and_branches
     - top, 495.94 x 218.97
     - GDS after two ECO rounds (passed through), sign-off OPEN
     - +28.6
     - 0
     - +6.4 (FF)
     - not recorded
     - 0 (router)
     - 2,940
   * - release_1_0
     - both levels, 91.80 x 214.65 and 495.94 x 218.97
     - clean checkout to GDS, both sign-off runs, project checks
     - +5.4 slice, +28.6 top
     - 0
     - +10.3 slice, +6.4 top (FF)
     - 0 (slice), not recorded (top)
     - 0 (router)
     - 3,541 slice, 2,940 top
   * - m8_pair_spacing
     - top, 495.94 x 218.97
     - GDS from the grid stage, M8 pairs 1.0 um apart, sign-off with lvs wells open
     - +25.3
     - 0
     - +5.4 (FF)
     - 0
     - 0 (router)
     - 2,940
   * - mutant_survivors
     - both levels, bench only
     - sign-off function checks on the extended bench (run tb_survivors)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release_1_1
     - both levels, 91.80 x 214.65 and 495.94 x 218.97
     - clean checkout to GDS, both sign-off runs, project checks
     - +5.4 slice, +25.3 top
     - 0
     - +10.3 slice, +5.4 top (FF)
     - 0 (slice), not recorded (top)
     - 0 (router)
     - 3,541 slice, 2,940 top
   * - lane_turns
     - top, 495.94 x 218.97, with the release 1.1 slice
     - top rebuilt to GDS after the steering change, sign-off run
     - +17.7
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router)
     - 2,933
   * - release_1_2
     - both levels, 91.80 x 214.65 and 495.94 x 218.97
     - clean checkout to GDS, both sign-off runs (both SIGNOFF PASS), project checks
     - +5.4 slice, +17.7 top
     - 0
     - +10.3 slice, +3.7 top (FF)
     - 0 (slice), not recorded (top)
     - 0 (router)
     - 3,541 slice, 2,933 top
   * - eco1
     - top, 495.94 x 218.97, release 1.2's final database
     - functional ECO (24 gates, 1 buffer, 50 nets routed with every other
       net held, each route checked by the router's rule check), ECO
       sign-off (SIGNOFF PASS)
     - +17.7
     - 0
     - +3.7 (FF)
     - not run (incremental)
     - 0 (router's rule check and sign-off)
     - 2,935
   * - east_holds
     - top, RTL only
     - scratch simulations and a cycle model of slices 0 and 1 under east responses
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - flat_test_modes
     - both levels, 91.80 x 214.65 and 495.94 x 218.97
     - flat timing on the hand-off views, func, shift, capture and atspeed
     - +5.4 (func, SS)
     - 0
     - +5.4 (FF, every mode)
     - not run
     - not run
     - not recorded
   * - lvs_wells
     - top, 495.94 x 218.97
     - sign-off lvs alone on the working build equal to release 1.1, then with the slice's taps swapped to the top's master
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci_lanes
     - both levels, CI
     - placement (CI's flow check and early checks)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top_cts
     - top, 509.76 x 218.97 (93.96 um slices)
     - clock tree and repair
     - +28.4
     - not recorded
     - +8.8 (FF)
     - not routed
     - not run
     - not recorded
   * - top_ring_clock
     - top, placement of the first routed top
     - clock tree, ring slew at TT on global-route estimates
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - top_grid
     - top, 509.76 x 218.97 (93.96 um slices)
     - grid rebuilt on the routed top, sign-off ir, global route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - grid alone, no M6.W.2 or V7.M7.EN.1
     - not recorded
   * - flat_reference
     - both levels, 93.96 x 214.65 and 509.76 x 218.97
     - flat timing on the hand-off views
     - +25.4 (func, SS)
     - not recorded
     - -4.2 (func, FF)
     - not run
     - not run
     - not recorded
   * - interface_check
     - both levels, bench only
     - sign-off function checks on the tightened reset bounds (run tb_interface)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
