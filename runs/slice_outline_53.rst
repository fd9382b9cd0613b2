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
   * - 93.96 x 209.79 (775 rows, 33 um band)
     - every second M4 track
     - 53.0%
     - GRT-0116, 222 overflow after 50 extra iterations (203 on M2)
   * - 93.96 x 209.79 (775 rows, 33 um band)
     - every M4 track
     - 53.0%
     - no overflow after 12 extra iterations; the incremental route after
       repair did not end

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

The 775-row outline again
-------------------------

Later we tried the 775-row outline again with the pins of the third
outline, since it would bring the slice nearer to 1:2 (1:2.23 against
1:2.34). It ran from the same netlist through placement, the clock tree
(setup +2.5 ps at SS, hold +10.1 ps at FF) and global route, with 6
threads. Global route ended with congestion::

    M2              341736        118888           34.79%             1 /  0 / 203
    M5              318170         67776           21.30%             0 /  1 / 15
    Total          1435648        505091           35.18%             2 /  2 / 222
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names four nets for 203 of the 207 overflowing
gcells. All four run straight across the macros, where the router has no
horizontal track. Three carry lane words from the west strip at y = 50 to
55 um, beside the south macros, to station flops or buffers that the
placer put east of ctx3 (``net501`` from ``input501`` at (0.6, 52.7) into
``u_station_b.word[76]`` at (63.4, 53.7) um). The fourth drives an input
of ctx0 and ctx1 from the west strip at y = 163 um. With a 33 um band,
the lane B pins on every second track reach 14 um below it, and the
stations of those words again end east of the macros.

Holding the stations in the west strip, as the floorplan plans them, would
only move the long wire to the station's output, whose east pin stands at
the same height. So we put the pins on every M4 track, which brings the
span of the lane pins to about 32 um, inside the band. That run placed
with 25.0 um of largest displacement, met setup at the tree by 0.4 ps and
routed globally with no overflow after 12 extra iterations, with 335,877
um of wire against 345,303 um for the wider span::

    Total          1435642        497399           34.65%             0 /  0 /  0

Repair on those routes inserted 135 buffers for slew and then repaired
setup (441 endpoints at -55.8 ps) and hold. The incremental route that
follows did not end: after 35 minutes it had dropped the rule of a clock
net (GRT-0273, ``clk_tree4678``) and was still running, as the first
775-row run had done. We stopped it without a congestion report, so where
the repaired routes crowd was not traced. The outline stays at 91.80 x
214.65 um, which takes the same repair and routes in its incremental
rounds.

Open items
----------

- The stations still stand where the placer puts them, mostly east of the
  macros, and not in the edge strips that the floorplan plans for them.
