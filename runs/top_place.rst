First placed top
================

This is the first run of ``pdc_cache`` from the full RTL through placement,
with the four slices as hard blocks. The slice views are the abstract of the
placed slice (``make abstract``), so every figure that crosses a slice pin is
an estimate. Clocks are ideal and the SRAM views are typical only.

.. image:: top_place.png

The picture is made by ``flow/scripts/top_picture.py`` from the placed DEF
(``make cache-picture``). The top logic (grey) fills the top region west of
the two reverse-map copies and the strip above them. The channel cells (orange)
stand beside the slice pins.

The die follows the slice outline. With the slice at 98.01 x 214.65 um it is
523.6 x 219.0 um, with a top region of 85.9 um and channels of 9.13 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (4 slices and 3 SRAMs included)
     - 18,661
   * - Flops swapped for scan flops
     - 3,039 (10 synchronizer stages kept plain)
   * - Placed standard cells, taps excluded
     - 19,934
   * - Cell area
     - 2,744 um2
   * - SLVT share
     - 15.2% (3,031 cells)
   * - Setup WNS at SS, ideal clocks
     - +78.0 ps
   * - Setup TNS
     - 0
   * - Hold WNS at FF, ideal clocks
     - +15.2 ps
   * - ``check_power_grid``
     - pass on ``VDD`` and ``VSS``
   * - ``signoff run --early``
     - lock, placement, sdc, constrained and exceptions pass in both modes

The synthesized count is 17% above the estimate of 16,000 for the top and
well inside the locked ceiling. Run times on 4 threads were 10 s for each
abstract corner, 37 s for synthesis, 13 s for the floorplan, 13 s for the
grid and about 100 s for placement.

Worst paths
-----------

The worst setup paths run from the request valid inputs into the accepted
counters of the register ring::

   Startpoint: req_tx_valid (input port clocked by clk)
   Endpoint: u_registers.tx_accepted_q[15]$_SDFFE_PN0P_
                         470.0  470.0 ^ input external delay
        2   13.0   85.9   48.7  520.9 ^ input649/Y (BUFx2_ASAP7_75t_L)
        3   18.6  162.2   99.7  620.6 v _28008_/Y (INVx1_ASAP7_75t_SL)
        3    3.3   44.6   72.7  693.3 v _28009_/Y (OR5x1_ASAP7_75t_SL)
   ...
        1    0.7   17.2   19.8 1039.2 v _31763_/Y (AND2x2_ASAP7_75t_SL)
                                  78.0   slack (MET)

The counter increments on the port handshake itself, so the 470 ps input
budget is followed by the whole carry chain of the 16-bit count. Counting a
registered accept instead would take the port out of this path. The next
paths are the response ports (+110 ps), where the port register also feeds
the top's decode of the response and its inverter drives seven loads.

With the first slice abstract (outline 196.56 um tall) the order was the
other way round:

.. list-table::
   :header-rows: 1

   * - Slice abstract
     - WNS
     - Worst endpoint
     - Cells moved out of channels
   * - 98.01 x 196.56 um
     - +48.9 ps
     - ``rsp_b_data[51]``
     - 91
   * - 98.01 x 214.65 um
     - +78.0 ps
     - ``u_registers.tx_accepted_q[15]``
     - 35

Constraint fix
--------------

The flow releases ``scan_en`` and ``test_mode`` from case analysis, so that
repair buffers their nets. In the first placement the scan enable tree then
failed by 3.4 ns::

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: u_freeid.summary_q[10]$_SDFF_PN0_
                        1176.0 1176.0   max_delay
                               -3439.8   slack (VIOLATED)

The test controls had a second input delay on ``ring_clk``, which put every
path into a ``clk`` flop under the crossing bound with a 4 ns arrival. Both
controls are now timed against ``clk`` only, and their paths into ring flops
fall under the crossing bound from ``clk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow WNS (test controls free)
     - Reported WNS (functional mode)
   * - Test controls on both clocks
     - -3439.8 ps
     - not reported
   * - Test controls on ``clk``
     - -7.0 ps
     - +48.9 ps

The remaining miss is the scan enable tree at the functional period, which
no sign-off mode times, since both hold ``scan_en`` constant. repair_timing
therefore ends with RSZ-0062 in the log.

Open items
----------

- No clock tree, so the slack holds no skew and no insertion delay. The
  abstract was written from a slice without a clock tree, so its ``clk`` pin
  carries the whole unbuffered clock net (1,004 fF).
- Nothing was routed. The lanes that cross the reverse-map copies on M6 and
  the channel mouths have not seen global routing.
- pdngen reports 217 PDN-0110 warnings where an M5 strap only touches the
  east edge of a reverse-map copy. No drop analysis was run.
- The floorplan check fails ``slice:utilization`` on this slice, at 49.5%
  against 53% +/- 2. Every other item passes.
- The early run used a configuration that names the three macros and both
  modes. The committed configuration names neither yet.
