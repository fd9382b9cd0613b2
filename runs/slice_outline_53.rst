Slice outline at 53% utilization
================================

The outline of the RTL freeze (93.96 x 214.65 um) started at 51.8% after
placement, and the specification asks for 53%. The sign-off limits also
hold the slice die at 19,750 um2 and the top die at 110,000 um2. We tried
three outlines on the frozen netlist, each through placement, the clock
tree and global route, with 6 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Pins
     - Placed utilization
     - Global route
   * - 93.96 x 209.79 (775 rows, 33 um band)
     - every third M4 track
     - 53.0%
     - stopped after more than 100 extra iterations, overflow rising as
       the router dropped the clock rules
   * - 91.80 x 214.65 (38 um band)
     - every third M4 track
     - 53.0%
     - GRT-0116, 466 overflow (290 on M2, 174 on M4, 2 on M5)
   * - 91.80 x 214.65 (38 um band)
     - every second M4 track
     - 53.0%
     - no overflow after 9 extra iterations

The router's lines of the second run::

    M2              343869        113554           33.02%             1 /  0 / 290
    M4              336919         89470           26.56%             1 /  0 / 174
    [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

A diagnostic global route of the first outline, with the clock nets' rules
removed so that it ended, put 178 horizontal and 55 vertical overflows
between x = 0 and 30 um and y = 80 and 145 um, at the west end of the band
and beside the north macros. In the second run every overflow was
horizontal, between y = 30 and 70 um over ctx2 and ctx3, and came from eight
nets only. Five were lane B inputs such as ``net448`` (``input448`` at
(0.5, 42.7) into ``u_station_b.word[28]`` at (61.1, 42.1)), routed straight
across the south macros, where the macros leave no horizontal track.

The lane pins sat on every third M4 track, so the 557 west pins spanned
about 85 um, centred on a band of 38 um. Lane B's lowest pins were 50 um
below the band, beside the south macros, and the placer put their stations
in the free area east of ctx3. Every such net must climb the west strip to
the band and come down again east of the macros. With the pins on every
second M4 track the span is about 62 um, the lowest pin is 12 um below the
band, and the same outline routes.

Results
-------

The third outline is the one now in the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL freeze outline
     - 91.80 x 214.65 um
   * - Die area
     - 20,168 um2
     - 19,705 um2 (limit 19,750)
   * - Placed utilization
     - 51.8%
     - 53.0%
   * - Extra iterations of global route
     - 27
     - 9
   * - Setup and hold after global-route repair (SS, FF)
     - not recorded on this build
     - +13.1 ps, +10.0 ps

Open items
----------

- The 775-row outline was not tried with the pins on every second track.
  It would bring the slice nearer to 1:2, with a band of 33 um.
- The stations still stand where the placer puts them, mostly east of the
  macros, and not in the edge strips that the floorplan plans for them.
