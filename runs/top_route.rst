Routing the top
===============

The top routes on M2 to M7 (``flow/scripts/top_route.tcl``). The slices
block M1 to M5, so the nets that cross them climb to M6 and M7 on their
own: the clock branches, the resets, the test controls and the ring and
scan returns. Every other net stays in the top region or runs straight
across a channel. After global routing the design is repaired once more on
global-route parasitics and the changed nets are routed incrementally.
These runs start from the clock-tree database of the top clock record, on
the abstract written from the slice's clock-tree database, so every figure
is an estimate.

Global route
------------

Global routing converged in three extra iterations with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              611581         62405           10.20%             0 /  0 /  0
   M6             1212637         83287            6.87%             0 /  0 /  0
   M7             1994971         20488            1.03%             0 /  0 /  0
   Total          5877336        418044            7.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 283225 um

Repair on global-route parasitics fixed 63 slew and one capacitance
violation with 16 buffers and added 249 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - Setup WNS at SS / FF
     - +28.4 / +262.7 ps
     - +7.7 / +268.4 ps
   * - Setup TNS at SS
     - 0
     - 0
   * - Hold WNS at SS / FF
     - +13.6 / +8.8 ps
     - +16.5 / +10.0 ps
   * - Slice ``clk`` pins at SS
     - 255 to 265 ps
     - 255 to 267 ps
   * - Standard cells
     - 21,400
     - 21,665
   * - Cell area
     - 2,922 um2
     - 2,943 um2
   * - SLVT share
     - 14.4%
     - 14.2%
   * - Slew, capacitance and fanout violations
     - 30 report lines
     - none

Detailed route
--------------

Detailed routing did not finish. On 4 threads the first pass took
20 minutes and ended with 26,590 violations, spread over M2 to M6::

   [INFO DRT-0199]   Number of violations = 26590.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0   1624      0   1405      0    354      0
   Short                0   1243     29   1908    149   2107    266    508     41    238
   eolKeepOut           0   2508      0    965      0   4158      0   1772      0    595

The second pass had reached 30% with 20,999 violations after 9 minutes when
the run was stopped. A second run, limited to those two passes, was stopped
in its second pass at 21,010 violations. Usage is low on every layer, so the count does
not come from congestion. The marker report is written only at the end of
the run, so we have not yet seen where the violations lie. The slice pins
and the SRAM pins, both on M4 at a dense pitch, are the first places to
look, with ``-drc_report_iter_step 1``. In the slice abstract the M1 to M5
obstruction covers the whole outline, pins included, so every lane pin
(0.192 x 0.024 um on M4) can only be reached from its west or east end
inside the obstruction. This is the likely cause of the M4 shorts and
end-of-line markers, but it is not confirmed.

Not done
--------

- No routed database, so there is no ``final.odb``, ``final.gds`` or routed
  picture, and ``signoff run --only timing,layout`` was not run.
- Antennas and fill come after detailed routing and were not reached. The
  kit states no antenna rules.
- The routed slice views had not been written when the work stopped, so the
  top was not rebuilt on them.
