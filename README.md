# Khambalia-PDC

Khambalia-PDC is the packet-delivery context cache of an 800G NIC port. It
holds up to 4,096 live delivery contexts, each with a 64-packet receive
window, and serves a receive and a transmit request stream at 850 MHz in
ASAP7. The top level, `pdc_cache`, hashes or looks up each request and sends
it east to one of four copies of a hardened slice, `pdc_slice`, standing in a
row. Every slice answers at the same latency of 16 cycles.

![Placed top level with its four slices](runs/top_place.png)

The design is **not signed off**. The slice is routed to GDS and its full
`signoff run` ends in SIGNOFF FAIL with 20 checks passed and 8 open. The top
has its clock tree and a global route without overflow, but its detailed
route did not finish. Every open item stands in `signoff/pending` with its
figure.

## Targets and results

Figures marked "est." rest on the typical-only SRAM views, and those of the
top also on estimated parasitics. The bench, mutant and coverage figures come
from commit fbbe342. The slice's layout was built from the RTL of commit
d52a766, before the two behaviour-preserving edits of 169adb9, and the top's
layout from the RTL of 228bd13 with the slice as a hard block.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1176 ps, setup slack not negative | -5.8 ps on 14 endpoints, routed and extracted (est.) | slice sign-off run, runs/slice_route.rst |
| Core clock at SS, top | 1176 ps, setup slack not negative | +7.7 ps at global route (est.) | runs/top_route.rst |
| Hold at FF, slice | not negative | +6.4 ps routed (est.) | runs/slice_route.rst |
| Hold at FF, flat | not negative | -22.0 ps with estimated slice parasitics, -6.1 ps with the slice's extracted SPEF | `make flat-timing` |
| Throughput, uniform peers | at least 1.5 requests a cycle | 1.559 | bench `+test=workload` |
| Uncontended latency | at most 16 cycles, equal for all slices | 16, spread 0 | bench `+test=latency` |
| Clock insertion, flat | at most 595 ps to every flop and SRAM pin | 576.5 ps (est., top at global route) | `make targets` |
| Clock insertion in the slice | about 280 ps | 232 to 282 ps, mean 255 ps | runs/slice_route.rst |
| Static IR drop, slice | at most 1.0% | passes in the slice's sign-off run | slice sign-off run |
| Static IR drop, top | at most 2.0% | not run, the top is not routed | |
| SLVT share | at most 28% of cells | slice 8.0%, top 14.2%, flat 9.0% | `make targets` |
| Slice utilization | 53% | 51.7% placed | floorplan check |
| Cells, slice | about 26,000 (locked ceiling 52,000) | 23,576 after synthesis | runs/slice_place.rst |
| Cells, top | about 16,000 (locked ceiling 32,000) | 18,661 with the 4 slices and 3 SRAMs | runs/top_place.rst |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 27 and 16, slice 26 and 16 | `make function` |
| Coverage | 90% of lines and branches | top 99.6% and 98.4%, slice 99.1% and 97.4% | `signoff run --only coverage` |
| Scan shift | every chain shifts intact | 8 chains at each level pass | `make scan-shift` |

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

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
four-state simulation, the slice's flow through global placement with its
constraint checks, `signoff run --early` at both levels and the floorplan
check. Other targets:

| Target | Does |
|---|---|
| `make slice-place`, `make cache-place` | a level through placement, each stage redone when its inputs change |
| `make slice-final`, `make slice-views` | the routed slice, its GDS, and its LEF, Liberty, netlist, SPEF and SDC |
| `make cache-final` | the routed top with the slices' GDS merged |
| `make checks` | scan shift simulation, flat timing and the own targets |
| `make model` | both Murphi models, outside CI |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed.

## Open items

- The slice misses setup by 5.8 ps at SS on the response lane's empty bit,
  which steers the whole injection select. `scan_en` has no buffer tree, so
  4,039 pins miss the slew limit in the routed slice.
- Equivalence, the RTL comparison and the crossing check of the slice ran
  before the configuration listed the inserted scan and the ring node's
  crossings, and the layout predates the last two RTL edits.
- One gate-level run (`reset_core`, seed 2) answers the first request to
  slice 3 after a core reset in 17 cycles. It is not yet traced.
- The top's detailed route, GDS and full sign-off run are not done.
- Coverage is not yet run in CI, and RTL freeze is not declared.
- Where `signoff` itself could not judge an item, no `tool:` row has been
  needed so far.
