Flat timing and the port reference
==================================

Flat timing reads both levels' final netlists and the SPEF extracted from
each level's routed database, one session a mode and corner
(``make flat-timing``). These runs used the hand-off views of the slice at
93.96 x 214.65 um and of the top at 509.76 x 218.97 um.

Cause
-----

The first flat runs missed hold on the top's ports into the top's own
registers, by up to 31.1 ps at SS::

   flat func SS: setup WNS 25.4 ps, TNS 0.0 ps, hold WNS -31.1 ps, TNS -396.4 ps
   flat func FF: setup WNS 310.2 ps, TNS 0.0 ps, hold WNS -5.3 ps, TNS -10.4 ps

The top's SDC counts every port delay from the register nearest the mean
clock arrival. Timed alone, the top sees the slices and SRAMs as macros, so
that mean covers the top's own flops. Flat, the same SDC averaged over
every register of the row, and the slices hold most of them. At SS it chose
``u_slice1/u_queue.g_entry[4].stored[102]``, whose early clock arrival in
the hold check is 433.6 ps, against 462.4 ps at the top's own reference
``u_map.u_operations.slots[139]``. Every input port therefore launched
28.8 ps early against the top's registers, which is the whole difference
between -31.1 ps and the -2.3 ps below. The miss came from the reference
and not from the design.

Fix
---

The specification now names the reference (the mean clock arrival of the
top's own flops). The top's SDC calls a procedure of flat timing in place of
its own mean when ``::flat_port_reference`` is set, and that procedure
leaves the slices' registers, the SRAMs and the clock gates out. Its log
names the chosen pin and the mean at each corner. The procedure runs inside
the SDC, after the port loads and driving cells. A first version measured
the clocks before reading the SDC, and its output ports then lost their
wire delay (0.0 ps against 0.3 ps into ``rsp_b_data[48]`` at FF), which
moved the hops into the output ports by 0.2 to 0.3 ps.
The pins are those that the top's own sign-off chose,
``u_map.u_operations.slots[139]`` at SS (mean 496.9 ps) and
``u_steer.lane_b[28]`` at FF (mean 291.4 ps).
The check now also fails if a driver with loads has no extracted wire,
and prints the worst setup and hold slack of every hop between the levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Hold WNS before (ps)
     - Hold WNS after (ps)
     - Setup WNS after (ps)
     - Worst hold endpoint after
   * - func SS
     - -31.1
     - -2.3
     - 25.4
     - ``scan_in[3]`` into ``u_map.u_operations.slots[164]``
   * - func FF
     - -5.3
     - -4.2
     - 310.6
     - ``req_rx_data[85]`` into ``u_ingress_rx.skid_q[85]``
   * - shift SS
     - -29.1
     - -2.3
     - 467.6
     - ``scan_in[3]`` into ``u_map.u_operations.slots[164]``
   * - shift FF
     - -5.7
     - -4.2
     - 783.2
     - ``req_rx_data[85]`` into ``u_ingress_rx.skid_q[85]``

The misses left are the top's own. Sign-off of the top alone reports the
same endpoints and slacks (-2.3 ps at SS and -4.2 ps at FF), and they wait
for the top's timing ECO. Every hop between the levels meets setup and hold
in both modes. The tightest hold is 35.9 ps at FF, from ``u_slice0`` into
the top's response port register.

Not checked
-----------

The runs rest on the old outline and on the typical-only SRAM views, so the
figures are estimates until the release build repeats them.
