Khambalia-PDC design review
===========================

The architecture plan was reviewed before any design work by independent
reviewers who were given only the requirements and the plan. Each worked
concrete cases through it step by step, one on ordinary operation, one on
limits, errors and mode changes, and one against the budgets, and reported
only faults shown by a failing case. Their fifteen reports merge into eleven
findings, R1 to R11. A second round of cases, found by reading the plan,
added S1 to S3. The plan was fixed after each round.

Bench runs are named by their ``+test=`` plusarg. The protocol models are
``model/messages.m`` and ``model/pipeline.m``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A request held until three cycles after the previous issue reads the
       single-port macros on the edge where the previous lookup writes back.
       The update is lost, or a peer is created twice. About 15% of issue
       gaps are three at 1.5 requests a cycle.
     - high
     - An issue follows the previous one by two cycles or by four or more.
       A request due on the third cycle waits one.
     - ``model/pipeline.m``, ``back_to_back``
   * - R2
     - Two closes of one context each raise a notice. The second reclaim
       clears the map entry of the index's next owner and frees the index a
       second time, so one ID is handed out twice.
     - high
     - A notice only on active to closing. The map clear only on a valid
       entry with the notice's generation. The free bit only on a completion
       that reports the way freed.
     - ``model/messages.m``, ``close_race``
   * - R3
     - With 4 ways there are 4,096 ways for 4,096 IDs. When all are in use a
       first packet waits forever for an ID, and the closes queued behind it
       can never free one.
     - high
     - With every ID bound, the request goes without an ID. A hit is served
       and a miss gets ``NACK_RESOURCE``.
     - ``full``
   * - R4
     - Two reverse-map banks split by index bit 0 meet half the time under
       local-ID traffic on both ports, which caps the rate at 1.5 before the
       map writes take their cycles.
     - medium
     - Each macro holds a full copy of the map, one per port. A write reads
       one copy and writes both, ahead of reads.
     - ``workload``
   * - R5
     - After a core reset alone the map clear writes constants, so index 5
       is reissued with generation 0 and a late packet for the old ID
       updates the new context.
     - medium
     - The reset clear reads every word and writes it back invalid with its
       generations advanced. Ready stays low until it ends.
     - ``reset_core``
   * - R6
     - Five macros in one row need three pin channels of at least 27.5 um in
       total, and a 98 um slice leaves 14.4 um.
     - high
     - Two rows. A facing pair and the tag in the north row, a facing pair
       flipped about x in the south row, with channels of about 16 um and
       8 um.
     - ``scripts/check_floorplan.tcl``, runs slice_outline and
       slice_place
   * - R7
     - The response register loads at edge 15 and the transport engine takes
       it at 16, so the planned spare cycle would make the latency 17.
     - medium
     - The latency is 16 at the ports with no spare cycle, and every hop
       closes in one cycle.
     - ``latency``
   * - R8
     - The locked cell count is the tool's planned size with a bar at 1.5
       times, so locking twice the estimate allows three times.
     - low
     - No change. Synthesis settings alone move the count by half, so twice
       the estimate stays as a ceiling, and the count is reported against
       the estimate.
     - the cell count of the first synthesis, run slice_outline
   * - R9
     - A second first packet for one peer hits and must return its unused
       ID, and a create's map write needs slice, set and way. The 96-bit
       response has no room for them.
     - medium
     - The lane response carries internal fields (kind, slice, set, way,
       unused ID and its valid bit) that the top strips.
     - ``close_race``
   * - R10
     - A stale local ID rejected at the top needs a response slot while both
       lanes are full from the slices, and with valid-only ports it is lost.
     - medium
     - The top never answers. A cleared entry keeps its location, every
       local request goes to its slice, and the slice answers ``STALE`` or
       ``CLOSING``.
     - ``stale_load``
   * - R11
     - With the ring output on the slice's west edge, the hop to the next
       slice's ring input crosses 98 um of slice on the slice's own layers.
     - low
     - Ring and scan outputs leave on the east edge, level with the west
       inputs. Only slice 3's returns cross the slices, on M6 and M7.
     - ``scripts/check_floorplan.tcl`` (pin sides), runs top_place and
       top_route
   * - S1
     - A local request sent just after a ``CREATED`` response reads the map
       before the create's write lands and answers ``STALE`` for a live
       context.
     - high
     - A local read takes the entry of a queued or running create with the
       same index (specification, "Reverse map").
     - ``map_race``
   * - S2
     - The free-ID queue refills at about one ID a cycle, so a burst of
       creates gets ``NACK_RESOURCE`` with thousands of ways free.
     - medium
     - A first packet waits at edge 2 for an ID while any ID is unbound, and
       goes without one only when all 4,096 are bound (specification,
       "Ingress").
     - ``id_supply``
   * - S3
     - The ring input could not refuse a word while the nodes were still in
       reset after ``ring_rst_n``, so an early access was lost and the master
       hung.
     - high
     - ``ring_in_ready`` added, low during reset and until every node has
       left it. A node answers status 2 while its core registers are in
       reset.
     - ``reset_ring``, ``reset_core``
   * - M1
     - Found by the message model, not by a reviewer. A close right after a
       create queues its map clear behind the create. If the free-way
       command leaves before the clear is written, the completion sets the
       free bit, the refill reads the old generation and the same 16-bit ID
       is issued twice.
     - high
     - The command leaves only after the clear is written to both copies,
       and one clear at a time is queued or running.
     - ``model/messages.m``, ``close_race``
   * - P1
     - Found by the first global route of the slice, not by a reviewer. The
       28 um band between the macro rows of a 98 x 196 um slice is the only
       horizontal path across the first macro column. 1,077 nets cross it
       on about 980 tracks, and global route overflowed by 9,921.
     - high
     - The slice became 93.96 x 214.65 um, with a 38 um band and a 4 um
       corridor of rows at each macro end. The outline changed again after
       the RTL freeze, and that change was reviewed (C1 to C6).
     - ``runs/slice_outline.rst``, ``scripts/check_floorplan.tcl``
   * - C1
     - Review of the outline and grid changed after the RTL freeze. Each
       VDD and VSS pair of 1.6 um M8 straps is 0.4 um apart over the whole
       496 um die, and the deck's M8.S.8 asks 1.0 um beside any edge of
       1 um or more. Every pair breaks it.
     - high
     - Fixed after release 1.0. The pairs now stand 1.0 um apart, which
       leaves 1.368 um between pairs and moves the nearest join cuts
       0.53 um off the middle line. The top was rebuilt from its grid
       stage. Sign-off's drc markers for M8.S.8 went from 39 to none (run
       m8_pair_spacing).
     - top sign-off drc and ir, run m8_pair_spacing
   * - C2
     - The plan's Power grid section joins M8 only to the slices' M5
       straps and names no path to the top region (31.9 mA a rail) or the
       channel rows.
     - medium
     - The plan now says so. The grid has M5, M6 and M7 straps over the
       top region and M5 straps over every channel row, joined to M8.
     - top sign-off ir (1.44% VDD, 1.59% VSS in release 1.1)
   * - C3
     - The top core starts at y = 2.16 um, so a slice's first row (2.43 um)
       is the top's row 1 with the opposite orientation, and a channel row
       that reached a slice edge would join VDD and VSS rails.
     - medium
     - No change. The merged top's lvs finds no short between the rails,
       and the rails at the slice edges were not looked at otherwise.
     - top sign-off lvs shorts (0) and drc
   * - C4
     - The strap figures of the Power grid section come from the 93.96 um
       outline. At a 5.4 um pitch, 91.80 um holds 17 straps a rail, so each
       carries 2.39 mA, not 2.26 mA, and the join and M5 shares rise to
       1.87 and 2.12 mV.
     - low
     - The section now takes its currents from the release 1.0 run and
       its straps from the 91.80 um outline (17 straps a rail, 2.38 mA
       each), with the 1.0 um pair spacing of C1.
     - top and slice sign-off ir
   * - C5
     - Each slice has its own branch of about 220 ps from the top's root, so
       5% OCV on the unshared branches takes 22 ps of a 35 ps channel
       allowance, and two slices on their full budgets with 20 ps of branch
       skew miss a hop by 7 ps.
     - low
     - No budget change. Flat timing times every hop with the constraints'
       5% derate on the real branches and prints each hop's slack.
     - ``make flat-timing``, hop table of the bus plan
   * - C6
     - The RTL freeze table shows the 91.80 um outline, which was set after
       the freeze, and the slice is 1:2.34 against about 1:2.
     - low
     - The RTL freeze note of the README and the Floorplan section give the
       change and its reason. The limits' die-area goals are those of the
       new outline. The 775-row outline, nearer to 1:2, did not route, and
       the README lists the aspect as open.
     - ``runs/slice_outline_53.rst``, floorplan check
