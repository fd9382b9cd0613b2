Turns at a busy slice
=====================

The top's steering stage sends the receive port's requests on lane A and
the transmit port's requests and the reclaim engine's free-way commands on
lane B. Each lane word takes a credit of its slice at edge 3.

Cause
-----

While deriving a worst case for the reclaim time, we found none. Lane A
was always judged first at edge 2 (``rx_go`` took any non-zero credit), and
lane B got only what lane A left. A slice answers one request every two
cycles, so once a receive stream to one slice had taken all 16 credits, it
took every credit that came back, and a transmit request or a free-way
command for that slice waited for as long as the stream lasted. The port's
ready does not stop the stream, because it follows only the skid register.
A scratch simulation of the top (Verilator, a probe testbench outside the
repository) showed it:

.. list-table::
   :header-rows: 1

   * - Case
     - Old steering
   * - close, then 3,000 receive requests to slice 2
     - free bit set 6,019 cycles after the close, once the stream ended
   * - 1,000 receive requests to slice 2, close on the transmit port
     - close held at edge 2, notice after 1,965 cycles

The Murphi message model checks deadlock once the ports stop, and a stream
that never stops is outside it. No bench run kept one slice busy from one
port while the other port waited for it.

A first fix gave lane B one turn bit for the whole lane. It was not
enough. A transmit request to another slice, or a free-way command to
another slice, ended lane B's turn, so a command still waited for the whole
receive stream while the transmit port streamed elsewhere, and a transmit
request lost a credit to each free-way command (59 cycles to slice 3). It
was replaced before the top was placed.

Fix
---

``pdc_top_steer`` keeps one turn bit for each slice and one for the last
free ID. Lane A still goes first. Once lane A has taken a credit of a slice
that a transmit request or a free-way command of lane B could have taken,
lane A leaves that slice's last credit to lane B until lane B takes one.
The last free ID is shared the same way. A waiting free-way command keeps
its credit while it waits out the transmit port. The specification's
"Steering and credits" section states the rule and derives the bound of 51
cycles for a transmit request that competes with the receive port for a
busy slice (49 the other way). A first count of 17 requests ahead, and 50
cycles, left out the port's own three requests ahead of it at edge 2, each
of which lets one receive request in. Its "Reclaim" section derives 104
cycles for one reclaim from the close's acceptance.

Two bench runs were extended, so the run count stays at twelve:

- ``back_to_back``: for each slice and each port, one port keeps the slice
  full while the other sends a create, a key update, a local update and a
  close, 61 cycles apart. Each must be answered within 51 cycles, and the
  busy port must be refused around each acceptance, which shows that the
  slice had no credit left.
- ``close_race``: for each slice, the receive port keeps the slice full
  and asks for one peer of a full set in every other request, and the peer
  is closed. No lookup may answer ``CLOSING`` 69 or more cycles after the
  notice (1 to queue it, 21 for the clear and 47 from the command register
  to the completion), and a create cut in at 69 cycles must find the freed
  way.

With the old steering module in a scratch clone, both runs fail
(``signoff run --only lock,design,bench``)::

   fail run/test=back_to_back: BENCH FAIL 9532656 ns cycle 8106: slice 0 kept full by the rx port:
        create tag 692 answered after 286 cycles, the bound is 51
   fail run/test=close_race: BENCH FAIL 6794928 ns cycle 5778: slice 0 kept full by the rx port:
        create 70 cycles after a notice in its set answered RESULT_NACK_RESOURCE

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Old steering
     - New steering
   * - transmit request, receive port keeping the slice full
     - up to 286 cycles in the bench, no bound
     - 36 to 37 cycles (bound 51)
   * - receive request, transmit port keeping the slice full
     - 34 to 35 cycles
     - 34 to 35 cycles
   * - reclaim under a receive stream, last ``CLOSING`` after the notice
     - a create 70 cycles after the notice is refused, no bound
     - 34 cycles (bound 69)
   * - bench throughput, uniform peers
     - 1.559 requests a cycle
     - 1.558 requests a cycle

The bench figures come from ``signoff run --only lock,design,bench`` on the
new RTL. The old-steering figures come from the scratch copy.

Layout
------

The top was rebuilt from synthesis to its views on the working build
(``make cache-views``, 44 minutes at 10 threads). Synthesis gave 18,980
cells against 18,777. The first route stopped in legalization after hold
repair::

   [INFO RSZ-0032] Inserted 109 hold buffers.
   [INFO DPL-0035]  hold2697
   [ERROR DPL-0036] Detailed placement failed.

The three buffers sat on the register ring nets from ``u_slice0`` to
``u_slice1`` (``chain_data[30]``, ``chain_data[31]``, ``chain_valid[1]``),
at their middle in the channel. The channel's fence keeps every cell out
that is not in its group, and the nearest free row was a slice width away,
beyond the legalizer's 80 um. The new top's ring clock reached ``u_slice1``
about 100 ps after ``u_slice0`` at global route (326.4 and 425.7 ps),
where release 1.1 had 30 ps, so hold repair buffered the ring hop that it
had left alone before. The legalization step now adds a cell placed in a
channel to the channel group, and the second route placed four cells there
(``hold2675``, ``hold2685``, ``hold2697`` and ``wire2380``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuilt top
   * - global route overflow
     - 0
     - 0
   * - router violations after detailed route
     - 0
     - 0
   * - setup WNS at SS, sign-off (ps)
     - +25.3
     - +17.7
   * - hold WNS at FF, sign-off (ps)
     - +5.4
     - +3.7
   * - standard cells routed
     - 21,426
     - 21,390
   * - cell area (um2)
     - 2,940.4
     - 2,933.1
   * - power at TT on the workload (mW)
     - 135.6
     - 136.2
   * - flat clock insertion (ps)
     - 567.9
     - 576.5
   * - neighbour skew (ps)
     - 8.1
     - 10.2

The two ECO rounds found nothing to repair (setup 17.4 ps, hold 4.0 ps in
the flow's own report). Flat timing passes in all three modes with hold
+3.7 ps at FF.

Sign-off
--------

The slice's sign-off was run again, because the bench is among its inputs,
and then the top's, both with ``--record``. The slice passes (28 checks,
mutants 28 of 30 and 17 of 20). The top is open on the lvs n-well item
alone (2,208, the ``tool:`` row), with 29 checks passed, mutants 27 of 30
and 17 of 20, hold +3.7 ps at FF and IR drop 1.60%. Two earlier top runs
on this build are not counted. The first judged the slice by its old report,
whose inputs predated the new steering module, and failed ``levels``. The
second started while the slice's run was renewing that report, so it read
no slice power (22.5 mW for the block, IR drop 0.93%) and failed
``levels`` too. Run the slice to its end before the top.
