Top scan-enable nets, SRAM clock leaves and slice branches
=========================================================

The top's sign-off on the 53% slices left three misses in the flow's reach:
171 scan-enable pins over the 320 ps slew limit, six clock pins over 60 ps
at TT, and a flat clock insertion of 607.6 ps against 595 ps.

Scan-enable nets
----------------

The worst pins share one net, ``net1079``, driven by a BUFx16f at the west
edge. It has 100 SE loads in a box of 10 x 24 um, and extraction reads
16 fF of wire and 96 to 122 fF of pins::

  load_slew1088/Y ^ 53.49:106.36
  u_reclaim.u_notices.slots[52]$_DFF_P_/SE ^ 53.49:512.68

The driver's own slew is 106 ps. The rest comes from the route, which
strings 100 pins one after another on the lower layers, while repair judged
the net on a Steiner estimate within the limit. Besides clk and ring_clk, the
placed top had 52 nets of more than 33 pins. The ECO stage could not mend them either,
because both modes hold ``scan_en`` constant and the stage left SE pins out
of its count.

Fix: the top's flow sets a fanout limit of 32 for repair (not in the
constraints, which sign-off reads), so repair splits these nets at
placement. The placed and clocked test top had no data net over 33 pins.
The ECO stage now counts SE pins and frees the scan controls while
repair_design runs, as the slice's does.

SRAM clock pins
---------------

The six slow clock pins hang on ``clkbuf_leaf_80_clk`` (BUFx12f), which
also drove the two 25 fF clock pins of ``u_freemap.u_macro``, 20 um away::

  Pin capacitance: 57.73-60.60
  clkbuf_leaf_80_clk/Y ^ 35.98:78.26
  u_freeid.buffer_q[48]$_DFF_P_/CLK ^ 35.98:92.60

Fix: each SRAM now gets a leaf buffer of its own, fed from the input of the
nearest leaf driver, so it is clocked at that leaf's level. The test top's
tree stage placed three (``u_freemap``, ``u_revmap0``, ``u_revmap1``) and read
46.7 ps of worst clock pin slew on placement estimates.

Slice clock pins
----------------

The tree stage evens the four slice pins on placement estimates (spread
6.5 ps), with BUFx4 delay buffers on the branches to the nearer slices.
Routed and extracted, they spread 29.4 ps:

.. list-table::
   :header-rows: 1

   * - Slice
     - Tree stage (ps)
     - Global route (ps)
     - Extracted (ps)
   * - ``u_slice0``
     - 256.4
     - 306.2
     - 278.9
   * - ``u_slice1``
     - 259.1
     - 353.9
     - 295.6
   * - ``u_slice2``
     - 259.2
     - 394.6
     - 301.1
   * - ``u_slice3``
     - 252.8
     - 366.1
     - 271.7

The latest pin plus the slice's own tree (up to 293.4 ps, and a few ps more
in flat timing) gave the 607.6 ps. The global-route estimate is no guide
here, so the trim moved to the ECO stage, on extracted wires. A branch more
than 10 ps later than the earliest takes SLVT for its delay buffers, one at
a time, which keeps their footprint and wires, and gives up a whole delay
buffer (about 47 ps) only if that brings it nearer the earliest. On the
routed top of the 53% build, in a session with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Slice
     - Routed (ps)
     - After SLVT delay buffers (ps)
   * - ``u_slice1``
     - 295.6
     - 278.0 (three buffers)
   * - ``u_slice2``
     - 301.1
     - 281.9 (two buffers)

The latest pin then is 281.9 ps, about 13 ps under the limit with the slice
tree of that build.

Results
-------

The top was rebuilt from synthesis on the slice of runs/slice_slew_eco.rst
(commit 29988c1, 8 threads). Global route read no slew or capacitance miss
(31 before). Both ECO rounds found nothing to repair after the clk trim,
which took SLVT for seven delay buffers::

  slice clk pins: u_slice0 256.6, u_slice1 275.4, u_slice2 271.9, u_slice3 245.4 ps, earliest 245.4 ps
  slice clk pins: u_slice0 252.0, u_slice1 250.1, u_slice2 254.7, u_slice3 245.5 ps, earliest 245.5 ps

.. list-table::
   :header-rows: 1

   * - Item
     - 53% build before
     - This build
   * - scan-enable pins over 320 ps at SS
     - 171 (512.7 ps)
     - 0
   * - clock pins over 60 ps at TT
     - 6 (71.2 ps)
     - 0
   * - slice clk pins, extracted (ps)
     - 271.7 to 301.1
     - 245.5 to 254.7
   * - flat clock insertion
     - 607.6 ps (fails)
     - 567.0 ps
   * - neighbour skew
     - 28.2 ps
     - 7.9 ps
   * - setup at SS, hold at FF
     - +14.7, +2.9 ps
     - +28.6, +6.4 ps
   * - top sign-off
     - FAIL, 23 passed
     - OPEN, 30 passed, lvs open on its well item

The top's sign-off reads 2,208 untapped n-wells on this build (2,016
before); the item stands as a tool limit, and ``make well-taps`` passes.
The release build runs at the make file's 10 threads, so its top can
differ from this one.
