Routing the top
===============

The top routes on M2 to M7 (``flow/scripts/top_route.tcl``). The slices
block M1 to M5, so the nets that cross them climb to M6 and M7: the clock
branches, the resets, the test controls and the ring and scan returns. Every
other net stays in the top region or runs straight across a channel. After
global routing the design is repaired once more on global-route parasitics
and the changed nets are routed incrementally. The run below is the top
built from a clean folder on the views of the routed slice after its ECO
(``make cache-final cache-views``), so only the SRAMs' typical-only views
make its timing an estimate.

.. image:: top_route.png

The top region is grey with its SRAMs dark blue, the slices are light
blue, and the M6 and M7 wires over them are too thin to show at this
scale.

First attempt
-------------

The first detailed route, on the abstract of the slice's clock-tree
database, ended its first pass with 26,590 violations and had 21,000 left
in its second pass when it was stopped::

   [INFO DRT-0199]   Number of violations = 26590.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0   1243     29   1908    149   2107    266    508     41    238
   eolKeepOut           0   2508      0    965      0   4158      0   1772      0    595

The cause was at the top's own port pins on the west edge, not at the
slices. The first M5 strap pair began at x = 0.3 um, where the 0.24 um port
pins end, and its via stacks down to M1 left 76 ports with no way out on
M4. The earlier suspicion, that the slice abstract's obstruction over its
own pins was to blame, was not borne out: the abstract is unchanged and
the slice pins route.

Fixes
-----

- The M5 straps start at 0.8 um, so the first pair stands 0.5 um clear of
  the port pins and at least 1.1 um from every slice edge.
- Repair can upsize the fixed channel repeaters onto their neighbours.
  They are released for legalization and fixed again (``legalize`` in
  ``flow/scripts/top_setup.tcl``).
- The views of the placed slice, which CI uses, are written over a clock
  tree built for the view. Without it the slice's clock pin loads the top
  with 1 pF and the top's tree missed hold at the slice pins by up to
  224 ps.
- The routed database is saved before fill, whose list lacked the SLVT
  fillers. A complete route on the placed-slice views stopped there with
  ``DPL-0050 No fillers found for SLVTN``.

Results
-------

Two builds ran on the views of the final slice. The first routed clean but
its sign-off run could not read the final netlist, because the channel
repeaters and clock-branch buffers gave cell and net one name (208 pairs,
``branch0_clk_0`` first), and it showed three misses: the func-mode scan
return of chain 1 from slice 3 (-39.4 ps at global route), 59 pins over the
slew limit at SS on scan enable nets (378 ps at worst), and 11 ``ring_clk``
leaf pins at 72 ps of clock slew at TT against 60 ps. The second build
names the nets ``*_net``, carries the core scan returns on ``BUFx16f``,
builds the register trees from ``BUFx12f`` alone, and keeps a 40% slew
margin in the global-route repair.

Global routing of the second build closed without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              659701         73112           11.08%             0 /  0 /  0
   M3              763369        112569           14.75%             0 /  0 /  0
   M4              612262         64874           10.60%             0 /  0 /  0
   M5              604831         61995           10.25%             0 /  0 /  0
   M6             1210317         85548            7.07%             0 /  0 /  0
   M7             1994971         17903            0.90%             0 /  0 /  0

Repair on the global routes fixed 241 slew misses with 153 buffers and
added 92 hold buffers. The detailed router went from 9,389 violations after
its first pass to 0 in 42 minutes on 6 threads, and the build from the
floorplan to the views took 64 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build, global route
     - Second build, after the tree
     - Second build, routed
   * - Setup WNS at SS / FF (ps)
     - -39.4 / +165.4
     - +18.7 / +168.5
     - +16.7 / +222.0
   * - Hold WNS at SS / FF (ps)
     - +21.5 / +10.0
     - +16.9 / +9.8
     - +22.7 / +10.1
   * - Slice ``clk`` pins at SS (u_slice0 to 3, ps)
     - 257, 263, 254, 265
     - 259, 265, 263, 255
     - 264, 270, 262, 271
   * - Standard cells
     - 21,046
     - 20,634
     - 20,907
   * - Clock buffers
     - 459
     - 264
     - 264
   * - Cell area (um2)
     - 2,897
     - 2,853
     - 2,886
   * - SLVT share
     - 14.8%
     - 15.1%
     - 15.1%
   * - Router violations
     - 0 (routed)
     -
     - 0

The routed column is the flow's own report on global-route parasitics,
written before extraction. Sign-off's figures follow.

Sign-off
--------

``signoff run signoff/pdc_cache.toml --record`` on the second build ended
in SIGNOFF FAIL with 20 checks passed, among them bench, gatesim,
coverage, mutants, structure, placement, grid, routing, macros, power,
electrical, parasitics, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup +74.7 ps at SS; hold -4.2 ps at FF on 3 port endpoints
     - no timing ECO stage at the top yet
   * - ir
     - 9.6% on VDD, 9.3% on VSS, against 2%
     - worst inside slice 2, the join from M8 and M9 to the slices' M5 is too sparse
   * - drc
     - 475 M6.W.2 and 66 V7.M7.EN.1 markers on 225 of 1,122 windows
     - supply strap and via sizes of the top's grid
   * - lvs
     - 2,204 n-wells with no tap inside the slices
     - not traced, the slice alone passes
   * - clocks
     - ``ring_clk`` slew 113.6 ps at TT on 37 pins
     - not traced
   * - equiv, rtl
     - the slices' scan inputs, two ``u_steer`` registers
     - scan stitched through the slices; the registers not traced
   * - crossings
     - one reset crossing into the ring node without an entry
     - entry added, passes with ``--only crossings``
   * - levels
     - the slice's run is not a pass
     - one slew pin in the slice

The run took 22 minutes at 10 jobs, and the DRC deck finished last. Power on
the workload is 136.2 mW at TT, and the mean clock arrival at the top's
registers 497 ps at SS.
