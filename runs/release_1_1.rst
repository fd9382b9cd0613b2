Release 1.1 run
===============

Release 1.1 is commit a2909c3, which spaces the top's M8 strap pairs 1.0 um
apart (runs/m8_pair_spacing.rst). We ran ``make signoff THREADS=8`` once on
a clean clone of that commit, with build/ an empty folder under /var/cache
and an empty HOME, and then ``signoff run --release`` at each level on the
same build. The run started at 19:00 and ended at 22:53, after 232 minutes,
with exit status 0. For most of that time it shared the machine with other
runs (the working build's top rebuild and sign-off, two bench studies and a
CI run), so its stages took longer than in release 1.0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - synthesis to clock tree
     - 5 min
     - 10 min
   * - global and detailed route
     - 49 min
     - 32 min
   * - two ECO rounds
     - 58 min (both repaired)
     - 4 min (both passed through)
   * - final database, GDS and views
     - 2 min
     - 1 min
   * - ``signoff run``
     - 18 min
     - 28 min (drc the longest)
   * - ``make checks``, fail tests and floorplan check
     - 26 min
     -

The slice's ECO output equals that of release 1.0 byte for byte, and the
top's final database equals that of the working build of run
m8_pair_spacing. The ECO rounds read::

  slice: ECO round 2 end: setup 5.4 ps, hold 10.3 ps, 0 slew and capacitance misses
  top:   ECO round 2 start: setup 25.5 ps, hold 5.4 ps, 0 slew and capacitance misses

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

Figures that changed from release 1.0
-------------------------------------

Only the top changed. Every slice figure is that of release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - top setup, SS
     - +28.6 ps
     - +25.3 ps
   * - top hold, FF
     - +6.4 ps
     - +5.4 ps
   * - top ir, VDD and VSS
     - 1.19% and 1.33%
     - 1.44% and 1.59%
   * - ir, both levels
     - 1.61%
     - 1.87%
   * - drc stock markers, top
     - 237,502 in 19 rules
     - 237,197 in 18 rules (no M8.S.8)
   * - placed cells, top
     - 21,429
     - 21,426
   * - flat clock insertion
     - 567.0 ps
     - 567.9 ps
   * - neighbour skew
     - 7.9 ps
     - 8.1 ps
   * - least hold between levels (flat, FF)
     - 37.9 ps
     - 48.4 ps (``u_slice0`` to top)
   * - least port budget margin
     - 7.5 ps
     - 7.2 ps (``e_rsp_a`` at ``u_slice2``)

The bus plan's hop, budget and layer tables now come from this run and
its build.

What failed or went unchecked
-----------------------------

- The top's lvs item ``wells`` failed as pending, as in release 1.0, with
  the same count::

    wells fail: 2208 n-wells reach no tap (fill every row): 241.164,109.62 um, ...

  ``make well-taps`` in the same run passed (5,303 n-wells, every one
  tapped, 2,948 by the slices' own taps only).
- drc ran on a sample of windows (44 of 220 at the slice, 220 of 1,100 at
  the top), as sign-off does by default.
- The bench extension of runs/mutant_survivors.rst came after this commit
  and is not part of this run. It changes no input of the layout, and its
  own function run is recorded there.
- The SRAM views are typical only, so every timing and power figure that
  involves a macro is an estimate.
- CI (``.ci/run`` on a clean clone with an empty HOME) passed on commit
  85a83a5 in 17.0 min at 6 threads beside this run, and on 3549de8 in
  12.9 min at 8 threads.
- The record check compared the figures with runs/signoff.csv and passed.
  The figures were not recorded again in this run. A later
  ``signoff run signoff/pdc_cache.toml --record`` on the working build,
  whose databases equal this run's, took 18.5 minutes and gave the same
  figures (setup +25.3 ps, hold +5.4 ps, 2,940.4 um2 of cells), SIGNOFF
  OPEN with lvs wells at 2,208, and wrote them to runs/signoff.csv.
