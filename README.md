# Ladysmith-WDE

Ladysmith-WDE is the expert-weight decompression front-end of a mixture-of-experts
inference chip, in ASAP7 at 1.0 GHz. It fetches compressed BF16 expert tiles over an
AXI4 read port, decodes their canonical-Huffman exponents in four hardened decoder
lanes (`wde_lane`, six streams each), and stages the weights in a double-buffered
staging partition (`wde_stage`, sixteen SRAM macros) that the matrix engine reads on
the east edge. The top (`wde_top`) holds the prefetch queue, the read engine, the
chunk dispatcher, the abort sequence and an AHB-Lite register block on the fabric
clock. The design is described in the Ladysmith-WDE Specification and its ports and
registers in the Ladysmith-WDE Interface, both in `doc/`, beside the integration notes,
the bus plan and the design review.

![Top level after routing (run r11)](runs/wde_top_final.png)

**Status: signed off.** In run r11 every level gives SIGNOFF PASS (`wde_lane`,
`wde_stage` and `wde_top`), and the top's sign-off reads both partitions' reports as
passing.
The project's own checks pass as well: scan shift through all 24 chains, four-state
outputs after reset, the SLVT share, the IR-drop split, flat timing across the levels
and both fixed latencies on the flat netlist of all four lanes. `signoff/pending` is
empty. Three weaknesses stay open at release, as the design review lists them (rows C7
to C9): about 3,000 hold buffers on the staging buffer's `wr_` inputs, chunk lengths
that overstate a tile's data, which the header checks do not catch, and the core-side
count of dropped scores waiting to cross to the fabric, which saturates at 255.

## Targets and results

The following table gives each target of the specification against the measured
figure and the run that measured it. The figures of run r11 were measured on the design
of commit 1a2509e; the commits after it change only documents and run records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core (SS 0.63 V 100 C, 5% OCV), setup | 1.0 GHz, slack >= 0 | lane +34.5 ps, stage +15.2 ps, top +72.7 ps | r11 sign-off |
| Hold (FF) | >= 0 | lane +6.7 ps, stage +17.1 ps, top +9.2 ps | r11 sign-off |
| Flat timing across the levels (SS, FF, both modes) | >= 0 | setup +32.9 ps (lanes, SS), hold +6.8 ps (lanes, FF) | r11, `make flat-timing` |
| Partition port budgets in the flat timing | held at every pin | held, least room 14.0 ps (lane 3 scan_in, FF) | r11, `make flat-timing` |
| Sustained rate | 4 x STREAMS = 24 weights a cycle | 24.0 weights a cycle | r11 sign-off bench, test=workload |
| Streams per lane | 6 to 8 | 6 (nearest 22,000 cells: 23,446) | r01 |
| Read-side latency, flat netlist | <= 6 cycles, equal on all lanes | 3, 3, 3, 3 | r11, `make latency-flat` |
| Write-side latency, flat netlist | <= 6 cycles, equal on all lanes | 3, 3, 3, 3 | r11, `make latency-flat` |
| Utilization of each partition | 56% at the floorplan | lane 56.44%, stage 56.56% (placed 59.9%, 58.9%) | r11 floorplan and sign-off |
| SLVT share | <= 25% of cells | 0% at every level | r11, `make check-slvt` |
| Static IR drop, partitions | 0.5% each | lane 0.30%, stage 0.37% | r11 sign-off |
| Static IR drop, top | 2.5% | 1.61% VDD, 1.39% VSS | r11 sign-off |
| Static IR drop, top + partition | 3% per rail | 1.96% VDD, 1.76% VSS | r11, `make check-ir` |
| Routing layers | partitions M1-M6, top M1-M7 | as required | r11 sign-off routing |
| Cells, synthesis | lane 22,000, stage 20,000, top 12,000 (plan) | 23,406 / 8,636 / 9,244; 111,504 with four lanes | r11 sign-off |
| Cells, placed | about 120,000 (plan) | 26,174 / 14,717 / 15,842; 135,255 with four lanes | r11, `scripts/cell_breakdown.py` |
| Power (TT, workload) | none | 191.8 mW an instance (lane 21.4, stage 100.7, top's own cells 5.6) | r11 sign-off |
| Die | about 2.4:1 (goal 2.3 to 2.5) | 469.044 x 193.050 um, 2.43:1 | r11 sign-off |
| Die area | at most the outline of RTL freeze | lane 8,529, stage 23,397, top 90,549 um2 | r11 sign-off |
| Mutants caught (all / control) | 85% / 70% | lane 87% / 85%, stage 97% / 90%, top 100% / 95% | r11 sign-off |
| Coverage (lines / branches) | 90% / 90% | 100% / 100% at every level | r11 sign-off |

Figures that involve the fakeram and fakeregfile macros rest on their typical-only
Liberty and on the specification's per-macro power estimates, so they are estimates.
This holds for every power and IR-drop figure above. The bus plan gives the routed
buses, the partitions' port budgets and their check in the flat timing, and the run
records in `runs/` give the sign-off excerpts of each run.

## Release 1.0

Release 1.0 is commit 908cb0d (run r12). A fresh clone of it, with an empty build
folder, ran `make signoff`, which rebuilt every level to GDS, signed off each level and
ran the own checks, and then `signoff run signoff/NAME.toml --release` for each level.
Its layouts were identical to those of run r11.

| Level | `make signoff` | `--release` |
|---|---|---|
| `wde_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `wde_stage` | SIGNOFF PASS | SIGNOFF PASS |
| `wde_top` | SIGNOFF PASS | SIGNOFF PASS |
| own checks | 9 passed, 0 failed | |

Signed off are all three levels and the own checks. `signoff/pending` is empty. Open at
release are the weaknesses of the design review's rows C7 to C9: about 3,000 hold
buffers on the staging buffer's `wr_` port registers (the derived minimum budget there
is 0 ps, and the 5% derates add about 19 ps at FF to each such check), chunk lengths
that overstate a tile's data and pass the header checks, and the count of dropped
scores, which saturates at 255. Power and IR-drop figures are estimates, as stated
above. The hand-off views (`make handoff`) were built and checked in the same clone.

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
`tools/`, whose README gives each tool's version and the steps that it runs. Build
results go to `build/`, which may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, the wrappers and the macro models |
| `tb/` | testbenches (top, lane, staging, latency, scan, four-state) and the staging buffer's bound assertions |
| `model/` | Python reference model (encoder, decoder) and its tests |
| `tests/cases/` | test inputs generated by `python3 -m model.cases tests/cases` |
| `tests/faults/` | planted faults that sign-off's faults check runs against the assertions |
| `flow/` | layout flow per level, constraints in `flow/sdc/` |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, bus plan, review table |
| `runs/` | table of runs, run records and report excerpts |
| `tools/` | everything that names a particular tool |
