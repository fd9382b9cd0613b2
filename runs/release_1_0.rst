Release 1.0 run
===============

We ran ``make signoff THREADS=8`` once on a clean clone of commit 29988c1,
with build/ an empty folder under /var/cache and an empty HOME, and then
``signoff run --release`` at each level on the same build. The run started
at 13:55 and ended at 17:26, after 211 minutes, with exit status 0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - synthesis to clock tree
     - 4 min
     - 7 min
   * - global and detailed route
     - 42 min
     - 29 min
   * - two ECO rounds
     - 55 min (both repaired)
     - 3 min (both passed through)
   * - final database, GDS and views
     - 4 min
     - 3 min
   * - ``signoff run``
     - 16 min (mutants the longest)
     - 26 min (drc the longest)
   * - ``make checks``, fail tests and floorplan check
     - 22 min
     -

The slice's routed database is byte for byte that of the working build of
the same commit. Its ECO rounds read::

  ECO round 1 start: setup -40.8 ps, hold 6.8 ps, 28 slew and capacitance misses
  ECO round 1 end: setup -18.9 ps, hold 10.3 ps, 0 slew and capacitance misses
  ECO round 2 end: setup 5.4 ps, hold 10.3 ps, 0 slew and capacitance misses

The top's ECO rounds found nothing to repair once the clk trim had taken
SLVT for seven delay buffers::

  slice clk pins: u_slice0 252.0, u_slice1 250.1, u_slice2 254.7, u_slice3 245.5 ps, earliest 245.5 ps

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/pdc_slice.toml``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/pdc_cache.toml``
     - SIGNOFF OPEN, 30 passed, lvs open
   * - ``make checks``
     - every check passes, and each fail test fails its broken input
   * - ``signoff run signoff/pdc_slice.toml --release``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/pdc_cache.toml --release``
     - SIGNOFF FAIL, 30 passed, lvs failed on its n-well item, since a
       release admits no pending row

What failed or went unchecked
-----------------------------

- The top's lvs item ``wells`` failed as pending, with a reason marked as
  a tool limit::

    wells fail: 2208 n-wells reach no tap (fill every row): 241.164,109.62 um, 441.612,109.62 um, ...

  The slice's run passes the same item on the same slice GDS, and
  ``make well-taps`` in the same run passed (5,303 n-wells, every one
  tapped, 2,948 by the slices' own taps only). Why the top's run counts
  2,208 is not known.
- drc ran on a sample of windows (44 of 220 at the slice, 220 of 1,100
  at the top), as sign-off does by default. Its stock markers (13,351 at
  the slice, 237,502 in 19 rules at the top) include the top's M8 strap
  spacing (design review C1), which is not fixed.
- The SRAM views are typical only, so every timing and power figure that
  involves a macro is an estimate.
- The record check compared the figures with runs/signoff.csv and passed.
  The release run's figures were not recorded again.
- The release build's top used 10 threads and the working build's 8. Both
  gave the same ECO and sign-off figures.
