Protocol models
===============

Two Murphi models check the message protocol between the top and a slice and
the slice's lookup pipeline. ``make model`` generates C from each model with
Rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two threads, with the
build in ``build/model``. A run passes only when it ends with "No error found"
within five minutes. A timeout fails like an error. The models are not run in
CI.

Message model
-------------

``model/messages.m`` follows the requests of both ports through one slice,
the reverse map, the reclaim engine and the free-ID path. Its size is the
smallest at which requests collide:

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - ports and request lanes
     - 2
     - 2
   * - sets and ways
     - 1 set of 2 ways
     - 1,024 sets of 4 ways
   * - peers
     - 2
     - 2^40 keys
   * - ID indices and generation bits
     - 2 and 2
     - 4,096 and 4
   * - slice credits
     - 2
     - 16 per slice
   * - IDs out of the bitmap and not yet in the map
     - 2
     - 8
   * - map operation queue
     - 3
     - 9
   * - reclaim queue
     - 2
     - 16

A port sends a key request (a first packet or a close) or a local request.
The slice takes the head of either lane, in any interleaving. The top handles
the response in the same step. The map reads an operation in one step and
writes it in a later one. The refill moves an ID from the bitmap into the
free-ID queue, and the reclaim engine queues a clear and later sends a
free-way command on lane B. The ports may stop at any point.

The model checks the following:

- Every ID index is in exactly one place: the bitmap, the free-ID queue,
  attached to a request, or held by a way. No ID is live twice and no way has
  two owners.
- At most one way per peer is active.
- A message that its receiver does not expect is an error. This covers a
  completion without its reclaim, a second reclaim of one ID, a create that
  finds its map entry valid or with a generation the clear did not advance,
  an unused ID that finds the free-ID queue full, and every queue overflow.
- A local request whose ID names a context that was announced to the port
  and not yet freed never answers ``STALE``. A local request changes only a
  way that holds its full ID.
- No index is in the bitmap while a map operation on it is queued or running.
- Once the ports stop, every request is answered, every reclaim ends, every
  closing way is freed and a first packet could be sent. A state from which
  this cannot be reached is reported as a deadlock.

Order within a port holds by construction, since the lanes are in order. The
order of map operations is checked through the create check, because a clear
that overtook its create would leave the entry with an old generation.

Pipeline model
--------------

``model/pipeline.m`` runs one slice cycle by cycle. It holds the tag macro
and the context macros of two sets of two ways, the issue stage, the stage A
and stage B registers, the single bypass from stage B into stage A and the
write-back at issue + 3. In each cycle the head of the queue either issues,
if the gap rule allows it, or waits. This covers every due edge and every
stall of the holding register. The requests are key updates, first packets
and closes, local updates and free-way commands.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sets and ways
     - 2 and 2
     - 256 and 4 per slice
   * - keys
     - one per set
     - 2^40
   * - local ID
     - 1 bit
     - 16 bits
   * - PSN and window
     - modulo 4, 2-bit bitmap
     - modulo 2^32, 64-bit bitmap

A PSN offset of 3 counts as below the window and an offset of 2 as out of
window. Set 1 sees only updates and one create, so that it stays small and
still puts a lookup of another set between two lookups of set 0.

The model checks the following:

- No issue meets a write-back, so a read and a write never share a macro edge.
- Every response equals that of a sequential reference, which applies the
  same requests in issue order to its own tables.
- In every state the macros, with the pending write of stage B applied,
  equal the reference tables.
- At most one way per key is active, so no peer is created twice.

Decisions
---------

The specification left some choices to the writer of the models. The
message model takes these:

- The top handles a response in the step of its lookup. One slice answers in
  order and the lanes keep that order.
- A request goes to its lane in the step that accepts it. A wait at edge 2
  (for a credit, an ID or room in the reclaim queue) is a step that is not
  yet enabled.
- Plain updates by key are left out, because a local update moves the same
  messages.
- A local request carries the newest generation of an index (from a queued
  or running create, else from the macro) or the one before it. This gives
  live, early and stale IDs. A context is identified by its full 16-bit ID,
  so an ID reused after its generation wraps is the same ID.
- A local read takes its entry from the youngest queued or running create
  of its index.
- An ID is unbound while it is in the bitmap, in the free-ID queue or
  attached to a request in flight.
- The reclaim engine keeps at most one clear queued or running, and sends
  the free-way command only after the clear is written. The refill reads the
  generation from the macro while no map operation is queued.

The pipeline model takes these:

- Stage A takes the macro data as of the read edge, since no write may land
  on that edge.
- On a set match, stage A takes the whole tag word from stage B, written or
  not, and the context only for the way that stage B writes.
- All of the lookup is computed between stage A and stage B. The split
  inside the two stages does not change what a later lookup sees.
- Context words of free ways are left undefined, since they are not cleared
  at reset and only a create reads them after writing.

Results
-------

The figures are from ``make model`` on the project machine with two
verifier threads, last run with Debian's rumur 2025.02.02 beside a sign-off
run of the top. That run gave the same state and rule counts as the first
one, and the times are its own.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 13,447,416
     - 52,520,512
     - 209 s
     - no error
   * - pipeline
     - 9,151,533
     - 25,403,967
     - 131 s
     - no error

Each model was also run once from a temporary copy with one rule broken. The
copies are not kept, and these runs were not repeated.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule broken
     - Failing check
     - States
   * - pipeline
     - issue allowed three cycles after the previous one
     - a read meets a write on one macro
     - 816
   * - pipeline
     - bypass removed
     - a response differs from the reference
     - 1,460
   * - messages
     - a close of a closing context raises a notice
     - a second reclaim of one ID
     - 4,845
   * - messages
     - no forwarding from a queued create
     - a live local ID answers ``STALE``
     - 6,256
   * - messages
     - free-way command sent once its clear is queued
     - an index in the bitmap with its clear pending
     - 7,457
   * - messages
     - a first packet waits for an ID even when every ID is bound
     - deadlock
     - 57,219

The pipeline model found no fault in the issue rule and the bypass as
specified.

The message model found one. When the free-way command leaves as soon as
its clear is queued, the completion can set the ID's free bit before the
clear is written. A first packet creates a context with an ID, a close
follows at once, and the clear waits behind the create in the map queue. The
way is freed and the bit is set, then the create is written and the clear is
read, which empties the queue. The refill now reads the generation from the
macro before the clear writes it back, so the same 16-bit ID is issued again
and a stale local request can update the new context. The reclaim engine
therefore sends the free-way command only after its clear is written.

What the models leave out
-------------------------

- Several slices and sets, the lane stations, the response lanes and the
  holding register, which the pipeline model reduces to stalls of issue.
- The credit count per slice and the eight-cycle limit on a waiting
  free-way command, which only change timing.
- The window update in the message model, where an update is one result.
- Resets, the register ring and the 4-bit generation. The models use 2 bits,
  so wrap comes after four reuses instead of sixteen.
- With two ways there are at most two reclaims, so the reclaim queue never
  fills and the edge-2 wait for it is not exercised.
- Widths: 32-bit PSNs, 64-bit bitmaps and 30-bit tags are scaled down as in
  the tables above.
