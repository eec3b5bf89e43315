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

The repository holds two products built from the same sources. Release 2.1 has six
streams a lane and sustains 24 weights a cycle. Release 3.1 is the derivative `wde8`,
with eight streams a lane (`wde8_lane`, `wde8_top`) on release 2.1's staging buffer, and
sustains 32 weights a cycle, the statement of work's rate.

![Release 3.1 top level after routing (run r23)](runs/wde8_top_final.png)

**Status: signed off, release 3.1 beside release 2.1.** Releases 2.1 and 3.1 repair two
faults of the abort sequence at the ports of both products (design review rows F1 and
F2, run r23): a retire or CMD.abort that met an expert's last beat left it both aborted
and complete, and abort notices behind full buffers overflowed the staging buffer's
queue. The repair is in the top's RTL. Both tops were laid out again, and the lanes and
the staging buffer are those of releases 2.0 and 3.0 byte for byte. A fresh clone beside
the locked limits, with an empty build folder and HOME, gave SIGNOFF PASS with the
release bars at every level of both products, with the lock and the record compared, and
the own checks passed 10 of 10 for each (run r23). Releases 2.1 and 3.1 are commit
dd77155, the design and flow of commit 7b3e1dc with the record of run r23.
`signoff/pending` is empty. Open, as the design review lists them: about 1,200 hold
buffers that serve only budget and derate pessimism (row C7), and the reach of release
2.1's spares (row C10).

The two releases are compared in the following table. Each figure names its run.

| Figure | Release 2.1 | Release 3.1 |
|---|---|---|
| Commit | dd77155 (design and flow of 7b3e1dc) | dd77155 (design and flow of 7b3e1dc) |
| Streams a lane | 6 | 8 |
| Sustained rate, top bench workload | 24.0 weights a cycle (r23) | 32.0 weights a cycle (r23) |
| NoC read latency that keeps the full rate, sustained workload | up to 160 cycles (r25) | up to 90 cycles (r25); data with more outliers can lose cycles at any latency (Ladysmith-WDE Specification, section 12.3) |
| Die | 469.044 x 193.050 um, 2.43:1 (r19) | 490.590 x 204.930 um, 2.394:1 (r21) |
| Cells, synthesis | 112,286 (r23) | 132,499 (r23) |
| Cells, placed | 133,444 (r23) | 155,876 (r23) |
| Setup at SS / hold at FF, lane | +44.2 / +8.6 ps (r19) | +34.4 / +7.8 ps (r21) |
| Setup at SS / hold at FF, staging buffer | +31.1 / +18.7 ps (r19) | +31.1 / +18.7 ps (r21, bench at 8 streams) |
| Setup at SS / hold at FF, top | +52.3 / +9.9 ps (r23) | +50.5 / +8.7 ps (r23) |
| Flat timing, least room to a partition budget | 14.4 ps (r23) | 5.6 ps (r23) |
| Static IR drop, top + partition (VDD / VSS) | 1.944% / 1.728% (r23) | 1.802% / 1.960% (r23) |
| Static IR drop, staging buffer | 0.34% (r19) | 0.352% / 0.372% at 8 streams (r21) |
| Power at the workload | 191.4 mW (r23) | 198.3 mW (r23) |
| Hold buffers, all copies | 3,758 (r23) | 3,699 (r23) |
| Top clock latency at SS | 436.2 ps (r23) | 469.5 ps (r23) |

## Targets and results of release 2.1

The following table gives each target of the specification against the measured
figure and the run that measured it. Run r23 measured the new top of release 2.1 and
the whole block, and a figure that the change leaves as it was names the run that last
measured it (the lanes and the staging buffer are release 2.0's layouts, run r19).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, core (SS 0.63 V 100 C, 5% OCV), setup | 1.0 GHz, slack >= 0 | lane +44.2 ps, stage +31.1 ps, top +52.3 ps | r19, r23 sign-off |
| Hold (FF) | >= 0 | lane +8.6 ps, stage +18.7 ps, top +9.9 ps | r19, r23 sign-off |
| Flat timing across the levels (SS, FF, both modes) | >= 0 | setup +41.7 ps (lanes, SS), hold +8.7 ps (lanes, FF) | r23, `make flat-timing` |
| Partition port budgets in the flat timing | held at every pin | held, least room 14.4 ps (lane 0 core_rst_n, FF) | r23, `make flat-timing` |
| Sustained rate | 4 x STREAMS = 24 weights a cycle | 24.0 weights a cycle | r23 sign-off bench, test=workload |
| Streams per lane | 6 to 8 | 6 (nearest 22,000 cells: 23,446) | r01 |
| Read-side latency, flat netlist | <= 6 cycles, equal on all lanes | 3, 3, 3, 3 | r23, `make latency-flat` |
| Write-side latency, flat netlist | <= 6 cycles, equal on all lanes | 3, 3, 3, 3 | r23, `make latency-flat` |
| Utilization of each partition | 56% at the floorplan | lane 56.68%, stage 56.56%, in the outline of RTL freeze | r19 floorplan |
| SLVT share | <= 25% of cells | 0% at every level | r23, `make check-slvt` |
| Static IR drop, partitions | 0.5% each | lane 0.24%, stage 0.34% (worse rail) | r19 sign-off |
| Static IR drop, top + partition | 3% per rail | 1.944% / 1.728% | r23, `make check-ir` |
| Routing layers | partitions M1-M6, top M1-M7 | as required | r23 sign-off routing |
| Cells, synthesis | lane 22,000, stage 20,000, top 12,000 (plan) | 23,604 / 8,636 / 9,234; 112,286 with four lanes | r19, r23 sign-off |
| Cells, placed | about 120,000 (plan) | 26,020 / 14,110 / 15,254; 133,444 with four lanes, 3,454 of them spares | r23, `scripts/cell_breakdown.py` |
| Spare area | at most 2% of each core (release 1.2) | lane 0.58%, stage 0.42%, top 0.15% | r23, `make check-spares` |
| Hold buffers, all copies | at most 4,000 | 3,758 | r23, `scripts/cell_breakdown.py` |
| Power (TT, workload) | none | 191.4 mW an instance (lane 21.4, stage 100.4) | r23 sign-off |
| Die | about 2.4:1 (goal 2.3 to 2.5) | 469.044 x 193.050 um, 2.43:1 | r23 sign-off |
| Die area | at most the outline of RTL freeze | lane 8,529, stage 23,397, top 90,549 um2 | r23 sign-off |
| Mutants caught (all / control) | 85% / 70% | lane 90% / 85%, stage 96.7% / 90%, top 100% / 95% | r23 sign-off |
| Coverage (lines / branches) | 90% / 90% | 100% / 100% at every level | r23 sign-off |


Figures that involve the fakeram and fakeregfile macros rest on their typical-only
Liberty and on the specification's per-macro power estimates, so they are estimates.
This holds for every power and IR-drop figure above. The bus plan gives the routed
buses, the partitions' port budgets and their check in the flat timing, and the run
records in `runs/` give the sign-off excerpts of each run.

## Releases 2.1 and 3.1

Releases 2.1 and 3.1 are releases 2.0 and 3.0 with two faults of the abort sequence
repaired in the top's RTL, in `wde_top` and `wde8_top` alike (run r23, record
`runs/r23_abort_repair.rst`).

- A retire or CMD.abort that reached the read engine while an expert's last beat was in
  the dispatcher's input register, or in the cycle after, aborted the expert and let it
  complete as well: no me_abort, ABORTS unchanged, ERR.abort_request set, and the next
  expert fetched twice (design review row F1). The read engine now drops a completion
  whose slot the abort reached in either cycle, so an expert is in flight until the read
  engine records its completion, 2 cycles after its last beat is accepted.
- The staging buffer keeps tags and abort notices in one queue of eight entries. With
  me_ready held low behind full buffers, the seventh notice overwrote the head, sent
  me_abort before the full tiles and lost them (row F2). The queue holds at most four
  tags, so the top now lets at most four notices wait and holds a further abort before
  its notice until a me_abort has been sent. The staging buffer and its pins are
  unchanged.

The top bench has two new tests, run at both stream counts inside the sign-off runs
test=order and test=registers: test=abort_window sweeps a retire and a CMD write across
an expert's last beats while the next expert is being fetched, and test=abort_notices
sends 7 and 10 aborts behind one and two full buffers with me_ready low. Both fail on
release 3.0's RTL (the retire sweep reads `AAAAAAxx-----`, the notices come before the
full tiles, and the staging buffer's queue check fires) and pass on the new RTL. The
Ladysmith-WDE Interface (sections 3, 4, 5, 7 and 8), Specification (sections 3.5, 5.1,
5.3, 8, 9.2, 10.2 and 12.3) and Integration Notes (section 13) state the repaired
behaviour and settle the timing of messages, commands, bursts and notices that they
had left open.

Both tops were laid out again from their floorplans, with the floorplan, pins, power
grid and clock plan of their releases. Three closure changes came from the new
layouts' reports. The closure stage now pads an endpoint fed by a partition output that
keeps less than 16 ps of hold on the extracted wires, because sign-off read such a path
6 ps under the flow (the final tops need no pad). The flat timing of the first tops broke
two minimum budgets where a credit register now stands beside a lane's in_credit pin, so
`wde_top` trims its clock branches to their targets as `wde8_top` does, with lane 0's
target 25 ps after the top's registers, and `wde8_top`'s lane 1 has no offset. The
metal-only change of `eco/` and `flow/*/metal.tcl` is not needed by these layouts and
stays outside `make signoff` and CI. It runs at commit 0c44ccd (release 1.3).

The following table gives the figures of both releases against their targets. Each
figure is from run r23 unless it names another run.

| Figure | Target | Release 2.1 | Release 3.1 |
|---|---|---|---|
| Rows F1 and F2 | fixed, each test fails on the old RTL and passes | test=abort_window and test=abort_notices pass, fail on release 2.0's RTL | the same at 8 streams, fail on release 3.0's RTL |
| `signoff run`, every level | SIGNOFF PASS | SIGNOFF PASS with the release bars at `wde_lane`, `wde_stage` and `wde_top` (`runs/r23_make_signoff_release_2_1.txt`) | SIGNOFF PASS with the release bars at `wde8_lane`, the staging buffer at eight streams and `wde8_top` (`runs/r23_make_signoff_wde8.txt`) |
| Setup at SS / hold at FF, top | at least +10 / +5 ps | +52.3 / +9.9 ps | +50.5 / +8.7 ps |
| Lanes and staging buffer | unchanged, byte for byte | equal to run r19's digest | equal to run r21's digest |
| Flat timing, SS and FF, func and shift | PASS, at least 5 ps of room on every partition pin | PASS; setup +41.7 ps, hold +8.7 ps; least room 14.4 ps (lane 0 core_rst_n, FF) | PASS; setup +31.2 ps, hold +7.8 ps; least room 5.6 ps (lane 2 scan_in, SS) |
| Top outline and pins | unchanged | unchanged | unchanged |
| Mutants at the top | at their bars, survivors proved | 100% / 95.0%; survivor 91, proved | 96.7% / 95.0% (all / control); survivors 2 and 91, both proved (`make prove-mutants`) |
| Hold buffers, all copies | at most 4,000 | 3,758 (top 1,066) | 3,699 (top 1,147) |
| Spares at the top | given; 40 um gates, 60 um flops at `wde8_top` | 0.15% of the core; 544 cells of the east strip over 40 um from a spare gate and 359.3 um from a flop (row C10, open) | 32.9 um, 32.0 um, 0.18% |
| Power at the workload | given | 191.4 mW | 198.3 mW (198.2 in run r21) |
| Top clock latency at SS | at most 460 ps (release 1.1's bound, for `wde_top`) | 436.2 ps | 469.5 ps (455.9 in run r21) |
| Hand-off views | check passes | `make check-handoff` PASS, 120 paths within 0.8 ps | `make check-handoff-wde8` PASS, 120 paths within 0.7 ps, the staging buffer's 11 files equal to release 2.1's |

A fresh clone of commit 7b3e1dc at a checkout beside the locked limits, with an empty
build folder and an empty HOME, ran `make signoff-wde8 SIGNOFF_ARGS=--release` in 46
min: every level gave SIGNOFF PASS with the release bars, the lock and the record
compared, and the own checks passed 10 of 10 (`runs/r23_make_signoff_wde8.txt`). The
same clone, brought to commit dd77155, whose only change is the record of `wde_top`'s
power with its lanes' own runs, then ran `make signoff SIGNOFF_ARGS=--release` in 46 min
with the same outcome (`runs/r23_make_signoff_release_2_1.txt`). Its `make wde8-digest`
and `make base-digest` equal the main build's in every line, and the lanes' and the
staging buffer's lines equal run r22's (`runs/r23_wde8_digest.txt`,
`runs/r23_base_digest.txt`). CI on a fresh clone of commit dd77155, in a bare
environment with an empty HOME, passed in 25 min 18 s with the mutant proofs and both
products' checks. The commit after it changes only the README and `runs/`.

## Release 3.0

Release 3.0 is the derivative `wde8`. It builds the block at eight streams a lane, so it
sustains 32 weights a cycle (64 GB/s). Its lane `wde8_lane` and top `wde8_top` are
written from release 2.0's sources by `scripts/derive_wde8.py` (`make derive-wde8`),
which changes only the module names and the stream count, and it reuses release 2.0's
hardened staging buffer unchanged. The ports, clocks, modes, budgets, scan chains and
register map are those of `wde_top`. The Ladysmith-WDE Specification, section 12,
describes it, the Ladysmith-WDE Integration Notes, section 12, say what an integrator of
release 2.0 changes, and the Ladysmith-WDE Bus Plan, section 6, gives its buses. Run r20
laid out every level and froze the RTL (`runs/r20_wde8_first_layout.rst`), and run r21
closed and released it (`runs/r21_release_3_0.rst`). The RTL, the lane's layout and the
staging buffer are those of run r20. The top was laid out again, and the locked limits
now hold the freeze outlines as die-area goals.

The following table gives release 3.0's figures against the targets of its closure. Each
figure is from run r21 unless it names another run.

| Figure | Target | Release 3.0 |
|---|---|---|
| `signoff run --release`, each level, fresh clone beside the lock | SIGNOFF PASS, nothing open | SIGNOFF PASS at `wde8_lane`, the staging buffer at eight streams and `wde8_top`, with the lock and the record compared (`runs/r21_release_wde8_*.txt`); again in run r22 on commit 0bc425b (`runs/r22_make_signoff_wde8.txt`) |
| Setup at SS / hold at FF, each level | at least +10 / +5 ps | lane +34.4 / +7.8 ps, staging buffer at 8 streams +31.1 / +18.7 ps, top +63.5 / +7.4 ps |
| Flat timing, SS and FF, func and shift | PASS, at least 5 ps of room on every partition pin | PASS; setup +31.2 ps, hold +7.6 ps; least room 13.9 ps (lane 2 scan_out, FF), against 1.7 ps in run r20 |
| Rate, top bench `workload` | 32.0 weights a cycle | 32.0, streams_per_lane 8, sustained_rate 1.0 |
| Latencies, flat netlist | equal on all four lanes, at most 6 cycles | read 3, write 3 on every lane; every long bus 1 cycle on every lane |
| Die | lane at most 10,054 um2, top at most 100,537 um2, 2.3 to 2.5:1 | lane 71.604 x 140.400 um (10,053 um2), top 490.590 x 204.930 um (100,537 um2), 2.394:1 |
| Static IR drop | staging buffer at most 0.5%, top + partition at most 3% per rail | staging buffer 0.352% / 0.372%; top + partition 1.802% / 1.960% |
| Spares at the top | gates within 40 um, flops within 60 um of every cell, at most 2% of the core | 32.1 um, 31.0 um, 0.18% (`make check-spares`, which now holds the top to these) |
| Mutants | every survivor killed or proved | six of seven proved by induction (`make prove-mutants`), lane 95 killed by the lane bench's test=flush (run r22); sign-off's scores in run r22's release runs: lane 90% / 95% (27 of 30, 19 of 20), top 96.7% / 95% (all / control), the proofs not counted; every survivor left (lane 8, 26, 28, 99; top 2, 91) is one of the six proved |
| Hold buffers, top clock latency | given | 3,514 (lane 219, stage 1,676, top 962); 455.9 ps at SS |
| Power by class | given | 198.2 mW; clock tree 8.92, registers 12.97, combinational 8.91, hold buffers 0.41, repeaters and port buffers 6.74, spares 0.99, macros 159.31 (estimate) |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode; staging buffer's byte for byte | `make handoff-wde8`; `make check-handoff-wde8` PASS, 120 paths within 0.6 ps, the staging buffer's 11 files equal to release 2.0's |
| `make signoff-wde8`, fresh clone, empty build folder and HOME | SIGNOFF PASS at every level, own checks pass | the same run: 37 min, SIGNOFF PASS at every level, own checks 10 of 10 (`runs/r21_make_signoff_wde8.txt`); run r22 on commit 0bc425b: 43 min, the same (`runs/r22_make_signoff_wde8.txt`) |
| `make wde8-digest` over two builds | equal | the main build and that clone equal in every line; the lane's equal to run r20's (`runs/r21_wde8_digest.txt`); run r22's clone on a newly installed machine equal to both (`runs/r22_wde8_digest.txt`) |
| Release 2.0 | base digest of run r19, `make signoff` PASS | equal to run r19's (`runs/r21_base_digest.txt`, and `runs/r22_base_digest.txt` from run r22's clone); SIGNOFF PASS at every level, own checks 10 of 10 (`runs/r21_make_signoff_release_2_0.txt`; again in run r22's clone with the new lane bench, `runs/r22_make_signoff_release_2_0.txt`) |
| CI | green on both products, about 20 minutes | passed in 17 min 51 s on a fresh clone of commit 4066ab2, empty HOME, with the mutant proofs; 21 min 42 s on a fresh clone of commit 0bc425b (run r22) |

Two changes of the top's flow came from run r20's reports, and release 2.0's top keeps
its settings. The routed top's closure now trims each partition's clock branch by the
size of its buffers until the pin lies within 1.5 ps of its target: whole buffers had
left lane 2 13 ps before its target and lanes 0 and 1 16 and 22 ps after theirs, and
lane 2's scan outputs kept 1.7 ps of their minimum budget. Five islands of spare cells in
ten rows now stand in the top's east strip among the matrix-engine port buffers. Every
island keeps its flops, which hang on a clock buffer in the island fed by a tap of the
clock tree with repeaters (design review row E3). The spare flops see the clock up to
124 ps from the registers' mean, which an ECO that uses one must time. The surviving
mutants were each worked through their unit, and no RTL changed (row E1): six are proved
equivalent, and run r22 killed the seventh with a bench case.

Release 3.0's design and flow are those of commit 745b981. A fresh clone of it at a checkout
beside the locked limits, with an empty build folder and an empty HOME, ran `make
signoff-wde8 SIGNOFF_ARGS=--release` in 37 min: every level gave SIGNOFF PASS with the
release bars, the lock and the record compared, and the own checks passed 10 of 10.
Later commits add the run record, the README, and run r22's lane bench and case; none
changes a design or flow file. Release 3.0 is commit 0bc425b, the first with that bench
(section Run r22).

| Level | `--release` (r21) |
|---|---|
| `wde8_lane` | SIGNOFF PASS |
| staging buffer at eight streams (`signoff/wde8_stage.toml`) | SIGNOFF PASS |
| `wde8_top` | SIGNOFF PASS |
| own checks | 10 passed, 0 failed |
| `make check-handoff-wde8` | PASS, 120 paths |

### Run r22: the last surviving mutant killed

Mutant lane 95 of `wde8_lane` makes the prefix unit write the next tile's base in every
cycle but the move, so the base of tile r + 1 is lost one cycle after the prefix moves to
tile r + 2. It shows only where the release point is still passing tile r's places by
then, and no bench run had loaded the read port enough for that. The new case
`lane_port_load` (generated by `model/cases.py`, at both stream counts) has three tiles
whose last steps ask for 1.06 words a step at eight streams, with the streams' word
boundaries staggered and the last stream's last word needed only in the tile's last step.
That word waits at the port while later places are read, and the release point leaves
each of these tiles 6 to 8 cycles after the prefix has moved two tiles on (Ladysmith-WDE
Specification, section 4.2). The lane bench's flush run now feeds the case after the
stream tiles; the flush and the reset still fall in the stream tiles, and the last replay
runs on through the loaded tiles. The RTL passes, and the mutant decodes wrong rows from
the first loaded tile on. Sign-off's mutants at `wde8_lane` catch it with test=flush:
27 of 30 and 19 of 20 caught. The proof that had assumed this case away
(`lane_prefix_base`) is withdrawn. At six streams the same tiles load the port to 0.79
words a step, the port keeps up, and release 2.0's survivor of the same term stays. The
design and flow are unchanged: `signoff run --release` of `wde8_lane` with the new bench
gives SIGNOFF PASS, 29 checks, with the lock and the record compared
(`runs/r22_release_wde8_lane.txt`; record `runs/r22_mutant_lane95.rst`).

A fresh clone of commit 0bc425b at a checkout beside the locked limits, on a newly
installed machine, with an empty build folder and an empty HOME, then ran `make
signoff-wde8 SIGNOFF_ARGS=--release` in 43 min: SIGNOFF PASS at every level with the
release bars, the lock and the record compared, and the own checks 10 of 10
(`runs/r22_make_signoff_wde8.txt`). Its `make wde8-digest` equals run r21's in every line
(`runs/r22_wde8_digest.txt`). In the same clone, `make signoff` of release 2.0, whose lane
bench runs the new case at six streams, gave SIGNOFF PASS at every level and the own
checks 10 of 10 in 45 min, with lane mutants 27 of 30 and 17 of 20, and its base digest
equals run r19's (`runs/r22_make_signoff_release_2_0.txt`, `runs/r22_base_digest.txt`).
CI on a fresh clone of commit 0bc425b, in a bare environment with an empty HOME on the
same machine, passed in 21 min 42 s with the mutant proofs and both products' checks.

## Release 2.0

Release 2.0 (run r19) is a new layout of every level on all layers. Release 1.3's RTL
and bench patches are folded into `rtl/` and `tb/`, and the lane's RTL fixes the design
review's rows C11 and C12: a stream's last step also drops a requested look-ahead word,
arriving or not, the release point passes a tile's unread words as they are written
once its last step is taken, and the tile's last row, not its last step, waits until
all N words are written (Ladysmith-WDE Specification, section 4.4). The specification
change was reviewed before the RTL, and its nine findings are rows R1 to R9 of the
design review. `make signoff` builds every level from the sources. The change, its
views and how an integrator of release 1.3 takes it are given in the Ladysmith-WDE
Integration Notes, section 11, and the run record `runs/r19_release_2_0.rst` gives the
tests' failing lines on release 1.3's RTL and the comparison with release 1.3.

| Figure | 1.3 (r18) | 2.0 target | 2.0 (r19) |
|---|---|---|---|
| C11, C12 | open, listed misses | fixed; their tests fail on 1.3's RTL and pass on the RTL and the final netlist | fixed; lane test=overstate_next, unread, overstate_one, overstate_two, overstate_max and overstate_late and top test=gaps, errors and core_reset fail on 1.3's RTL and pass on the RTL and in gate-level simulation of the final netlists |
| C8, C9 | fixed by spares | in the RTL; every 1.3 test passes | in the RTL; every 1.3 run passes unchanged |
| Setup at SS / hold at FF, each level | lane +30.1 / +9.1, stage +31.1 / +18.7, top +53.9 / +9.2 ps | SIGNOFF PASS with at least +10 / +5 ps | lane +44.2 / +8.6, stage +31.1 / +18.7, top +72.5 / +9.3 ps |
| Flat timing, SS and FF, func and shift | PASS, least room 13.0 ps | PASS, every pin within its budget | PASS, least room 6.2 ps (lane 3 scan_out, FF) |
| Fixed latencies, flat netlist, four lanes | 3 / 3 cycles | 3 / 3 cycles | 3 / 3 cycles |
| Sustained rate, workload | 24.0 weights a cycle | 24.0 | 24.0 |
| Outline and pins, every level | as 1.3 | unchanged | unchanged; the lane's and the staging buffer's LEF are byte-identical to 1.3's, the top's die is 469.044 x 193.050 um |
| Utilization, partitions | lane 56.44%, stage 56.56% at the floorplan | given, within the outline | lane 56.68%, stage 56.56% at the floorplan |
| Scan shift, SLVT share, IR-drop split | pass | pass | pass; SLVT 0%, IR 1.94% VDD, 1.73% VSS |
| Mutants, coverage | at their bars | at their bars | lane 87% / 85%, stage 97% / 90%, top 100% / 95%; 100% lines and branches at every level |
| Hold buffers, all copies | 3,636 | at most 4,000 | 3,990 (lane 254, stage 1,676, top 1,298) |
| Spares | 0.59 / 0.42 / 0.15% of core | at most 2% of each core; reach no worse than run r17's | 0.58 / 0.42 / 0.15%; reach equal to r17's at the stage, better for the top's flops (348.8 against 379.5 um) and 0.1 to 0.4 um worse in the lane (missed, see below) |
| Top clock latency at SS, own sign-off | 444.1 ps | at most 460 ps | 457.3 ps |
| Power at the workload | 191.2 mW | given by class | 191.5 mW; clock tree 7.76, registers 11.14, combinational 7.52, hold buffers 0.44, repeaters and port buffers 5.56, spares 0.24, macros 158.81 (estimate) |

Two changes of the flow came from the new layout's reports. The lane's outline was
computed from its synthesized area, which the new RTL raised by 20 um2, so the rule
widened it by five sites; each partition's core width is now fixed at its outline of
RTL freeze. The top's first sign-off failed its electrical check on 49 scan-enable pins
(443 ps of slew at SS against 320 ps), and the top's closure stage now strengthens long
enable repeaters as the staging buffer's does.

The spares' reach in the lane misses run r17's by 0.1 to 0.4 um (farthest cell 21.0 to
22.0 um from a spare gate of each kind, against 20.9 to 21.8 um, and 40.3 um from a spare
flop, against 40.2 um). The islands lie where they did, on the same grid. The farthest
cells, at the core's edges, moved with the new placement, and one island lost its two
flops because no register of its clock lies within 20 um of it. The east strip of the
top still has no island (row C10). A trial of five gate islands in the strip and
buffered clocks for the corridor islands' flops brought every top cell within 33 um of a
spare gate and kept all 80 flops, but it cost 16.5 ps of the top's setup slack in the
layout's own report, moved the port budgets' clock reference by 3.5 ps and clocked spare
flops up to 290 ps late, so it was not taken.

Release 2.0 is the design and flow of commit f575ad1, released as commit 99a55e8 with
its record. Commit 7191f0e runs CI's three sign-off checks side by side and changes no
design file; CI on a fresh clone of it, in a bare environment with an empty HOME, passed
in 15 min 45 s (22 min 10 s with the checks in series, on 99a55e8). A fresh clone of
commit f575ad1 with an empty
build folder ran `make signoff` (52 min, with other runs on the machine,
`runs/r19_make_signoff.txt`): every level gave SIGNOFF PASS and the own checks passed
10 of 10. In a checkout of the same commit beside the locked limits, with that build,
the release runs (`--release`) gave SIGNOFF PASS at every level with the lock compared
(`runs/r19_release_wde_*.txt`), and `make handoff check-handoff` passed all 120 paths. The
main build, that clone and a second fresh clone of the commit gave the same digest of
every routed layout and view (`make base-digest`, `runs/r19_base_digest.txt`); the
staging buffer's lines equal run r17's.

| Level | `make signoff` (r19) | `--release` (r19) |
|---|---|---|
| `wde_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `wde_stage` | SIGNOFF PASS | SIGNOFF PASS, faults 12 of 12 |
| `wde_top` | SIGNOFF PASS | SIGNOFF PASS |
| own checks | 10 passed, 0 failed | |
| `make check-handoff` | PASS, 120 paths | |

## Release 1.3

Release 1.3 (run r18) fixes the design review's rows C8 and C9 by a change of the metal
layers alone on the routed base of release 1.2. In its commit, the RTL and bench changes
are patches in `eco/` (`eco/rtl.patch`, `eco/tb.patch`), which make applies to a copy
of `rtl/` and `tb/`, so that the unchanged sources still build the base. Its `make
signoff` builds the base under `build/base/` (its files equal run r17's digest),
synthesizes the patched RTL with the base's script and settings, and runs the
metal-only stage of each level on its base, which connects the patch's spares and
routes the touched nets again. Release 1.3 is built from its own commit (`git checkout
0c44ccd`, then `make signoff`); release 2.0 folds its patches into the sources. The
change, its views and how an integrator of release 1.2 takes it are given in the
Ladysmith-WDE Integration Notes, section 10, and the run record
`runs/r18_metal_eco.rst` gives the forms tried and the tests' failing lines on the RTL
of release 1.2.

| Figure | 1.2 (r17) | 1.3 target | 1.3 (r18) |
|---|---|---|---|
| C8, C9 | open, no test | fixed, each test fails on 1.2 and passes on 1.3 | fixed; lane test=overstate, top test=bad_header and test=queue (400 and 100 MHz) fail on the RTL of 1.2 and pass on the RTL, the resynthesized netlist and the final netlist (gatesim) |
| Change against the 1.2 base, lane and top | n/a | frozen PASS (base layers, pins, outline), no cell added, moved or resized | PASS; 0 added, 0 removed, 0 resized, 0 moved; nets routed again: lane 12, top 69 |
| Staging buffer | signed off | unchanged, frozen PASS with its netlist, digest of r17 | PASS; files byte-identical to the base, whose digest equals r17's |
| Spares used | none | by kind and level | lane 4 (2 NAND2, 1 NOR2, 1 flop); top 32 (8 INV, 8 NAND2, 4 NOR2, 7 AO22, 1 AOI21, 1 OAI21, 1 OAI22, 2 flops); stage none |
| Setup at SS / hold at FF, each level | +30.1 / +9.0 ps worst | at least +10 / +5 ps | +30.1 / +9.1 ps worst |
| Flat timing, SS and FF, func and shift | PASS, least room 12.8 ps | PASS, every pin within its budget | PASS, least room 13.0 ps |
| Fixed latencies, flat netlist, four lanes | 3 / 3 cycles | unchanged | 3 / 3 cycles |
| Scan shift, SLVT share, IR-drop split | pass, spare flops off the chains | pass, every used spare flop on a chain | pass; the lane's spare flop and the top's two on their chains (31 and 24 spare flops left off) |
| Mutants, coverage | at their bars | at their bars on the new RTL | lane 87% / 85%, top 100% / 95%; 100% lines and branches |
| Hold buffers, all copies | 3,636 | at most 4,000 | 3,636 |
| Power at the workload | 191.2 mW | by class | 191.2 mW; clock tree 7.84, registers 11.05, combinational 7.49, hold buffers 0.38, repeaters and port buffers 5.26, spares 0.25, macros 158.91 (estimate) |
| Top clock latency at SS, own sign-off | 444.1 ps (1.1: 426.4 ps) | given | 444.1 ps, within 1.1's bound of 460 ps |

Spares used and left by kind (`make check-spares` on the new layouts):

| Kind | lane, used of | top, used of |
|---|---|---|
| INV | 0 of 72 | 8 of 160 |
| NAND2 | 2 of 36 | 8 of 240 |
| NOR2 | 1 of 36 | 4 of 160 |
| AOI21, OAI21 | 0 of 36 | 2 of 160 |
| AOI22, OAI22 | 0 of 36 | 1 of 80 |
| AO22 (mux) | 0 of 36 | 7 of 160 |
| XOR2, XNOR2, BUF | 0 of 72 | 0 of 160 |
| Flop | 1 of 32 | 2 of 26 |

The top's remaining spares lie further from its north-west corner, where C9 used most
of island 00_04, and 1,795 of its cells now lie over 40 um from a free spare of some
kind (542, all in the east strip, in run r17).

Release 1.3 is the design and flow of commit 85cc7f1, released as commit 0c44ccd with
its record and the listed misses. Commit b439342 adds the digest
target and each used spare's loads to the listings, and changes no design file. A fresh
clone of commit 85cc7f1 with an empty build folder ran `make signoff` (43 min 25 s), and
every level gave SIGNOFF PASS. Run r18's release record comes from a fresh clone of
commit b439342 with an empty build folder, on a machine of its own: `make signoff`
(42 min 18 s, `runs/r18_make_signoff.txt`), then the release runs (`--release`,
`runs/r18_release_wde_*.txt`) in the same clone, which also compared the locked limits.
In every build the base's digest equals run r17's, and the layouts and views of release
1.3 equal those of the main build byte for byte (`make eco-digest`,
`runs/r18_eco_digest.txt`). Commit d6d4243 adds the lane bench's listed miss test=unread
(row C12) and `make listed-misses`, and changes no design file; the lane's release run
was made again on it in the same clone and passed with the same figures. The
staging buffer's and the top's release runs stand from commit b439342, since none of
their inputs changed.

| Level | `make signoff` (r18) | `--release` (r18) |
|---|---|---|
| `wde_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `wde_stage` | SIGNOFF PASS | SIGNOFF PASS, faults 12 of 12 |
| `wde_top` | SIGNOFF PASS | SIGNOFF PASS |
| own checks | 10 passed, 0 failed | |
| `make check-handoff` | PASS, 120 paths | |

## Release 1.2

Release 1.2 (run r17) lays islands of spare cells into the base layers of every level:
the lane (one layout for all four copies), the staging buffer and the top's corridors
and west strip. It changes no RTL, bench, budget, margin, derate or exception. Each
island holds inverters, buffers, NAND2, NOR2, AOI, OAI, XOR, XNOR, an AO22 that serves
as a mux, two of the design's scan flops and a tie cell, with every input tied and
every output open. The islands are laid once the clock tree is built, so that the
placement and the tree are those that the logic alone gives, and a spare flop hangs on
the clock leaf of a register within 20 um. The mix follows a trial synthesis of the
fixes of rows C8 and C9. The islands, their connections and a metal-only change on them
are described in the Ladysmith-WDE Integration Notes, section 9, and the run record
`runs/r17_spare_islands.rst` gives the trials behind these choices.

| Figure | 1.1 (r16) | 1.2 target | 1.2 (r17) |
|---|---|---|---|
| Spares at every level | none | islands in lane, stage and top | 18 / 38 / 40 islands, 374 / 776 / 1,186 cells |
| Farthest cell from a spare gate of each kind | | stated | lane 21.9 um, stage 21.0 um; top within 40 um but for the 542 cells of its 2 um east strip, 213.5 um there |
| Farthest cell from a spare flop | | stated | lane 40.2 um, stage 42.1 um, top 379.5 um |
| Spare area | none | at most 2% of each core | 0.59% / 0.42% / 0.15% |
| Utilization with spares | | given | lane 59.66% (59.08% without), stage 58.73% (58.31% without) |
| Setup at SS / hold at FF, each level | +35.4 / +7.6 ps worst | at least +10 / +5 ps | +30.1 / +9.0 ps worst |
| Flat timing, SS and FF, func and shift | PASS, least room 12.5 ps | PASS, every pin within budget | PASS, least room 12.8 ps |
| Fixed latencies, flat netlist, four lanes | 3 / 3 cycles | unchanged | 3 / 3 cycles |
| Scan shift, SLVT share, IR split | pass | pass | pass |
| Hold buffers, all copies (without spares) | 3,387 | at most 4,000 | 3,636 |
| Power at the workload, whole block | 190.7 mW | by class | 191.2 mW, spares 0.25 mW |

Each partition's outline and the die are those of RTL freeze. The spare pictures mark
the islands of each level (`runs/wde_lane_spares.png`, `runs/wde_stage_spares.png` and
`runs/wde_top_spares.png`, from `make gds-lane gds-stage gds-top`).

Power at the workload by class (`make power-breakdown`, TT, whole block, mW; the
macros are sign-off's estimates from the specification):

| Class | 1.1 (r16) | 1.2 (r17) | Change |
|---|---|---|---|
| Clock tree | 7.72 | 7.84 | +0.12 |
| Registers | 11.08 | 11.05 | -0.03 |
| Combinational logic | 7.52 | 7.49 | -0.03 |
| Hold buffers | 0.36 | 0.38 | +0.02 |
| Repeaters and port buffers | 5.11 | 5.26 | +0.16 |
| Spares | | 0.25 | +0.25 |
| Macros (estimate) | 158.91 | 158.91 | 0.00 |
| Whole block | 190.69 | 191.18 | +0.49 |

The spares draw 0.25 mW, all of it the internal power of the spare flops, whose clock
pins switch every cycle. Their leakage is 0.4 uW over all copies. The clock tree draws
0.12 mW more. In the partitions its cells are those of release 1.1, and its leaves now
also drive the spare flops' clock pins. Repair added 63 repeaters to a lane after the
legalizer had moved logic aside for the islands, which gives most of the repeaters'
0.16 mW.

Cells by kind and level (`scripts/cell_breakdown.py`, placed cells leave out taps and
fill and take in the spares):

| Level | Logic | Repeaters | Port buffers | Hold buffers | Clock buffers | Spares | Placed |
|---|---|---|---|---|---|---|---|
| lane, 1.1 | 23,327 | 1,027 | 274 | 179 | 354 | | 25,161 |
| lane, 1.2 | 23,282 | 1,090 | 274 | 201 | 354 | 374 | 25,575 |
| stage, 1.1 | 8,588 | 1,715 | 1,108 | 1,675 | 245 | | 13,331 |
| stage, 1.2 | 8,596 | 1,709 | 1,108 | 1,676 | 245 | 776 | 14,110 |
| top, 1.1 | 9,273 | 2,414 | 1,120 | 996 | 208 | | 14,011 |
| top, 1.2 | 9,281 | 2,450 | 1,118 | 1,156 | 203 | 1,186 | 15,394 |
| all, 1.1 | | | | 3,387 | | | 127,986 |
| all, 1.2 | | | | 3,636 | | 3,458 | 131,804 |

A fresh clone of commit e27b653 with an empty build folder ran `make signoff` (run r17,
2,649 s): every level gave SIGNOFF PASS and the own checks passed 10 of 10, and `make
check-handoff` passed all 120 paths. A second fresh clone of the same commit rebuilt
every level, and both clones' routed bases (databases, DEF, netlists, parasitics, GDS
and the partitions' views) equal those of the sign-off runs byte for byte
(`make base-digest`, `runs/r17_base_digest.txt`). The next change starts from that base,
built from the release commit as the integration notes, section 9.5, describe. In the
same clone the release runs (`--release`) gave SIGNOFF PASS at every level.

| Level | `make signoff` (r17) | `--release` (r17) |
|---|---|---|
| `wde_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `wde_stage` | SIGNOFF PASS | SIGNOFF PASS |
| `wde_top` | SIGNOFF PASS | SIGNOFF PASS |
| own checks | 10 passed, 0 failed | |
| `make check-handoff` | PASS, 120 paths | |

## Release 1.1

Release 1.1 is commit bf7c398 (runs r13 to r16); release 1.0 is commit 908cb0d (run
r12). Release 1.1 is the design and flow of commit c0f9b53, first recorded in run r15,
with the hand-off check corrected. It changes no RTL, bench, budget, margin, derate or
exception. It gives
the hold repair delay cells, orders each scan chain along the clock tree once the tree
is built, strengthens the staging buffer's long scan-enable repeaters, and builds the
top's clock tree for the top's own registers alone, with each partition fed through a
branch of its own (run r14). The following tables set release 1.0 (run r11) beside
release 1.1 (run r14).

| Target of release 1.1 | 1.0 (r11) | 1.1 target | 1.1 (r14) |
|---|---|---|---|
| Hold buffers, all copies | 10,364 | at most 4,000 | 3,387 |
| Placed cells, all copies | 135,255 | at most 129,000 | 127,986 |
| Top clock latency at SS | 535.9 ps | at most 460 ps | 426.4 ps |
| Power at the workload, whole block | 191.8 mW | below 191.8 mW | 190.7 mW (1.1 mW saved) |
| Setup at SS / hold at FF, worst level | +15.2 / +6.7 ps | at least +10 / +5 ps | +35.4 / +7.6 ps |
| Flat timing, SS and FF, func and shift | PASS | PASS, every pin within budget | PASS, least room 12.5 ps |
| Fixed latencies, flat netlist, four lanes | 3 / 3 cycles | unchanged | 3 / 3 cycles (r16) |

Cells by kind and level (`scripts/cell_breakdown.py`, placed cells leave out taps and
fill; "all" counts four lanes):

| Level | Logic | Repeaters | Port buffers | Hold buffers | Clock buffers | Placed |
|---|---|---|---|---|---|---|
| lane, 1.0 | 23,326 | 1,061 | 274 | 1,159 | 354 | 26,174 |
| lane, 1.1 | 23,327 | 1,027 | 274 | 179 | 354 | 25,161 |
| stage, 1.0 | 8,592 | 1,781 | 1,108 | 2,991 | 245 | 14,717 |
| stage, 1.1 | 8,588 | 1,715 | 1,108 | 1,675 | 245 | 13,331 |
| top, 1.0 | 9,270 | 2,491 | 1,115 | 2,737 | 229 | 15,842 |
| top, 1.1 | 9,273 | 2,414 | 1,120 | 996 | 208 | 14,011 |
| all, 1.0 | | | | 10,364 | | 135,255 |
| all, 1.1 | | | | 3,387 | | 127,986 |

Timing and clocks (sign-off of each level; flat timing for the partitions behind the
top):

| Figure | Lane 1.0 / 1.1 | Stage 1.0 / 1.1 | Top 1.0 / 1.1 |
|---|---|---|---|
| Setup slack, SS | +34.5 / +36.1 ps | +15.2 / +35.4 ps | +72.7 / +95.5 ps |
| Hold slack, FF | +6.7 / +9.4 ps | +17.1 / +16.1 ps | +9.2 / +7.6 ps |
| Clock latency at SS, own sign-off | 250.6 / 251.1 ps | 336.7 / 333.4 ps | 535.9 / 426.4 ps |
| Insertion behind the top, SS | 212-214 / 214-216 ps | 313 / 314 ps | |
| Mean clock arrival in the flat timing, SS | 526.9-537.0 / 400.5-438.7 ps | 538.2 / 440.8 ps | 535.9 / 417.3 ps |
| Flat timing, worst setup (SS) / hold (FF) | | | +32.9 / +6.8 ps (1.0), +32.0 / +6.5 ps (1.1) |

Power at the workload by class (`make power-breakdown`, TT, whole block, mW; the
macros are sign-off's estimates from the specification):

| Class | 1.0 | 1.1 | Saving |
|---|---|---|---|
| Clock tree | 7.79 | 7.72 | 0.06 |
| Registers | 10.94 | 11.08 | -0.14 |
| Combinational logic | 7.57 | 7.52 | 0.05 |
| Hold buffers | 1.34 | 0.36 | 0.98 |
| Repeaters and port buffers | 5.29 | 5.11 | 0.19 |
| Macros (estimate) | 158.89 | 158.91 | -0.02 |
| Whole block | 191.82 | 190.69 | 1.12 |

A fresh clone of commit c0f9b53 with an empty build folder ran `make signoff` (run r15,
2,529 s): every level gave SIGNOFF PASS, the own checks passed 9 of 9, and the layouts
were identical to those of run r14. There `make check-handoff` failed on two staging
buffer paths (me_data at SS, 10.8 and 11.2 ps against its 10 ps). The check, not the
model, was at fault: it read each output's tables at the external load alone, while a
timer adds the pin's own capacitance, at which the tables begin. With that corrected,
a fresh clone of commit bf7c398 ran `make signoff` (run r16, 2,475 s) with the same
verdicts and byte-identical layouts, `make check-handoff` passed all 120 paths within
0.8 ps, and the release runs (`--release`) gave SIGNOFF PASS at every level.

| Level | `make signoff` (r16) | `--release` (r16) |
|---|---|---|
| `wde_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `wde_stage` | SIGNOFF PASS | SIGNOFF PASS |
| `wde_top` | SIGNOFF PASS | SIGNOFF PASS |
| own checks | 9 passed, 0 failed | |
| `make check-handoff` | PASS, 120 paths within 0.8 ps | |

The registers' 0.14 mW rise is switching power alone. The scan chains, re-stitched leaf
by leaf after the clock tree, put 4.99 pF more net capacitance on the registers' outputs over all
copies, and those toggle in the workload (run r16). The re-stitch removed most of the
3,841 scan hold buffers of release 1.0.

What release 1.1 leaves open: the lanes' means now spread about 40 ps around the top's
at SS (11 ps in release 1.0), because each branch lands only to within about 20 ps of
its target on the routed top, and the staging buffer's branch is at its shortest, 23.5
ps after the top's registers at SS; every budget still holds in the flat timing. About
1,200 hold buffers (133 a lane on `in_data`, 693 on the staging buffer's `wr_`) serve
only budget and derate pessimism: the minimum budgets were not raised, since the final
clock plan was built once (design review, row C7).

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

The derivative's RTL is frozen at run r20 (commit b95ba33 and the benches after it), on
the same terms. Its lane's outline was fixed at the placed trial from the rule at 56%,
and the top's die follows from the partitions and the floorplan of design review row
D1. Utilization at the floorplan is the layout's own report (`reports/floorplan.utilization.rpt`).

| Level | Core (um) | Outline (um) | Area (um2) | Utilization at the floorplan |
|---|---|---|---|---|
| `wde8_lane` | 69.444 x 138.240 | 71.604 x 140.400 | 10,053 | 56.35% |
| `wde8_top` (die) | 486.270 x 200.610 | 490.590 x 204.930 | 100,537 | 66.99%, partitions counted as macros |

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench, coverage and mutant
checks on every level, takes the lane through placement, checks the placed database,
proves the placed netlist equal to the RTL, runs early sign-off on every level and the
floorplan check. `make signoff` rebuilds every level to GDS and runs the whole sign-off
of each level, then the project's own checks (`make own-checks`: scan shift through
every chain, four-state outputs after reset, SLVT share, IR split, the spare islands,
flat timing and the latencies on the flat netlist). The layouts are built from the
sources in `build/layout/` (`make gds-lane gds-stage views gds-top`), and `make
base-digest` gives their SHA-256. A later change of the metal layers alone on this
layout runs the stage of `eco/eco.mk` (`make eco-src eco-synth eco-patches
metal-layout`, in `build/eco/`), which is outside `make signoff` and was last run for
release 1.3 (Ladysmith-WDE Integration Notes, section 9.4).

The derivative builds beside release 2.0 in the same `build/` folder. `make
signoff-wde8` builds `wde8_lane` and `wde8_top` to GDS on release 2.0's staging
buffer, runs the whole sign-off of `wde8_lane`, of the staging buffer with its bench at
eight streams (`signoff/wde8_stage.toml`) and of `wde8_top`, then the derivative's own
checks (`make own-checks-wde8`, or any own check with `PRODUCT=wde8`). `make
check-derived` fails when a derived source differs from what `scripts/derive_wde8.py`
writes. `make handoff-wde8 check-handoff-wde8` builds and checks the derivative's
hand-off views, `make bus-report-wde8` measures its top's buses, and `make
prove-mutants` runs the induction proofs of its surviving mutants (`formal/`), each with
a self-test (`make prove-mutants-selftest`). `make signoff SIGNOFF_ARGS=--release` and
`make signoff-wde8 SIGNOFF_ARGS=--release` apply the release bars, which compare the
locked limits. CI also runs the mutant proofs and the sign-off checks of the
derivative's levels, places `wde8_lane` and runs its floorplan check and self-test.
CI on a fresh clone of commit 4066ab2 (release 3.0's design and flow with part of its
record), in a bare environment with an empty HOME, passed in 17 min 51 s (run r21), with
the mutant proofs and their self-tests and the checks of both products' levels.

The project needs the installed `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (by default
`/opt/orfs/flow`), KLayout, Verilator, Yosys with SymbiYosys and its solvers (Yices,
ABC) for the mutant proofs, and Python 3.11 with pytest. Every tool-specific command and option is in
`tools/`, whose README gives each tool's version and the steps that it runs. Build
results go to `build/`, which may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, the wrappers and the macro models; `rtl/wde8/` holds the derivative's lane and top, written by `scripts/derive_wde8.py` |
| `tb/` | testbenches (top, lane, staging, latency, scan, four-state), the staging buffer's bound assertions and the lane pin bounds of the top bench; `tb/wde8/` holds the derivative's derived bench package and benches |
| `model/` | Python reference model (encoder, decoder) and its tests |
| `tests/cases/` | test inputs generated by `python3 -m model.cases tests/cases` |
| `tests/cases8/` | the same at eight streams, by `python3 -m model.cases tests/cases8 --streams 8` (`make cases` writes both) |
| `tests/faults/` | planted faults that sign-off's faults check runs against the assertions |
| `eco/` | the make include of a metal-only change on the spare cells; a later change puts its patches and maps here |
| `formal/` | induction proofs of the derivative's surviving mutants, and the script that writes the mutated copies |
| `flow/` | layout flow per level, constraints in `flow/sdc/` |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, bus plan, review table |
| `runs/` | table of runs, run records and report excerpts |
| `tools/` | everything that names a particular tool |
