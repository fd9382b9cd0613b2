CI time and the views of the placed slice
=========================================

CI took 40 minutes against the 20 minute aim. Its steps ran one after
the other: the function checks of the slice, then those of the top, the
four-state simulation, the slice's flow through placement, the views of the
placed slice, the top's floorplan and placement, and the early checks. The
function checks took about 30 of the 40 minutes, and mutants took most of
that (923 s at the slice and 837 s at the top). The flow check also started
its own make of the slice placement, apart from the one that the early
checks and the floorplan check used.

Changes
-------

- The top is no longer floorplanned or placed in CI. Its early check runs on
  the synthesized netlist, with the Liberty views and LEF of the placed
  slice (``-D slice_views=build/pdc_slice/placed_views``), so that paths into
  and out of the slices are still judged.
- ``make ci`` runs three lanes side by side, each on half of ``THREADS``:
  the function checks of the slice, those of the top, and the slice's flow
  with every check that reads its database. All of them depend on one make
  target for the placement.
- The floorplan check judges the slice alone in CI (``CACHE_DB`` empty).
  ``make signoff`` runs it on both levels.
- The views of the placed slice have their own folder and target
  (``make slice-placed-views``). The target listed the hand-off netlist and
  SDC, which only the final views write, so every make wrote the views
  again. The top can still be built on them with ``SLICE_VIEW_STAGE=placed``.

Clock insertion in the placed views
-----------------------------------

The placed views gave ``clk`` a clock tree path of 234 to 350 ps at SS,
against 242 to 297 ps from the slice's own tree stage. The view's tree was
built with the SRAM clock pins still on the clock net. The builder gave the
five SRAMs and the 16 queue clock gates a tree of their own and then
balanced the register tree to it::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 13 delay buffers

The tree stage takes the SRAM pins off the net for the build and hangs each
one a buffer below the nearest leaf driver of the ungated registers. The
view's tree now does the same, and the builder inserts 0 or 1 delay buffers.

.. list-table::
   :header-rows: 1

   * - ``clk`` tree path in the slow view (ps, rise)
     - min
     - max
   * - placed view before, 214.65 um outline
     - 234.0
     - 350.2
   * - placed view after, same placed database
     - 249.5
     - 310.1
   * - placed view after, 209.79 um outline (CI run below)
     - 233.0
     - 304.3
   * - final view of the routed slice, 214.65 um outline
     - 220.6
     - 281.5

The remaining 10 to 25 ps over the tree stage's 297 ps come from the SRAM
pins, which the clock tree path includes, and from the placement estimate.

Every Liberty view, of both levels, is written in a session with one corner
loaded and from constraints without ``set_driving_cell``. The filter is now
one procedure (``flow/scripts/view_constraints.tcl``). The slice's fast view
and the top's fast view written by the changed scripts equal the earlier
ones, apart from the order of two arcs.

CI run
------

A clean clone with ``THREADS=4`` ran ``.ci/run`` in 1,906 s (31.8 minutes)
and passed. The machine was shared with other builds at a load of about 14
on 15 cores. The lanes ended as follows:

.. list-table::
   :header-rows: 1

   * - Lane
     - Ends after (min)
     - Longest step
   * - slice flow, early checks, floorplan check
     - 10
     - placement, 2 min
   * - function checks of the top
     - 18
     - mutants, 1,067 s
   * - function checks of the slice
     - 32
     - mutants, 1,905 s

The slice's mutants at two jobs set the time. The run at the default of 12
threads, with six jobs a lane on an idle machine, was not measured.

Later runs
----------

.ci/run passed on clean clones of two later commits: in 16.2 minutes at
``THREADS=8`` while the slice routed beside it, and in 22.3 minutes at
``THREADS=6`` while the top's full sign-off ran with 8 jobs. The slice's
mutants set the time in both.

After the steering change and the extended bench runs, .ci/run passed on a
clean clone of commit 81abe7f in 13.0 minutes at ``THREADS=8``, with an
empty HOME, while the slice's full sign-off ran with 6 jobs beside it. The
slice's mutants (777 s) again set the time.
