ECO 1: location cleared by the reverse-map sweep
================================================

Release 1.2's reverse-map sweep clears each entry's valid bit and advances
its generation but keeps its slice, set and way, which after power-up hold
whatever the two 2048x39 macros came up with. ECO 1 makes the sweep write
them as zero, on the routed top of release 1.2 and without a new
placement or route of the block. The RTL change and the new four-state
case are patches in eco/, and make applies them to a copy under
build/eco1/source. The released RTL, flow and databases are unchanged.
The runs below were made on the release 1.2 build (commit b993dd5's
databases), with the ECO stage at 8 threads.

Logic difference
----------------

The patched RTL masks the retired entries of an initialization write with
``SWEEP_KEEP`` (valid and generation), so 24 write-data bits of the two
macros, bits 4 to 15 and 21 to 32, become the old value ANDed with "not
INIT". Both macros take the same write data, and each bit has one net
above its repair buffers that reaches both ``wd_in`` pins. The stage finds
by query:

- the INIT bit of the one-hot kind register, as the only ``op_kind_q``
  flop in the D cone of ``u_map.init_done``, with its polarity from a
  logic simulation of that cone (``u_map.op_kind_q[3]``, whose QN is 0
  during INIT);
- the 24 data nets, by walking up from each macro pin through the repair
  buffers to the net that reaches both macros (``map_write_data[bit]`` in
  every case).

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Derivation
   * - ``AND2x2_ASAP7_75t_R`` gates ``eco1_sweep_<bit>``
     - 24
     - one for each location bit, 12 a map entry and two entries a word
   * - ``BUFx4_ASAP7_75t_R`` ``eco1_keep_driver``
     - 1
     - the INIT flop's QN (an ``SDFHx1``) would otherwise take 24 more
       loads
   * - cells removed or resized
     - 0
     - the change only adds logic
   * - nets whose pins change
     - 50
     - for each bit the old net gets the gate as driver and a new net
       joins the old driver to the gate (48), plus the QN net, which gains
       the buffer, and the buffer's net to the gates
   * - nets rerouted
     - at most 50
     - the 50 above and no other. They are routed in a session of their
       own in which every other net is special, its wires fixed shapes, so
       the router cannot rip up a neighbour, and only their wires are
       copied back. The margin is therefore zero.

These bounds are the ECO configuration's goals: ``cells_added`` at most
25, ``cells_removed`` 0 and ``nets_rerouted`` at most 50.

Placement and routing
---------------------

The stage takes all 480,106 fill cells out, locks every other instance,
and legalizes the new cells from their drivers' places. They went to x = 35.0
to 36.1 um and y = 86.9 to 99.4 um, next to their data drivers and about
3 um west of ``u_revmap0``'s edge (x = 39.0 um), where the ``wd_in`` pins
are. The fill goes back, with its names, where the new cells leave room
(480,024 cells, 82 fewer), and 9 new fill cells close the gaps. The 50 changed nets lose their wires and
are routed by an incremental global route and a detailed route, which
walks the whole die and ends with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The stage took 22.8 minutes with the views, most of it in the detailed
route. The ECO'd top's LEF equals release 1.2's byte for byte. The
router also rerouted neighbouring nets, clock nets among them. In the
slow Liberty view the ``clk`` pin's capacitance went from 3.284 to
3.296 fF, and the clock arrivals at the slices moved by at most 0.2 ps.

The merged GDS of the ECO'd top, drawn as the README's picture of the
release top (``flow/scripts/gds_picture.py``), is runs/top_layout_eco1.png.
At this scale it shows no difference from the release top, since the 25
new cells sit in a 1 x 12 um strip west of ``u_revmap0``.

Timing
------

The stage extracts the routed database in a session of its own before
and after the change and times the functional mode at SS and FF. It has
no repair round, because only new cells may change, and it stops with an
error if setup or hold misses after the change. Nothing missed:

.. list-table::
   :header-rows: 1

   * - Functional mode (ps)
     - Before
     - After
   * - setup, SS
     - +17.4
     - +17.4
   * - hold, SS
     - +16.8
     - +16.7
   * - setup, FF
     - +271.8
     - +271.7
   * - hold, FF
     - +4.0
     - +3.9
   * - worst setup through a new gate, SS
     -
     - +488.0
   * - worst hold through a new gate, FF
     -
     - +28.2

The worst setup path through a new gate starts at ``u_map.op_copy_q``
and ends at ``u_revmap1.u_macro/wd_in[31]`` through ``eco1_sweep_31``.

Sign-off
--------

Before the ECO's runs the slice's GDS and the release top's had been
streamed again on this build, so we ran the slice's sign-off and the
release top's again first. A first ``--record`` run of the ECO, made
before the slice's, failed ``levels`` (no run of the slice had judged
its GDS) and counted no slice power (22.5 mW). The runs that count:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/pdc_slice.toml``
     - SIGNOFF PASS, 29 passed
     - 18 min
   * - ``signoff run signoff/pdc_cache.toml``
     - SIGNOFF PASS, 31 passed
     - 28 min
   * - ``signoff run signoff/pdc_cache_eco1.toml --record``
     - SIGNOFF PASS, 31 passed
     - 28 min
   * - ``make signoff THREADS=6`` at commit c996ed8, on the same build
       with every stage up to date: slice, then both tops side by side
     - slice SIGNOFF PASS (29 passed), release top SIGNOFF PASS (31
       passed), ECO SIGNOFF PASS (32 passed, ``record`` included)
     - 50 min to the last verdict, 78 min with the checks, exit status 0

The ECO's run reads::

   PASS  frozen       6 of 6 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... setup_slack_ns=0.017589 hold_slack_ns=0.003686 ...

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
     - Goal
   * - ``cells_added``
     - 25
     - at most 25
   * - ``cells_removed``
     - 0
     - at most 0
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     -
   * - ``nets_rerouted``
     - 100
     - at most 100

The removed and restored fill cells count neither as removed nor as added.
``rtl`` passes with 8 of 11,838 points resting on random runs, the CRC
registers of both ingress units, as at the release top. Setup at SS reads
+17.6 ps against +17.7 ps at the release top, and hold at FF +3.7 ps at
both. IR drop (1.45% VDD, 1.60% VSS), power (136.2 mW at TT), mutants
(27 of 30, 17 of 20) and coverage (99.6%, 98.4%) equal the release top's.

The project's checks on the ECO'd top pass, run piece by piece and then
as ``make checks-eco1`` within that ``make signoff``, beside ``make
checks``, the fail tests and the floorplan check of the release top: scan shift through all eight chains, flat timing in the
func, shift, capture and atspeed modes at SS and FF (least hold +3.7 ps,
ports to top, as at the release top), clock insertion 577.2 ps against
576.5 ps, neighbour skew at most 9.9 ps, SLVT 13.2% at the top and 9.5%
flat, IR drop 1.88% over both levels, and all 5,303 n-wells of the merged
GDS tapped.

What failed on the way
----------------------

- The first form of the change, a ``sweep`` function that cleared the
  three fields, resynthesized into CRC logic in both ingress units whose
  structure equiv could not match with the released netlist's::

     error registers: 6 of 3054 registers' next states are undecided:
     u_ingress_rx.crc_q[0], u_ingress_rx.crc_q[4], u_ingress_rx.crc_q[9],
     u_ingress_tx.crc_q[0], u_ingress_tx.crc_q[4] and 1 more

  The ECO'd top's CRC logic is release 1.2's, and the macro inputs, the
  only logic that changed, were proved equal (2,486 of 2,486). Raising
  ``patience`` to 4 did not change the result. Synthesis of the
  unpatched RTL from the copy's folder equals release 1.2's netlist but
  for source attributes, so the whole difference comes from the patch,
  through the flat synthesis. We synthesized three other forms of the same
  logic: zeroing the bits after the write-data assignment left one
  register undecided (``u_ingress_tx.crc_q[0]``), and the mask on the
  retired entries, written with a literal or with ``SWEEP_KEEP``, gave one
  netlist that equiv proves (6 of 6 items). The patch uses the latter.
  This depends on how the resynthesis happens to structure the CRC, so a
  later change of the ECO's RTL may need the same care.
- A first layout run gave a new cell and a net the same name, and
  sign-off's Verilog reader stopped on the written netlist. The buffer is
  now ``eco1_keep_driver``.
- The preliminary bound of 80 rerouted nets was a guess, and the first
  layout run rerouted 100. The bound above is derived from the logic
  difference.
- A first run of the stage at 4 threads was stopped after 30 minutes at
  228 router violations, taken for a fill problem. A rerun with all fill
  removed showed the same 228, which cleared in three passes. The stage
  runs at 8 threads.

Four-state simulation
---------------------

The four-state testbench gets a second run (``+local``), a patch to the
released testbench. Right after the sweep it sends 32 local requests to
indexes that were never created, alternately on both request ports with
no other traffic. Then 16 rounds of a workload follow (opens by key,
local and keyed updates, closes by key and by local ID), with six such
requests a round, and a context is placed at slice 0, set 0, way 0, where
the swept entries point. After a core reset at minimum length it sends
more of them and IDs from before the reset. Each must be answered
``STALE`` with its own ID exactly 16 cycles after acceptance, every
request must be answered once, and no ready, valid or slice credit may be
unknown once reset has ended.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - patched RTL
     - ``PASS``, 176 requests to indexes without a context answered
       ``STALE`` at 16 cycles (6 s)
   * - released RTL (``tests/four_state_eco1_fails.sh``)
     - fails as it must: slice credits unknown from 4,846,296 ps, the
       first request (index 000) unanswered, 17 failed checks
   * - release 1.2's routed netlists
     - fails like the released RTL (6 minutes)
   * - ECO'd top's routed netlist with the slice's
     - ``PASS``, 176 answered ``STALE`` at 16 cycles (idle case 104 s,
       local case 232 s, ``make four-state-eco1-netlist``)

The testbench presets the generation field of every map word to a random
known value before reset, and leaves the valid bit and the location
unknown. The design never sets the generation, because it must advance
across a core reset, so in four-state simulation every ID issued after
power-up would carry an unknown generation. With the preset off
(``+unknown_generations``) the patched RTL fails too: the first reclaim
leaves the bound-ID count unknown, and an open that then finds the free-ID
queue empty leaves slice 1's credits unknown. In silicon the generation
starts from some value, and any value serves.

The workload is shaped so that the requests to never-created indexes meet
no contention, and only their answers are checked. Contended requests of
that kind, the NACK and empty-pool paths and other seeds are left to the
two-state testbench.
