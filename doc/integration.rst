Khambalia-PDC integration notes
===============================

The cache is delivered as one hard block, ``pdc_cache``, holding four
placed copies of the hardened ``pdc_slice`` in an east-west row. The
outline is fixed at RTL freeze and is given by the block's LEF. What the
pins do is described in "Khambalia-PDC interface", and the behaviour behind
them in the Khambalia-PDC specification.

Clocks
------

The block needs two clocks, ``clk`` and ``ring_clk``, at the periods of
the specification's clock table. They are asynchronous to each other and
need no phase relation. Both must run while a reset is low. ``clk`` must
also run whenever the ring is used, because every ring access ends with a
handshake into the ``clk`` domain and does not return without it.

The clock insertion target inside the block, to every flop and SRAM pin,
stands in the targets table of the README. The chip's clock tree should
balance the parser's and transport engine's flops to that figure.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and can be driven from any
source. Each is asserted asynchronously and released through a
synchronizer of its own domain inside the block, so the release need not
be aligned to either clock. Their minimum low times are in the specification's
"Clocks, modes and resets" section. The two resets are independent and may
be released in either order.

At power-up we expect this sequence:

#. Start both clocks, with ``test_mode`` and ``scan_en`` low.
#. Hold ``rst_n`` and ``ring_rst_n`` low for at least their minimum times.
#. Release them, in either order.
#. Wait for ``ring_in_ready`` before the first ring access.
#. Wait for ``req_rx_ready`` and ``req_tx_ready``, or poll STATUS bit 0 over
   the ring, before sending requests. The core initializes for about 4,100
   ``clk`` cycles (about 4.8 us) after ``rst_n`` is released.

A core reset alone forgets every context, so the NIC must treat every
delivery context as closed afterwards. Requests in flight when ``rst_n``
falls may get no response, and the transport engine must not wait for
them. Local PDC IDs held from before the reset answer ``STALE``. A ring
reset alone leaves request traffic and the register values untouched, and
only loses the ring packet in flight.

Register ring
-------------

The ring master sends one packet at a time and waits for it to return.
The rules for each word are in the "Register ring" section of the
interface notes. A
master loop looks like this:

#. Wait for ``ring_in_ready``.
#. Send the header and, in the next ``ring_clk`` cycle, the data word.
#. Wait for the two returned words on ``ring_out``.
#. Act on the returned status, as listed in the interface notes. Status 2
   is retried once the core reset is over, and 0 or 3 points to a software
   fault.

A packet lost to a ring reset is recognized as the interface notes
describe, and the master sends it again. The ring pins have their own
budget on ``ring_clk`` in the hand-off SDC.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]`` through the top and
the four slices in order. Chains 0 to 6 hold ``clk`` flops and chain 7
holds ``ring_clk`` flops. In the shift mode both clocks run at the shift period of the
specification, with ``scan_en`` and ``test_mode`` at 1.

Points for the test program:

- ``scan_en`` forces every clock gate on.
- ``test_mode`` disables every SRAM, so capture cycles write no memory. The
  SRAM outputs are then not controlled, and ATPG must treat them as
  unknown.
- ``test_mode`` also takes both resets straight from the pins, past the
  synchronizers, so the tester drives ``rst_n`` and ``ring_rst_n`` directly
  and must hold them high while shifting.
- Synchronizer flops are not in any chain.

Physical
--------

- All pins are on the west edge, grouped as requests, responses, register
  ring, clocks and resets, and test.
- The block routes signals up to M7. M8 and M9 carry the supply over the
  whole block, so chip nets go around it.
- The static IR-drop budget of the block is shared between the levels, 1.0%
  inside the slice and 2.0% at the top.
- The SRAM views of the ASAP7 kit are typical only, so timing figures that
  involve the macros are estimates, derated by 10% in the hand-off SDC.

Hand-off views
--------------

``make`` builds the views of both levels. ``$(HANDOFF)`` stands for the
hand-off folder of the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``pdc_slice``
     - ``pdc_cache``
   * - GDS
     - ``build/pdc_slice/final.gds``
     - ``build/pdc_cache/final.gds``
   * - LEF
     - ``build/pdc_slice/abstract/``
     - ``$(HANDOFF)/pdc_cache.lef``
   * - Liberty, SS and FF
     - ``build/pdc_slice/abstract/``
     - ``$(HANDOFF)/pdc_cache_ss.lib``, ``$(HANDOFF)/pdc_cache_ff.lib``
   * - Netlist
     - ``$(HANDOFF)/pdc_slice.v``
     - ``$(HANDOFF)/pdc_cache.v``
   * - SPEF
     - ``$(HANDOFF)/pdc_slice.spef``
     - ``$(HANDOFF)/pdc_cache.spef``
   * - SDC, functional
     - ``constraints/pdc_slice.func.sdc``
     - ``constraints/pdc_cache.func.sdc``
   * - SDC, scan shift
     - ``constraints/pdc_slice.shift.sdc``
     - ``constraints/pdc_cache.shift.sdc``

Sign-off status
---------------

The block is not signed off until one ``make signoff`` run gives SIGNOFF
PASS at both levels and the project's own checks pass. Until then every
open item stands in ``signoff/pending`` with its best figure.
