Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and runs every bench run against each. The release 1.0 benches
left eight survivors at the slice and seven at the top. We traced each one
to the behaviour that it changes and either added a check that shows it at
the ports, or wrote down why no port sequence can show it. Neither the RTL
nor the draw was changed.

Bench changes
-------------

- ``close_race`` ends with two closing ways of one peer in every slice.
  Another peer takes way 0, the peer under test is created and closed in
  way 1 and again in way 2, and a key request and a close by key then each
  find two closing ways. Each CLOSING answer must carry the ID and base of
  one of the two contexts (bases 0x100 and 0x200 share no bit).
- ``reset_both`` now also reads an unknown address at each ring node, so
  that its last answer is an error (status 3), and then pulses ``rst_n``
  for 16 cycles at every fourth cycle of a ring read or write through that
  node. The answer must be status 1 or 2, and a read answered with status 1
  must give 0 or the last value written ("Where requests meet" in the
  interface description).
- A slice-level bench, ``tb/pdc_slice_lanes_tb.sv`` (run ``inject_lanes``),
  puts words on both east response lanes in about 55% of cycles while the
  slice answers its own key requests. Every east word must leave on its own
  lane one cycle later, and every own response must leave once, in order,
  with the right fields. It is listed under ``[[extra_bench]]`` in the
  slice's sign-off configuration, so it counts for mutants and coverage but
  not at ``--release``.

Sign-off allows twelve bench runs, and each design already lists twelve,
so the two top-level checks extend existing runs instead of adding runs.

Results
-------

We ran ``signoff run --only lock,design,bench,gatesim,mutants,coverage``
at each level on the merged bench of commit 85a83a5, on the working build,
whose databases equal the release build's (run tb_survivors). Every bench run
passes on RTL and on both gate-level netlists. The slice's twelve runs take
1.8 s of RTL simulation together.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines and branches
   * - slice, release 1.0
     - 26 of 30
     - 16 of 20
     - 99.1%, 97.4%
   * - slice, run tb_survivors
     - 28 of 30 (27 by the main bench alone)
     - 17 of 20 (16 by the main bench alone)
     - 100%, 99.5%
   * - top, release 1.0
     - 27 of 30
     - 16 of 20
     - 99.6%, 98.4%
   * - top, run tb_survivors
     - 27 of 30
     - 17 of 20
     - 99.6%, 98.4%

Caught now: slice 29 (``close_race``), slice 28 and 100 (``inject_lanes``),
top 99 (``reset_both``). Each new check was seen to fail on its mutant.

Slice 28 and 100 need three cycles in a row with both east lanes full. In
the assembled block slice 0 never sees that: slices 2 and 3 never hold a
response, and slice 1 emits at most one word a cycle and never three
cycles running. Only the slice-level bench reaches them, and at
``--release`` they count as survivors again.

After the steering change
------------------------

The top's steering changed after these runs (runs/lane_turns.rst), and the
draw at both levels changed with it. Two new survivors appeared in the
function runs on the new RTL, and each was given a check:

- top 103, ``u_slice1.core_rst_n`` stuck at 1 where ``taken_history`` is
  cleared (``pdc_slice_queue.sv`` 39). ``reset_core`` now pulses a core
  reset of the shortest allowed length 0 to 8 cycles after a create to
  each slice, and then expects the next create in every slice to be
  answered ``CREATED`` after exactly 16 cycles and 16 updates in 8 cycles
  to be taken without a refusal. Sign-off's mutant fails it::

     BENCH FAIL 64891680 ns cycle 55180: slice 1, reset 6 cycles behind its create: next create answered RESULT_CREATED after 12 cycles

- slice 27, bit 4 of one way's PSN offset stuck at 1 where the selected
  context's offset is formed (``pdc_slice_lookup.sv`` 201). ``full`` now
  sends 16 window updates to each of the four ways of one set in every
  slice, with offsets that set and clear each offset bit, duplicates, a
  miss at offset 64 and window advances, and checks each result, base and
  advance. Scratch copies with the bit stuck in way 0, 1, 2 or 3 each fail
  it (``PSN base+3a gives RESULT_DUPLICATE base+0 advance 0, expected
  RESULT_ACCEPTED``). In the earlier bench only the random ``workload`` run
  hit way 3 with such an offset, and only with some seeds.

The figures of the final function runs are in the README's table.

Survivors and why no port shows them
------------------------------------

Line numbers are those of ``rtl/pdc_ring_node.sv`` unless a file is named.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - slice 19, ``answer_data[15]`` inverted at the flop's output
     - Yosys inverts the bit where it is read (line 192) and on the
       flop's hold path (178 to 181), so the stored bit flips on every
       edge that does not load it. ``out_data`` reads it only in NODE_DATA,
       exactly two edges after the load, when the value is right again.
   * - slice 25, ``state[0]`` stuck at 1 in ``state == NODE_FETCH``
     - The only extra load of ``access_data`` is in NODE_IDLE. Every path
       to REQUEST, WAIT, HEADER or DATA passes FETCH, which reloads it
       from the same ``stage_data`` (123 to 130, 174 to 175).
   * - slice 93, ``core_rst_n`` stuck at 1 in the counter loop
     - Only the count enable of ``counter[1]`` ignores reset. A CREATED
       response in stage B can count on the first reset cycle, and the
       second reset cycle clears it. The reset synchronizer always gives
       the core two or more reset cycles.
   * - slice 101, ``accepting`` stuck at 1 in ``accepting & head_valid``
     - ``accepting`` is low only while ``clearing``, which is set by the
       core reset that also empties the queue. Nothing is pushed while
       clearing, so ``head_valid`` is low throughout
       (``pdc_slice_queue.sv`` 23, 81, 110).
   * - slice 107, ``answer_data <= hold_data`` taken in any state
     - The mutant loads ``hold_data`` one edge later (HEADER) than the
       design (WAIT). ``hold_data`` changes only on a register access,
       which cannot happen in between (237 to 242).
   * - top 5, ``u_slice2.u_inject`` ``free_a`` inverted
     - Slice 3's east inputs are tied low, so slice 3 never holds a
       response and slice 2 always sees lane B free. Under that condition
       lines 41 to 46 of ``pdc_slice_inject.sv`` give the same result for
       either value of ``free_a``.
   * - top 23, ``u_slice2.u_ctx1`` enable stuck at 1
     - Write stays low, so the mutant only adds reads while idle. Their
       data reaches only invalid stage B words, which slice 1 replaces with
       its own (``pdc_slice_inject.sv`` 37 to 38, 57 to 71).
   * - top 26, a queue clock gate's SE stuck at 0
     - Every functional run holds ``scan_en`` at 0. The scan shift
       simulation of ``make checks`` runs on the netlist, not on mutants.
   * - top 93, ``u_slice3.clearing`` stuck at 1 in its clear
     - The mutated input is used only while ``clearing`` is 1, where the
       result is the same.
   * - top 102, ``~stage_is_data`` stuck at 1
     - The change shows only after three valid ring words in a row. The
       top takes a header only while its ready is high, which stays low
       until the previous data word has left, and each node passes or
       answers exactly two words a packet (195 to 210).
   * - top 105, ``u_slice3.u_queue.head_valid`` stuck at 1
     - In slice 3 ``count`` and ``due_count`` take the same update from
       the same reset and stay equal, so with ``head_valid`` low the
       issue condition is low anyway (``pdc_slice_queue.sv`` 52, 93 to
       116).

These arguments were made by reading the RTL and the mutated netlists, with
scratch simulations for slice 93 (26 reset offsets around a create) and
slice 28 and 100. They are not proofs. At the top, sign-off did not try
the survivors for differences that no output uses ("the design is too
large").
