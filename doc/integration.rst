Khambalia-PDC integration notes
===============================

The cache is delivered as one hard block, ``pdc_cache``, holding four
placed copies of the hardened ``pdc_slice`` in an east-west row. Its outline
is fixed at RTL freeze and is given by the block's LEF. What the pins do is
described in "Khambalia-PDC interface", and the behaviour behind them in the
Khambalia-PDC specification. This note gives only what the chip needs to
place, feed, clock, constrain and test the block.

Pins
----

Every signal pin is on the west edge, on M4, grouped by interface. The table
is generated from the routed hand-off top (``make bus-layers``), whose die
is 495.94 x 218.97 um. ECO 1 leaves every pin where release 1.2 put it.

.. include:: bus_layers.rst
   :start-after: Signal pins of the top, by edge and layer.
   :end-before: Signal pins of the slice, by edge and layer.

Signals route inside the block up to M7, and M6 and M7 are used over the
whole row, so chip signals must go around the block. M8 and M9 carry only
the block's supply. The LEF obstructs every layer over the whole die.

Supply connection
-----------------

The block's grid runs on M8 and M9 over the whole die and reaches the
slices' M5 straps through via stacks where an M8 strap crosses them (2,584
joins a rail). The southernmost VDD row and the northernmost VSS row of M8
lie outside the slices' M5 pins and have no joins. The chip's grid must
land 16 um bump pads on the block's M9 straps, one pad of each rail every
50.112 um in x and in y (half the slice pitch). Centres are given from the
lower left corner of the die (495.94 x 218.97 um). The LEF shows the M9
straps only as short pin stubs at the north and south edges and covers the
rest of M9 with an obstruction, so the strap positions below come from the
block's DEF and GDS.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres x (um)
     - Pad centres y (um)
     - M9 straps (1.6 um wide), centres x (um)
   * - VDD
     - 15.660 + 50.112 i, i = 0 to 9
     - 9.261 + 50.112 j, j = 0 to 4
     - 4.524 + 5.568 k, k = 0 to 88
   * - VSS
     - 40.716 + 50.112 i, i = 0 to 9
     - 9.261 + 50.112 j, j = 0 to 4
     - 7.308 + 5.568 k, k = 0 to 87

The row at y = 109.485 um runs on the middle line of the slices' supply
straps, and the drop figures hold only with that row in place. The east
VSS column (x = 491.724 um) stands 4.2 um inside the east edge, so its pads
reach 3.8 um past the block and only their part over the block feeds it.
Each of those pads feeds two VSS straps, not three, and the drop analysis
has 145 VSS points against 150 VDD points. No other pad reaches past an
edge. A denser or wider
landing does no harm. The top's
grid stage writes these points (signoff/pdc_cache.power.toml), and the
top's sign-off feeds its drop analysis there.

The static drop budget of 3% per rail is shared out as 2.0% at the top and
1.0% inside the slice. The slice's own run reads 0.27% on VDD and 0.28% on
VSS (the slice's sign-off in release 1.2). The top's figure is in the README's table. The
chip's own grid and bumps come on top of this.

Clocks
------

The block needs ``clk`` (1176 ps) and ``ring_clk`` (10 ns). They are
asynchronous to each other and need no phase relation. Both must run while
a reset is low. ``clk`` must also run whenever the ring is used, because
every ring access ends with a handshake into the ``clk`` domain and does not
return without it. At other times either clock may stop.

The clock insertion inside the block is at most 595 ps at SS to every flop
and SRAM pin, slices included, measured flat from the clock port. The
ECO'd top reaches 577.2 ps at SS, at the read clock pin of
``u_freemap.u_macro`` (targets check of ``make checks-eco1``, runs/eco1.rst),
and release 1.2's top 576.5 ps there. The chip's tree should balance the
parser's and transport engine's flops to the port reference register below,
not to that limit.

Port budgets
------------

The hand-off SDC holds these budgets. Delays count from the clock arrival at
the block's port reference register, the top flop nearest the mean clock
arrival of the top's flops ("Port budgets and their clock reference" in the
specification). The register can differ between corners and modes. The
hand-off SDC is written at SS in the functional mode and names
``u_freeid.u_queue.slots[112]`` for ``clk`` and ``u_ring.busy_q`` for
``ring_clk``. Every minimum delay is 0 ps and outputs are timed into 5 fF.
The block was signed off with its inputs driven by a ``BUFx2_ASAP7_75t_R``,
which the hand-off SDC leaves out so that the chip sets its own drivers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``req_rx_valid``, ``req_rx_data``, ``req_tx_valid``, ``req_tx_data``
     - ``clk``
     - 470
     -
   * - ``req_rx_ready``, ``req_tx_ready``
     - ``clk``
     -
     - 470
   * - ``rsp_a_*``, ``rsp_b_*``
     - ``clk``
     -
     - 590
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,500
     - 4,500
   * - ``scan_in[0:6]``, ``scan_out[0:6]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 40% of the period
     - 40% of the period
   * - every port, shift mode
     - both, 10 ns
     - 4,000
     - 4,000

The table's scan-port rows hold for ``scan_in`` and ``scan_out``.
``scan_en`` and ``test_mode`` are held at 0 by case analysis in the
functional mode and at 1 in the shift mode, so sign-off never times their
delays. The specification defines no capture mode. Our flat timing check
(``make flat-timing``) times one at the shift period: the shift mode's
constraints with ``scan_en`` free, so that the functional and scan inputs
of every flop are timed at 10 ns and ``scan_en`` reaches every SE pin with
4,000 ps of input delay against each shift clock. That covers a capture
cycle at the shift clock and the switch of ``scan_en`` on either side of
it. The worst hold at a switching SE pin is 6.3 ps at FF, at a flop of the
top's transmit ingress. A fourth mode, ``atspeed``, times a launch and a
capture pulse at the functional clocks: the functional constraints with
``test_mode`` held at 1, so that the resets come from their pins and the
SRAMs are disabled (runs/flat_test_modes.rst). The tester must switch
``scan_en`` at the shift clock, since only the capture mode times it.

OpenSTA passes no clock through an ``ICGx1_ASAP7_75t_R`` whose SE pin is
held at 1, and times nothing at the registers behind it. The flat check
therefore holds only the scan flops' SE pins at 1 in the shift mode, and
the queue's clock gates take ``scan_en`` as data. An OpenSTA session that
reads the shift SDC as it stands leaves the queue entries of every slice
untimed (8,064 flops at the top).

``rst_n`` and ``ring_rst_n`` are not timed to a clock edge. The SDC bounds
each from the pin with ``set_max_delay -ignore_clock_latency`` and checks no
hold: ``rst_n`` to 1,176 ps in both modes, and ``ring_rst_n`` to 10 ns.
Paths between ``clk`` and ``ring_clk`` end in two-flop synchronizers or in
registers that the handshake holds stable, so they are bounded the same
way to 1,176 ps with no hold check, in both modes.

Both modes take 35 ps of setup and 8 ps of hold uncertainty on each clock,
a 5% derate on cells and nets, and another 10% on the top's SRAMs, whose
views are typical only. The supply is 0.63 V at SS, 0.70 V at TT and
0.77 V at FF. The top's sign-off reads 136.2 mW at TT on the testbench's
workload, of which each slice draws 28.4 mW.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and can be driven from any
source. Each is asserted asynchronously and released through a
synchronizer of its own domain inside the block, so the release need not
be aligned to either clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - about 4,100 ``clk`` cycles (4.8 us) of initialization, then
       ``req_rx_ready`` and ``req_tx_ready`` rise
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_in_ready`` rises once the ring side of every node is out of
       reset

The two resets are independent and may be released in either order. At
power-up we expect this sequence:

#. Start both clocks, with ``test_mode`` and ``scan_en`` low.
#. Hold ``rst_n`` and ``ring_rst_n`` low for at least their minimum times.
#. Release them, in either order.
#. Wait for ``ring_in_ready`` before the first ring access.
#. Wait for ``req_rx_ready`` and ``req_tx_ready``, or poll STATUS bit 0 over
   the ring, before sending requests.

A core reset alone forgets every context, so the NIC must treat every
delivery context as closed afterwards. Requests in flight when ``rst_n``
falls may get no response, and the transport engine must not wait for
them. Local PDC IDs held from before the reset answer ``STALE``. A ring
reset alone leaves request traffic and the register values untouched, and
only loses the ring packet in flight.

Register ring
-------------

The ring runs from ``ring_in`` through the top's node, the four slices in
order and back through the top to ``ring_out``, all on ``ring_clk``. The
ring master sends one packet at a time and waits for it to return. The
rules for each word are in the "Register ring" section of the interface
notes. A master loop looks like this:

#. Wait for ``ring_in_ready``.
#. Send the header and, in the next ``ring_clk`` cycle, the data word.
#. Wait for the two returned words on ``ring_out``.
#. Act on the returned status, as listed in the interface notes. Status 2
   is retried once the core reset is over, and 0 or 3 points to a software
   fault.

A packet lost to a ring reset is recognized as the interface notes
describe, and the master sends it again.

Scan
----

Eight chains run from ``scan_in[n]`` through the four slices in order and
then through the top's flops to ``scan_out[n]``. Chains 0 to 6 hold ``clk`` flops and chain 7 holds
``ring_clk`` flops. In the shift mode both clocks run at 10 ns, with
``scan_en`` and ``test_mode`` at 1. The lengths below are counted by the
placement steps of the release 1.2 build at both levels, and the scan
trace of ``make checks`` reads the same on the release 1.2 and ECO 1 tops,
which have the same flops. Each chain holds its top flops and four slice
segments.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Top flops
     - Flops a slice
     - Length
   * - 0, 1, 3, 5
     - ``clk``
     - 416
     - 549
     - 2,612
   * - 2, 4
     - ``clk``
     - 417
     - 549
     - 2,613
   * - 6
     - ``clk``
     - 417
     - 550
     - 2,617
   * - 7
     - ``ring_clk``
     - 129
     - 86
     - 473

Points for the test program:

- ``scan_en`` forces every clock gate on.
- ``test_mode`` disables every SRAM, so capture cycles write no memory. The
  SRAM outputs are then not controlled, and ATPG must treat them as
  unknown.
- ``test_mode`` also takes both resets straight from the pins, past the
  synchronizers, so the tester drives ``rst_n`` and ``ring_rst_n`` directly
  and must hold them high while shifting.
- Synchronizer flops are not in any chain.
- From the shift mode until the core and ring resets that follow, the
  functional outputs are undefined, and the request ports and the ring must
  be left idle.
- The scan flop (``SDFHx1``) has only an inverted output, so a chain of odd
  length inverts its data. Chains 0, 3 and 7 invert, and the others do
  not.
- ``make scan-shift`` writes every chain of both levels, stage by stage
  from the scan input to the scan output, to
  ``build/scratch/checks/scan_shift/scan_order.txt``. A top chain lists the
  four slice segments and then the top's flops. The slice's chains are
  stitched after placement and reordered by the clock tree step, so the
  order holds only for the build that it was traced on.

Hand-off views
--------------

The hand-off top is the top of ECO 1. It is release 1.2's routed top with
24 gates and one buffer added in free sites beside the reverse-map
macros, so that the reverse map's initialization sweep writes every
entry's slice, set and way as zero (the specification's "Clocks, modes
and resets"). No cell of the release top moved or changed size, and the pins,
pin order, outline, placement and clock tree equal release 1.2's, as the
ECO's sign-off checks. Only the 50 nets that the change names were routed,
so every other wire, the clock wires included, is release 1.2's. The
ECO's sign-off passes. Nothing changed at the pins, so the LEF, the port
budgets and this note's tables hold for both tops. The slice is release
1.2's.

``make slice-final slice-views cache-final cache-views`` builds the views
of release 1.2 into the build folder, ``make eco1-final eco1-views`` then
those of the ECO'd top from release 1.2's final database, and ``make
signoff`` builds all of them from a clean checkout before it runs sign-off.
Plain ``make`` runs the CI steps only. The Liberty corners are SS
(``slow``), TT (``typical``) and FF (``fast``), each written in a session
of its own. The supply pins are POWER and GROUND pins in the LEF, but
plain inputs in the Liberty views, and the netlists hold no supply ports.
The SDC of each mode is kept in ``constraints/``, and the views step
writes the functional one at SS as the tool reads it back, without the
driving cells.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - View
     - Make target
     - ``pdc_slice``
     - ``pdc_cache``, ECO 1 (hand-off)
   * - GDS
     - ``slice-final``, ``eco1-final``
     - ``build/pdc_slice/final.gds``
     - ``build/pdc_cache_eco1/final.gds``, slices merged
   * - LEF
     - ``slice-views``, ``eco1-views``
     - ``build/pdc_slice/abstract/pdc_slice.lef``
     - ``build/pdc_cache_eco1/handoff/pdc_cache.lef``
   * - Liberty
     - ``slice-views``, ``eco1-views``
     - ``build/pdc_slice/abstract/pdc_slice.CORNER.lib``
     - ``build/pdc_cache_eco1/handoff/pdc_cache.CORNER.lib``
   * - Netlist
     - ``slice-views``, ``eco1-views``
     - ``build/pdc_slice/handoff/pdc_slice.v``
     - ``build/pdc_cache_eco1/handoff/pdc_cache.v``
   * - SPEF
     - ``slice-views``, ``eco1-views``
     - ``build/pdc_slice/handoff/pdc_slice.CORNER.spef``
     - ``build/pdc_cache_eco1/handoff/pdc_cache.CORNER.spef``
   * - SDC, functional
     - ``slice-views``, ``eco1-views``
     - ``constraints/pdc_slice.func.sdc``, and as written
       ``build/pdc_slice/handoff/pdc_slice.sdc``
     - ``constraints/pdc_cache.func.sdc``, and as written
       ``build/pdc_cache_eco1/handoff/pdc_cache.sdc``
   * - SDC, scan shift
     - none (source file)
     - ``constraints/pdc_slice.shift.sdc``
     - ``constraints/pdc_cache.shift.sdc``

Release 1.2's top keeps its views under ``build/pdc_cache/`` (``make
cache-final cache-views``), in the same files. It is the ECO's starting
point and is not for hand-off, because a local request that names an
index never created since power-up is steered there by the reverse-map
macros' power-up contents.

The source SDC files in ``constraints/`` read ``/opt/signoff/sdc.tcl`` to
find the port reference register. The SDC written by the views step names
that register directly and stands alone. The shift mode has no such
written copy, so its SDC needs that file, and the folders also hold
``pdc_cache.CORNER.sdc`` and ``abstract/pdc_slice.CORNER.sdc``, which are
the source SDC without the driving cells, used to write each corner's
Liberty, and not hand-off files.

What is not signed off
----------------------

The block is signed off only when one ``make signoff`` run gives SIGNOFF
PASS at both levels and the project's own checks pass. The README lists the
verdict of the last run and every open item. An open sign-off item would
stand in ``signoff/pending`` with its figure; there is none, and the file
is absent. Beyond
those, the following are outside what the block's sign-off can show:

- The SRAM views of the ASAP7 kit are typical only, so every timing and
  power figure that involves a macro is an estimate, derated by 10% in the
  SDC.
- The macros have no layout, and the GDS holds them as empty cells. DRC and
  LVS cover everything around them and nothing inside.
- The static drop is judged with the block's own feed model, not with the
  chip's grid.
- Flat timing covers both levels of the block, not the parser and transport
  engine, which the port budgets stand for.
- The scan chains are checked by a shift simulation through every chain.
  No ATPG has been run.
- The slices and the top use one tap cell, ``TAPCELL_ASAP7_75t_R``. With
  another flavour in the slices, the top's sign-off reported the slices'
  n-wells as untapped, although the slice's own run passed them. A chip
  that places the block must not swap its tap cells to another flavour
  without running the n-well check at the chip level.
