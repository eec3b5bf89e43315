.. ============================================================================
.. r18_metal_eco.rst   Release 1.3: C8 and C9 fixed in the metal layers
.. ============================================================================

r18: C8 and C9 fixed by a metal-only change
===========================================

Release 1.3 fixes the design review's rows C8 and C9 on the spare cells of release 1.2,
in the metal layers alone. The RTL and bench changes are patches in ``eco/``, applied to
a copy of ``rtl/`` and ``tb/``, so the unchanged sources still build the base. The
change itself is described in the Ladysmith-WDE Integration Notes, section 10.

The base
--------

The base was rebuilt from the release 1.2 sources into ``build/base/`` (3 min 25 s at
8 threads), and ``make base-digest`` gave the 23 lines of ``runs/r17_base_digest.txt``
exactly. The digest was checked again after each later step that remade a base stage.

Behaviour and tests
-------------------

The specification, the interface and the reference model were changed first (the
Ladysmith-WDE Specification, sections 5.2 and 9.2, and the Ladysmith-WDE Interface,
sections 7 and 8). The model encodes chunk lengths that overstate the data, and the new
cases ``lane_overstate`` and ``overstate`` come from it. Every existing case regenerates
byte-identical, and the model's tests went from 115 to 131.

Each new test was run on the RTL of release 1.2 from a scratch copy, with the new
bench and cases, and failed with the following first lines.

=====================  ==========================  ============================================================
Row, bench             Run                         First failing line on the RTL of release 1.2
=====================  ==========================  ============================================================
C8, lane               test=overstate (new run)    ``[1115500] MISMATCH last word late: the tile ended with its
                                                   last word held back (504 output words)``
C8, top                test=bad_header             ``[20750500] MISMATCH tile 19.0 where the abort notice for
                                                   expert 19 was expected`` (7 mismatches)
C9, top, 400 MHz       test=queue                  ``[26016620] MISMATCH DROPS after 1200 dropped scores at
                                                   400 MHz: ... reads 000001de, expected 000004b4``
C9, top, 100 MHz       test=queue                  ``[46737870] MISMATCH DROPS after 1200 dropped scores at
                                                   100 MHz: ... reads 0000033c, expected 0000069c``
=====================  ==========================  ============================================================

On the RTL of release 1.3 the lane's six runs and the top's twelve pass, and each run
stays within sign-off's limit (the longest, bad_header, 4.3 s of 20 s). The top bench
has no new run: the C8 cases join bad_header and the C9 cases join queue, which runs at
fab_clk 400 MHz and then at 100 MHz. The bench's changes are ``eco/tb.patch``, which
adds state, helpers and checks and removes or loosens no existing check. Its hunks, each
with its reason, are listed at the end of this record.

The fixes
---------

Each fix was designed against the base's own nets, found by simulating the base netlist
with random register values and matching each net's values against the RTL's
functions. The forms tried and their results are given in the following table.

+------+------------------------------------------+-----------------------------------------------+
| Fix  | Form                                     | Result                                        |
+======+==========================================+===============================================+
| C8   | The tile's end as base plus word count,  | 28 gates. Setup -380.5 ps at SS: the full     |
|      | compared with the write position         | adder that gives the next base's top bit      |
|      |                                          | drove the spare wires with a 424 ps stage     |
|      |                                          | (1,566.8 ps to the new flop)                  |
+------+------------------------------------------+-----------------------------------------------+
| C8   | The prefix has moved past the tile and   | 3 gates and a flop in one island. Setup and   |
|      | the write position has reached its base  | hold as in release 1.2 (kept)                 |
|      | (``available[10]``)                      |                                               |
+------+------------------------------------------+-----------------------------------------------+
| C9   | Batch of 128. The count's logic is fed a | 45 gates, spread over islands up to 70 um     |
|      | single send, muxes hold the low bits of  | from the logic. The flag's path through       |
|      | the count and of DROPS, and DROPS reads  | DROPS's 25-bit ripple carry took 1,232.9 ps   |
|      | the core's batch flag                    | against the crossing's 1,000 ps bound         |
|      |                                          | (-258.2 ps)                                   |
+------+------------------------------------------+-----------------------------------------------+
| C9   | Batch of 129. The count's top bit moves  | 30 gates and 2 flops in two islands. The      |
|      | to the free-running clock, a fabric      | flag's path has +172.8 ps to its bound (kept) |
|      | register takes the flag with the event,  |                                               |
|      | and DROPS adds 128 a cycle later         |                                               |
+------+------------------------------------------+-----------------------------------------------+

The patch generator laid every gate on the nearest free spare of its kind, the core's
logic of C9 first, and put the new flops on spare flops of their clock, each into the
nearest scan chain on that clock. The lane's change touched 12 nets and the top's
69, and the router ended with no violation at either level.

Sign-off's rtl check first failed at both levels (2,740 of 5,748 registers differed in
the lane, 34 at the top) while a spare flop's output net carried the name of the RTL
register: that net is the flop's inverted output. With neutral net names it passes. The
staging buffer's frozen check first stopped with ``frozen.start is the final layout
itself``, since its files are copies of the base's. Its start is now the base's DEF read
into a database of its own.

Sign-off
--------

Every level was signed off with its whole run, one at a time, with the following
figures. The top's first whole run failed only its record check, since the batch
flag's crossing adds four endpoints to those under the crossings' bounds
(``excepted_endpoints`` 104 against the recorded 100). The figure was recorded with
``--only exceptions --record``, and the release runs compare against it. The frozen check keeps the base layers, pins and outline (and the netlist of
the staging buffer) against the base.

=========================  ==============  ==============  ==============
Figure                     wde_lane        wde_stage       wde_top
=========================  ==============  ==============  ==============
Verdict                    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup (SS) / hold (FF)     +30.1 / +9.1    +31.1 / +18.7   +53.9 / +9.2
Cells added, removed       0, 0            0, 0            0, 0
Cells resized, moved       0, 0            0, 0            0, 0
Nets routed again          12              0               69
Spares used                4               0               32
Power (TT, workload)       21.4 mW         100.4 mW        191.2 mW
Clock latency at SS        250.9 ps        336.8 ps        444.1 ps
Mutants (all / control)    86.7 / 85.0 %   96.7 / 90.0 %   100 / 95.0 %
=========================  ==============  ==============  ==============

The top's own clock latency at SS, sign-off's mean arrival at the top's own registers,
was 426.4 ps in release 1.1 (run r14) and 444.1 ps in release 1.2 (run r17's report), so
both lie within release 1.1's bound of 460 ps. Release 1.3 moves one register's clock
pin to the leaf above its clock gate, and gives 444.1 ps again.

The partitions' timing views were read again against sign-off's notes on closing as
corrected after release 1.2 (section "asap7, at 20,000 cells and more"), which say that
a block's view written with several corners loaded takes the slow clock-to-output at
the fast corner and hides hold misses at the top, and that a driving cell on the clock
port counts into every arc. The flow writes each view of the lane and the staging
buffer in a session of its own, with one corner's libraries and parasitics loaded, from
a copy of the constraints without ``set_driving_cell`` (``flow/views.tcl``; the logs
``views_fast.log``, ``views_typical.log`` and ``views_slow.log`` of each level). The
check-handoff lines of this run show each corner's view agreeing with its layout at that
corner: the lane's worst early output path, to ``out_data[34]``, arrives at 169.7 ps in the fast
view, 227.2 ps in the typical and 328.3 ps in the slow, each within 0.1 ps of the
layout's own timing, and the staging buffer's ``buf_go[1]`` is 218.2, 290.0 and
415.3 ps, within 0.3 ps (``runs/r18_check_handoff.txt``). No view carries another
corner's delays, so the top's own hold at FF (+9.2 ps) rests on fast-corner views.
Flat timing, which reads the partitions' netlists and parasitics in place of their
views, gives +9.1 ps at FF.

A fresh clone of commit 85cc7f1 with an empty build folder then ran ``make signoff``
(43 min 25 s): it rebuilt the base, the patched RTL's synthesis and the metal-only
change of each level, and every level gave SIGNOFF PASS, the top's record check
included, and the own checks passed 10 of 10. In that clone the base's digest equals run
r17's, and ``make eco-digest`` gives, for the 23 files of release 1.3's layouts and
views, the digest of the main build, line for line, with the staging buffer's lines
equal to the base's. ``make handoff`` and ``make check-handoff`` on the layouts of
release 1.3 compared 120 paths within 10 ps and every LEF pin with its layout, and
passed (``runs/r18_check_handoff.txt``).

The release runs first started in that clone were cut off. The lane's passed. The
staging buffer's failed in its faults check alone, since the disk filled while the
check copied the project ("No space left on device"), and the machine stopped before
the top's had ended; their logs went with it. The release record was therefore made
again from the start, in a fresh clone of commit b439342 (which changes no design file)
with an empty build folder, on a machine of its own:

- ``make signoff``, 42 min 18 s: SIGNOFF PASS at every level, with the same figures
  as the main build, and the own checks 10 of 10 (``runs/r18_make_signoff.txt``).
  That clone lay where no locked limits were beside it, so its lock lines read not
  applicable.
- The base's digest equals run r17's, and ``make eco-digest`` gives the same 23 lines
  as the main build (``runs/r18_eco_digest.txt``).
- ``make check-handoff``: the same 120 lines as the main build, PASS.
- ``signoff run signoff/NAME.toml --release -j 8`` for each level, in the same clone
  moved beside the locked limits: lane SIGNOFF PASS (482 s), staging buffer SIGNOFF
  PASS with faults 12 of 12 (352 s), top SIGNOFF PASS (1,254 s), each with its lock
  check passed (``runs/r18_release_wde_lane.txt``, ``runs/r18_release_wde_stage.txt``,
  ``runs/r18_release_wde_top.txt``).

Release runs after the listed misses
------------------------------------

Commits fe02314 and d6d4243 then added the lane bench's listed miss test=unread with its
case and the target ``make listed-misses`` (section Found and left open). They change
the lane bench's source and no design file, layout or other bench, so the same clone
was pulled to commit d6d4243: the patched sources were made again, the synthesis and
the metal-only stages found their inputs unchanged and ran nothing, and ``make
eco-digest`` gave the same 23 lines. The lane's release run was then made again and
gave SIGNOFF PASS with the same figures (426 s, bench 9 of 9, coverage and mutants at
their bars; ``runs/r18_release_wde_lane.txt``). The release runs of the staging buffer
and the top stand from commit b439342, since none of their inputs changed.

CI (``.ci/run``) on a fresh clone of the tree of commit 0c44ccd, with only PATH in the
environment and an empty HOME, passed in 927 s. A first try without the Makefile's
default for FLOW_HOME stopped in synthesis, which reads the platform's folder from it.

Spares and layers
-----------------

``make check-spares`` on the new layouts counts 4 spares in use in the lane (2 NAND2,
1 NOR2, 1 flop) and 32 at the top (8 INV, 8 NAND2, 4 NOR2, 1 AOI21, 1 OAI21, 1 OAI22,
7 AO22, 2 flops), and none in the staging buffer. The distances that it gives are to the
spares left free, so the top's north-west corner now lies further from a free NAND2 or
AO22 than before, and 1,795 of the top's cells lie over 40 um from a free spare of some
kind (542, all in the east strip, in run r17).

The lane's GDS differs from its base only on M1 to M6 and V1 to V5, and every other
layer holds the same shapes. The top's differs on M1 to M7 and V1 to V6 (M7 and V6 with the same number of shapes in other places), and its base layers, M8, M9, V7 and V8 are unchanged. The staging buffer's files are byte-identical to
the base's.

Found and left open
-------------------

Two weaknesses of overstated chunk lengths were found by the bench and stay open, as
the design review's rows C11 and C12 give. A stream that is two words or more over its
data carries a look-ahead word into the lane's next tile (bench test overstate_next,
which fails on both releases and stays out of the sign-off runs as a listed miss). More
than about 110 unread words in one lane leave too few credits for the tile's last words:
scratch cases with 114 unread words finished and with 132 stopped in both releases when
no flush followed. The 132-word case was then kept, after the release runs, as the
reference model's case lane_unread and the lane bench's test=unread, a listed miss
beside overstate_next: with a flush after the overstated tile and more tiles behind it,
it fails on release 1.3 ("132 unread words: 503 of 504 output words after 20000
cycles", the flush then frees the lane and the later tiles pass) and passes on the RTL
of release 1.2, whose tile ends before the flush. The same test with the case drawn at
114 unread words passed on release 1.3 (a scratch copy of the model). ``make
listed-misses`` runs both listed misses in the simulator; it fails, 2 of 2, while they
stand. The lane's release run was made again with the new bench (section Release runs
after the listed misses).

Bench changes
-------------

The diff of ``tb/`` against release 1.2 is ``eco/tb.patch`` itself (615 lines). Its
hunks are given, each with its reason, in the following table.

No existing check was removed or loosened. Every hunk adds state, a helper or a
check. Where an existing line changed (the lane bench's feed condition and the start of
its lane), every existing test keeps its behaviour exactly: the new controls default to
off, and test=stall draws its random numbers before the added conditions. The line is
the first line of the hunk in the release 1.2 file.

+--------------------+--------+------------------------------------------------------------------------+
| File               | Line   | Reason                                                                 |
+====================+========+========================================================================+
| wde_case_pkg.sv    | 44     | new list case_unused_words, read from a case's unused_words key (C8    |
|                    |        | cases)                                                                 |
+--------------------+--------+------------------------------------------------------------------------+
| wde_case_pkg.sv    | 194    | read_settings clears case_unused_words with case_aborts, so a case     |
|                    |        | without the key leaves it empty                                        |
+--------------------+--------+------------------------------------------------------------------------+
| wde_case_pkg.sv    | 211    | read_settings parses the unused_words key; other keys unchanged        |
+--------------------+--------+------------------------------------------------------------------------+
| wde_case_pkg.sv    | 350    | add_case_tiles: lays a second case's tiles (tests/cases/overstate)     |
|                    |        | past the run's extents and pool lines, restoring the first case's      |
|                    |        | settings and leaving pool_pick's choice unchanged (C8 top)             |
+--------------------+--------+------------------------------------------------------------------------+
| wde_lane_tb.sv     | 385    | new feed controls: a word held back, an end of the words to send, the  |
|                    |        | cycle a watched word goes out (defaults -1: no effect)                 |
+--------------------+--------+------------------------------------------------------------------------+
| wde_lane_tb.sv     | 424    | feed condition adds the hold and the end (both off by default) after   |
|                    |        | the existing random draw; records the watched word's send cycle        |
+--------------------+--------+------------------------------------------------------------------------+
| wde_lane_tb.sv     | 484    | new tile_end_cycle for the cycle of the last out_last                  |
+--------------------+--------+------------------------------------------------------------------------+
| wde_lane_tb.sv     | 525    | records tile_end_cycle at each out_last; the existing checks there are |
|                    |        | untouched                                                              |
+--------------------+--------+------------------------------------------------------------------------+
| wde_lane_tb.sv     | 616    | new tasks flush_lane, overstate_pass and run_overstate: the C8 lane    |
|                    |        | checks (every row but the last leaves, the last only 2 to 12 cycles    |
|                    |        | after the tile's last word, model weights, flush, then lane_stream)    |
+--------------------+--------+------------------------------------------------------------------------+
| wde_lane_tb.sv     | 616    | new task run_unread (C12, listed miss): the overstated tile must end   |
|                    |        | within 20,000 cycles, then a flush, then lane_stream                   |
+--------------------+--------+------------------------------------------------------------------------+
| wde_lane_tb.sv     | 642    | new tests overstate (sign-off run) and overstate_next (listed miss,    |
|                    |        | not a sign-off run) load lane_overstate then lane_stream; new test     |
|                    |        | unread (listed miss) loads lane_unread then lane_stream                |
+--------------------+--------+------------------------------------------------------------------------+
| wde_lane_tb.sv     | 655    | test overstate starts through run_overstate and test unread through    |
|                    |        | run_unread; every other test starts the lane as before                 |
+--------------------+--------+------------------------------------------------------------------------+
| wde_noc_model.sv   | 49     | new list of beats to hold back and the cycle until which one is held   |
+--------------------+--------+------------------------------------------------------------------------+
| wde_noc_model.sv   | 77     | new functions delay and delayed (the read slave can offer a beat late; |
|                    |        | no effect with the list empty)                                         |
+--------------------+--------+------------------------------------------------------------------------+
| wde_noc_model.sv   | 235    | read data channel waits for a delayed beat; the test is the last term, |
|                    |        | after the gap draw, so existing runs draw the same random numbers      |
+--------------------+--------+------------------------------------------------------------------------+
| wde_top_env.sv     | 578    | queue run: after all its existing checks, drop_run at fab_clk 400 MHz, |
|                    |        | then fab_clk set to 100 MHz and drop_run again; task drop_run (1,200   |
|                    |        | drops at one message every four cycles, DROPS exact, ERR.score_dropped |
|                    |        | set and cleared) (C9)                                                  |
+--------------------+--------+------------------------------------------------------------------------+
| wde_top_env.sv     | 1088   | bad_header run: after all its existing checks, run_overstate with      |
|                    |        | eleven cut episodes around an overstated tile's last beat, and the     |
|                    |        | tasks overstate_episode and check_planted_overstate (C8 top)           |
+--------------------+--------+------------------------------------------------------------------------+
