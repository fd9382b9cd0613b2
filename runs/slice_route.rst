Routed slice
============

This is ``pdc_slice`` from the clock tree to GDS (``make slice-route``, then
``make slice-final``). Global routing uses M2 to M5 with a quarter of every
layer held back, and setup and hold are repaired once more on the global
routes at SS and FF. Fill and decap cells go into every row before detailed
routing, so the router sees them. The final figures come from OpenRCX
parasitics and the typical-only SRAM view, so they are estimates until
sign-off confirms them.

.. image:: slice_route.png

Macros are dark blue. M2 is green, M3 red, M4 orange and M5 violet.

Global route
------------

The route closed without overflow in nine extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              354088        105628           29.83%             0 /  0 /  0
   M3              455012        190573           41.88%             0 /  0 /  0
   M4              346121         96787           27.96%             0 /  0 /  0
   M5              328367         62694           19.09%             0 /  0 /  0
   Total          1483588        455682           30.71%             0 /  0 /  0

On the global routes setup at SS read -86.1 ps. Repair fixed 71 slew
violations with 102 buffers and resized 18 cells, and added 111 hold
buffers, after which setup was +0.5 ps and hold at FF +9.9 ps.

Detailed route
--------------

The router started from 11,513 violations, most of them end-of-line
keep-outs and shorts on M2, and reached zero in 26 iterations. It took
53 minutes of the 62 minute stage on 6 threads, with a peak of 13 GB.
``check_antennas`` found no violation, as expected, because the ASAP7
technology LEF states no antenna rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement estimate)
     - After global route repair
     - Routed, extracted
   * - Setup WNS at SS (ps)
     - +3.8
     - +0.5
     - -6.1
   * - Setup TNS at SS (ps)
     - 0
     - 0
     - -33.1
   * - Hold WNS at SS and FF (ps)
     - +25.4, +8.1
     - +28.5, +9.9
     - +29.2, +6.4
   * - Setup WNS at FF (ps)
     - +272.1
     - +243.2
     - +219.9
   * - ``clk`` insertion at SS, min, mean and max (ps)
     - 242, 267, 297
     - 246, 280, 314
     - 232, 255, 282
   * - ``ring_clk`` insertion at SS, mean (ps)
     - 103
     - 111
     - 103
   * - Router violations
     -
     -
     - 0

The 14 routed setup misses all start at ``e_rsp_a[127]``, the lane-empty
bit that steers the injection select, and end at the holding register
``u_inject.hold[0]``::

   Startpoint: e_rsp_a[127] (input port clocked by clk)
   Endpoint: u_inject.hold[0][21]$_DFFE_PP_
                         540.0  813.6 v input external delay
                                -6.1   slack (VIOLATED)

The input delay counts from the register nearest the mean arrival, and the
mean moved by 31 ps between two extractions of the same routed database,
one of them after the clock nets were renamed (below). We did not find the
cause in the time left.

Faults found late
-----------------

- The port buffers of the clock tree took the same name for cell and net
  (``clk_root2989``), which stopped sign-off's Yosys on the final netlist.
  The two nets were renamed in the routed database (``clk_tree2989`` and
  ``ring_clk_tree2990``) and the final database, DEF and GDS were written
  again. The tree script now names the nets ``clk_tree`` and
  ``ring_clk_tree``.
- ``scan_en`` drives all 3,930 scan enables from one ``BUFx4`` (slew of
  107 ns at the far pins). The net is held constant by case analysis in
  both modes, so neither placement nor tree repair buffered it. It needs
  its own buffer tree before placement and a new route.
- About 100 other pins read slews of 320 to 640 ps against the 320 ps
  limit after extraction, on nets that the global-route repair left alone.

Open items
----------

- The routed database was built from a synthesis that two later edits of
  the lookup and update RTL did not reach.
  Both are stated to be equal in function, and sign-off compares the final
  netlist with the current RTL.
- Hold at FF keeps 6.4 ps, below the 10 ps margin asked of repair.

Sign-off
--------

The first full ``signoff run`` on ``final.odb`` and ``final.gds`` passed
placement, grid, macros, routing, lvs, drc, parasitics, corners, clocks,
sdc, constrained, exceptions, power, ir, bench and coverage. The drc deck
ran on 44 of the 220 windows. These checks failed, and each has a row in
the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup/func/SS -5.8 ps, 14 endpoints
     - ``e_rsp_a[127]`` into ``u_inject.hold[0]``
   * - electrical
     - 4,039 slew misses at SS, worst 101.8 ns
     - unbuffered ``scan_en``
   * - equiv, rtl
     - 3,930 and 3,788 register next states, 8 scan outputs
     - scan is not listed as inserted in the configuration
   * - crossings
     - 5,803 crossings without an entry
     - the configuration lists no crossing yet
   * - gatesim
     - ``reset_core``, seed 2, latency 17 cycles
     - not yet traced
