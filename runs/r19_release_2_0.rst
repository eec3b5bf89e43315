.. ============================================================================
.. r19_release_2_0.rst   Release 2.0: C11 and C12 fixed, new base
.. ============================================================================

r19: Release 2.0, a new base at all layers
==========================================

Release 2.0 folds release 1.3's patches into ``rtl/`` and ``tb/``, fixes the design
review's rows C11 and C12 in the lane's RTL, and lays out every level again from the
sources through the project's own flow. ``make signoff`` no longer builds release 1.2's
base and a metal-only change on it. The change for an integrator is given in the
Ladysmith-WDE Integration Notes, section 11.

Sources
-------

The two patches were applied to ``rtl/`` and ``tb/`` as they stood (commit 83c3ce8), and
the design descriptions took over the ECO's bench lists. Of release 1.3's fixes, C9's
batch of 129 drops keeps its form in the RTL: its shape comes from the crossing scheme
that sign-off's crossings check qualified (the flag held from the send until the request
falls, and taken by the fabric only with the drop event), not from the spare kinds, and
it gives the behaviour that the specification states. C8's ``available[10]`` term took
its form from the spares, a one-bit test of the write position against the prefix
tile's base read in the last step. It is replaced by the hold of the tile's last row
described below, which the fix of C12 needs anyway.

Behaviour, specified first
--------------------------

The Ladysmith-WDE Specification, new section 4.4, and the interface give the rule: for
every chunk layout that the header checks admit, a tile takes exactly its N words with
its symbols' weights, the next tile decodes with no flush between, no ERR bit is set,
and the last row and the credits meet stated bounds. The rule is met as follows:

- a stream's last step drops the look-ahead word whenever it was requested, judged by
  the request counts rather than by the chunk length, and a requested word that has not
  yet arrived is dropped on arrival;
- from the tile's last step the release point passes the tile's unread words as they
  are written, so any number of them flows through the 128 places;
- the tile's last row, not its last step, waits until all N words are written, which
  keeps C8's guarantee for an abort.

The specification change was reviewed before the RTL by a reviewer who had only the
requirements, the specification and the interface. The nine findings, four of them
serious, are rows R1 to R9 of the design review, each with its fix and test. The four
serious ones were gaps in the text: the RTL already had the early-read gate (R2), the
credit hold at a flush (R3) and the staging buffer's reset of every lane's write
position (R4), and the new RTL judges the dropped pair by the request counts (R1).

Tests
-----

Each new or promoted run was run on release 1.3's RTL (commit 83c3ce8) with the new
bench and cases, and failed with the following lines. On the new RTL every run passes,
in the simulator and in the sign-off runs, gate-level simulation of the final netlists
included.

=====================  ====================  ============================================================
Row, bench             Run                   First failing lines on release 1.3's RTL
=====================  ====================  ============================================================
C11, lane              test=overstate_next   ``MISMATCH output word 504 is bbf9ba33..., expected
                                             bbf9bb33...``
C12, lane              test=unread           ``MISMATCH 132 unread words: 503 of 504 output words after
                                             20000 cycles``
C11, C12, lane         test=overstate_one    ``MISMATCH output word 504 is bcd0bca2..., expected
                                             bcd0bca2...3c78...``, and 3 words without a credit 256
                                             cycles after their tile's last row
C11, lane              test=overstate_two    ``MISMATCH output word 504 is 3c5d3c71..., expected
                                             3add3af1...``
C12, lane              test=overstate_max    ``MISMATCH 503 of 2268 output words after 100000 cycles``
C8 form, C11, lane     test=overstate_late   ``MISMATCH row 503 left 6 cycles after the tile's last word,
                                             expected 4``, then wrong rows from word 504
C11, C12, top          test=gaps             ``MISMATCH overstated traffic: 20 expected events still
                                             missing after 72336 cycles, the first tile 1.1``
C12, top               test=errors           ``MISMATCH abort amid unread words: the faulty beat was never
                                             read``
C12, C11, top          test=core_reset       ``MISMATCH core reset amid unread words: the middle of the
                                             unread words was never accepted``
=====================  ====================  ============================================================

The lane bench keeps its limit of 12 runs: the three limit cases' held-word variants
run as one sequence (test=overstate_late). The top keeps its twelve runs. The errors
run also holds 46 aborts whose flush reaches the lanes from 6 cycles before to 16 cycles
after the start of a credit train, with me_ready held low and three lanes done with the
cut tile (rows R3 and R4). Its checks were seen to fail on scratch copies of the RTL
with the top's credit hold cut to one cycle and with the staging buffer's reset of a
lane's write position removed. Model tests went from 131 to 158, and every earlier case
regenerates byte-identical. Sign-off's mutants drew four changes of the new lane logic
(the drop on arrival, the word pair's request term and two of the stream's buffer
loads), and every one was caught, first by test=overstate_two in the main build's
run; no mutant of the new logic survived. None fell in the release point's pass over
unread words or the last row's hold, whose lines and branches are covered with the
rest of the lane's.

The bench's diff against release 1.3's patched bench adds 711 lines and removes 9. The
removed lines are six comment lines made stale by the change (the last-step hold and
the listed miss), the NoC model's condition that held back a delayed beat, which now
also holds a beat back until a given cycle, and the sink's message for missing events,
which now also names the first missing one. No check, limit or time-out was removed or
loosened.

The new base
------------

Every level was laid out again from the new sources. The floorplan, pin plan, power
grid and clock plan are those of release 1.3, with two changes that the new layout's
reports called for:

- The lane's outline was computed from the synthesized area, and the new RTL's 20 um2
  more cell area widened it to 1,194 sites (die 8,564 um2, over the 8,530 um2 goal). Each
  partition's core width is now fixed at its outline of RTL freeze (lane 1,189 sites,
  staging buffer 2,259), with the rule's width reported beside it. The lane's LEF is
  then byte-identical to release 1.3's.
- The top's first whole sign-off failed its electrical check: a BUFx2 of the scan-enable
  tree drove 19 dispatcher flops over 124 um, with 443 ps of slew at SS on their SE pins
  against 320 ps. The top's closure stage now strengthens the enable repeaters whose net
  spans more than 80 um, as the staging buffer's does (8 repeaters to BUFx6f).

The staging buffer's RTL and flow inputs are unchanged, and its layout and views equal
release 1.2's and 1.3's byte for byte. The hand-off LEF of every level was compared
with release 1.3's, as the following table gives.

=========  ========================  ============  ======================
Level      Size (um)                 Pins          Against release 1.3
=========  ========================  ============  ======================
wde_lane   66.366 x 128.520          278           byte-identical
wde_stage  124.146 x 188.460         1,113         byte-identical
wde_top    469.044 x 193.050         1,324         byte-identical
=========  ========================  ============  ======================

Sign-off
--------

Each level was signed off in the main build, one whole run at a time (excerpts in
``r19_signoff_wde_*.txt``). The lane's first run failed its design check, because the
bench then had 14 runs against sign-off's limit of 12, and the three held-word runs were
joined into one. The top's first run failed the electrical check as described above,
and its levels check, which reads the lane's failed report; both pass in the runs below.
The lane's and the top's runs used ``--record``, and ``runs/signoff.csv`` holds their
figures.

=========================  ==============  ==============  ==============
Figure                     wde_lane        wde_stage       wde_top
=========================  ==============  ==============  ==============
Verdict                    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup (SS) / hold (FF)     +44.2 / +8.6    +31.1 / +18.7   +72.5 / +9.3
Synthesized cells          23,604          8,636           9,199
Placed cells               26,020          14,110          15,569
Power (TT, workload)       21.4 mW         100.4 mW        191.5 mW
Clock latency at SS        255.9 ps        336.8 ps        457.3 ps
Mutants (all / control)    86.7 / 85.0 %   96.7 / 90.0 %   100 / 95.0 %
Coverage, lines/branches   100 / 100 %     100 / 100 %     100 / 100 %
Bench, gate-level items    17, 24          7, 8            16, 24
=========================  ==============  ==============  ==============

The own checks passed 10 of 10 (``r19_own_checks.txt``): scan shift through every chain
of every level, four-state outputs, SLVT 0%, the IR split (1.94% VDD, 1.73% VSS), the
spare islands, flat timing and the latencies of 3 / 3 cycles on all four lanes of the
flat netlist. Flat timing passed at SS and FF in both modes, with worst setup +41.7 ps
(lane 0, SS) and hold +8.7 ps (the lanes, FF), and every partition pin within its
budget, the least room being 6.2 ps (lane 3's scan outputs, FF). ``make handoff
check-handoff`` passed all 120 paths, within 0.8 ps (``r19_check_handoff.txt``).

The hold buffers number 3,990 over all copies (lane 254, staging buffer 1,676, top
1,298), within the bound of 4,000. Power at the workload by class, whole block, in mW
(``make power-breakdown``; macros are sign-off's estimates):

=============================  ==========  ==========  ========
Class                          1.3 (r18)   2.0 (r19)   Change
=============================  ==========  ==========  ========
Clock tree                     7.84        7.76        -0.08
Registers                      11.05       11.14       +0.09
Combinational logic            7.49        7.52        +0.03
Hold buffers                   0.38        0.44        +0.06
Repeaters and port buffers     5.26        5.56        +0.30
Spares                         0.25        0.24        -0.01
Macros (estimate)              158.91      158.81      -0.10
Whole block                    191.18      191.47      +0.29
=============================  ==========  ==========  ========

Worst paths against release 1.3
-------------------------------

The figures that moved by more than 5 ps, or a class by more than 2%, are the following.

- Lane setup, +30.1 to +44.2 ps. The worst path is the same bit-pointer loop in both
  (a stream's ``pointer[6]`` to its spare word's clock gate enable). Its data path is 7 ps
  longer and the clocks 3 ps less favourable, but repair placed an LVT clock gate at the
  capture (setup time 86 ps against 115 ps for release 1.3's RVT gate).
- Top setup, +53.9 to +72.5 ps. Release 1.3's worst path, the read engine's address
  increment (``u_engine.address[0]`` to ``address[29]``), no longer appears among the 15
  worst paths after the new placement and repair. The worst path is now the AXI read
  data input to the dispatcher's input register (``axi_rdata[483]`` to
  ``g_input[3].word[99]``, +72.5 ps).
- Top clock latency at SS, 444.1 to 457.3 ps, within release 1.1's bound of 460 ps. The
  top's own tree has 7,129 um of wire on the new placement against 6,709 um, and its
  registers' late mean in the flow rose from 547.7 to 556.3 ps. The lanes' view
  insertion rose from 220.8 to 248.1 ps, and the branches were retimed to it.
- Least room to a partition budget in the flat timing, 13.0 to 6.2 ps, now at lane 3's
  scan outputs at FF. The top's registers see the clock 12.8 ps later at FF (mean 256.7
  against 243.9 ps), among them the scan flop that takes lane 3's chain.
- Hold buffers, 3,636 to 3,990: 53 more in each lane and 142 more at the top. By
  ``make hold-breakdown``, a lane has 199 on ``in_data`` and the top 971 on
  ``axi_rdata`` (817 in run r17), the inputs whose minimum budgets are derate pessimism
  (row C7). The top's registers see the clock later on the new placement, and those
  inputs' small minimum budgets then need more delay. Their power rose by 0.06 mW.
- Repeaters and port buffers, +5.7% (0.30 mW): repair gave the lane 181 more repeaters
  and the top 111 more on their new placements. Lane placed cells rose by 1.7% and the
  whole block's power by 0.15%.

The layout pictures (``wde_lane_final.png``, ``wde_top_final.png``) show the same
floorplan as release 1.3: the lane's two FIFO macros at its north corners, and at the
top the four lanes in a row with the staging buffer to the east.

Spares
------

The islands were laid again on the new placement (``r19_check_spares.txt``). They lie
on the same grid as in release 1.2, and spares take 0.58, 0.42 and 0.15% of the cores.
The staging buffer's figures equal run r17's. The top's farthest cell from a spare flop
is 348.8 um against 379.5 um, with 25 flops kept against 26. The lane misses run r17's
reach by 0.1 to 0.4 um: its farthest cells from a spare gate of each kind lie 21.0 to
22.0 um away against 20.9 to 21.8 um, and 40.3 um from a spare flop against 40.2 um. The
cells at the core's edges moved with the placement, and island 00_04 lost its two flops
because no register of its clock lies within 20 um of it.

A trial for row C10 in a scratch build put five gate islands of the partitions' mix in
the top's east strip and fed the corridor islands' flops through chains of clock
buffers. Every top cell came within 33 um of a spare gate and all 80 flops were kept,
but the top's setup slack in the layout's report fell from 97.1 to 80.6 ps (51.4 ps with
the strip islands alone, which shows how much of it is the repair's spread), the
chained flops moved the mean clock arrival that the port budgets count from by 3.5 ps,
and the last flops of a chain saw the clock up to 290 ps after the registers round
them. It was not taken.

Release record
--------------

Release 2.0 is the design and flow of commit f575ad1, which holds every source, flow
file and the sign-off record above. A fresh clone of it with an empty build folder
ran ``make signoff`` in 52 min, with other runs on the machine (``r19_make_signoff.txt``):
SIGNOFF PASS at every level and the own checks 10 of 10. A checkout of the same commit
beside the locked limits, reading that build, then ran the release runs, each with the
lock compared and the record check against ``runs/signoff.csv``
(``r19_release_wde_*.txt``), and ``make handoff check-handoff`` passed all 120 paths.

=========  ===================  ==========================  ==========
Level      ``make signoff``     ``--release``               Time
=========  ===================  ==========================  ==========
wde_lane   SIGNOFF PASS         SIGNOFF PASS                511 s
wde_stage  SIGNOFF PASS         SIGNOFF PASS, faults 12/12  410 s
wde_top    SIGNOFF PASS         SIGNOFF PASS                1,585 s
=========  ===================  ==========================  ==========

``make base-digest`` gave the same 23 lines in the main build, in that clone and in a
second fresh clone of the commit, which built the layouts alone in 284 s
(``r19_base_digest.txt``). The staging buffer's lines equal run r17's.

CI on a fresh clone of the record's commit, 99a55e8, in a bare environment with an
empty HOME, passed in 22 min 10 s, most of it the top's mutants (818 s) with the three
levels' checks in series. Commit 7191f0e runs them side by side, and CI on a fresh clone
of it passed in 15 min 45 s.

Open
----

- Row C7, reduced only: about 1,200 hold buffers serve only budget and derate
  pessimism, now 3,990 in all against the bound of 4,000.
- Row C10: the top's east strip has no island, and 27 of its 40 islands no flop. The
  lane's spare reach misses run r17's by up to 0.4 um, as given above.
- The top bench's ``+seed=N`` reaches only the bench's main process, so gaps and
  reset_min run on the simulator's fixed seed whatever the argument.
- The top bench does not check section 4.4's timing bounds, which the lane bench checks
  at the lane's pins, and its credit check after an abort sees only an extra credit in
  every lane, not one in a single lane.
- No lane case builds the worst case of the general bound, c + steps + 271 cycles; the
  largest figure seen was 256 cycles. There are no overstated runs at 7 or 8 streams, and
  release 1.3's case generators ``lane_overstate`` and ``overstate`` give 6 streams only.
- Power and IR figures rest on typical-only SRAM models and the specification's macro
  power estimates.
