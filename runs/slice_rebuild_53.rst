Slice rebuild on the 53% outline
================================

The slice was rebuilt from its floorplan on the 91.80 x 214.65 um outline
(runs/slice_outline_53.rst), with the tree step's new chain order and
delay cells (runs/slice_hold.rst), hold margins of 10 ps at the tree and at
global route, and a second incremental round that repairs slew on the
final global routes. The synthesized netlist is that of the RTL freeze.
Every stage ran with 6 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - floorplan, placement, tree
     - 3 min
     - 53.0% placed, 447 HB delay cells for hold
   * - global and detailed route
     - 46 min
     - overflow 0 after 9 extra iterations, router DRC 0
   * - ECO round 1
     - 19 min
     - setup -40.8 to -18.9 ps, hold +6.8 to +10.3 ps, slew misses 28 to 1
   * - ECO round 2
     - 30 min
     - setup -18.9 to +5.4 ps, hold +10.3 ps, 1 slew miss left
   * - finish, GDS, views
     - 5 min
     -

Extraction read the worst setup path 54 ps worse than the global-route
estimate. It runs from ``u_lookup.bypass`` into ``u_lookup.lookup_word``,
the bypass select that fans out over the whole context word, and the ECO
rounds closed it by sizing and buffering::

    ECO round 1 start: setup -40.8 ps, hold 6.8 ps, 28 slew and capacitance misses
    ECO round 1 end: setup -18.9 ps, hold 10.3 ps, 1 slew and capacitance misses
    ECO round 2 end: setup 5.4 ps, hold 10.3 ps, 1 slew and capacitance misses

Sign-off
--------

``signoff run signoff/pdc_slice.toml --record`` ended in SIGNOFF OPEN with
27 checks passed and electrical open, on one pin::

    fail slew/func/SS: 1 pins over; worst u_station_b.word[28]$_DFF_P_/D 0.3336 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL freeze outline (slice_rebuild)
     - This run
   * - Die area
     - 20,168 um2
     - 19,705 um2 (goal at most 19,750)
   * - Setup WNS at SS
     - +25.8 ps
     - +5.4 ps
   * - Hold WNS at FF
     - +12.0 ps
     - +10.3 ps
   * - Standard cells (no fill, decap or tap)
     - 31,313
     - 25,710
   * - Hold cells in the routed slice
     - 5,855 buffers
     - 518 (500 of them HB delay cells)
   * - Static IR drop
     - 0.45% (VSS)
     - 0.28% (VSS), 0.27% (VDD)
   * - Power on the workload at TT
     - 28.5 mW
     - 28.3 mW
   * - Clock slew at TT
     - not recorded here
     - 45.5 ps (limit 60)
   * - Slew misses at SS
     - 1 pin, 518.6 ps
     - 1 pin, 333.6 ps

Figures rest on the typical-only SRAM views and are estimates.

Open items
----------

- ``u_station_b.word[28]`` D reads 333.6 ps at SS against 320 ps. Its net
  (``net448``) runs from a lane B pin beside the south macros to a station
  flop that the placer put east of ctx3, so it climbs to the middle band and
  comes down again. The ECO rounds time a net that they touch on an
  estimated wire, and did not buffer this one. A targeted buffer on the
  routed net, or stations held in the west strip, was not tried in this
  run.
- The picture (slice_rebuild_53.png) is drawn from the final DEF.
