Clock tree of the top
=====================

The top builds its register trees with the tree builder and the slice
clocks by hand (``flow/scripts/top_cts.tcl``). The slice and SRAM clock pins
are taken off the clock nets before ``clock_tree_synthesis``, so that the
builder sees only the top's flops. Each SRAM clock pin then joins the leaf
net whose driver is nearest. Each slice gets a branch of its own from a
root beside the clock port, with a ``BUFx16f`` in every channel that it
passes. The earliest branch takes a ``BUFx4`` in channel 0 until the four
pins lie within 15 ps. Last, the top's registers are balanced to the
slices' registers, which are the slice pin arrival plus the
``max_clock_tree_path`` of the slice's slow Liberty. The earlier side takes
``BUFx4`` delay cells beside the port, and the top never goes past the
595 ps cap. ``ring_clk`` is built the same way.

After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean register arrival, and
timing and hold are repaired at SS and FF before detailed placement.

Placed-slice abstract
---------------------

The first run used the abstract of the placed slice. That slice has no
clock tree, so its ``clk`` pin carries 1,004 fF and its Liberty gives
384 ps of internal latency. A ``BUFx24`` in the last channel brought the
pins to 660 to 740 ps, and the slice registers to about 1,080 ps. The top
stopped at the cap (584 ps), which left about 500 ps of skew on every lane
between the top and slice 0. Hold repair then filled the top region and
legalization gave up::

   [INFO RSZ-0032] Inserted 3721 hold buffers.
   [INFO DPL-0005] Max displacement: +/- 1481 sites horizontally, +/- 296 rows vertically.
   [ERROR DPL-0036] Detailed placement failed.

The tree cannot be judged on a slice without its own tree. Until the
routed slice views exist, we wrote the same abstract (same script, one
corner a session) from the slice's clock-tree database in a scratch folder
and ran the stage on the committed placement. The LEF is the same as the
placed one (93.96 x 214.65 um, same pins). The slice clock pin then has
1.2 fF and 200 ps of internal latency at SS (116 ps at FF). Every figure
below rests on that abstract and on the typical-only SRAM views, so it is
an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed-slice abstract
     - Abstract of the slice's tree
   * - Slice ``clk`` pins at SS (u_slice0 to 3)
     - 659, 681, 709, 738 ps
     - 260, 265, 264, 255 ps
   * - Slice ``ring_clk`` pins at SS
     - not reached
     - 254, 259, 262, 254 ps
   * - Slice registers (pin plus Liberty latency)
     - 1,081 ps
     - 460 ps
   * - Top ``clk`` registers, mean at SS
     - 584 ps (at the cap)
     - 457 ps (10 delay cells)
   * - Top ``ring_clk`` registers, mean at SS
     - not reached
     - 328 ps against 331 ps in the slices
   * - Hold buffers
     - 3,721, then DPL-0036
     - 661
   * - Setup WNS at SS / FF
     - not reached
     - +28.4 / +262.7 ps
   * - Hold WNS at SS / FF
     - not reached
     - +13.6 / +8.8 ps
   * - Clock buffers, branches and delay cells
     - not reached
     - 455

Every branch has five stages, yet the first trim left 76 ps between slice 0
and slice 3. A hop over a slice (a ``BUFx16f`` and 104 um of wire) costs
about 25 ps more than a ``BUFx4`` in a channel, so six trim cells were
needed on each clock. The slice pins sit at about 260 ps against the
220 ps budget, because the root drives four 90 um wires to channel 0 and
slice 3 is six cells from the port. The flat insertion to the slice
registers is 460 ps, inside the 595 ps cap.

The worst setup path at SS is still the receive counter behind
``req_tx_valid`` (+28.4 ps). The worst hold paths at FF run from slice 0's
response lanes into the response port registers (+8.8 ps).

Not checked
-----------

- Balance is done at SS only. At FF the delay cells shrink more than the
  slice's internal latency, so the top registers lead the slices by a few
  tens of picoseconds there. The hold repair at FF covers it.
- RSZ-0062 stays in the log, as in placement. The misses are scan enable
  paths at the functional period with the test controls released.
