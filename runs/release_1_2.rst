Release 1.2 run
===============

Release 1.2 is commit b993dd5. It places ``TAPCELL_ASAP7_75t_R`` in the
slice, as the top does (runs/lvs_wells.rst), and adds the ``atspeed`` mode
to flat timing (runs/flat_test_modes.rst). Its RTL is that of run
lane_turns. We ran ``make signoff THREADS=8`` once on a clean clone of the
commit, with build/ an empty folder under /var/cache and an empty HOME.
The run started at 09:28 and ended at 13:31, after 243 minutes,
with exit status 0. For most of that time it shared the machine with a CI
run, bench studies and flat timing runs on the working build, and from
12:23 with the sign-off runs listed under "Runs on the same build".

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - synthesis to clock tree
     - 4 min
     - 10 min
   * - global and detailed route
     - 46 min
     - 33 min
   * - two ECO rounds
     - 58 min (both repaired)
     - 3 min (both passed through)
   * - final database, GDS and views
     - 2 min
     - 1 min
   * - ``signoff run``
     - 17 min
     - 27 min
   * - ``make checks``, fail tests and floorplan check
     - 41 min
     -

The slice's stage logs equal those of release 1.1 up to the tap master.
Its hand-off LEF, Liberty and SDC equal release 1.1's byte for byte, and
its final DEF differs only in the masters of the 3,329 taps and of 7,140
filler and decap cells, which the fill step now takes in the R flavour,
at the same sizes and places. The top's final database and DEF equal those of run lane_turns
byte for byte, so every top figure except those of the merged GDS is that
run's.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/pdc_slice.toml``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/pdc_cache.toml``
     - SIGNOFF PASS, 30 passed
   * - ``make checks``, fail tests, floorplan check
     - every check passes, and each fail test fails its broken input

``lvs`` at the top now reads::

   PASS  lvs          7 of 7 items passed, 498 s
   wells: 0 n-wells reach no tap (fill every row)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, SS
     - +5.4 ps
     - +17.7 ps
   * - hold, FF
     - +10.3 ps
     - +3.7 ps
   * - IR drop, VDD and VSS
     - 0.27% and 0.28%
     - 1.45% and 1.60%
   * - clock slew at TT
     - 45.5 ps
     - 25.7 ps
   * - port skew, clk at SS
     - 31.9 ps
     - 12.0 ps
   * - cell area
     - 3,540.6 um2
     - 2,933.1 um2
   * - power on the workload, TT
     - 28.4 mW
     - 136.2 mW
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 99.5%
     - 99.6%, 98.4%

``make checks`` gave the figures of run lane_turns: flat timing passes in
all four modes at SS and FF (least hold +3.7 ps, ports to top), clock
insertion 576.5 ps at ``u_freemap.u_macro/rclk``, neighbour skew 10.2 ps,
SLVT share 13.2% at the top and 9.5% flat, IR drop 1.88% over both levels,
and the n-well trace passes.

Runs on the same build
----------------------

Commit d795210 adds the testbench check of runs/east_holds.rst and changes
no RTL, constraint or flow file. From a clean clone of it, with build/
linked to this run's folder, we ran:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/pdc_slice.toml --record``
     - SIGNOFF PASS, 27 passed, figures equal to those in runs/signoff.csv
     - 20 min
   * - ``signoff run signoff/pdc_cache.toml --record``
     - SIGNOFF PASS, 29 passed, figures equal to those in runs/signoff.csv
     - 27 min
   * - ``signoff run signoff/pdc_slice.toml --release``
     - SIGNOFF PASS, 28 passed
     - 24 min
   * - ``signoff run signoff/pdc_cache.toml --release``
     - SIGNOFF PASS, 30 passed
     - 25 min

At the release bars the slice-level bench of the east lanes does not count,
so the slice's figures there are those of its main bench alone: mutants 27
of 30 and 16 of 20, coverage 99.1% of lines and 97.4% of branches. The new
check did not change any mutant or coverage figure at either level.

What failed or went unchecked
-----------------------------

- drc ran on a sample of windows (44 of 220 at the slice), as sign-off
  does by default.
- The SRAM views are typical only, so every timing and power figure that
  involves a macro is an estimate.
- The record check compared the figures with runs/signoff.csv and passed.
- ``lock`` printed N/A in every run, because a clean clone has no locked
  limits beside it to compare. ``signoff lock`` in the working tree, on
  the same limits files, passed (``0 of 2 locked files are missing or
  changed``).
- drc at the top ran on 220 of the die's 1,100 windows.
