Khambalia-PDC specification
===========================

Khambalia-PDC is the packet-delivery context cache of an 800G NIC port. It
holds up to 4,096 live delivery contexts, each with a 64-packet receive
window, and serves a receive and a transmit request stream at 850 MHz in
ASAP7. The design is a top level, ``pdc_cache``, with four copies of one
hardened slice, ``pdc_slice``, standing in an east-west row. Each slice is a
4-way, 256-set cache of contexts. The top hashes or looks up each request,
sends it east to its slice on a request lane, and returns the slice's answer
on a response lane. Every request gets exactly one response, 16 cycles after
it is accepted when nothing contends.

This document is the specification. The interface description gives the
ports and registers as a verifier sees them, and the bus plan the lanes
between the levels.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1176 ps (850.3 MHz)
     - request and response ports, slices, reverse map, reclaim
   * - ``ring_clk``
     - 10 ns
     - register ring, asynchronous to ``clk``

The functional mode is ``func``. In the scan shift mode, ``shift``, both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the top. Each
is synchronized in its own domain by two flops, registered once more at the
top and distributed as a synchronous reset. Each slice registers its copies
once more. Every other register has a synchronous reset or none, so that
every functional register can become a scan flop.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ingress, reverse-map engine, steering credits, free IDs, reclaim,
       response registers, the slices' queues and pipelines, every counter
       and the scratch register, and the core side of every ring node
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring side of every ring node and the ring input control

The 16-cycle figure covers the two synchronizer flops, the distribution
register, the slice register and a margin for the release edge. It is also
longer than one ``ring_clk`` period (18.8 ns against 10 ns), so every ring
node sees a core reset through its own synchronizer. Four ring
cycles cover the ring side likewise. Both resets may be asserted together or
alone, at any time and in any cycle of a transfer between the clocks.

After ``rst_n`` is released, the core initializes:

- every slice writes all 256 words of its tag macro to zero (all ways free),
  one word a cycle;
- the top writes all 64 rows of the free bitmap to ones;
- the top reads every reverse-map word and writes it back to both copies
  with both entries invalid, their generations advanced by one and their
  slice, set and way set to zero, two cycles a word, about 4,100 cycles in
  all.

``req_rx_ready`` and ``req_tx_ready`` stay low from reset until the map
sweep and the bitmap fill are done. The ready logic does not wait for the
slices' 256-cycle tag clear, and a slice drops lane words that reach it
while it clears. This is safe only because the map sweep takes far longer. Context macros are not cleared, because a context word is only read
behind a non-free way slot.

The sweep sets the location of every entry because steering reads it for
any local request, created or not. A request whose index was never
created (or not since the last core reset) is sent to way 0 of set 0 in
slice 0. That slice answers ``STALE`` at the usual 16 cycles, because its
tag sweep has freed the way, or because a context created there since holds
an ID with another index. Steering reads no other field of a map entry, so
nothing that decides where a request goes or what it is told depends on the
macros' power-up contents. The generation still starts from those contents,
which only the free-ID refill and the match of a clear read, and any
starting value serves both.
Release 1.2's top kept the old location through the sweep. It is
superseded by the top of ECO 1, which makes this change on its routed
database.

A reset of the core alone forgets every context. Because the reverse-map
generations advance, a local PDC ID issued before the reset answers
``STALE`` after it, unless the index's generation has since advanced 16
times (once for each reclaim and once for each core reset). A
reset of the ring alone leaves the core running. A ring access that was under
way is lost, and ``ring_in_ready`` stays low until the ring side of every node has left
reset (``ring_in`` accepts nothing while the logic behind it is in reset).

Port budgets and their clock reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input and output delay of the top, in both modes, counts from the
clock arrival at the top's own flops. At each corner we take the arrival of
the clock's rising edge at the clock pin of every edge-triggered flop of the
top level, midway between its early and late value, and average it over
those flops. The SRAMs, the clock gates and every register inside the slices
are left out. The reference pin is the clock pin of the top flop whose
arrival lies nearest that mean, so it can differ between corners and modes.

The top's SDC applies this rule after its port loads, driving cells and
derates are set. Timed alone, the top sees the slices and SRAMs as macros,
so the SDC's own mean already covers the top's flops only. Flat timing of
the row sets ``::flat_port_reference`` to a procedure of its own, which
the SDC calls in place of that mean and which applies the same rule to the
flops outside ``u_slice0`` to ``u_slice3``. Sign-off never sets the
variable. The flat log names the chosen pin and the mean at each corner.

This reference stands for the parser and the transport engine, whose flops
the chip's tree balances to the block's port registers. Every request,
response and ring port has its first or last register at the top. The
slices' registers do not count, because they outnumber the top's and sit at
other points of the tree, and a mean over the whole row would move the
ports' clock away from the one that the neighbouring blocks see. Flat timing
therefore gives the same figures as the top's sign-off on paths from and to
the ports, and differs from it only on the hops between the levels and
inside the slices.

Word formats
------------

Request, 112 bits
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 111:88
     - fabric address of the peer
   * - 87:72
     - PDC ID: the peer's, or the local PDC ID when ``local`` is set
   * - 71:40
     - PSN
   * - 39:35
     - opcode, carried and not interpreted
   * - 34
     - first packet
   * - 33
     - close
   * - 32
     - local
   * - 31:0
     - request tag, returned in the response

The peer key is the fabric address over the peer PDC ID, 40 bits. A local
PDC ID is a 4-bit generation over a 12-bit index. The first-packet flag is
ignored on a local request and on a close.

Response, 96 bits
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:64
     - request tag
   * - 63:60
     - result code
   * - 59
     - source port: 0 receive, 1 transmit
   * - 58:43
     - local PDC ID
   * - 42:11
     - window base PSN after the update
   * - 10:4
     - advance: how far the base moved, 0 to 64
   * - 3:0
     - zero

.. list-table::
   :header-rows: 1

   * - Code
     - Result
     - Local ID, base and advance
   * - 0
     - ``ACCEPTED``: the PSN's bit is set and the window advanced past the
       run of received PSNs
     - the context's
   * - 1
     - ``DUPLICATE``: the PSN lies below the window or its bit is set
     - the context's, advance 0
   * - 2
     - ``OUT_OF_WINDOW``: the PSN lies 64 or more beyond the base
     - the context's, advance 0
   * - 3
     - ``CREATED``: a new context, with this PSN as its first packet
     - the new ID, base PSN + 1, advance 1
   * - 4
     - ``NO_CONTEXT``: a miss without the first-packet flag
     - zero
   * - 5
     - ``NACK_RESOURCE``: a miss with the first-packet flag, and no free way
       in the set or no local ID
     - zero
   * - 6
     - ``CLOSING``: the context is closing and nothing changed
     - the context's (the lowest closing way's when several hold the key),
       advance 0
   * - 7
     - ``STALE``: the local ID names no live context
     - the request's ID, base and advance zero
   * - 8
     - ``CLOSE_NOTICE``: a close moved an active context to closing
     - the context's, advance 0

Tag word, context word and map entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CRC-10 of the peer key (polynomial 0x233, initial value zero, key bit
39 first, no reflection) gives the slice (CRC bits 9:8) and the set (bits
7:0). The key is recovered from the CRC and the key's upper 30 bits, so a way
stores those 30 bits as its tag.

A tag word holds four 32-bit way slots, way 0 in bits 31:0. A slot is the
2-bit state (0 free, 1 active, 2 closing) over the 30-bit tag. A context word
is 16 zero bits, the context's 16-bit local ID, the 32-bit base PSN and the
64-bit receive bitmap, from the top bit down. Bitmap bit 0 stands for the
base PSN and is clear between updates. The close state of a context is its
slot's state.

A reverse-map entry is 17 bits: valid, slice (2), set (8), way (2) and
generation (4), from the top bit down. A word holds the entries of indices
2n (bits 16:0) and 2n+1 (bits 33:17), and bits 38:34 are zero.

Lane words
~~~~~~~~~~

A lane request is 134 bits and a lane response 128 bits. Their fields are
``lane_request_t`` and ``lane_response_t`` in the RTL package. A lane
response is the 96-bit port response under the internal fields that the top
strips: valid, the kind (port response or free-way completion), slice, set,
way, the freed flag of a completion, and an unused local ID with its valid
bit.

Pipeline and latency
--------------------

Edges are counted from the one that accepts the request, for a request to
slice k (0 to 3) with no contention.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - 0
     - top ingress
     - request registered (accepted)
   * - 1
     - top ingress
     - CRC-10 registered, reverse-map read launched
   * - 2
     - top ingress
     - map entry registered, request resolved to slice, set and way
   * - 3
     - top steering
     - lane output register, credit taken
   * - 4+k
     - slice k
     - west request station captures the lane
   * - 11-k
     - slice k
     - issue: tag macro and four context macros read
   * - 12-k
     - slice k
     - stage A register: bypass, tag compare, way select, window test
   * - 13-k
     - slice k
     - stage B register: bitmap set, window advance, response built
   * - 14-k
     - slice k
     - response in the slice's west response station, write-back launched
   * - 15
     - top
     - response port register
   * - 16
     - transport engine
     - response taken

The latency at the ports is 16 cycles for every slice, counted from the
accepting edge to the edge at which the transport engine takes the response.
There is no spare cycle, so every hop closes in one cycle.

Top
---

Ingress
~~~~~~~

Each request port has a skid register, so that ``ready`` comes from a flop.
A request is accepted on an edge where valid and ready are both high.

A key request is hashed. A local request reads the reverse-map copy of its
port (``revmap0`` for receive, ``revmap1`` for transmit) at the entry's
index, and goes to the slice, set and way that the entry holds, valid or
not. The top never answers a request itself.

A key request with the first-packet flag and no close flag takes a local ID
from the free-ID queue at edge 2. When the queue is empty, the request
waits at edge 2 while any of the 4,096 IDs is unbound (in the bitmap, the
queue, or attached to a request in flight). It goes without an ID only when
every ID is bound to a context. A hit then proceeds as usual, and a miss that
would create returns ``NACK_RESOURCE``.

Reverse map
~~~~~~~~~~~

Each macro holds a full copy of the map, one copy per port, so local reads
of the two ports never meet. Map operations come from one ordered queue. An
operation reads one copy in one cycle and, if it changes the word, writes both
copies in a later cycle. It has priority over local reads in the cycles that
it uses. Its read goes to the copy whose port has no local read waiting, and
to ``revmap0`` when both or neither have one.

.. list-table::
   :header-rows: 1

   * - Operation
     - Raised by
     - Effect on the entry
   * - create
     - a ``CREATED`` response at the top
     - valid, with the slice, set, way and the ID's generation
   * - clear
     - a ``CLOSE_NOTICE`` response, through the reclaim engine
     - only if valid with the notice's generation: valid cleared,
       generation advanced
   * - generation read
     - the free-ID refill, outside the queue (see "Free IDs")
     - none; the entry's generation becomes the ID's
   * - initialize
     - reset
     - valid cleared, generation advanced, slice, set and way zero

A create's response reaches the top at edge 15, and the transport engine
may send a local request with the new ID from edge 16, before the create's
write has landed. A local read whose index equals that of a queued or running
create therefore takes its entry from that create and not from the macro.
At most one create of an index can be pending, so the match is unique.
Without this, the read could find the old location and answer ``STALE`` for a
live context.

Steering and credits
~~~~~~~~~~~~~~~~~~~~

Lane A carries the receive port's requests and lane B the transmit port's.
The top holds 16 credits for each slice, one for each queue entry. A lane
request takes a credit of its slice at edge 3, and the lane response that it
causes returns it. A request whose slice has no credit waits at edge 2.

A close request also waits at edge 2 unless the closes in flight and the
notices waiting in the 16-entry reclaim queue number 12 or fewer, which
keeps four places of the queue free.

The reclaim engine's free-way commands use the lanes too, with credits. A
command takes lane B in a cycle where the transmit port has no request ready
at edge 2, or else after the command has waited 8 cycles.

The lanes take turns at a scarce resource. Lane A goes first at edge 2, and
lane B gets the credit and the free ID that lane A leaves. Once lane A has
taken a credit of a slice that a transmit request or a free-way command of
lane B could have taken, lane A leaves that slice's last credit to lane B
until lane B has taken one, and the last free ID likewise. A request that
competes with the other lane for its slice therefore gets one of the next
two credits that the slice returns, and a free-way command keeps the credit
that it is left while it waits out the transmit port. Without the turn, a
receive port that keeps one slice busy would hold the transmit port's
requests and the reclaim engine's commands for that slice for as long as
it kept sending.

The worst wait starts with both ports sending to an idle slice in every
cycle. The two lanes take the slice's 16 credits in 8 cycles, and a port's
twelfth request is then accepted with three of its own requests ahead of it
at edge 2. Each of the four takes every second returned credit, so the
request is the 24th of the slice's busy period. This holds for the receive
port too, because lane A goes first only while the slice's turn bit is
clear, and the last of the 16 credits can leave it set. The slice answers one
request every two cycles while its holding register is empty, so a request
of either port is answered at most 51 cycles after it was accepted. Under
steady traffic from both ports the figure is 46.

A free-way command for the same slice shares lane B. Once it has waited
out its 8 cycles it takes lane B's turn ahead of a transmit request, which
becomes the 26th and is answered within 55 cycles. Each further command
moves the request back two places. At most four commands can do so in one
wait. A command that takes a credit then has 15 requests ahead of it, so it
is still outstanding when a fifth could take one, and the reclaim engine
allows four outstanding commands. The receive port is not affected.

In slices 0 and 1 the east lanes can hold the slice's responses, and each
pair of its issues after the first can then take 3 cycles more (see
"Response injection"). The 24th response of a busy period leaves up to 34
cycles later, which gives these bounds from acceptance to response:

.. list-table::
   :header-rows: 1

   * - Request competing for a busy slice
     - Slices 2 and 3
     - Slices 0 and 1
   * - either port, no free-way command
     - 51
     - 85
   * - transmit port, one free-way command of the slice
     - 55
     - 92
   * - transmit port, four free-way commands of the slice
     - 67
     - 113

Run east_holds, a scratch search over streams at both ports that keep slice
0 or 1 full while sending to the slices east of it, saw 50 cycles on the
receive port and 51 on the transmit port when nothing was held, and 53 and
58 (63 with a free-way command) with holding.

Free IDs
~~~~~~~~

The free bitmap holds one bit per ID index, 64 rows of 64 bits in the
``fakeregfile_64x64`` macro. A set bit is a free index. A refill engine reads
a row with a free bit, clears the bit with a masked write, reads the index's
generation from the map and pushes the ID into an 8-entry free-ID queue. The
generation read uses the map only while no map operation is queued or
running. This is safe because an index in the bitmap has no create or clear
pending (see "Reclaim"). The refill reads the next row only after its masked
clear has been written, so one free bit is never taken twice. Bit sets from
completions, up to two a cycle, are queued and share the write port with the
refill's clear. The refill gives one ID a cycle while the map is idle, and
about one every four cycles under a long run of creates, since each create
also takes a map read and write.

At most eight IDs are out of the bitmap and not yet taken by a create's map
read, so
an ID that comes back unused in a lane response always fits into the queue,
and the map operation queue needs at most nine entries (eight creates and a
clear).

Reclaim
~~~~~~~

A ``CLOSE_NOTICE`` response at the top starts a reclaim of the context's ID,
in order:

1. the clear operation on the reverse map;
2. a free-way command to the slice, set and way, with the local ID;
3. on a completion that reports the way freed, the ID's bit is set in the
   free bitmap.

The free-way command is sent only after the clear has been written to both
map copies, and at most one clear is queued or running at a time. Otherwise
the completion could set the free bit while the clear still waits behind
creates, and the refill would read the old generation and issue the same ID
again. The slice frees the way only if it is still closing with the same
local ID.
A completion without the freed flag returns nothing to the pool. At most
four free-way commands are outstanding, and each takes a credit of its
slice like a request.

A reclaim's worst case comes from the steering's worst wait. The notice
reaches the top at most 50 cycles after a close by key is accepted. The
clear and the move to the
command register take at most 21 cycles, with eight creates queued ahead of
the clear, and 4 without. A command reaches its completion at most 47
cycles after it enters the command register (17 for lane B when both ports
fill the slice during its 8-cycle yield, and 30 in the slice), and the bit
is set at most 4 cycles later. With no other reclaim under way, one reclaim
therefore ends at most 104 cycles after the close was accepted, or 121 with
creates ahead of its clear.

In slices 0 and 1 holding adds three terms. The close's own response comes
up to 34 cycles later, as for any competing request. The two credits that
the command may wait for after its yield can return 7 cycles apart instead
of 4. The 16 responses up to the command's completion can take 56 cycles
instead of 32. A command then reaches its completion at most 74 cycles
after it enters the command register.

.. list-table::
   :header-rows: 1

   * - One reclaim, cycles
     - Slices 2 and 3
     - Slices 0 and 1
   * - close accepted to free bit set
     - 104
     - 165
   * - the same, creates queued ahead of the clear
     - 121
     - 182
   * - notice to completion
     - 69
     - 96

The longest reclaim in run east_holds took 110 cycles, in slice 1.

Response ports
~~~~~~~~~~~~~~

Lane A drives ``rsp_a`` and lane B drives ``rsp_b`` through the response port
registers at edge 15. A free-way completion takes its lane's slot and is not
presented (valid low). The response ports have no ready.

Slice
-----

Stations
~~~~~~~~

Each lane passes one register in every slice, for requests going east and
responses going west. A slice takes from both request stations the words
whose slice field equals its position ``w_pos`` and passes every word on
unchanged. Lane A's word is ahead of lane B's when both arrive in one cycle.

Queue and issue
~~~~~~~~~~~~~~~

Each request for the slice waits in a 16-entry queue until edge 11-k, that
is 7-2k cycles after its station captured it, so that every slice answers at
the same latency. The queue issues in order. An issue follows the previous
one by exactly two cycles or by four or more, never three, because the
previous lookup writes back on the third edge. A request that falls due
there waits one cycle. Issue also stops while the first of the two entries
of the response holding register holds a response.

Lookup and update
~~~~~~~~~~~~~~~~~

An issue reads the tag word and all four context words of the set. Stage A
compares tags, selects the way and tests the window. Stage B sets the
bitmap, advances the window, builds the response and the write data, and the
macros are written at issue + 3 when a word changed.

The next lookup reads at issue + 2, before the write lands. When its set
equals the previous lookup's, stage A takes the tag word and the written
context from the previous stage B register instead of the macro data. A
lookup that issues four or more cycles later reads the written data from the
macros, so one level of bypass is enough. The loop from stage B through the
bypass into stage A is two cycles long and cannot be pipelined further.

The window test takes the offset of the PSN from the base modulo 2^32:

- an offset of 2^31 or more is a duplicate below the window;
- an offset of 64 or more is out of window;
- an offset whose bitmap bit is set is a duplicate;
- otherwise the bit is set, and the window advances past the run of ones
  from bit 0: the base grows by the run's length and the bitmap shifts down
  by it.

Key requests:

.. list-table::
   :header-rows: 1

   * - Ways with the key
     - Request
     - Result
   * - active
     - close
     - ``CLOSE_NOTICE``, the way becomes closing
   * - active
     - other
     - window update
   * - closing only, or none
     - first packet with an ID, a free way in the set
     - ``CREATED`` in the lowest free way, with base PSN + 1
   * - closing only, or none
     - first packet, no free way or no ID
     - ``NACK_RESOURCE``
   * - closing only
     - other
     - ``CLOSING``
   * - none
     - other
     - ``NO_CONTEXT``

A lookup by key prefers the active way over a closing one of the same key,
so a create that races a close of the same peer takes a new way.

Local requests go to the way that the map entry names. If the way is free or
its context's ID differs from the request's in any of the 16 bits, the
result is ``STALE``. A closing way answers ``CLOSING``. An active way answers
a close with ``CLOSE_NOTICE`` and any other request with the window update.

A free-way command frees its way only if the way is closing and its
context's ID equals the command's. The completion reports whether it did.

An attached ID that the lookup does not use returns in the lane response.

Response injection
~~~~~~~~~~~~~~~~~~

The slice puts its response into lane A if the word arriving from the east in
that cycle is empty, else into lane B if that one is, else it keeps the
response in its holding register and stops issuing. Responses already on a
lane always pass.

Slice 3 sends on lane A only, so slice 2 always finds lane B empty and never
holds. In slices 0 and 1 a hold is short but can cost issue cycles:

- Both lanes are full at slice 1's east edge only when slices 2 and 3 place
  a response in the same cycle. A slice's stage B register holds a response
  at most every second cycle, so this never happens in two consecutive
  cycles. At slice 0 both lanes are full only when slice 1 passes two words
  or adds its own to one, and neither can repeat in the next cycle.
- A held response therefore waits exactly one cycle, and the second
  holding entry is never used in the assembled block. HOLD_CYCLES grows by
  at most one for each response of the slice.
- The hold stops issue in that cycle. The held lookup issued four cycles
  earlier, so if the slice also issued two cycles earlier, the stopped cycle
  was its next issue slot and the one after it is barred by the spacing
  rule. When both responses of such a pair are held, the next issue comes
  five cycles after the second, and the pair takes 7 cycles instead of 4.

While it has a request due, slice 0 or 1 therefore sends its responses at
most 5 cycles apart, and the 2m-th response after any response follows it
within 7m cycles. In a busy period that starts from an idle slice, the n-th
response leaves at most 3 * ceil(n/2) - 2 cycles later than without holding.
A scratch cycle model of the issue spacing, pipeline and injection of all
four slices, which tries every issue pattern of the east slices, gave the
same figures (runs/east_holds.rst). They need the east slices to issue in
step with the held one. Run east_row, which drives the lanes of four slices directly, delayed
the 24th response by 31 cycles. At the request ports holding costs much less
(run east_holds). The ports accept at most two requests a cycle, and
responses to requests accepted in one cycle travel together, so a third
response at the same place and time must come from a slice with a queue.

Order
-----

The requests of one port reach each slice in the order of acceptance, and a
slice processes its requests in the order they arrive, lane A ahead of lane B
in one cycle. Two requests of one port to one context therefore take effect
in acceptance order. Between the ports the order is free. A request can wait
before edge 1 for its map read, or at edge 2 for a credit or an ID, while
the other port goes on, and a close can wait for room in the reclaim queue.
Responses of different slices can leave in any order, and a response can
leave on either lane, so a user matches responses by request tag.

Workload
--------

The sustained workload offers each port a request in every cycle over
uniformly hashed peers: 46% local requests and 46% key requests to
established contexts, 4% first packets of new peers and 4% closes. The
accepted requests per cycle over the measured window must be at least 1.5.

Before the window, 384 contexts are created, 192 from each port, and the
workload then runs for 400 cycles. The window is 4,000 cycles long. Each
port sends updates and closes only to the contexts that it created, and a
closed context gets no further requests. A close goes by key or by local ID
with equal chance. One key update in 20 also carries the first-packet flag.
Each context has a PSN sequence of its own, which starts at the base of its
``CREATED`` response and advances by one with every in-order update. An
update's PSN is drawn from it as follows:

.. list-table::
   :header-rows: 1

   * - Share of updates
     - PSN
   * - 80%
     - the next PSN of the sequence
   * - 10%
     - 1 to 40 beyond it
   * - 5%
     - 1 to 8 below it
   * - 5%
     - 64 to 5,000 beyond it

Register ring
-------------

The ring is a 16-bit daisy chain on ``ring_clk``. It runs from ``ring_in``
through the top's node (node 0), the slices' nodes 1 to 4 (slice 0 to 3) and
back through the top to ``ring_out``. A transfer is a packet of two words on
consecutive cycles: a header and a data word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15
     - write
   * - 14:12
     - node
   * - 11:10
     - status, 0 on the way in: 1 done, 2 core registers in reset, 3 no such
       register or a write to a read-only one
   * - 9:8
     - zero
   * - 7:0
     - register address

The addressed node performs the access, sets the status and, for a read,
puts the value into the data word. Other nodes pass the packet on. The ring
holds one packet at a time. ``ring_in_ready`` is low while a packet is in the
ring and while the ring side of any node is in reset. The data word comes
back unchanged for status 0, 2 and 3 and for a write. The registers of every
node are listed in the interface description. A packet that returns with status 0 was
addressed to no node.

The registers live in the ``clk`` domain. A node reaches them through a
four-phase request and acknowledge handshake, with the address and data held
stable while the request is high. The node answers status 2 when its core is
in reset, and abandons a handshake whose core enters reset. It takes a
packet only while the acknowledge of its previous handshake is low, and
refuses one that arrives earlier with status 2, so a handshake cut short by
either reset ends cleanly. At the specified clocks the acknowledge is low
again before the next packet can reach the node. A write answered with status 2 may or may not
have taken effect, because a core reset that ends within about two cycles of
the request lets the handshake finish. A write cut short by a ring reset may
or may not have taken effect.

Scan
----

Eight chains run from ``scan_in`` through all four slices in order and
then through the top's own flops to ``scan_out``, so the RTL's connection
of ``scan_in`` to slice 0 stands and only ``scan_out`` is rewired after
placement. Chains 0 to 6 hold ``clk`` registers and chain 7
holds ``ring_clk`` registers. Chains of one clock are balanced within 5%.
Synchronizer flops are not in any chain. In test mode the macros are not
enabled, so capture cycles write no memory.

The flow replaces flops by scan flops and stitches them by location, because
OpenROAD's scan replacement fails on ASAP7. Clock gates use
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Access
   * - tag
     - ``fakeram_256x128``
     - 1 a slice
     - read at issue, written at issue + 3 on create, close or free
   * - ctx0 to ctx3
     - ``fakeram_256x128``
     - 4 a slice
     - read at issue, the updated way written at issue + 3
   * - revmap0, revmap1
     - ``fakeram7_2048x39``
     - 2
     - one copy per port, written together by the map operations
   * - freemap
     - ``fakeregfile_64x64``
     - 1
     - one row read and one masked row write a cycle

The platform's SRAM models OR a write into the old word, and the platform's
register-file model has other ports, so simulation uses models of our own
with the macros' names and pins.

Floorplan
---------

The four slices stand in an east-west row, west of them the top region with
all block ports on its west edge, and a channel of 8.42 um (at most 10 um)
after the top region and after every slice. The bus plan derives the figures below from the first
synthesis and the first global route.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Contents
   * - slice
     - 91.80 x 214.65
     - five macros in two rows, a 38 um middle band between them, edge
       strips for the pins, utilization 53.0% placed. The placer puts the
       logic, and most station flops end east of the macros
   * - top die
     - 495.94 x 218.97
     - top region of 86.62 um, four slices, five channels
   * - channel
     - 8.42 wide
     - rows with taps for the top's repeaters and tie cells only

The plan's first slice outline, about 98 x 196 um, overflowed global route,
because the 28 um band between the macro rows is the only horizontal path
across the first macro column and 1,077 nets cross it. We made the slice
taller and narrower to give the band 38 um and the macro ends a corridor of
rows each. The review table lists this change.

At RTL freeze that outline (93.96 x 214.65 um) started at 51.8%. To start
at 53% we first took the height down to 775 rows (93.96 x 209.79 um), which
left a 33 um band, and then kept the height and took 2.16 um off the east
strip (91.80 x 214.65 um). Both overflowed global route. On every third M4
track the lane pins spread 50 um beyond the band, beside the south macros,
and lane B nets crossed the macros to reach their stations. With the pins
on every second track the 91.80 um outline routed globally with no
overflow. The 775-row outline still overflowed with those pins (222
overflows), mostly on lane nets that ran across the macros from the west
strip to stations that the placer had put east of the south macros. With the pins on
every M4 track it routed globally, but the incremental route after timing
repair did not converge (run slice_outline_53).

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that declares it in the README. From then
on, an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The outline is fixed with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Die box (um)
     - Core box (um)
   * - ``pdc_slice``
     - (0, 0) to (91.80, 214.65)
     - (0, 0.27) to (91.80, 214.38)
   * - ``pdc_cache``
     - (0, 0) to (495.94, 218.97)
     - (0, 2.16) to (495.94, 216.81)

The slice starts at 53.0% utilization with its macros after placement, and
the floorplan check holds it to half a point of the 53% target. The slice
die is 19,705 um2 and the top die 108,595 um2. The slices stand on a
100.224 um pitch from x = 95.04 um, with 8.42 um channels.

Slices route M1 to M5 and take their supply on M5 straps. The top routes to
M7 and uses M6 and M7 over the slices for clocks, resets and the returns of
the ring and scan from slice 3. M8 and M9 carry the supply over the whole die.

Power grid
----------

The chip's bumps land on the top's M9 straps. M8 straps under them run
across the whole die, and via stacks join every crossing of an M8 strap
with a slice's M5 strap of the same net. Inside the slice the M5 straps
feed the M2 and M1 rails. The specification allows a static drop of 3% of
the supply on each rail, 2.0% at the top and 1.0% in the slice, which at
the typical corner (0.70 V) is 14.0 mV and 7.0 mV.

Supply current
~~~~~~~~~~~~~~

Sign-off takes the power of the final netlist on the workload at TT. The
release 1.0 run read 135.6 mW for the block, of which each slice drew
28.3 mW. Each rail therefore carries 193.7 mA, 40.4 mA into each slice and
32.0 mA for the top's own cells and SRAMs. These figures rest on the
specification's SRAM power and are estimates.

The top's analysis treats a slice as one load tied to all of its supply
pins, and its current enters every M5 strap at the strap's middle. A slice
thus draws its 40.4 mA along one line across its width, 2.38 mA on each of
its 17 VDD straps (91.80 um at a 5.4 um pitch) and as much on VSS. We lay the grid out for that line.
The real load is spread over the slice and sees a lower drop.

Chip grid
~~~~~~~~~

The chip lands 16 um bump pads on the block's M9 straps. Each rail has a
bump every half slice pitch in x and in y (50.112 um on the current
outline), and VDD and VSS alternate along each row, a quarter of the slice
pitch apart. One row runs on the slices'
middle line, and the two VDD bumps of every slice stand symmetric about its
middle. The integration notes give the positions. Sign-off feeds each rail
only under these pads, at three points a pad on the M9 straps of that rail.

The first build was fed at the die's north and south edges only. Each M9
VDD strap then carried about 4 mA over 109 um at 0.25 ohm/um, which alone
gives 28 mV (4%), and the last full run read 9.6% on VDD and 9.3% on VSS.

Straps and joins
~~~~~~~~~~~~~~~~

Sign-off takes 0.4 ohm a square on M8 and M9 and 0.463 on M5, 11.8 ohm a
cut on V5 and 8.2 on V6 and V7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Resistance
   * - M9
     - 1.6 um, a VDD and a VSS strap every ninth of a bump pitch (5.568
       um), VSS half that pitch east of VDD
     - 0.25 ohm/um a strap, 1.392 ohm a square as a mesh
   * - M8
     - 1.6 um, a pair every 5.568 um, 1.0 um apart, one pair straddling
       the slices' middle line
     - 0.25 ohm/um a strap, 1.392 ohm a square as a mesh
   * - joins M8 to M5
     - three stacks of 6 x 2 cuts at every crossing, 36 cuts a layer
     - 0.78 ohm a crossing
   * - slice M5
     - 0.12 um, a pair every 5.4 um
     - 3.86 ohm/um a strap

Over the top region and the channels the top has a grid of its own: M1
and M2 rails, M5 pairs every 2.16 um, M6 pairs every 4.32 um and M7 pairs
every 10.8 um, joined up to the M8 straps. M6 and M7 stay off the slices.

The two straps of an M8 pair stand 1.0 um apart, the deck's M8.S.8
spacing beside edges of 1 um or longer, which leaves 1.368 um between
pairs. Release 1.0 had them 0.4 um apart, and every pair broke that rule
(design review C1). Sign-off counts M8.S.8 among the rules that stock ASAP7
blocks break, so it passed drc either way.

The M9 pitch puts every bump on the middle of an M9 strap of its own rail.
The M8 pair on the middle line leaves 0.5 um on each side of it, so the
nearest cuts of each join stand 0.53 um from the middle of its M5 strap
(0.23 um with the release 1.0 spacing).
pdngen's own stack for this crossing has an M6 pad as tall as the M8 strap,
which breaks the deck's 640 nm limit on M6 (M6.W.2), and an M7 pad that
leaves the end cuts of V7 unenclosed (V7.M7.EN.1). Our stacks use M6 and M7
pads of 0.132 x 0.444 um that enclose every cut by 11 nm, three to a
crossing, with the outer ones flush with the edges of the M8 strap.

Shares
~~~~~~

The worst point of each rail is a slice's middle line, under the 2.38 mA
of one M5 strap. The local shares follow from the resistances above, and
the mesh share is what the sign-off run leaves after them.

.. list-table::
   :header-rows: 1

   * - Share
     - Path
     - Drop (mV)
   * - top, mesh
     - from the bump pads through M9 and M8 to the middle M8 strap
     - 4.7
   * - top, middle M8 strap
     - 2.784 um between M9 straps, half a strap's current each way
     - 0.8
   * - top, join and M5
     - the nearest join (0.78 ohm) and 0.53 um of M5 (2.03 ohm), in
       parallel with the join 3.50 um the other way (14.3 ohm), at 2.38 mA
     - 5.6
   * - top, total
     - sign-off ir, run m8_pair_spacing
     - 11.1 (1.59%)
   * - slice, M5 between joins
     - 5.568 um between joins, 11.1 uA/um
     - 0.2
   * - slice, own grid
     - M5 to the cells, slice sign-off in the release 1.0 run
     - 1.86 (0.27%) on VDD, 1.97 (0.28%) on VSS
   * - block
     - sum
     - 13.3 (1.90%) against 21.0 (3%)

The table is for VSS, the worse rail. The targets check of ``make checks``
adds the two measured shares only (1.87%). The top's figures come from run
m8_pair_spacing, a sign-off ir run on the top rebuilt from its grid stage
with the pairs 1.0 um apart, at the release 1.0 power. With the release 1.0
spacing the join and M5 share was 3.6 mV (0.23 um of M5), and the rest of
the table the same, so the wider gap costs about 2 mV on each rail. The
slice's figures come from its own sign-off in the release 1.0 run.

.. list-table::
   :header-rows: 1

   * - Top grid
     - Fed at
     - VDD
     - VSS
   * - M8 and M9 every 10.8 um, pdngen's joins (first routed top)
     - 94 M9 pin shapes at the north and south edges
     - 9.61% (67.3 mV)
     - 9.31% (65.2 mV)
   * - M8 pairs 0.4 um apart (release 1.0)
     - the bump pads
     - 1.19% (8.30 mV)
     - 1.33% (9.33 mV)
   * - M8 pairs 1.0 um apart (run m8_pair_spacing)
     - the bump pads
     - 1.44% (10.1 mV)
     - 1.59% (11.1 mV)
