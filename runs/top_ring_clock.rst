Top ring clock leaves
=====================

Sign-off of the first routed top found 37 ``ring_clk`` pins over the 60 ps
clock slew limit at TT::

  slew/func/TT fail 113.63 ps (at most 60), u_ring.input_data_q[6]$_DFF_P_/CLK; 37 of 3049 pins over

Cause
-----

The slice branches of ``ring_clk`` are built like those of ``clk``, and their
pins read 7 to 8 ps. The slow pins all hang on the top's register tree. The
tree builder clusters sinks only on a net with more than 150 of them, and the
top has 135 ``ring_clk`` sinks, so it placed no leaf buffers::

  [INFO CTS-0010]  Clock net "ring_clk" has 135 sinks.
  [INFO CTS-0100]  Leaf buffers 0
  [INFO CTS-0101]  Average sink wire length 146.54 um

The sinks hung straight on the 16 points of its H-tree. Every one of those
buffers stood 17 to 84 um from the centre of its sinks, and the routed leaf
nets ran partly on M2 and M3.
``clkbuf_4_7__f_ring_clk`` drove 9 ps at its output and 114 ps at its
farthest flop.

Fix
---

``top_cts.tcl`` now builds the ring's leaves itself before the tree builder
runs on ``clk`` alone. The sinks are grouped by place (at most 12 a group,
20 um from the group's first sink), each group gets a BUFx12f at its centre,
and one BUFx16f beside the port drives the 13 leaves. The slice branches,
trims and balance are unchanged.

Results
-------

Both rows are the top's tree from the same placement, timed at TT on
global-route estimates.

.. list-table::
   :header-rows: 1

   * - tree
     - ring pins over 60 ps
     - worst ring pin slew
     - ring latency at top pins
     - hold buffers at the tree stage
   * - H-tree without leaf buffers
     - 32 of 135
     - 117.8 ps
     - 229.6 to 291.1 ps
     - 257
   * - grouped leaves
     - 0 of 135
     - 17.1 ps
     - 202.9 to 339.6 ps
     - 266

Not checked
-----------

- The new tree was run through the tree stage only, not routed, so the
  figure after extraction and the sign-off clocks check are still open.
- Skew among the top's ring registers rose from 62 to 137 ps, because the
  port group sits beside the root and the ring node 120 um away. The ring's
  port skew limit is 500 ps.
- The ring's slice pins came out 55 ps later than before (305 to 320 ps
  against 253 to 262 ps at placement), with nine trim buffers instead of
  six, although the branches stand in the same places. The cause is not
  traced.
