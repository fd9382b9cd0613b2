Top scan order and the logic comparisons
========================================

The full sign-off run of ``pdc_cache`` on the second build (509.76 x
218.97 um) failed ``equiv`` and ``rtl``::

   macros    8 of 2486 macro inputs differ from the synthesised netlist: u_slice0/w_scan_in[0], ...
   registers 2 of 3047 registers' next states differ from the RTL: u_steer.lane_a[133], u_steer.lane_b[131]
   macros    9 of 2486 macro inputs differ from the RTL: u_slice0/w_scan_in[0], ...
   note: 4 registers of the RTL have no partner: lane_b[133], request[267], request[265], request[133]

We rebuilt the top from synthesis through the clock tree on the same slice
views (slice outline 93.96 x 214.65 um) and ran both checks on the placed
and on the clock-tree database.

Causes
------

- Placement stitched the top's flops ahead of ``u_slice0``, from
  ``scan_in`` to the slice's ``w_scan_in``. The RTL ties ``scan_in``
  straight to that pin, so the eight slice scan inputs differed in both
  checks, and ``[[inserted]]`` had to name ``scan_in`` as rewired.
- Each ingress stored the constant ``valid`` and ``port`` bits of its
  resolved request in ``request_q``, which has no reset. Synthesis took
  them as constants (the initial value is free), while the RTL kept three
  flops that become 1 only after the first request: ``request[133]`` and
  ``request[267]`` (valid) and ``request[265]`` (port of the transmit
  side). The receive port bit is 0 and matched.
- ``u_steer.lane_a[133]`` and ``lane_b[131]`` copy those bits, so their
  next states in the RTL depend on the unpaired flops and differ.
- Lane B carries transmit requests and reclaim commands, both of port 1,
  so its ``port`` and ``valid`` flops always hold the same value.
  Synthesis merged them into ``lane_b[131]`` and left ``lane_b[133]`` of
  the RTL without a partner. The ninth slice input, ``u_slice0/w_req_b[133]``,
  is driven by that merged flop in the netlist and by the unpaired
  ``lane_b[133]`` in the RTL.

Fixes
-----

- ``flow/scripts/top_place.tcl`` now stitches the top's flops at the tail
  of each chain, from the return repeater in channel 0 to ``scan_out``,
  snaking from east to west. ``scan_in`` reaches ``u_slice0`` as the RTL
  has it, and ``[[inserted]]`` lists ``scan_out*`` alone.
- ``pdc_top_ingress`` sets ``valid`` and ``port`` after ``request_q``
  instead of storing them.
- ``pdc_top_steer`` drives lane B's ``port`` bit from its ``valid`` flop,
  so the RTL holds one copy.

The testbench passes all 16 items with the same figures (1.559 requests a
cycle, 16 cycles, spread 0), and the four-state run passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build, full sign-off
     - Placed database
     - Clock-tree database
   * - ``equiv`` macro inputs proved
     - 2478 of 2486
     - 2486 of 2486
     - 2486 of 2486
   * - ``rtl`` macro inputs proved
     - 2477 of 2486
     - 2486 of 2486
     - 2486 of 2486
   * - ``rtl`` registers differing
     - 2
     - 0
     - 0
   * - ``rtl`` registers resting on random runs
     - 20 (``crc_q``)
     - 6 (``crc_q``)
     - 6 (``crc_q``)
   * - RTL registers without a partner
     - 4
     - 0
     - 0

Timing is taken as the flow reports it, at SS and FF with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build
     - This build
   * - setup WNS at SS, placement, ideal clocks
     - +18.2 ps
     - +10.9 ps
   * - hold WNS, placement, ideal clocks
     - +12.0 ps
     - +11.8 ps
   * - setup WNS at SS, clock tree
     - +18.7 ps
     - -0.1 ps
   * - hold WNS at FF, clock tree
     - +9.8 ps
     - +10.0 ps
   * - hold buffers of the tree stage
     - 257
     - 262

The scan shift check passes on the placed database, and the chains keep
their lengths (2,611 to 2,616 flops on ``clk``, 473 on ``ring_clk``). On
the clock-tree database with placement parasitics, the return from
``u_slice3`` into the first top flop has +455.1 ps of setup in the
functional mode, where it had +21.9 ps into ``scan_out[0]`` at the same
stage. ``scan_in`` into ``u_slice0`` has +91.7 ps of hold (functional) and
+96.3 ps (shift), and the last top flop reaches ``scan_out`` with +384.3 ps
of setup and +93.3 ps of hold.

The setup miss of 0.1 ps at the tree stage is on ``req_rx_valid`` into
``u_registers.rx_accepted_q[14]``, the same group of paths that was worst
before (+18.7 ps on the transmit side), and is left to the repair after
global route. This build stopped at the clock tree, so routing, extraction
and the routed checks were not run on it.
