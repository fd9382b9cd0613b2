ECO 1: location cleared by the reverse-map sweep
================================================

Release 1.2's reverse-map sweep clears each entry's valid bit and advances
its generation but keeps its slice, set and way, which after power-up hold
whatever the two 2048x39 macros came up with. ECO 1 makes the sweep write
them as zero, on the routed top of release 1.2 and without a new
placement or route of the block. The RTL change and the new four-state
case are patches in eco/, and make applies them to a copy under
build/eco1/source. The released RTL, flow and databases are unchanged.
The runs below were made on a build of release 1.2 made from empty on
commit c02bb70, whose slice and release top give the same sign-off
figures as release 1.2's. The ECO stage runs at 8 threads.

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
and legalizes the new cells from their drivers' places, next to their data
drivers and about 3 um west of ``u_revmap0``'s edge (x = 39.0 um), where
the ``wd_in`` pins are.

The 50 changed nets lose their wires and are routed in a session of their
own (``flow/scripts/top_eco1_route.py``). It reads the placed ECO from its
DEF and makes every one of the other 23,551 signal nets special, with its
wires as special wires, so the router sees them only as fixed shapes and
cannot rip them up. It routes the 50 nets with a global route and at most
12 iterations of the detailed route, and writes their wires as a list of
wire opcodes, which the stage encodes into the ECO's database
(``flow/scripts/wire_list.tcl``). Each net's wire must come out with the
routing session's length and shape count, and an altered list was seen to
fail that check. The fill then goes back with its names where the new
cells leave room (480,024 cells, 82 fewer), and new fill closes the gaps.

In the first routing session the held wires covered every access point of
the output pin of ``eco1_sweep_4`` at (35.046, 93.150) um, and two shorts
on M2 were left after 12 iterations::

   srcs: net:map_write_data\[4\] net:u_revmap1.read_data\[13\]
   bbox = (35.3110, 93.3660) - (35.5230, 93.3840) on Layer M2

The stage then blocks the site of the new cell nearest each marker,
legalizes the cell again from the row above, and routes once more.
``eco1_sweep_4`` went to (34.722, 93.150) um, in its own row, and the
router ended the second session in six iterations with no violation of its
own count, which leaves out corner spacing against the held wires::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The new cells lie at x = 34.7 to 36.1 um and y = 86.9 to 99.4 um. The
stage took 19.5 minutes, and 21.7 with the views. No wire of the release
top other than the 50 changed nets moved, clock nets included, but six
new wires break corner spacing to held ones (see "What failed on the
way"). The ECO'd
top's LEF equals release 1.2's byte for byte, and the ``clk`` pin of the
slow Liberty view keeps release 1.2's 3.2843 fF.

The merged GDS of the ECO'd top, drawn as the README's picture of the
release top (``flow/scripts/gds_picture.py``), is runs/top_layout_eco1.png.
At this scale it shows no difference from the release top, since the 25
new cells sit in a 1.4 x 12.5 um strip west of ``u_revmap0``.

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
     - +16.8
   * - setup, FF
     - +271.8
     - +271.8
   * - hold, FF
     - +4.0
     - +4.0
   * - worst setup through a new gate, SS
     -
     - +488.0
   * - worst hold through a new gate, FF
     -
     - +26.4

The worst setup path through a new gate starts at ``u_map.op_copy_q``
and ends at ``u_revmap1.u_macro/wd_in[31]`` through ``eco1_sweep_31``.

Sign-off
--------

The slice's run and the release top's, on the same build, read as release
1.2's: the slice SIGNOFF PASS with 29 passed and the release top SIGNOFF
PASS with 31 passed, every figure equal to runs/signoff.csv. The ECO's
run, ``signoff run signoff/pdc_cache_eco1.toml -j 6``, fails on the corner
spacing of six new wires and passes everything else::

   PASS  frozen       6 of 6 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 230 s
   FAIL  routing      5 of 7 items passed, 601 s
           fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: _00461_ and _02939_ at 35.813 94.941 um, ...
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _02939_ and _06617_ at 35.703 111.876 um
   FAIL  drc          3 of 5 items passed, 1885 s
           fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (35.81, 94.94) in pdc_cache, ...
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (35.70, 111.88) in pdc_cache
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL pdc_cache_eco1 (not signed off): 30 passed; failed: routing, drc; not applicable: antenna, faults

The four items are listed in signoff/pending.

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
     - 50
     - at most 50

The removed and restored fill cells count neither as removed nor as added.
Setup at SS reads +17.7 ps and hold at FF +3.7 ps, as at the release top.
IR drop (1.45% VDD, 1.60% VSS), power (136.2 mW at TT), mutants (27 of
30, 17 of 20) and coverage (99.6%, 98.4%) equal the release top's.

The project's checks on the ECO'd top, ``make checks-eco1``, pass: scan
shift through all eight chains, flat timing in the func, shift, capture
and atspeed modes at SS and FF (least hold +3.7 ps, ports to top), clock
insertion 576.5 ps, neighbour skew at most 10.2 ps, SLVT 13.2% at the top
and 9.5% flat, and all 5,303 n-wells of the merged GDS tapped. Its IR-drop
target was first run before the ECO's sign-off had written its report and
failed for want of the figure. Run again once the report was there, it
passed, with 1.60% at the top and 1.88% over both levels.

What failed on the way
----------------------

- The first form of the change, a ``sweep`` function that cleared the
  three fields, resynthesized into CRC logic in both ingress units whose
  structure equiv could not match with the released netlist's::

     error registers: 6 of 3054 registers' next states are undecided:
     u_ingress_rx.crc_q[0], u_ingress_rx.crc_q[4], u_ingress_rx.crc_q[9],
     u_ingress_tx.crc_q[0], u_ingress_tx.crc_q[4] and 1 more

  The macro inputs, the only logic that changed, were proved equal (2,486
  of 2,486). Raising ``patience`` to 4 did not change the result.
  Zeroing the bits after the write-data assignment left one register
  undecided (``u_ingress_tx.crc_q[0]``), and the mask on the retired
  entries, written with ``SWEEP_KEEP``, gave a netlist that equiv proves.
  This depends on how the resynthesis happens to structure the CRC, so a
  later change of the ECO's RTL may need the same care.
- A first layout run gave a new cell and a net the same name, and
  sign-off's Verilog reader stopped on the written netlist. The buffer is
  now ``eco1_keep_driver``.
- The stage first routed the changed nets in the ECO's own database, with
  an incremental global route and a detailed route over the whole die.
  The router ripped up and rerouted 50 other nets, clock nets among them,
  and the ``clk`` pin of the slow Liberty view went from 3.284 to
  3.296 fF. Sign-off passed with ``nets_rerouted`` at 100, where the goal
  had been raised to the measured figure. That is why the stage now routes
  in a session of its own with every other net held.
- Holding the other nets as special wires hides corner spacing from the
  router. Sign-off's routing check finds six corner-spacing markers
  between new and held wires, five on M2 and one on M3, for example::

     Corner Spacing/M2: _02939_ and _07477_ at 35.664 94.977 um

  There the via enclosure of the INIT flop's output net, ``_02939_``,
  stands 8 nm in x and 18 nm in y from a held via enclosure's corner,
  inside the 20 nm corner spacing. Widening every held M2 and M3 shape by
  2 nm was tried on the flow's ``gcd`` example with one buffer added: it
  closed the tracks next to every held wire, and the router left four
  violations on the changed net. A detailed route of the whole ECO'd
  database, to let the router repair the markers, was stopped after eight
  minutes, when its first pass was 70% through the die and stood at 112
  violations. The six markers are open (signoff/pending).
- The routing session read the patches of the router's wires with the
  decoder's ``getRect``, which neither the Python nor the Tcl binding can
  call. The patches are now read from the wire's own entries. The stage's
  first search for the cell behind a router marker stripped the
  backslashes from the net names, so it found none.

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
