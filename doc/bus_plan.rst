Khambalia-PDC bus plan
======================

Four lanes run along the row of slices: two request lanes going east and two
response lanes going west. The register ring and the scan chains follow the
request direction. Every lane is registered once in every slice that it
crosses, so each hop from one station to the next takes exactly one
``clk`` cycle and no slice sees a longer path than its neighbour. A slice
holds its requests in the queue until every slice answers at the same
latency of 16 cycles, as laid down in the specification's "Pipeline and
latency" section.

Lanes
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Direction
     - Bits
     - Clock
     - Station in each slice
     - End at the top
   * - request lane A (receive port)
     - east
     - 134
     - ``clk``
     - ``u_station_a``
     - steering lane output register
   * - request lane B (transmit port)
     - east
     - 134
     - ``clk``
     - ``u_station_b``
     - steering lane output register
   * - response lane A
     - west
     - 128
     - ``clk``
     - ``u_inject``, lane A register
     - ``rsp_a`` port register
   * - response lane B
     - west
     - 128
     - ``clk``
     - ``u_inject``, lane B register
     - ``rsp_b`` port register
   * - register ring
     - east
     - 17
     - ``ring_clk``
     - ``u_ring_node``, two cycles
     - node 0 in, return register out
   * - scan chains 0 to 6
     - east
     - 7
     - ``clk``
     - one chain segment each
     - ``scan_in``, ``scan_out``
   * - scan chain 7
     - east
     - 1
     - ``ring_clk``
     - one chain segment
     - ``scan_in[7]``, ``scan_out[7]``

The ring and scan outputs of slice 3 return to the top over the slices on M6
and M7, repeated in the channels. Slice 3's east lane inputs are tied off
in the last channel and its east lane outputs are left open.

Hop cycles
----------

The table counts edges from the one that accepts a request at the top, for
an uncontended request to slice k.

.. list-table::
   :header-rows: 1

   * - Slice k
     - Request in its west station
     - Issue
     - Response in its west station
     - Stations passed on the way west
     - Top response register
   * - 0
     - 4
     - 11
     - 14
     - none
     - 15
   * - 1
     - 5
     - 10
     - 13
     - slice 0 at 14
     - 15
   * - 2
     - 6
     - 9
     - 12
     - slices 1 and 0 at 13 and 14
     - 15
   * - 3
     - 7
     - 8
     - 11
     - slices 2, 1 and 0 at 12, 13 and 14
     - 15

A request word also passes the stations of the slices east of its own, so
the lane reaches slice 3 at edge 7 whatever the target. The transport engine
takes the response at edge 16.

Layers
------

- Inside a slice the lanes cross the middle band on M2 and M4, the only
  horizontal tracks between the macro columns, and reach their pins through
  the west and east strips on M3 and M5.
- Between neighbours every lane net runs straight across the 10 um channel
  on M4, because each east pin stands at the height of its west partner.
- Slices route M1 to M5 only. The top keeps M6 and M7 over the slices for
  clocks, resets and the returns from slice 3, and M8 and M9 for the supply.

Slice floorplan
---------------

The slice is 93.96 x 214.65 um (1740 sites by 793 rows, with one row of
clearance at the north and south edges). It holds two rows of
``fakeram_256x128`` macros (16.72 x 84 um), whose pins all lie on the west
side of the master on M4 and which block M1 to M4.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_ctx0/u_macro``
     - MY
     - 8.046, 126.336
     - east, into the pair channel
   * - ``u_ctx1/u_macro``
     - R0
     - 40.770, 126.336
     - west, into the pair channel
   * - ``u_tag/u_macro``
     - MY
     - 57.510, 126.336
     - east, into the tag channel
   * - ``u_ctx2/u_macro``
     - R180
     - 8.046, 4.296
     - east, into the pair channel
   * - ``u_ctx3/u_macro``
     - MX
     - 40.770, 4.296
     - west, into the pair channel

The north row keeps its read data at the bottom of each macro and the south
row is flipped about x, so every read-data pin lies next to the middle band
(y 88.3 to 126.3 um), where the lookup pipeline sits. The address, enable
and clock pins lie at the outer ends of the macros. A 4 um corridor of rows
along the north and south edges joins them, because no horizontal track
crosses a macro. The pair channel is 16.0 um wide and the tag channel 8.0 um.
Both carry the macro pins out on M3 and M5 and hold no rows.

The outline comes from the first synthesis and the first global route:

- The first synthesis gave 23,045 cells and 2,841 um2 with 3,852 flops.
  Swapping 3,846 of them for ``SDFHx1`` adds 0.073 um2 each, for 3,121 um2
  in all.
- The five macros take 7,022 um2. At 53% utilization the core is
  19,140 um2, which gave the first outline of 98.01 x 196.56 um.
- That outline left a middle band of 28.0 um. Global route showed that
  1,077 nets cross the column of ``u_ctx0`` and ``u_ctx2``, all of them in the
  band. M2 and M4 give about 47 horizontal tracks per um, or 35 after the
  router's 25% reduction, so the band carried about 980 tracks and the
  route overflowed by 9,921.
- We therefore raised the band to 38.0 um (1,330 tracks) and added the two
  4 um corridors: 2 x 84 + 38.0 + 2 x 4.0 um of macros, band and corridors,
  plus 0.1 um of track alignment and two clearance rows, give 214.65 um.
- To give back the area, the west strip was narrowed from 12.0 to 8.0 um,
  which also leaves fewer cells west of the first macro column. The east
  strip stays at 11.7 um beyond the tag channel, and the width becomes
  93.96 um.

The utilization is then 50.4% with the first scan netlist and 51.1% after
placement of the current one, and the aspect ratio is 1:2.3. The run
records give the placed figures.

Pins
~~~~

Every pin is on M4, on every third M4 track (0.144 um), with ten tracks
between groups. The groups are centred on the middle band:

.. list-table::
   :header-rows: 1

   * - Group, from the bottom
     - West pins
     - East pins
     - y (um)
   * - request lane B
     - ``w_req_b[0:133]``
     - ``e_req_b[0:133]``
     - 64.3 to 83.5
   * - request lane A
     - ``w_req_a[0:133]``
     - ``e_req_a[0:133]``
     - 85.1 to 104.2
   * - ring, scan and controls
     - ``w_ring_valid``, ``w_ring_data``, ``w_scan_in``, then ``clk``,
       ``ring_clk``, ``w_rst_n``, ``w_ring_rst_n``, ``w_pos``, ``scan_en``,
       ``test_mode``
     - ``e_ring_valid``, ``e_ring_data``, ``e_scan_out``
     - 105.8 to 110.4
   * - response lane A
     - ``w_rsp_a[0:127]``
     - ``e_rsp_a[0:127]``
     - 112.0 to 130.3
   * - response lane B
     - ``w_rsp_b[0:127]``
     - ``e_rsp_b[0:127]``
     - 131.9 to 150.2

Bit 0 of each bus is the lowest pin, and the west-only controls leave their
east slots empty.

Port budgets
------------

The budgets of a slice follow from the hop between two stations. A word
leaves a station register in slice k, crosses the rest of slice k to its
east pins, the 10 um channel, and slice k+1 from its west pins to the next
station, all in one cycle. Of the 1,176 ps period, 35 ps go to setup
uncertainty. We allow another 35 ps for the channel: the wire is under 1 ps
(10 um of M4 into one buffer input), and the rest covers the skew between
the clock pins of two neighbours, which the top balances.

Every slice is the same block, so the output delay of an east pin and the
input delay of its west partner describe the two halves of one hop. With an
input delay I and an output delay O, a slice that meets its budgets spends
at most 1,141 - I on the receiving side and 1,141 - O on the sending side,
and the hop closes when

   (1,141 - I) + 35 + (1,141 - O) <= 1,141, that is I + O >= 1,176.

We set I + O to exactly one period:

- Request lanes split evenly, 588 ps each, which leaves 553 ps inside the
  slice on either side.
- Response lanes enter through the injection select, whose lane-empty bit
  steers all 127 data bits of the station. They take an input delay of
  540 ps and an output delay of 636 ps, which leaves 601 ps for the path
  from the east pin through the select, and 505 ps from the west station to
  the west pin.
- The ring hops on ``ring_clk`` (10 ns) by the same rule, 5,000 ps each.
- Scan pins take the budget of their clock, and in shift mode (10 ns) every
  port takes 5,000 ps.
- ``w_rst_n`` takes the request lane budget, since the top's distribution
  register drives it like a station. ``w_pos`` is tied at the top. It has the
  same input delay, but its paths are bounded by one core period instead of
  a clocked check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``w_req_a``, ``w_req_b``, ``w_rst_n``, ``w_pos``, ``e_req_a``, ``e_req_b``
     - ``clk``
     - 588
     - 588
   * - ``e_rsp_a``, ``e_rsp_b``
     - ``clk``
     - 540
     -
   * - ``w_rsp_a``, ``w_rsp_b``
     - ``clk``
     -
     - 636
   * - ``w_scan_in[0:6]``, ``e_scan_out[0:6]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 588
     - 588
   * - ring ports, ``w_ring_rst_n``, ``w_scan_in[7]``, ``e_scan_out[7]``
     - ``ring_clk``
     - 5,000
     - 5,000
   * - every port, shift mode
     - both
     - 5,000
     - 5,000

All delays count from the mean clock arrival at the slice's registers. The
outputs see a load of 4 fF (the channel wire and one buffer input) and the
inputs a ``BUFx2_ASAP7_75t_R`` driver. These budgets are not locked. Flat
timing across the row must confirm them once the top is routed.
