Second routed slice
===================

This is ``pdc_slice`` rebuilt from a clean build folder on the current RTL
(``make slice-views``), after the first routed slice missed setup on the
response lane and left ``scan_en`` unbuffered. It runs the same stages as
before, with three changes to the flow and a timing ECO stage on the routed
database. Timing is taken with SS and FF loaded together and rests on the
typical-only SRAM view, so the flow's figures are estimates. The sign-off
figures at the end are those of ``signoff run signoff/pdc_slice.toml``.

.. image:: slice_rebuild.png

Changes
-------

- ``scan_en`` and ``test_mode`` are released from case analysis around
  every ``repair_design`` (``flow/scripts/free_test_controls.tcl``), so the
  scan enable gets a buffer tree. Timing and hold repair run with both held
  at 0, as in the func mode. Released for timing repair as well, the scan
  hops and the ring_clk input delay of the test controls took 5,666 hold
  buffers and a -4.2 ns bound into clk flops in the first try, so that was
  dropped.
- Repair on the global routes keeps 15 ps of setup, 20 ps of hold and 20%
  of slew and capacitance, because the first routed slice lost 6.6 ps of
  setup and 3.5 ps of hold from these estimates to extraction, and about
  100 pins crossed the slew limit.
- Hold repair after the tree keeps 20 ps in place of 10 ps, for flat timing,
  which reads hold inside a slice a few picoseconds worse than the slice
  alone.
- A timing ECO stage (``flow/scripts/eco.tcl``, ``make slice-eco``) reads
  the routed database with extracted parasitics, repairs slew, setup and
  hold misses (hold to 10 ps), legalizes the new cells with the old ones
  locked, and routes only the touched nets again. It runs in two rounds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed slice
     - Second, routed
     - Second, after two ECO rounds
   * - Setup WNS at SS, extracted (ps)
     - -6.1
     - +26.0
     - +25.4
   * - Setup TNS at SS (ps)
     - -33.1
     - 0
     - 0
   * - Hold WNS at FF, extracted (ps)
     - +6.4
     - +5.4
     - +12.5
   * - Slew misses after extraction
     - 4,039 (``scan_en``)
     - 20
     - 1
   * - Hold buffers after the tree
     - 2,482
     - 5,661
     -
   * - Global route overflow
     - 0
     - 0
     -
   * - Router violations
     - 0 after 26 iterations
     - 0
     - 0
   * - ``clk`` insertion at SS, min, mean, max (ps)
     - 232, 255, 282
     - 233, 254, 287
     - 233, 254, 286
   * - Cell area (um2)
     - 3,655
     - 3,966
     - 3,968

The tree step found 3,593 hold endpoints at its 20 ps margin, most of them
on the scan hops, and inserted 5,661 buffers, more than twice the 2,482 of
the first slice at 10 ps. The placed utilization is 51.8% and the routed one
55.1%. The cost is area and leakage, and the routed hold at FF still ended
at +5.4 ps on one SRAM data pin (below), so the larger margin bought little
inside the slice. We keep it for this pass and list it as a weakness.

The global route closed without overflow on the first pass, with M3 the
busiest layer at 46%::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              354115        118632           33.50%             0 /  0 /  0
   M3              455012        209083           45.95%             0 /  0 /  0
   M4              346121         91432           26.42%             0 /  0 /  0
   M5              328367         57508           17.51%             0 /  0 /  0
   Total          1483615        476655           32.13%             0 /  0 /  0

Detailed routing went from 11,482 violations after the first pass to 0, in
46 minutes of the 59 minute build on 6 threads.

The worst hold path after routing runs from ``u_update.update[215]`` into
the write data of ``u_ctx2`` and ``u_ctx3``, whose SRAM view asks 50 ps of
hold::

   Startpoint: u_update.update[215]$_DFF_P_
   Endpoint: u_ctx2.u_macro (rising edge-triggered flip-flop clocked by clk)
     50.0  242.4   library hold time
            5.4   slack (MET)

The worst slew after extraction is 579.7 ps at ``u_station_b.word[42]``,
whose net runs 212 um for a span of 75 um, most of it on M3.

ECO stage
---------

The first ECO try ran ``extract_parasitics`` in the session that then
routes. Extraction rewrites the wires of every net it measures, and the
router read them back as 538,524 violations in its first pass, so it was
stopped. The routed database is now extracted in a separate ``openroad``
session that only writes the SPEF, and the ECO session reads it.

The first round found 18 slew misses and 5 hold endpoints under 10 ps. It
inserted 15 buffers, resized one cell and added 4 hold buffers, and routed
40 nets again. The router started from 814 violations, because its first
pass still walks the whole slice, and reached 0 in 16 minutes. The round took
20 minutes on 6 threads, with a peak of 14 GB::

   ECO round 1 start: setup 26.0 ps, hold 5.4 ps, 20 slew and capacitance misses
   ECO round 1 end: setup 25.8 ps, hold 12.0 ps, 2 slew and capacitance misses

A net that a round has touched is timed without its wire until it is
routed, so the miss behind the one resized driver was only seen again in a
second round. That round inserted one buffer, routed clean in 21 minutes,
and left one pin::

   ECO round 2 start: setup 25.8 ps, hold 12.0 ps, 2 slew and capacitance misses
   ECO round 2 end: setup 25.4 ps, hold 12.5 ps, 1 slew and capacitance misses

``u_station_b.word[42]`` still reads 518.6 ps against 320 ps. Its net keeps
the router's 212 um detour, and repair_design buffered the other two nets
of that driver instead. It stands in the pending list.

Sign-off
--------

``signoff run signoff/pdc_slice.toml --record`` on the final database and
GDS passed every check but electrical, which fails only on that pin in both
modes at SS, TT and FF. Equivalence, the RTL comparison and the crossing
check now pass with scan listed as inserted and the ring node's crossings
listed. Gate-level simulation passes on both netlists after the bench
withdrew a request held through the last core reset of ``reset_core``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off value
   * - Setup slack, func, SS
     - +25.8 ps
   * - Hold slack, func, FF
     - +12.0 ps
   * - Port skew of ``clk`` at SS
     - 18.4 ps (at most 58.8 ps)
   * - Clock slew at TT
     - 40.5 ps (at most 60 ps)
   * - Static IR drop, VSS
     - 0.45% (at most 1.0%)
   * - Power on the workload, TT
     - 28.5 mW, 22.1 mW of it in the SRAMs
   * - DRC, ASAP7 deck
     - 0 (44 of 220 windows, 14,380 markers in rules that stock blocks break)
   * - Mutants caught
     - 86.7% of all, 80% in control logic

The sign-off figures above come from the run on the first ECO round's
database. The run on the final one was recorded in runs/signoff.csv, which
later runs have renewed since.

Not checked
-----------

- The larger hold margin of the tree step was not compared with 10 ps on
  this outline.
- The ECO's own wall time is bounded by the router's full first pass,
  about 6 minutes at this size, whatever the size of the change.
