# Ladysmith-WDE

Ladysmith-WDE is the expert-weight decompression front-end of a mixture-of-experts
inference chip, in ASAP7 at 1.0 GHz. It fetches compressed BF16 expert tiles over an
AXI4 read port, decodes their canonical-Huffman exponents in four hardened decoder
lanes (`wde_lane`, six streams each), and stages the weights in a double-buffered
staging partition (`wde_stage`, sixteen SRAM macros) that the matrix engine reads on
the east edge. The top (`wde_top`) holds the prefetch queue, the read engine, the
chunk dispatcher, the abort sequence and an AHB-Lite register block on the fabric
clock. The design is described in `doc/specification.rst` and its ports and registers
in `doc/interface.rst`.

![Top level after routing (run r07)](runs/wde_top_final.png)

**Status: not signed off.** `wde_lane` and `wde_stage` pass their sign-off (SIGNOFF
PASS, runs r05 and r06). The top is routed to a merged GDS and passes 27 checks, but
its power and IR checks cannot run, because the locked top limits give macro powers
for SRAMs that sit inside the partitions (run r07). Flat timing across the levels
fails, and the latencies have not been measured on the flat netlist. Every open item
stands in `signoff/pending`. The RTL is frozen (see below).

## Targets and results

The following table gives each target of the specification against the measured
figure and the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core (SS 0.63 V 100 C, 5% OCV) | 1.0 GHz | lane +46.4 ps, stage +7.6 ps setup slack | r05, r06 sign-off |
| Hold (FF) | >= 0 | lane +7.5 ps, stage +16.6 ps | r05, r06 sign-off |
| Top setup / hold | >= 0 | +82.0 ps / +11.8 ps | r07 sign-off |
| Flat timing across the levels | >= 0 | -433.7 ps setup, -472 ps hold (SS) | r07, `make flat-timing` (open) |
| Sustained rate | 4 x STREAMS = 24 weights a cycle | 24.0 weights a cycle | r07 sign-off bench, test=workload |
| Streams per lane | 6 to 8 | 6 (nearest 22,000 cells: 23,446) | r01 |
| Read-side latency | <= 6 cycles, equal on all lanes | 3, 3, 3, 3 | latency bench, RTL |
| Write-side latency | <= 6 cycles, equal on all lanes | 3, 3, 3, 3 | latency bench, RTL |
| Latencies on the flat netlist | <= 6 | not measured | open |
| Utilization of each partition | 56% at the floorplan | lane 56.44%, stage 56.56% | r05, r06 floorplan |
| SLVT share | <= 25% of cells | 0% at every level | `make check-slvt` |
| Static IR drop, partitions | 0.5% each | lane 0.29%, stage 0.42% | r05, r06 sign-off |
| Static IR drop, top + partition | 3% per rail | not measured (top's ir cannot run) | r07 (open) |
| Routing layers | partitions M1-M6, top M1-M7 | as required | r05-r07 sign-off routing |
| Cells (synthesis) | lane 22,000, stage 20,000, top 12,000 (plan) | 23,446 / 8,636 / 8,530; 141,340 placed with all copies | r01, r05-r07 |
| Die | about 2.4:1 | 469.044 x 193.050 um (2.43:1) | r07 |
| Mutants caught (all / control) | 85% / 70% | lane 87% / 85%, stage 97% / 90%, top 100% / 95% | r05-r07 sign-off |

Figures that involve the fakeram and fakeregfile macros rest on their typical-only
Liberty and on the specification's per-macro power estimates, so they are estimates.

## RTL freeze

The RTL is frozen. Later RTL changes need a reason from a report, a review or a
failing test. The outlines follow from the first synthesis at six streams, each
partition's core being its cell area, with each flop at its scan flop's area, plus its
macros, over 56%:

| Level | Core (um) | Outline (um) | Area (um2) |
|---|---|---|---|
| `wde_lane` | 64.206 x 126.360 | 66.366 x 128.520 | 8,529 |
| `wde_stage` | 121.986 x 186.300 | 124.146 x 188.460 | 23,397 |
| `wde_top` (die) | | 469.044 x 193.050 | 90,549 |

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench, coverage and mutant
checks on every level, takes the lane through placement, checks the placed database,
proves the placed netlist equal to the RTL, runs early sign-off on every level and the
floorplan check. `make signoff` rebuilds every level to GDS and runs the whole sign-off
of each level, then the project's own checks (`make own-checks`: scan shift through
every chain, four-state outputs after reset, SLVT share, IR split, flat timing and the
latencies on the flat netlist).

The project needs the installed `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, KLayout,
Verilator and Python 3.11 with pytest. Every tool-specific command and option is in
`tools/`. Build results go to `build/`, which may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, the wrappers and the macro models |
| `tb/` | testbenches (top, lane, staging, latency, scan, four-state) and `tb/pending` |
| `model/` | Python reference model (encoder, decoder) and its tests |
| `tests/cases/` | test inputs generated by `python3 -m model.cases tests/cases` |
| `flow/` | layout flow per level, constraints in `flow/sdc/` |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, bus plan, review table |
| `runs/` | table of runs, run records and report excerpts |
| `tools/` | everything that names a particular tool |
