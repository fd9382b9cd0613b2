Interface description against the RTL
======================================

We read the interface description statement by statement against the RTL,
the testbench and the reference model, and settled the unclear cases with
short scratch simulations of the RTL (Verilator, one Icarus run), which are
not kept. The port table, requests and responses, reset at the ports, the
register ring and its status table, both register tables and every row of
"Where requests meet" were checked. The scan statements and the pin
heights were checked against the RTL ports and the floorplan script only.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Statement or gap
     - What the RTL does
     - Change
   * - readies and response valids low "from the fourth edge" after
       ``rst_n`` falls, and ``ring_in_ready`` likewise
     - two edges (synchronizer cleared at once, distribution register at
       edge 1, port flops at edge 2)
     - the fourth edge is now stated as the bound, with the design's two
   * - ``ring_in_ready`` low for at least 8 cycles after ``ring_rst_n``
       rises
     - 12 cycles
     - the design's figure is added
   * - the same PSN from both ports gives ``ACCEPTED`` and ``DUPLICATE``
     - only inside the window; outside it both get the same result
     - both cases added
   * - ``test_mode`` passes the resets straight from the ports
     - only the synchronizer flops are bypassed, the distribution registers
       stay
     - corrected
   * - every west pin has its east partner at the same height
     - eight west inputs have no partner
     - turned round, and the eight are named
   * - a core reset shorter than a ``ring_clk`` period, or ``clk`` much
       slower than ``ring_clk``
     - a node can miss the reset mid-handshake and stay busy, or refuse a
       second access with status 2
     - the reset section states that both rest on the specified clocks
   * - what counts as contention for the fixed latency
     - issue gaps of one and three cycles, reverse-map operations of other
       requests, credits, IDs and the holding register
     - listed
   * - a local ID whose index was never created since power-up
     - steers by map fields that nothing has written, so four-state
       simulation gives no response and unknown credits
     - stated in the table, and listed in the README as open
   * - reclaim time, order within a slice, QUEUE_PEAK, FREE_QUEUE after
       reset, ring header fields that nodes leave alone, ``scan_out`` in
       the RTL
     - not stated before
     - stated

Testbench
---------

The testbench judged the ports only from the sixth ``clk`` edge after
``rst_n`` fell, and accepted ``ring_in_ready`` three ring cycles after a
ring reset, both looser than the description. It now judges the ports from
the fourth edge (``RESET_ACTS_CYCLES``) and fails when ``ring_in_ready`` is
high within 8 ring cycles of the release (``RING_WAKE_CYCLES``), at every
release. On a copy with the bounds set to 0 and 12, the bench failed as it
should::

    BENCH FAIL 11075568 ns cycle 9418: port 0 ready while rst_n is low
    BENCH FAIL 10703300 ns cycle 9101: ring_in_ready high 12 ring cycles after ring reset release

``signoff run --only lock,design,bench,gatesim,mutants,coverage`` at each
level then passed on the RTL and both netlists (run tb_interface).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines and branches
   * - slice, run tb_survivors
     - 28 of 30
     - 17 of 20
     - 100%, 99.5%
   * - slice, run tb_interface
     - 28 of 30
     - 17 of 20
     - 100%, 99.5%
   * - top, run tb_survivors
     - 27 of 30
     - 17 of 20
     - 99.6%, 98.4%
   * - top, run tb_interface
     - 27 of 30
     - 17 of 20
     - 99.6%, 98.4%

Specification and integration notes
-----------------------------------

We then read the specification's functional sections against the RTL and
the flow scripts, and the integration notes against the constraints, the
hand-off views, the top's DEF, the grid script and the scan logs of release
1.1. Corrections:

- The ID refill gives one ID a cycle while the map is idle, not one every
  two. A close waits while more than 12 closes and notices are pending,
  which keeps four reclaim-queue places free. Issue stops while the first
  holding entry is full. A local request waits for its map read before edge
  1. A node refuses a packet with status 2 while its previous acknowledge is
  high, rather than waiting.
- The slice outline's description no longer puts the stations in the edge
  strips, since the placer does not.
- The integration notes now give the VSS strap positions from the DEF (no
  strap at 1.740 um), the two M8 rows without joins, the port
  reference registers that the hand-off SDC names and that the chip's tree
  should balance to, the reset and crossing bounds of both modes, the
  uncertainty, derates, supply voltages and power, the inverting scan
  chains, the make targets that build the views, and the SDC files in the
  hand-off folders that are not hand-off files.

The top's LEF obstructed M1 to M7 only where the block has shapes (about
15% of M6 and 8% of M7), so a chip router could have crossed the block
there. The views step now writes it with ``-bloat_occupied_layers``, as the
slice's is written, and every layer is obstructed over the whole die. The
other hand-off views came out as before (``make cache-views`` on the
working build).

The hand-off had no scan order file. The chain trace of ``make
scan-shift`` now also writes the stages of every chain in order
(``scan_order.txt``), and its run on the working build gave the same
lengths and inversions as before. The shift mode has no capture
constraints. That is listed in the notes and not added.

Not checked
-----------

- The reclaim time has no derived worst case. The description gives the
  testbench's case (150 ``clk`` cycles with the transmit port saturated).
- No four-state run sends a local ID that was never created, so the
  unknown credits are known from a scratch simulation only.
- The layout was not rebuilt, because only the testbench and documents
  changed.
