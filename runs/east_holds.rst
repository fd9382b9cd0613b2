Latency in slices 0 and 1 under east responses
==============================================

The specification's bounds for a request that competes with the other port
(51 cycles) and for one reclaim (104 cycles) assumed that the slice's
holding register stays empty. That holds in slices 2 and 3. In slices 0
and 1 a response waits when both east lanes carry words, and the slice
stops issuing meanwhile. No bound was given there, and a free-way command
of the same slice could add cycles to a transmit request (54 seen).

Derivation
----------

The specification's "Response injection" section now gives the cause and
the figures. Both east lanes are full at slice 1 only when slices 2 and 3
answer in the same cycle, and a slice answers at most every second cycle,
so a held response waits exactly one cycle. The stopped issue cycle can
cost the slice its next issue slot, and a pair of issues then takes 7
cycles instead of 4. The n-th response of a busy period leaves at most
3 * ceil(n/2) - 2 cycles late, 34 cycles for the 24th.

.. list-table::
   :header-rows: 1

   * - Bound, cycles
     - Slices 2 and 3
     - Slices 0 and 1
   * - competing request, either port
     - 51
     - 85
   * - transmit request, one free-way command of the slice
     - 55
     - 92
   * - transmit request, four free-way commands
     - 67
     - 113
   * - one reclaim, close accepted to free bit set
     - 104
     - 165
   * - notice to completion
     - 69
     - 96

The old receive-port figure of 49 was wrong even with nothing held: lane A
goes first only while the slice's turn bit is clear, and the last of the
16 credits can leave it set. Both ports now have 51.

Scratch runs
------------

These ran outside the committed testbench, on the RTL of commit b993dd5.

- east_model: a cycle model of the issue spacing, pipeline and injection of
  the four slices, over every issue pattern of the east slices (13,440
  reachable states), gave the figures above for slices 0 and 1.
- east_row: four slices with their lanes driven directly. The 24th response
  of a busy period left 31 cycles late (bound 34).
- east_holds: a copy of the testbench that searched port streams keeping
  slice 0 or 1 full while sending to the slices east of it (3,200 trials).

.. list-table::
   :header-rows: 1

   * - Worst seen in east_holds, cycles
     - Nothing held
     - With holding
     - Bound
   * - receive request
     - 50
     - 53
     - 85
   * - transmit request
     - 51
     - 58
     - 85
   * - transmit request with a free-way command
     - 
     - 63
     - 92
   * - one reclaim, close to free bit set
     - 95
     - 110
     - 165

The four-command limit on the transmit figure is argued from the reclaim
engine's four outstanding commands, not measured.

Testbench
---------

``back_to_back`` now keeps slice 0 and then slice 1 full from the transmit
port while the receive port sends to the two slices east of it and to the
slice itself. It fails if a request to the slice takes more than 85
cycles, if two of the slice's responses are more than 5 cycles apart, or
if the slice's HOLD_CYCLES register does not rise (the case was not
driven). On the RTL it reads::

   back_to_back: slice 0 kept full under east responses, 36 hold cycles, answered in at most 58 cycles, 5 apart
   back_to_back: slice 1 kept full under east responses, 36 hold cycles, answered in at most 58 cycles, 5 apart

A scratch copy of ``pdc_slice_inject.sv`` that keeps issue stopped for six
more cycles after each hold fails it::

   BENCH FAIL 16073300 ns cycle 13668: slice 0 kept full under east responses: 9 cycles between two of its responses, the bound is 5

The latency bound alone does not catch that copy (53 cycles), so the gap
check is the sharp one. The run takes about 14,650 cycles instead of
12,682.
