# Khambalia-PDC

Khambalia-PDC is the packet-delivery context cache of an 800G NIC port. It
holds up to 4,096 live delivery contexts, each with a 64-packet receive
window, and serves a receive and a transmit request stream at 850 MHz in
ASAP7. The top level, `pdc_cache`, hashes or looks up each request and sends
it east to one of four copies of a hardened slice, `pdc_slice`, standing in a
row. Every slice answers at the same latency of 16 cycles.

![Routed top with the four slices merged, M1 to M7, from the top rebuilt after the steering change (make layout-picture)](runs/top_layout.png)

The slice is signed off: its `signoff run` ends in SIGNOFF PASS. The top's
run ends in SIGNOFF OPEN with one item open, the n-well item of lvs, which
`signoff` reports at the slices' own n-wells although the slice's run
passes them (a `tool:` row, see Open items). Flat timing and every own
target pass.

Release 1.1 (commit a2909c3, runs/release_1_1.rst) is the last build made
by one `make signoff` from a clean checkout. The top's steering changed
after it (see RTL freeze), so the top was rebuilt to GDS on the working
build, whose slice databases equal release 1.1's. All figures below come
from that build of commit 81abe7f, run lane_turns (runs/lane_turns.rst):
the sign-off runs of both levels and `make checks` after them. What is
closed and what is open is listed under Closed and Open items.

## Targets and results

Figures marked "est." rest on the typical-only SRAM views. "Slice sign-off"
and "top sign-off" are the two `signoff run`s of run lane_turns, and
`make checks` ran after them. The fixes behind the slice's last slew pin
and the top's slew, clock-pin and insertion figures are in
runs/slice_slew_eco.rst and runs/top_fanout_and_branches.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1176 ps, setup slack not negative | +5.4 ps (est.) | slice sign-off |
| Core clock at SS, top | 1176 ps, setup slack not negative | +17.7 ps (est.) | top sign-off |
| Hold at FF, slice | not negative | +10.3 ps (est.) | slice sign-off |
| Hold at FF, top | not negative | +3.7 ps (est.) | top sign-off |
| Slew, capacitance and fanout | 320 ps data, 60 ps clock pins at TT | slew and capacitance pass at both levels; fanout is not judged, because neither Liberty nor the SDC limits it | both sign-off runs |
| Flat timing | setup and hold not negative, both modes, SS and FF | passes in the func and shift modes at SS and FF with every scan flop timed, and in a capture mode at the shift clock (runs/flat_test_modes.rst) | `make checks` |
| Throughput, uniform peers | at least 1.5 requests a cycle | 1.558 | bench `+test=workload` |
| Latency against the other port | at most 51 cycles for a request that competes with the other port for a busy slice (specification, "Steering and credits") | 36 to 37 cycles from the transmit port, 34 to 35 from the receive port | bench `+test=back_to_back` |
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
| CI time | 20 minutes | 13.0 min on a clean clone of commit 81abe7f at 8 threads beside a slice sign-off run (lanes in runs/ci_lanes.rst) | `.ci/run` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, macros and clock gates behind wrappers |
| `models/` | simulation models of the three macro kinds |
| `tb/` | self-checking testbench and reference model (twelve runs), and a slice-level bench of the east response lanes |
| `model/` | Murphi models of the message protocol and the slice pipeline |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | synthesis settings (OpenROAD-flow-scripts) and our own OpenROAD Tcl for every later stage |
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

It runs three lanes side by side, each on half of `THREADS`: `signoff run
--only lock,design,bench,mutants,coverage` at the slice, the same at the
top, and the slice's flow through global placement with its constraint
checks, the four-state simulation, `signoff run --early` on the placed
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
| `make model` | both Murphi models, outside CI |
| `make signoff` | every level from a clean checkout to GDS with its views, then `signoff` and the project's own checks |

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

## Open items

- Top, lvs `wells`: `signoff` reports 2,208 n-wells without a tap, each at
  the middle of a slice's row, and notes that it traces `pdc_slice` only to
  its pins. The slice's own run passes the item on the same GDS. This is a
  `tool:` row in `signoff/pending`. Our own trace stands in for it:
  `make well-taps` counts every n-well of the merged GDS against the tap
  cells at any depth, and finds each one tapped (5,303 n-wells, 2,948 of
  them by the slices' own taps). The count of 2,208 is 552 n-wells in each
  slice, and only the groups west of the macros, east of `u_tag` and
  across the full width add up to it. The slice's other 185 n-wells hold
  the same tap cells at both ends, so the count is still not explained
  (runs/lvs_wells.rst).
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
- At-speed capture: sign-off times the functional and shift modes that the
  specification's limits define. Our flat timing adds a capture mode at the
  shift clock, with `scan_en` free, which times the capture cycle and the
  switch of `scan_en` (runs/flat_test_modes.rst). Capture at the
  functional clock is timed nowhere.
- Latency and reclaim bounds: the specification's 51 cycles for a request
  that competes with the other port for a busy slice, and 104 cycles for
  one reclaim, hold while the slice's holding register stays empty, which
  is always the case in slices 2 and 3. For slices 0 and 1 under responses
  from the east no bound is derived, and a free-way command for the same
  slice can add a few cycles to a contended request (54 seen in a scratch
  simulation).
- Unknown values after power-up: the reverse map's initialization clears
  each entry's valid bit and keeps its slice, set and way. A local request
  naming an index that has never been created since power-up steers by
  those fields. Two-state simulation answers it `STALE`, and we expect the
  same in silicon, where the fields hold some slice, set and way. A
  four-state simulation gives no response and unknown slice credits, as
  the interface description says. The four-state simulation in CI sends
  no such request.

## Release 1.1

Release 1.1 is commit a2909c3. Its run, `make signoff THREADS=8` on a
clean clone with build/ empty, took 232 minutes (19:00 to 22:53) and gave
the figures of runs/release_1_1.rst. Verdicts:

| Run | Verdict |
|---|---|
| `signoff run signoff/pdc_slice.toml` | SIGNOFF PASS, 29 passed |
| `signoff run signoff/pdc_cache.toml` | SIGNOFF OPEN, 30 passed, lvs open on its n-well item (pending, `tool:`) |
| `make checks` | scan shift, flat timing, own targets and n-well trace pass |
| `signoff run signoff/pdc_slice.toml --release` | SIGNOFF PASS, 29 passed |
| `signoff run signoff/pdc_cache.toml --release` | SIGNOFF FAIL, 30 passed, lvs failed on its n-well item (a release admits no open item) |

The slice is signed off. The top is not. Its one open item is the n-well
item, which stands as a tool limit with our own trace in its place, and
the open items above list what else is known. Release 1.0 (commit
29988c1, runs/release_1_0.rst) had the same verdicts with the M8 pairs
0.4 um apart.

## Current build

The top's steering changed after release 1.1, and its RTL, synthesis and
layout with it. The slice's databases are release 1.1's. Run lane_turns
rebuilt the top from synthesis to its views on the working build
(`make cache-views`, 44 minutes at 10 threads) and judged both levels:

| Run | Verdict |
|---|---|
| `signoff run signoff/pdc_slice.toml --record` | SIGNOFF PASS, 28 passed, figures recorded in runs/signoff.csv |
| `signoff run signoff/pdc_cache.toml --record` | SIGNOFF OPEN, 29 passed, lvs open on its n-well item (2,208, pending, `tool:`), figures recorded |
| `make checks` | scan shift, flat timing in three modes, own targets and n-well trace pass |
| `.ci/run`, clean clone of commit 81abe7f | passed in 13.0 minutes |

The `--release` runs were not repeated on this build. The top's would fail
on the same n-well item, as at release 1.1.

No `make signoff` from a clean checkout of the current commit was run.
