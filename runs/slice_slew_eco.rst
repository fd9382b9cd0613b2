Slice slew on the extracted wire
================================

The slice's sign-off on the 53% outline left one slew pin open::

  u_station_b.word[28]$_DFF_P_/D        320.00  333.62  -13.62 (VIOLATED)

Cause
-----

The pin's net, ``net448``, runs from the lane B input buffer ``input448``
(BUFx4, at 1.35, 69.66 um) to the station flop at 76.30, 26.73 um. The two
pins are 118 um apart and the routed net is 212 um long (37 fF), because it
climbs to the middle band and back past the south macros. Both ECO rounds
read the extracted wire and found the miss, but repair_design buffers a net
on its Steiner estimate, which is within the limit, so it changed nothing::

  [INFO RSZ-0034] Found 1 slew violations.

Fix
---

After repair_design, each ECO round reads the violator report again with
the extracted wires still attached, and upsizes the buffer that drives each
missing net, one size at a time, until every load of the net is 10% under
the limit (``flow/scripts/slew_drivers.tcl``). Nets that the repair has just
changed have no extracted wire yet and are left to the next round. A net
whose driver is not a buffer is reported and left.

In a session on the routed slice with its extracted parasitics, the sizes
gave at the flop's D pin (SS):

.. list-table::
   :header-rows: 1

   * - Driver of ``net448``
     - Slew at D (ps)
   * - BUFx4 (as routed)
     - 333.6
   * - BUFx6f
     - 304.4
   * - BUFx8
     - 291.3
   * - BUFx12f
     - 276.9
   * - BUFx16f
     - 270.5

The ECO chose BUFx10 (282.7 ps in that session).

Results
-------

The slice was rebuilt from its routed database with the new ECO stage.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Before
     - After
   * - 1, previous flow
     - 28 slew and capacitance misses, setup -40.8 ps
     - 1 miss, setup -18.9 ps
   * - 1, new flow
     - 28 misses, setup -40.8 ps
     - 0 misses, setup -18.9 ps
   * - 2, new flow
     - 0 misses, setup -18.9 ps, hold +10.3 ps
     - 0 misses, setup +5.4 ps, hold +10.3 ps

Sign-off of the rebuilt slice (``signoff run signoff/pdc_slice.toml`` on
this build) gave SIGNOFF PASS with 29 checks passed. Its worst slew is
285.8 ps at ``_32165_/C`` against 320 ps, and setup and hold end at +5.4 ps
(SS) and +10.3 ps (FF). Release 1.1 later rebuilt the slice from a clean
checkout with the same figures.

Not checked
-----------

- The upsizing stops at the largest buffer and leaves a net whose driver is
  not a buffer to the report. The ECO logs of this build and of release
  1.1 report net448 alone, so those branches of the script have not run.
