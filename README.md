# Khambalia-PDC

Khambalia-PDC is the packet-delivery context cache of an 800G NIC port. It
holds up to 4,096 live delivery contexts, each with a 64-packet receive
window, and serves a receive and a transmit request stream at 850 MHz in
ASAP7. The top level, `pdc_cache`, hashes or looks up each request and sends
it east to one of four copies of a hardened slice, `pdc_slice`, standing in a
row. Every slice answers at the same latency of 16 cycles.

![Placed top level with its four slices](runs/top_place.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on their floorplans; the status below names what is open.

## Targets and results

Figures marked "est." rest on the typical-only SRAM views, ideal clocks or
placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1176 ps, worst slack within -59 ps at placement | +49.2 ps (est.) | runs/slice_place.rst |
| Core clock at SS, top | 1176 ps, worst slack within -59 ps at placement | +78.0 ps (est.) | runs/top_place.rst |
| Throughput, uniform peers | at least 1.5 requests a cycle | 1.559 | bench `+test=workload` |
| Uncontended latency | at most 16 cycles, equal for all slices | 16, spread 0 | bench `+test=latency` |
| Cells, slice | about 26,000 (locked ceiling 52,000) | 23,576 after synthesis | runs/slice_place.rst |
| Cells, top | about 16,000 (locked ceiling 32,000) | 18,661 with 4 slices and 3 SRAMs | runs/top_place.rst |
| Slice utilization | 53% | 51.1% placed | runs/slice_place.rst |
| SLVT share | at most 28% of cells | slice 9.8%, top 15.2% placed | runs/slice_place.rst, runs/top_place.rst |
| Clock insertion | at most 595 ps flat | not measured, no clock tree yet | |
| Static IR drop | 1.0% slice, 2.0% top | not run | |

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
| `make model` | both Murphi models, outside CI |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed.

## Open items

- No clock tree, routing or GDS at either level yet, so timing, clock
  insertion, IR drop, DRC and LVS are unmeasured.
- The mutant check's first simulation, of the RTL as Yosys reads it, fails
  on the workload while the RTL itself passes; the cause is being traced.
- Coverage is not yet run in CI; it starts at RTL freeze.
