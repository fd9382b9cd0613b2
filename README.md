# Khambalia-PDC

Khambalia-PDC is the packet-delivery context cache of an 800G NIC port. It
holds up to 4,096 live delivery contexts, each with a 64-packet receive
window, and serves a receive and a transmit request stream at 850 MHz in
ASAP7. The top level, `pdc_cache`, hashes or looks up each request and sends
it east to one of four copies of a hardened slice, `pdc_slice`, standing in a
row. Every slice answers at the same latency of 16 cycles.

![Routed top with the four slices merged, M1 to M7](runs/top_layout.png)

The design is **not signed off**. Both levels are routed to GDS from the
committed files on the 53% outline. The slice's `signoff run` ends in
SIGNOFF OPEN, with 27 checks passed and one slew pin open. The top's run
ends in SIGNOFF FAIL with 23 checks passed: slack, ir, drc, equiv and rtl
now pass, and it misses on scan-enable slew, six clock pins, the n-well
item of lvs and levels (see Open items). The recorded run also failed the
pending rows of slack, ir and drc for having nothing under them, and those
rows are gone. Flat timing passes in both modes at SS and FF. Every open item
stands in `signoff/pending` with its figure.

## Targets and results

Figures marked "est." rest on the typical-only SRAM views. All figures come
from the builds of commit 90ec32e (the flow has not changed since): the
slice's sign-off run (runs/slice_rebuild_53.rst), the top's sign-off run
(runs/top_rebuild_53.rst), both recorded in runs/signoff.csv, and
`make checks` on the same builds.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1176 ps, setup slack not negative | +5.4 ps (est.) | slice sign-off, slice_rebuild_53 |
| Core clock at SS, top | 1176 ps, setup slack not negative | +14.7 ps (est.) | top sign-off, top_rebuild_53 |
| Hold at FF, slice | not negative | +10.3 ps (est.) | slice sign-off, slice_rebuild_53 |
| Hold at FF, top | not negative | +2.9 ps (est.) | top sign-off, top_rebuild_53 |
| Flat timing | setup and hold not negative, both modes, SS and FF | setup +5.4 ps at SS, hold +2.9 ps at FF; every hop between levels holds by 46.9 ps or more (doc/bus_plan.rst) | `make checks`, top_rebuild_53 |
| Throughput, uniform peers | at least 1.5 requests a cycle | 1.559 | bench `+test=workload` |
| Uncontended latency | at most 16 cycles, equal for all slices | 16, spread 0 in RTL, and 16, spread 0 on the final top netlist | bench `+test=latency`, gate-level run of the top's sign-off |
| Clock insertion, flat | at most 595 ps to every flop and SRAM pin | 607.6 ps at `u_slice2/u_lookup.next[284]` (fails) | `make checks`, top_rebuild_53 |
| Neighbour skew | at most 34 ps | 28.2 ps | `make checks` |
| Static IR drop, slice | at most 1.0% | 0.27% VDD, 0.28% VSS | slice sign-off, slice_rebuild_53 |
| Static IR drop, top | at most 2.0% | 1.19% VDD, 1.33% VSS, fed at the bump landing of doc/integration.rst | top sign-off, top_rebuild_53 |
| SLVT share | at most 28% of cells | slice 8.7%, top 14.4%, flat 9.7% | `make checks` |
| Slice utilization | 53% at the start | 53.0% placed | floorplan check |
| Die area | slice at most 19,750 um2, top at most 110,000 um2 | 19,705 um2 and 108,595 um2 | both sign-off runs |
| Cells, slice | about 26,000 (locked ceiling 52,000) | 23,628 after synthesis, 25,710 routed | slice sign-off, `make checks` |
| Cells, top | about 16,000 (locked ceiling 32,000) | 21,305 standard cells routed (+33%) | `make checks` |
| Hold cells in the slice | | 518 (500 HB delay cells), 5,855 buffers before | runs/slice_hold.rst, slice_rebuild_53 |
| Power on the workload, slice | | 28.3 mW at TT (est.) | slice sign-off |
| Power on the workload, top | | 135.6 mW at TT for the whole block (est.) | top sign-off |
| IR drop, both levels | at most 3.0% | 1.61% (top 1.33% plus slice 0.28%) | `make checks` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 26 and 16, top 27 and 16 | `make function` |
| Coverage | 90% of lines and branches | slice 99.1% and 97.4%, top 99.6% and 98.4% | `make function` |
| Scan shift | every chain shifts intact | 8 chains at each level pass | `make checks` |
| CI time | 20 minutes | 16.2 min on a clean clone at 8 threads, 22.3 min at 6 threads beside a sign-off run | runs/ci_lanes.rst |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, macros and clock gates behind wrappers |
| `models/` | simulation models of the three macro kinds |
| `tb/` | self-checking testbench and reference model, twelve runs |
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
| `make checks` | scan shift simulation, flat timing and the own targets |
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
that always equals another, and the top's RTL no longer holds them. The
outline is fixed with the freeze, and the specification's Floorplan section
gives the die and core boxes of both levels. To start the slice at the
specification's 53% it was narrowed after the freeze to 91.80 x 214.65 um
(53.0% placed), and the top to 495.94 x 218.97 um (runs/slice_outline_53.rst).

## Closed in the 53% builds

Slice utilization and both die-area goals, the top's hold, IR drop, DRC,
equivalence and RTL comparison, the ring clock's slew at the top, flat
timing in both modes, the slice's hold buffer count, the placed-view
target and Liberty views, and CI time (runs/slice_rebuild_53.rst,
runs/top_rebuild_53.rst, runs/ci_lanes.rst).

## Open items

Each stands in `signoff/pending` with its figure.

- Slice: `u_station_b.word[28]` D reads 333.6 ps of slew at SS against
  320 ps. Its lane B pin lies beside the south macros and the placer put
  the station east of them, so the net climbs to the middle band and back.
  The ECO rounds time a touched net on its estimated wire and did not
  buffer it.
- Top: 171 scan-enable pins over 320 ps (512.7 ps at SS), on nets of about
  100 loads that global-route repair judged within margin on estimates.
  Both modes hold `scan_en` constant, so the top's ECO cannot repair them.
- Top: six clk pins of `u_freeid.buffer_q` over the 60 ps clock slew limit
  at TT (71.2 ps). The ring clock's pins now pass.
- Top: 2,016 n-wells without a tap in the merged GDS, reported at the
  middle of each slice, although the slice alone passes that item on the
  same GDS. Our own KLayout trace of the previous merged GDS found every
  slice n-well tapped and fed. The cause is not found.
- Top: levels stays open while the slice's run is not a pass.
- Flat clock insertion reaches 607.6 ps against 595 ps. The top brings clk
  to the slices at 271.7 to 301.1 ps, and the narrower slice's tree adds up
  to 293.4 ps. The top's slice branches are not yet trimmed to the latest.
- The 775-row slice outline, nearer to 1:2, was not tried with the pins on
  every second track.
- No `tool:` row was needed.

## Release 1.0

Release 1.0 is not cut. Its run, `make signoff` from a clean checkout with
build/ empty, followed by `signoff run --release` at each level, was not
made, because neither level is signed off and the open items above stand.
