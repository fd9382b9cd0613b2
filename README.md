# Khambalia-PDC

Khambalia-PDC is the packet-delivery context cache of an 800G NIC port. It
holds up to 4,096 live delivery contexts, each with a 64-packet receive
window, and serves a receive and a transmit request stream at 850 MHz in
ASAP7. The top level, `pdc_cache`, hashes or looks up each request and sends
it east to one of four copies of a hardened slice, `pdc_slice`, standing in a
row. Every slice answers at the same latency of 16 cycles.

![Placed top level with its four slices](runs/top_place.png)

The design is **not signed off**. Both levels are routed to GDS from the
committed files. The slice's full `signoff run` passes every check but one
slew miss on one pin. The top's run ends in SIGNOFF FAIL with 20 checks
passed. Its misses are listed under Open items, and the crossing entry that
it lacked has been added and passes on its own (`--only crossings`). The RTL is frozen
(see RTL freeze). Every open item stands in `signoff/pending` with its
figure.

## Targets and results

Figures marked "est." rest on the typical-only SRAM views. The slice
figures come from its sign-off run on the final database (runs/signoff.csv,
runs/slice_rebuild.rst), and the top figures from its sign-off run and
runs/top_route.rst, all on the RTL of the freeze.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1176 ps, setup slack not negative | +25.4 ps (est.) | slice sign-off run |
| Core clock at SS, top | 1176 ps, setup slack not negative | +74.7 ps (est.) | top sign-off run |
| Hold at FF, slice | not negative | +12.5 ps (est.) | slice sign-off run |
| Hold at FF, top | not negative | -4.2 ps on 3 port endpoints (fails) | top sign-off run |
| Hold, flat | not negative | -31.1 ps at SS and -5.3 ps at FF in func mode, on top ports into top registers; every inter-level hop meets hold (see open items) | `make flat-timing` |
| Throughput, uniform peers | at least 1.5 requests a cycle | 1.559 | bench `+test=workload` |
| Uncontended latency | at most 16 cycles, equal for all slices | 16, spread 0 | bench `+test=latency` |
| Clock insertion, flat | at most 595 ps to every flop and SRAM pin | 580.5 ps, at the free map's read clock | `make targets` |
| Clock insertion in the slice | about 280 ps | 233 to 286 ps, mean 254 ps at SS | runs/slice_rebuild.rst |
| Static IR drop, slice | at most 1.0% | 0.45% (VSS) | slice sign-off run |
| Static IR drop, top | at most 2.0% | 9.6% on VDD, 9.3% on VSS, worst inside slice 2 (fails) | top sign-off run |
| SLVT share | at most 28% of cells | slice 7.1%, top 15.1%, flat 8.2% | `make targets` |
| Slice utilization | 53% at the start | 51.8% placed, 55.1% routed | `make targets` |
| Cells, slice | about 26,000 (locked ceiling 52,000) | 23,628 after synthesis | slice sign-off run |
| Cells, top | about 16,000 (locked ceiling 32,000) | 18,654 after synthesis with the 4 slices and 3 SRAMs, 20,907 standard cells routed | top sign-off run |
| Power on the workload, slice | | 28.5 mW at TT, 22.1 mW in the SRAMs (est.) | slice sign-off run |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 26 and 16, top 27 and 16 | `make function` |
| Coverage | 90% of lines and branches | slice 99.1% and 97.4%, top 99.6% and 98.4% | `make function` |
| Scan shift | every chain shifts intact | 8 chains at each level pass, on the placed databases | `make scan-shift` |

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

## Open items

Each stands in `signoff/pending` with its figure.

- Slice: one pin, `u_station_b.word[42]` D, reads 518.6 ps of slew against
  320 ps after two ECO rounds. Its net keeps a 212 um detour of the router.
- Top: hold misses of 1.6 to 4.2 ps at 1 to 3 port endpoints. The top has
  no timing ECO stage yet.
- Top: static IR drop of 9.6% against 2.0%, worst inside slice 2. The join
  from the top's M8 and M9 straps to the slices' M5 straps needs rework.
- Top: 37 `ring_clk` pins over the 60 ps clock slew limit at TT (113.6 ps),
  and 2,204 n-wells without a tap in the merged GDS inside the slices,
  although the slice alone passes that item. Neither is traced yet.
- Top: equivalence and the RTL comparison flag the slices' scan inputs,
  which the top's chains reach after placement, and the RTL comparison
  flags two `u_steer` lane registers. Not traced yet.
- Flat timing fails hold on top ports into top registers (-31.1 ps at SS).
  Flat timing takes its port reference at a register near the mean of all
  registers, slices included, and the top alone does not, so this is not
  yet shown to be a real miss. Every hop between levels meets hold.
- The tree step of the slice keeps 20 ps of hold and inserted 5,661
  buffers, twice as many as at 10 ps, for little gain inside the slice.
- CI took 40 minutes on a clean clone while the top was routing on the same
  machine, against the 20 minute aim.
- No `tool:` row was needed: `signoff` served every item it was asked to
  judge.
