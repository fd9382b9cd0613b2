Khambalia-PDC interface
=======================

The cache is seen from outside through two request ports, two response
ports, the register ring and the test pins. Every accepted request gets one
response on one of the two response ports, and nothing else is presented on
them. The register ring reads and writes the counters and status of the top
and of each slice on its own clock. This note gives what a verifier or an
integrator needs at these pins. The word layouts, result codes and update
rules stay in the Khambalia-PDC specification, and we refer to its sections
by title.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``req_rx_valid``
     - in
     - 1
     - ``clk``
     - receive pipeline offers a request
   * - ``req_rx_ready``
     - out
     - 1
     - ``clk``
     - the cache can take a receive request
   * - ``req_rx_data``
     - in
     - 112
     - ``clk``
     - request word
   * - ``req_tx_valid``
     - in
     - 1
     - ``clk``
     - transmit pipeline offers a request
   * - ``req_tx_ready``
     - out
     - 1
     - ``clk``
     - the cache can take a transmit request
   * - ``req_tx_data``
     - in
     - 112
     - ``clk``
     - request word
   * - ``rsp_a_valid``
     - out
     - 1
     - ``clk``
     - a response is presented on port A
   * - ``rsp_a_data``
     - out
     - 96
     - ``clk``
     - response word
   * - ``rsp_b_valid``
     - out
     - 1
     - ``clk``
     - a response is presented on port B
   * - ``rsp_b_data``
     - out
     - 96
     - ``clk``
     - response word
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - the ring master sends a word
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - the ring can take a packet header
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - header or data word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a word returns from the ring
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - header with status, or data word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - disables the SRAMs and lets both resets bypass their
       synchronizer flops, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - see note
     - scan chain inputs, chain n on bit n
   * - ``scan_out``
     - out
     - 8
     - see note
     - scan chain outputs, held at 0 in the RTL, which has no chains

Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``.

Requests and responses
----------------------

The request and response words, the result codes and what each result
carries are laid out in the specification's "Word formats" section. The
result of each request follows "Lookup and update" in the same document.

Both request ports use the same handshake:

- A request is accepted on each rising ``clk`` edge at which valid and
  ready are both high.
- Ready is driven from a flop and does not depend on valid in the same cycle.
- The cache samples the data only at an accepting edge, so the master can
  hold or change its word, or drop valid, while ready is low.
- Ready is low during reset and initialization, and whenever the port's
  skid register is full because its oldest request waits for a slice
  credit, a reverse-map cycle, a local ID or room in the reclaim queue.
  ``req_tx_ready`` can also fall for a cycle when a free-way command of the
  reclaim engine takes lane B.

The response ports have no ready. Each cycle with valid high carries one
response, and the transport engine must take it at the next edge. A
response can leave on either port, whatever port sent the request, and
bit 59 of the word names the request's port. Responses are matched to
requests by request tag, because responses from different slices leave in
any order. One slice answers in issue order, so one port's requests to one
slice are answered in the order they were accepted.

The fixed latency when nothing contends is in the specification's "Pipeline
and latency" section. Contention includes more than requests to the same
slice in the same cycle:

- a request accepted one or three cycles after another to the same slice,
  because a slice never issues at those gaps and the later one waits a
  cycle,
- reverse-map operations that other requests raise (the map write after a
  ``CREATED`` response, reclaim clears and the free-ID refill), which
  delay a local request's map read,
- waits for a slice credit, a local ID or the slice's holding register.

Under contention a response comes later but is never dropped. The two
request ports take turns at a slice's last credit and at the last free ID,
so one port cannot hold the other off a slice. A request that competes with
the other port for a busy slice is answered at most 51 cycles after it was
accepted in slices 2 and 3, and at most 85 in slices 0 and 1, whose own
responses can wait for a free lane behind responses from the east. A
free-way command for the same slice can delay a transmit request further.
The specification's "Steering and credits" section gives these bounds.
Waits for a map cycle, a local ID or room in the reclaim queue have no
stated bound.

The testbench keeps slice 0 and then slice 1 full from the transmit port
while the receive port sends to the two slices east of it, and fails if a
request to the slice takes more than 85 cycles or two of its responses are
more than 5 cycles apart.

Reset at the ports
------------------

The minimum low times of both resets, and the rule that either can be
asserted alone or with the other at any time, are in the specification's
"Clocks, modes and resets" section. Both clocks must run while a reset is
low.

A core reset must also last longer than one ``ring_clk`` period, so that
every ring node sees it through its synchronizer. The 16 ``clk`` cycles do
at the specified clocks (18.8 ns against 10 ns). A node that misses a core
reset during a ring access stays busy until a ring reset. The status table
of the register ring also assumes the specified clocks. A node refuses an
access with status 2 while the acknowledge of its previous access is still
high in the ring domain, and at the specified clocks that handshake ends
before the next packet can reach the node.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - What the ports show
   * - ``rst_n`` falls
     - Both request readies and both response valids are low at the
       latest from the fourth ``clk`` edge after the fall. The design
       takes two edges. A request accepted after the fall gets no
       response, and one already in flight may or may not get one.
   * - ``rst_n`` low
     - Readies and response valids stay low. The ring keeps working and
       every node answers status 2.
   * - ``rst_n`` rises
     - The core initializes as the specification describes, STATUS bit 0
       is set (see "Registers"), and both readies then rise. A request
       accepted in the first cycle that ready is high is served as usual.
       Every context has been forgotten and every counter reads 0.
   * - ``ring_rst_n`` falls
     - ``ring_in_ready`` is low at the latest from the fourth
       ``ring_clk`` edge after the fall. The design takes two edges. A
       packet in the ring is lost, though a write in it may or may not
       have taken effect. Words that leave ``ring_out`` until
       ``ring_in_ready`` rises again must be discarded by the master.
       Request and response traffic goes on.
   * - ``ring_rst_n`` rises
     - ``ring_in_ready`` stays low for at least 8 ``ring_clk`` cycles, until
       every node has left reset. The design takes 12. A packet accepted
       in the first cycle that it is high is served as usual.

Register ring
-------------

A transfer is a packet of two words on consecutive ``ring_clk`` cycles, a
header and a data word. The header layout and status codes are in the
specification's "Register ring" section, with node 0 for the top and node
1+k for slice k.

From the master's side:

- The header is accepted at an edge where ``ring_in_valid`` and
  ``ring_in_ready`` are high. The data word follows with ``ring_in_valid``
  high in the next cycle, and is taken although ``ring_in_ready`` is
  already low.
- For a write the data word holds the value. For a read its content is
  ignored and the node replaces it with the register value.
- The packet returns on ``ring_out`` as two words with ``ring_out_valid``
  high, the header carrying the status.
- ``ring_in_ready`` stays low from the header's acceptance until the data
  word has left ``ring_out``. Only one packet is in the ring at a time.
- If ``ring_in_ready`` rises again and the packet has not returned, a ring
  reset lost it and the master sends it again.
- The master sends the header with status 0 and the reserved bits 0. Nodes
  do not check the status field. A packet for an absent node returns as it
  was sent, a refused one returns with status 2 and its other fields
  unchanged, and an answered one returns with its reserved bits cleared.
- The data word returns unchanged, except that a read answered with status
  1 carries the register value.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Status
     - Returned when
     - Access
   * - 0
     - no node has that number (5 to 7)
     - none
   * - 1
     - the node did the access
     - done, read value in the data word
   * - 2
     - the node's core was in reset before or during the access
     - none, except for an interrupted write (see "Where requests
       meet")
   * - 3
     - unknown address, or a write to a read-only register
     - none

Registers
---------

Every register is 16 bits and sits in the ``clk`` domain. A write sets the
value. Counters wrap, and a write in the same cycle as a count wins. All
registers are cleared by ``rst_n`` and untouched by ``ring_rst_n``.

Top, node 0:

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - IDENT
     - RO
     - 0xDC04
     - {12'hDC0, 4'(WAYS)}, so 0xDC03 when ``WAYS`` is 3
   * - 0x01
     - STATUS
     - RO
     - 0
     - bit 0 is set once initialization is done, one ``clk`` cycle
       before the readies rise. Other bits read 0
   * - 0x02
     - BOUND_IDS
     - RO
     - 0
     - local IDs bound to contexts, 0 to 4,096. A ``CREATED`` response
       increments it and a free-way completion with the freed flag
       decrements it
   * - 0x03
     - FREE_QUEUE
     - RO
     - 0
     - free-ID queue level, 0 to 8. The queue fills once initialization
       ends. It reads 8 when nothing is in flight, or the number of
       unbound IDs if that is fewer
   * - 0x04
     - RX_ACCEPTED
     - RW
     - 0
     - requests accepted on the receive port
   * - 0x05
     - TX_ACCEPTED
     - RW
     - 0
     - requests accepted on the transmit port
   * - 0x06
     - RECLAIMED
     - RW
     - 0
     - IDs returned to the free bitmap by reclaim
   * - 0x07
     - SCRATCH
     - RW
     - 0
     - no function

Slice k, node 1+k:

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - LOOKUPS
     - RW
     - 0
     - issues, free-way commands included
   * - 0x01
     - CREATES
     - RW
     - 0
     - ``CREATED`` results
   * - 0x02
     - NACKS
     - RW
     - 0
     - ``NACK_RESOURCE`` results
   * - 0x03
     - CLOSES
     - RW
     - 0
     - ``CLOSE_NOTICE`` results
   * - 0x04
     - FREES
     - RW
     - 0
     - ways freed by free-way commands
   * - 0x05
     - QUEUE_PEAK
     - RW
     - 0
     - largest queue occupancy (0 to 16) since the register was last
       written, so writing 0 restarts the measurement. A request counts
       from the edge after its station captured it until its issue. A
       request that issues straight from its station is never stored and
       does not count
   * - 0x06
     - HOLD_CYCLES
     - RW
     - 0
     - ``clk`` cycles with a response waiting in the holding register

When no register has been written since reset and nothing is in flight,
the FREES counts of the four slices add up to RECLAIMED, and BOUND_IDS
equals the number of live contexts, closing ones included.

Where requests meet
-------------------

The requests of one port take effect in acceptance order, except as the
tables below say. Between the two ports the order is free, because either
port can wait for a map read, a credit or an ID while the other goes on. For
any one context, and for any one set, the effect is that of some serial
order that keeps each port's own order. Reclaim's free-way commands join
that order like requests of a third port. The tables below give the outcome
for each place where requests can meet. Where a row says the order is free,
the verifier must accept the outcome of either order.

One context and one set
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two requests of one port to one context, at any spacing
     - Acceptance order. The second response shows the first update (PSN
       base+1 then base gives ``ACCEPTED`` with advance 0, then
       ``ACCEPTED`` with advance 2).
   * - one request from each port to one context
     - Order free. The same PSN inside the window from both ports gives one
       ``ACCEPTED`` and one ``DUPLICATE``. A PSN beyond the window gives
       ``OUT_OF_WINDOW`` to both, and one below it ``DUPLICATE`` to both.
   * - two creates for different peers in one set with one free way
     - The first in slice order gets ``CREATED`` and the other
       ``NACK_RESOURCE``. Acceptance order on one port, free between ports.
   * - any other mix in one set
     - Each request behaves as it would alone, in slice order.

One peer
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - close, then a first packet
     - The close gets ``CLOSE_NOTICE``. The first packet finds only the
       closing way and gets ``CREATED`` in another way, or
       ``NACK_RESOURCE`` when the set has no free way.
   * - first packet, then close
     - The first packet hits the active context and is a plain window
       update. Its local ID is not used. The close gets ``CLOSE_NOTICE``.
   * - two first packets, no context yet
     - The first in slice order gets ``CREATED``. The second hits the new
       context as a window update (``DUPLICATE`` for the same PSN, since the
       base is then PSN+1), and its local ID goes back to the pool.
       Free between ports.
   * - any key request when an active and a closing way hold the key
     - The active way is used. A close moves it to closing as well.
   * - key request other than a first packet, only closing ways
     - ``CLOSING``, from the lowest closing way when several hold the key.
       A close gives no second notice.

One local ID
~~~~~~~~~~~~

A local request always goes to the slice, set and way that its reverse-map
entry holds, valid or not, and the slice compares all 16 bits of the ID.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - local request and a close of the same context
     - Before the close, the window update. After it, ``CLOSING``. Two
       closes give one ``CLOSE_NOTICE`` and one ``CLOSING``, by key or by
       local ID alike.
   * - local request during reclaim
     - ``CLOSING`` until the free-way command frees the way, then
       ``STALE``. Clearing the map entry does not change the answer.
   * - old ID after its index has been reissued
     - ``STALE``, both before and after the new create's map write lands.
   * - new ID sent as soon as its ``CREATED`` response is seen
     - Served as a live context. A local read takes the entry of a queued
       or running create with the same index instead of the macro's.
   * - ID of a create whose ``CREATED`` response has not been seen
     - ``STALE`` or served, whatever the port order.
   * - ID that no context holds, or one issued before a core reset
     - ``STALE``, also for an index that was never created, since the
       initialization sweep sets every map entry's slice, set and way to
       zero. Release 1.2's top kept them through the sweep, so there such a
       request was steered by the macros' power-up contents, and in a
       four-state simulation it got no response and left the slice credits
       unknown. The top of ECO 1 answers it.

A reclaim ends when the ID's bit is set in the free bitmap, which RECLAIMED
counts, and the slice frees the way a few cycles before that. With no other
reclaim under way, the bit is set at most 104 ``clk`` cycles after a close
by key was accepted in slices 2 and 3, and 165 in slices 0 and 1. With
creates queued ahead of the clear the figures are 121 and 182. The bit is
set 35 cycles after the close when both ports are otherwise idle. A close by
local ID can also wait for its map read. At most 16 notices wait at once,
and the last of them has its bit set at most 253 cycles after it entered the
queue. That last figure holds in slices 2 and 3, and in slices 0 and 1 while
no slice east of them sends a response.

The testbench holds the design to two cases. With the transmit port
saturated and three closes accepted on consecutive cycles, a create
accepted 150 ``clk`` cycles after the first close finds the freed way. With
the receive port keeping the slice full, no lookup answers ``CLOSING`` 69 or
more cycles after the notice, and a create accepted 69 cycles after it
finds the freed way.

The generation has four bits. A local ID kept while its index's generation
advances 16 times (once per reclaim and once per core reset) names the
index's current context again.

Shared resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - map operations on indices 2n and 2n+1, which share a word
     - The entries behave as if stored apart. An operation on one leaves
       the other as the earlier operations left it, and a local read of
       one is not disturbed by an operation on the other.
   * - first packet with the free-ID queue empty
     - The request waits at edge 2 under the rule of the specification's
       "Ingress" section and holds back its own port. Only when BOUND_IDS
       reads 4,096 does it go without an ID, and a miss then gets
       ``NACK_RESOURCE``.
   * - first packets of both ports for the last queued ID
     - Order free. Which free ID a create gets is also free.
   * - close racing reclaim of the same context
     - A close that finds the context closing gets ``CLOSING`` and raises
       no notice. After the way is freed, a close by key gets
       ``NO_CONTEXT`` and one by local ID gets ``STALE``. A close by key
       goes to a newer active context of the peer whenever there is one.
       Every ``CLOSE_NOTICE`` returns its ID to the bitmap once.
   * - free-way command and a create in the same set
     - Order free. If the command goes first, the create can take the freed
       way. Otherwise the create takes another free way or gets
       ``NACK_RESOURCE``.
   * - register write in the same cycle as a count
     - The written value stands and that cycle's count is lost.
   * - ring access racing a core reset
     - Status 2, or status 1 when the access was done before the node saw
       the reset. A write answered with status 2 may or may not have taken
       effect. At the specified clocks, a packet whose header is accepted
       at ``ring_in`` up to the first ``ring_clk`` edge after ``rst_n``
       rises can answer status 2, or status 1 with the access done. One
       accepted at the second edge or later is not refused.
   * - ring access racing a ring reset
     - The packet is lost, as described under "Reset at the ports".

Slice ports
-----------

The four slices are copies of one design. Lane words are the packed
``lane_request_t`` (134 bits) and ``lane_response_t`` (128 bits) of
``pdc_pkg``. Every east pin has its west partner at the same height. The
clocks, ``w_rst_n``, ``w_ring_rst_n``, ``w_pos``, ``scan_en`` and
``test_mode`` are west pins without a partner.

.. list-table::
   :header-rows: 1
   :widths: 20 7 10 11 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks
   * - ``w_rst_n``
     - in
     - 1
     - ``clk``
     - synchronous core reset from the top's distribution register,
       registered again inside
   * - ``w_ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - synchronous ring reset, likewise
   * - ``w_pos``
     - in
     - 2
     - static
     - slice position 0 to 3, tied at the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``w_scan_in``
     - in
     - 8
     - see top
     - scan chains from the west
   * - ``w_ring_valid``, ``w_ring_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring from the west
   * - ``w_req_a``, ``w_req_b``
     - in
     - 134
     - ``clk``
     - request lanes A and B from the west
   * - ``w_rsp_a``, ``w_rsp_b``
     - out
     - 128
     - ``clk``
     - response lanes A and B to the west
   * - ``e_req_a``, ``e_req_b``
     - out
     - 134
     - ``clk``
     - request lanes to the east, after this slice's station
   * - ``e_rsp_a``, ``e_rsp_b``
     - in
     - 128
     - ``clk``
     - response lanes from the east
   * - ``e_ring_valid``, ``e_ring_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring to the east
   * - ``e_scan_out``
     - out
     - 8
     - see top
     - tied to zero in the RTL, driven once the flow stitches the chains

At the top, ``u_slice3``'s east inputs are tied to zero and its east lane
outputs are left open. Its ring output returns to the top, which registers
it and drives ``ring_out``.
