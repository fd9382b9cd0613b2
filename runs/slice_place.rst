Placed slice
============

This is ``pdc_slice`` from the current RTL through scan stitching and
detailed placement, on the 93.96 x 214.65 um outline (``make slice-place``,
then ``make slice-report``). Clocks are ideal, parasitics are estimated from
the placement, and the SRAM view is typical only, so the timing figures are
estimates.

.. image:: slice_place.png

The macros are dark blue, placed cells grey and the M5 straps light blue.
The logic fills the middle band, the region south of the tag and the strip
east of the tag channel. The west strip holds little beyond the port
buffers, and the channels and the slivers beside the macros hold no rows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 23,576 (estimate 26,000)
   * - Flops after synthesis
     - 3,936 ``DFFHQNx1`` LVT, and 16 clock gates
   * - SLVT share after synthesis
     - 16.7%
   * - Flops swapped for ``SDFHx1``
     - 3,930 (6 synchronizer stages kept plain)
   * - Scan chains
     - 549 or 550 flops on ``clk`` (chains 0 to 6), 86 on ``ring_clk``
   * - Placed cells, taps excluded
     - 23,716
   * - Cell area
     - 3,266 um2
   * - SLVT share after placement
     - 9.8%
   * - Utilization, cells and macros
     - 51.1%
   * - Setup WNS and TNS at SS
     - +49.2 ps, 0
   * - Hold WNS at SS
     - +25.7 ps
   * - Global route overflow
     - 0 (usage 29.8%)
   * - ``check_power_grid``
     - pass on ``VDD`` and ``VSS``

Run times on 6 threads were 37 s for synthesis, 7 s for the floorplan, 79 s
for placement, 51 s for the flow check in both modes and 77 s for the
report, 60 s of it in global routing.

Worst paths
-----------

The worst setup path is the longest lane output, from the request station
to its east pin::

   Startpoint: u_station_b.word[55]$_DFF_P_
   Endpoint: e_req_b[55] (output port clocked by clk)
        5   24.9  323.2  169.8  169.8 ^ u_station_b.word[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2   11.9  199.2  228.7  398.6 v _26156_/Y (INVx1_ASAP7_75t_R)
        1    4.2   32.1  104.9  503.5 v output769/Y (BUFx4_ASAP7_75t_R)
                         -588.0  553.0   output external delay
                                  49.2   slack (MET)

The station flop drives the queue and the east pin through one inverter.
Both stages are the smallest size and switch with slews of 323 and 199 ps.
The path meets its budget, so timing repair left it alone.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst setup slack (ps)
   * - request station to east pins
     - +49.2
   * - east response pins through the injection select
     - +91.2
   * - west response station to west pins
     - +173.4
   * - stage B through the bypass into stage A (``u_lookup.bypass`` to ``lookup_word``)
     - +157.8
   * - tag macro read data into stage A
     - +238.8
   * - queue read pointer to the context macro address
     - +282.4
   * - west request pins to the stations
     - +383.3

Checks
------

The flow check passed in both modes: every SDC name matches, no endpoint is
unconstrained in the functional mode, the five macros are inside the core,
apart and on the M4 tracks in their planned orientations, and every supply
pin is on ``VDD`` or ``VSS``. ``signoff run --early`` on this database
passed lock, placement (taps), sdc, constrained and exceptions in both
modes, with a configuration that adds the macro, the two modes and the port
budgets of the bus plan to the committed one.

Open items
----------

- No clock tree, so the slack holds no skew and no insertion delay, and
  hold is not yet judged at FF.
- Nothing was routed in detail.
- In shift mode the flow's timer sees 2,016 endpoints behind the queue's
  clock gates as unclocked, because ``scan_en`` holds the gates' SE at 1. The
  flow check therefore tests unconstrained endpoints in the functional mode
  only, and sign-off judges the shift mode.
- Tapcell placed 1,586 endcaps on 1,475 rows. The tap rule passes, but the
  rows beside the channels were not checked for missing end caps.
- No drop analysis was run on the grid.
