M8 strap pair spacing
=====================

Release 1.0 put the two straps of each M8 pair (VDD and VSS, 1.6 um each)
0.4 um apart across the whole 496 um die. The flow's deck asks 1.0 um
between M8 edges where one of them is 1 um or longer (M8.S.8), so every
pair broke it. Sign-off counts M8.S.8 among the rules that stock ASAP7
blocks break, and the release run's drc passed with 39 such markers among
its 237,502 stock markers.

Fix
---

The grid stage now spaces each pair 1.0 um apart, and the pair on the
slices' middle line still straddles it, with 0.5 um to each side. The gap
between pairs falls from 1.968 to 1.368 um. The join stacks stay at the
M8 straps, so the nearest cuts of each join move from 0.23 to 0.53 um off
the middle line, where sign-off draws each slice's current.

We rebuilt the top from its grid stage with ``make cache-final
cache-views`` at 10 threads (44 min). The grid log joined the same 2,584
crossings on each rail. Placement and the clock tree logs equal those of
the release build, line for line. Global route ended with no overflow, and
detailed route with no violation. Both ECO rounds found nothing to repair::

  ECO round 1 start: setup 25.5 ps, hold 5.4 ps, 0 slew and capacitance misses
  slice clk pins: u_slice0 252.8, u_slice1 248.0, u_slice2 255.4, u_slice3 246.8 ps, earliest 246.8 ps

We judged it with ``signoff run signoff/pdc_cache.toml`` (28 min). Its
levels and record items failed because the working build held no passing
slice run for the slice GDS on disk, so the slices' power was left out of
power and ir. After the slice's own sign-off on that build passed, we ran
``--only power,ir,levels,record`` again, and all four passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (0.4 um)
     - This run (1.0 um)
   * - M8.S.8 markers
     - 39
     - 0
   * - drc stock markers
     - 237,502 in 19 rules
     - 237,197 in 18 rules
   * - ir VDD
     - 1.19% (8.30 mV)
     - 1.44% (10.1 mV)
   * - ir VSS
     - 1.33% (9.33 mV)
     - 1.59% (11.1 mV)
   * - setup, SS
     - +28.6 ps
     - +25.3 ps
   * - hold, FF
     - +6.4 ps
     - +5.4 ps
   * - power
     - 135.6 mW
     - 135.6 mW

The drop rose by 1.8 mV on each rail, against 2.0 mV from the join
resistances in the plan's Power grid section. The worst points did not
move (u_slice1 at 241.14, 109.62 um on VDD and u_slice2 at 341.36,
109.35 um on VSS).

What failed or went unchecked
-----------------------------

- lvs stays open on its n-well item as before (2,208, a ``tool:`` row).
- drc ran on a sample of 220 of the 1,100 windows, as sign-off does by
  default. M8.S.8 markers span the die's width, so any sample found every
  pair before.
- Flat timing and the project's checks were not run on this build. The
  release run that follows runs both.
