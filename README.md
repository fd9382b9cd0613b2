# Khambalia-PDC

Khambalia-PDC is the packet-delivery context cache of an 800G NIC port. It
holds up to 4,096 live delivery contexts, each with a 64-packet receive
window, and serves a receive and a transmit request stream at 850 MHz in
ASAP7. The top level, `pdc_cache`, hashes or looks up each request and sends
it east to one of four copies of a hardened slice, `pdc_slice`, standing in a
row. Every slice answers at the same latency of 16 cycles.

![Routed top with the four slices merged, M1 to M7, from the top of run lane_turns, whose database release 1.2 equals (make layout-picture)](runs/top_layout.png)

Both levels are signed off. Release 1.2 (commit b993dd5), built by one
`make signoff` from a clean checkout, ends in SIGNOFF PASS at `pdc_slice`
and at `pdc_cache`, and flat timing and every own target pass
(runs/release_1_2.rst). ECO 1 changes the signed-off top by a scripted
functional ECO on its routed database, so that the reverse map's
initialization sweep also clears every entry's slice, set and way. Its
top is the hand-off (section ECO 1), and its sign-off ends in SIGNOFF
PASS. Release 1.3, one clean run of
release 1.2 with the ECO applied, has not been run yet. The figures below come from that run, except the
function figures (bench, mutants and coverage), which come from the
`--record` runs of commit d795210 on the same build. That commit only adds
a testbench check, and the figures did not move.
What is closed and what is open is listed under Closed and Open items.

## Targets and results

Figures marked "est." rest on the typical-only SRAM views. "Slice
sign-off" and "top sign-off" are the two `signoff run`s of release 1.2,
and `make checks` ran after them in the same run. The fixes behind the
slice's last slew pin and the top's slew, clock-pin and insertion figures
are in runs/slice_slew_eco.rst and runs/top_fanout_and_branches.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1176 ps, setup slack not negative | +5.4 ps (est.) | slice sign-off |
| Core clock at SS, top | 1176 ps, setup slack not negative | +17.7 ps (est.) | top sign-off |
| Hold at FF, slice | not negative | +10.3 ps (est.) | slice sign-off |
| Hold at FF, top | not negative | +3.7 ps (est.) | top sign-off |
| Slew, capacitance and fanout | 320 ps data, 60 ps clock pins at TT | slew and capacitance pass at both levels; fanout is not judged, because neither Liberty nor the SDC limits it | both sign-off runs |
| Flat timing | setup and hold not negative, both modes, SS and FF | passes in the func and shift modes at SS and FF with every scan flop timed, in a capture mode at the shift clock and in an at-speed capture mode at the functional clocks (runs/flat_test_modes.rst) | `make checks` |
| Throughput, uniform peers | at least 1.5 requests a cycle | 1.558 | bench `+test=workload` |
| Latency against the other port | at most 51 cycles for a request that competes with the other port for a busy slice, 85 in slices 0 and 1 under responses from the east (specification, "Steering and credits") | 36 to 37 cycles from the transmit port, 34 to 35 from the receive port; 58 in slices 0 and 1 under east responses, with responses at most 5 cycles apart (runs/east_holds.rst) | bench `+test=back_to_back` |
| Reclaim under a receive stream | completion at most 1 + 21 + 47 = 69 cycles after the notice (specification, "Reclaim") | last `CLOSING` 34 cycles after the notice | bench `+test=close_race` |
| Uncontended latency | at most 16 cycles, equal for all slices | 16, spread 0 in RTL, and 16, spread 0 on the final top netlist | bench `+test=latency`, gate-level run of the top's sign-off |
| Clock insertion, flat | at most 595 ps to every flop and SRAM pin | 576.5 ps at the read clock of `u_freemap.u_macro` | `make checks` |
| Neighbour skew | at most 34 ps | 10.2 ps | `make checks` |
| Static IR drop, slice | at most 1.0% | 0.28% | slice sign-off |
| Static IR drop, top | at most 2.0% | 1.60%, fed at the bump landing of the integration notes | top sign-off |
| SLVT share | at most 28% of cells | slice 8.7%, top 13.2%, flat 9.5% | `make checks` |
| Slice utilization | 53% at the start | 53.0% placed | floorplan check |
| Die area | slice at most 19,750 um2, top at most 110,000 um2 | 19,705 um2 and 108,595 um2 | both sign-off runs |
| Cells, slice | about 26,000 (locked ceiling 52,000) | 23,628 after synthesis, 25,710 routed | slice sign-off |
| Cells, top | about 16,000 (locked ceiling 32,000) | 21,390 standard cells routed (+34%) | top sign-off |
| Power on the workload, slice | | 28.4 mW at TT (est.) | slice sign-off |
| Power on the workload, top | | 136.2 mW at TT for the whole block (est.) | top sign-off |
| IR drop, both levels | at most 3.0% | 1.88% (top 1.60% plus slice 0.28%) | `make checks` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 28 and 17 (27 and 16 by the main bench alone), top 27 and 17 | both sign-off runs (runs/mutant_survivors.rst) |
| Coverage | 90% of lines and branches | slice 100% and 99.5% (99.1% and 97.4% by the main bench alone), top 99.6% and 98.4% | both sign-off runs |
| Scan shift | every chain shifts intact | 8 chains at each level pass | `make checks` |
| CI time | 20 minutes | 12.2 min on a clean clone of commit e553424 at 8 threads with an empty HOME, with the ECO's function lane (lanes in runs/ci_lanes.rst) | `.ci/run` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, macros and clock gates behind wrappers |
| `models/` | simulation models of the three macro kinds |
| `tb/` | self-checking testbench and reference model (twelve runs), and a slice-level bench of the east response lanes |
| `model/` | Murphi models of the message protocol and the slice pipeline |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | synthesis settings (OpenROAD-flow-scripts) and our own OpenROAD Tcl for every later stage |
| `eco/` | patches of ECO 1 (RTL and four-state testbench), which make applies to a copy under build/ |
| `mk/`, `Makefile` | make targets by level and stage |
| `signoff/` | sign-off configuration of each level and the specification's limits |
| `scripts/`, `tests/` | the project's own checks and the tests that show them failing |
| `doc/` | specification, interface description, bus plan, integration notes, review table, models |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the sign-off command `signoff`, which judges both levels. Only a
`signoff run` that ends in SIGNOFF PASS counts as signed off. `make model`
also needs Debian's `rumur` (`apt-get install rumur`).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs four lanes side by side, each on half of `THREADS`: `signoff run
--only lock,design,bench,mutants,coverage` at the slice, the same at the
top and for ECO 1 on the patched copy, and the slice's flow through global
placement with its constraint checks, the four-state simulation (also the
ECO's case on the patched copy and its fail test), `signoff run --early` on the placed
slice and on the top's synthesized netlist (against the placed slice's
views), and the floorplan check of the slice. `make signoff` runs the
floorplan check on both levels. Other targets:

| Target | Does |
|---|---|
| `make slice-place`, `make cache-place` | a level through placement, each stage redone when its inputs change |
| `make slice-route`, `make slice-eco` | the routed slice, then two timing ECO rounds on the routed database |
| `make slice-final`, `make slice-views` | the slice's GDS, and its LEF, Liberty, netlist, SPEF and SDC |
| `make cache-route`, `make cache-eco` | the routed top, then two timing ECO rounds on the routed database |
| `make cache-final`, `make cache-views` | the routed top with the slices' GDS merged, and its LEF, Liberty, netlist, SPEF and SDC |
| `make checks` | scan shift simulation (which also writes the order of every chain), flat timing, the own targets and the n-well tap trace of the merged top |
| `make slice-placed-views` | LEF and Liberty of the placed slice, for CI's early check of the top |
| `make bus-layers` | the routed layer of every bus stretch and the pin table, written to doc/bus_layers.rst |
| `make cache-power-sources` | copies the bump feed points that the top's grid stage writes to signoff/pdc_cache.power.toml |
| `make eco1-source`, `make eco1-synth` | the patched copy of the RTL and testbenches under build/eco1/source, and its synthesis (the ECO's `files.synth`) |
| `make eco1-final`, `make eco1-views`, `make eco1-picture` | the ECO stage on release 1.2's final top, its GDS with the slices merged, its hand-off views, and runs/top_layout_eco1.png from the GDS |
| `make four-state-eco1`, `make four-state-eco1-netlist` | the patched four-state testbench on the patched RTL and its fail test on the released RTL, and the same testbench on the ECO'd top's routed netlist |
| `make checks-eco1` | `make checks` on the ECO'd top |
| `make model` | both Murphi models, outside CI |
| `make signoff` | every level from a clean checkout to GDS with its views, ECO 1 included, then `signoff` on the slice, the release top and the ECO'd top, and the project's own checks on both tops |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed. The slice's ECO rounds need about 14 GB each.

## RTL freeze

The RTL is frozen from the commit that adds this section. An RTL change
from here on needs a reason from a report, a review or a failing test,
named in its commit. One such change followed: the top's sign-off `rtl`
report found three request flops with constant contents and a lane B flop
that always equals another, and the top's RTL no longer holds them. A
second followed a derivation of the reclaim time, which found none: the
top's steering gave the receive port every returned credit of a busy slice,
so the transmit port and the reclaim engine could wait for that slice for
as long as the receive port kept sending. The two ports now take turns at a
slice's last credit and at the last free ID, and the testbench's
`back_to_back` and `close_race` runs, which fail on the old steering, check
the bounds that the specification now derives (runs/lane_turns.rst). The
outline is fixed with the freeze, and the specification's Floorplan section
gives the die and core boxes of both levels. To start the slice at the
specification's 53% it was narrowed after the freeze to 91.80 x 214.65 um
(53.0% placed), and the top to 495.94 x 218.97 um (runs/slice_outline_53.rst).

## Closed

Slice utilization and both die-area goals, the top's hold, IR drop, DRC,
equivalence and RTL comparison, the ring clock's slew at the top, flat
timing in both modes, the slice's hold buffer count, the placed-view
target and Liberty views, and CI time (runs/slice_rebuild_53.rst,
runs/top_rebuild_53.rst, runs/ci_lanes.rst). Then the slice's last slew pin,
by upsizing its driver on the extracted wire (runs/slice_slew_eco.rst), and
at the top the scan-enable slew, the clock pin slew beside the register
file and the flat clock insertion (runs/top_fanout_and_branches.rst).
After release 1.0, the top's M8 strap pairs were spaced to the deck's
M8.S.8 and the plan's drop shares redone for the current outline
(runs/m8_pair_spacing.rst), and the benches were extended to catch four
more mutants (runs/mutant_survivors.rst). Later the interface
description, the specification and the integration notes were read against
the RTL, constraints and hand-off views and corrected, the testbench's
reset bounds were tightened to the description's, the top's LEF now
obstructs every layer, and the scan trace writes the order of every chain
(runs/interface_check.rst). Flat timing found that OpenSTA left the
registers behind the queue's clock gates untimed in the shift mode, because
the mode holds their SE pins at 1. The shift mode now holds only the scan
flops' SE pins, the check fails on any scan flop without a timed scan
input, and a capture mode was added (runs/flat_test_modes.rst).

After release 1.1:

- The top's lvs item `wells`, which had reported 2,208 of the slices'
  n-wells without a tap while the slice's own run passed them. The slice
  placed `TAPCELL_ASAP7_75t_L` and the top `TAPCELL_ASAP7_75t_R`. With
  the slice's taps swapped to the top's master on its routed database,
  the top's lvs passed all seven items, and the slice's floorplan now
  places that master (runs/lvs_wells.rst). Release 1.2 passes the item.
- At-speed capture: flat timing has an `atspeed` mode, the functional
  constraints with `test_mode` held at 1 (runs/flat_test_modes.rst).
- Latency and reclaim bounds in slices 0 and 1, whose responses can wait
  behind responses from the east: 85 cycles for a competing request and
  165 for one reclaim, against 51 and 104 in slices 2 and 3. The receive
  port's old bound of 49 was exceeded (50) and is now 51 like the
  transmit port's. `back_to_back` checks the new bound and the 5-cycle
  response gap (runs/east_holds.rst).

After release 1.2:

- Local requests that name an index never created since power-up. ECO 1
  clears the location in the reverse-map sweep, and the four-state
  testbench's new case, which fails on the released RTL, passes on the
  patched RTL and on the ECO'd top's routed netlist (runs/eco1.rst).
- ECO 1's rerouted nets and corner spacing: `nets_rerouted` is 50 against
  the bound of 50 derived from the logic difference, the clock wires are
  release 1.2's, and the corner-spacing markers of the first held-wire
  route are repaired in the stage, so the ECO's sign-off passes (section
  ECO 1, runs/eco1.rst).

## Open items

- Mutant survivors: eleven remain (slice 19, 25, 93, 101, 107; top 5, 23,
  26, 93, 102, 105). The draw changed with the steering, and its two new
  survivors (top 103, slice 27) got checks that catch them.
  runs/mutant_survivors.rst gives for each survivor why no port sequence
  shows it. Those arguments come from reading the RTL and the
  mutated netlists and are not proofs. Slice mutants 28 and 100 are caught
  only by the slice-level bench, which sign-off does not count at
  `--release`.
- The slice is 1:2.34. The 775-row outline (1:2.23) overflowed global
  route with the pins on every second track too (222 overflows, mostly on
  lane nets that crossed the macros to stations placed east of the south
  macros). With the lane pins on every M4 track, inside its 33 um band, it
  routed globally with no overflow, but the incremental route after timing
  repair did not end in 35 minutes and was stopped
  (runs/slice_outline_53.rst).
- Latency bounds, what is argued only: the transmit figures with free-way
  commands rest on the reclaim engine's limit of four outstanding
  commands, which was not measured, and the 253-cycle figure for 16
  queued notices is not derived for slices 0 and 1 under east responses
  (runs/east_holds.rst).
- Unknown generations after power-up: the sweep advances each map entry's
  generation from the macros' power-up contents, because it must advance
  across a core reset, so in a four-state simulation every ID issued
  after power-up has an unknown generation. The four-state case of ECO 1
  presets the generations to known random values. Without the preset it
  fails on the ECO'd RTL too, at the first reclaim, with unknown slice
  credits (runs/eco1.rst).
- ECO 1's equivalence rests on how the resynthesis structures the
  ingress CRC. The first form of the change left six CRC registers
  undecided against the release netlist, and the form that the patch
  uses is proved (runs/eco1.rst).
- ECO 1's route repair has no bound known before the run: the stage
  obstructs each corner-spacing marker that its rule check finds and
  routes again, and allows ten routing sessions. ECO 1 needed six, and a
  later ECO may need more (runs/eco1.rst).
- Release 1.3, the clean run of release 1.2 with ECO 1 applied, has not
  been run. The ECO figures below come from a build of release 1.2 made
  from empty on commit c02bb70, whose slice and release top give release
  1.2's sign-off figures.

## ECO 1

ECO 1 clears every reverse-map entry's slice, set and way in the
initialization sweep, so that a local request naming an index that was
never created is answered `STALE` at the fixed latency also after
power-up (specification, "Clocks, modes and resets"). It is a patch of
the RTL and of the four-state testbench in eco/, applied to a copy under
build/eco1/source, and a scripted stage on release 1.2's final top
database. The stage adds 24 AND gates and one buffer in free sites beside
the reverse-map macros and routes only the 50 changed nets, in a session
of its own where every other net is held as fixed wires, and the router's
rule check on the ECO'd database has each new marker obstructed in the
next route. No cell or wire of the release top moved, and the pins,
outline, placement and clock tree are kept, as the configuration's frozen
check shows. The ECO's sign-off passes. The ECO'd top is the hand-off (integration notes, "Hand-off
views"). The figures come from a build of release 1.2 made from empty on
commit c02bb70, with the ECO stage of the commit that records them
(runs/eco1.rst).

| Figure | ECO'd top | Release 1.2 top | Run |
|---|---|---|---|
| Verdict | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 31 passed | `signoff run` of each, after the slice's run (SIGNOFF PASS, 29 passed, the figures of release 1.2) |
| Frozen | ports, pins, pin order, outline, placement and clock tree unchanged | | ECO sign-off |
| Cells added, removed, resized, moved | 25, 0, 0, 0 (goals at most 25 and 0) | | ECO sign-off |
| Nets rerouted | 50 (bound at most 50, derived from the logic difference before the run) | | ECO sign-off |
| Routing rules, deck markers | 0, 0 | 0, 0 | both top runs |
| Setup at SS, hold at FF | +17.7 ps, +3.7 ps (est.) | +17.7 ps, +3.7 ps (est.) | both top runs |
| Equivalence | equiv 6 of 6 against the patched RTL's synthesis, rtl passes | | ECO sign-off |
| Flat timing | passes in all four modes at SS and FF, least hold +3.7 ps | | `make checks-eco1` |
| Clock insertion, neighbour skew | 576.5 ps, 10.2 ps | 576.5 ps, 10.2 ps | targets check of the ECO'd top; release 1.2's record |
| SLVT share | top 13.2%, flat 9.5% | the same | targets check of the ECO'd top |
| Static IR drop | 1.45% VDD, 1.60% VSS | the same | ECO sign-off |
| Power on the workload | 136.2 mW at TT (est.) | 136.2 mW (est.) | both top runs |
| Scan shift, n-well trace | every chain intact, 5,303 n-wells tapped | | `make checks-eco1` |
| Mutants, coverage | 27 of 30 and 17 of 20, 99.6% and 98.4% | the same | both top runs |
| Four-state, never-created indexes | passes on the patched RTL and on the ECO'd netlist, fails on the released RTL | fails | `make four-state-eco1 four-state-eco1-netlist` |
| CI time | 12.2 min at 8 threads on a clean clone of commit e553424 | | `.ci/run` |

## Release 1.2

Release 1.2 is commit b993dd5. Its run, `make signoff THREADS=8` on a
clean clone with build/ empty, took 243 minutes (09:28 to 13:31)
and gave the figures of runs/release_1_2.rst. The function figures were
then recorded on the same build from commit d795210, whose bench
adds the check of runs/east_holds.rst and whose RTL and flow are those of
the release. Verdicts:

| Run | Verdict |
|---|---|
| `signoff run signoff/pdc_slice.toml` | SIGNOFF PASS, 28 passed |
| `signoff run signoff/pdc_cache.toml` | SIGNOFF PASS, 30 passed |
| `make checks`, fail tests and floorplan check | every check passes, and each fail test fails its broken input |
| `signoff run signoff/pdc_slice.toml --record`, commit d795210 | SIGNOFF PASS, 27 passed, figures equal to those in runs/signoff.csv |
| `signoff run signoff/pdc_cache.toml --record`, commit d795210 | SIGNOFF PASS, 29 passed, figures equal to those in runs/signoff.csv |
| `signoff run signoff/pdc_slice.toml --release`, commit d795210 | SIGNOFF PASS, 28 passed; at the release bars the main bench alone counts (mutants 27 of 30 and 16 of 20, coverage 99.1% and 97.4%) |
| `signoff run signoff/pdc_cache.toml --release`, commit d795210 | SIGNOFF PASS, 30 passed |
| `.ci/run`, clean clone of commit 75bb799 (the tap and at-speed changes) | passed in 16.9 minutes at 6 threads, beside this run |

Both levels are signed off. Release 1.1 (commit a2909c3,
runs/release_1_1.rst) and release 1.0 (commit 29988c1,
runs/release_1_0.rst) signed off the slice only, and the top's steering
changed after them (runs/lane_turns.rst).
