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
fail that check.

The router checks side spacing to special wires but no corner spacing, so
the stage checks each route again with every net regular. It writes the
database with the new wires and runs the router's own rule check
(``check_drc``) over the window of the new wires, 1 um wider on each side,
in a session of its own (``flow/scripts/top_eco1_check.tcl``), and runs
the same check over the same window of the release top. The release top
gives 19 markers there, 15 end-of-line keep-out and 4 metal spacing, each
within one net and none on a changed net, which its full sign-off does not
report, so only markers that the release top lacks count as the ECO's.
Each of them must touch a changed net. Its box becomes an obstruction on
its layer in the next routing session, and the 50 nets are routed again from nothing. A
route that the router itself leaves with violations moves the new cell
nearest each of its markers instead: the stage blocks the cell's site,
legalizes it again from the row above, and routes once more. The stage
stops after ten routing sessions.

The run behind the figures below needed six sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
     - Then
   * - 1
     - two router shorts on M2 between ``map_write_data[4]`` and the held
       ``u_revmap1.read_data[13]``: the held wires cover every access point
       of ``eco1_sweep_4``'s output pin at (35.046, 93.150) um
     - ``eco1_sweep_4`` moved to (34.722, 93.150) um
   * - 2
     - router clean; the rule check finds six new corner-spacing markers,
       five on M2 and one on M3, as many as the ECO's sign-off found on
       this route without the check, three of them at the places that it
       gave (for example ``_02939_`` against ``_07477_`` at 35.663,
       94.968 um, 3 nm by 18 nm against 20 nm)
     - six obstructions
   * - 3
     - two router shorts on M2, beside two of the obstructions
       (``eco1_sweep_keep`` against ``_07420_``, ``map_write_data[4]``
       against ``u_revmap1.read_data[13]``)
     - ``eco1_sweep_15`` and ``eco1_sweep_4`` moved one row up
   * - 4
     - router clean; three new corner-spacing markers (two on M3, one on
       M2)
     - nine obstructions
   * - 5
     - router clean; two new corner-spacing markers (one on M2, one on M3)
     - eleven obstructions
   * - 6
     - router clean; the rule check finds the release top's 19 markers
       and no new one
     - wires kept

The rule check's reports are ``eco1_check_N.rpt`` and
``eco1_check_release.rpt``, and the obstructions ``eco1_obstructions.txt``,
in the stage's reports folder. The fill then goes back with its names
where the new cells leave room (480,025 cells, 81 fewer), and new fill
closes the gaps.

The new cells lie at x = 34.7 to 36.1 um and y = 86.9 to 99.4 um
(``eco1_new_cells.txt``). The stage took 52 minutes at 8 threads, of which
the six routing sessions took about 6 minutes each. No wire of the release
top other than the 50 changed nets moved, clock nets included. The ECO'd
top's LEF equals release 1.2's byte for byte, and the ``clk`` pin of the
slow Liberty view keeps release 1.2's 3.2843 fF.

The merged GDS of the ECO'd top, drawn as the README's picture of the
release top (``make eco1-picture``), is runs/top_layout_eco1.png.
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
     - +488.6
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
run, ``signoff run signoff/pdc_cache_eco1.toml -j 8`` on the stage's
result above, passes (24 minutes)::

   PASS  equiv        6 of 6 items passed, 100 s
   PASS  frozen       6 of 6 items passed, 103 s
   PASS  routing      6 of 6 items passed, 365 s
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pdc_cache_eco1: 32 passed; not applicable: antenna, faults

The routing item ``rules`` reads 0 violations, and the deck found no
marker. Sign-off notes that the deck ran on 220 of the die's 1,100
windows; which windows it drew was not read here, so whether they hold all
new wires is not known. The
same configuration without the rule check in the stage read SIGNOFF FAIL
with 30 passed, on six corner-spacing markers in routing and drc (see
"What failed on the way").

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
30, 17 of 20) and coverage (99.6%, 98.4%) equal the release top's. The
figures are in the run's report.json. signoff/pending, which listed the
six markers, is gone.

The project's checks on the ECO'd top, ``make checks-eco1``, run after
the ECO's sign-off, whose report its IR-drop target reads, pass: scan
shift through all eight chains, flat timing in the func, shift, capture
and atspeed modes at SS and FF (least hold +3.7 ps, ports to top), clock
insertion 576.5 ps, neighbour skew at most 10.2 ps, SLVT 13.2% at the top
and 9.5% flat, IR drop 1.60% at the top and 1.88% over both levels, and
all 5,303 n-wells of the merged GDS tapped. Against the same checks on the
route of commit 57b5113, one hop slack moved, top to ``u_slice1`` at SS
from +135.1 to +135.2 ps.

What failed on the way").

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
30, 17 of 20) and coverage (99.6%, 98.4%) equal the release top's. The
figures are in the run's report.json. signoff/pending, which listed the
six markers, is gone.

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
  router. The stage of commit 57b5113, without the rule check, routed in
  two sessions (the first as session 1 above) and kept the second
  session's wires. Its sign-off found six corner-spacing markers between
  new and held wires, five on M2 and one on M3, and read SIGNOFF FAIL with
  30 passed::

     Corner Spacing/M2: _02939_ and _07477_ at 35.664 94.977 um

  There a via enclosure of the INIT flop's output net, ``_02939_``, ends
  3 nm past a held wire's end on the neighbouring track, 18 nm away,
  inside the 20 nm corner spacing. Widening every held M2 and M3 shape by
  2 nm was tried on the flow's ``gcd`` example with one buffer added: it
  closed the tracks next to every held wire, and the router left four
  violations on the changed net. A detailed route of the whole ECO'd
  database, to let the router repair the markers, was stopped after eight
  minutes, when its first pass was 70% through the die and stood at 112
  violations. The rule check now finds six markers on the same route
  (session 2), which shows it failing on that route, and the obstructions
  repair them.
- The routing script of commit 57b5113 still held the 2 nm widening of
  the ``gcd`` trial, which that commit's recorded run had not used. Run
  again on that run's placed DEF without the widening, at 7 threads, the
  session wrote the run's wire list byte for byte; with it, the router's
  first pass left 403 violations where the run's had 105. The widening is
  out of the script.
- An obstruction on a marker's box also closes the neighbouring track
  there, so the router found new places that break corner spacing: three
  and then two new markers followed the first six, and session 3 left two
  shorts beside obstructions, which moved two cells. The stage allows ten
  sessions and needed six. How many a later ECO needs is not known before
  its run.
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
     - ``PASS``, 176 answered ``STALE`` at 16 cycles (idle case 106 s,
       local case 240 s, ``make four-state-eco1-netlist``)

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
