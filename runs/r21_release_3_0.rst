.. ============================================================================
.. r21_release_3_0.rst   Derivative wde8 closed and released as 3.0
.. ============================================================================

r21: Derivative wde8, closure and release 3.0
=============================================

Run r21 closes the derivative wde8 laid out in run r20 and releases it as 3.0 beside
release 2.0. The RTL is unchanged since its freeze in run r20. The lane and the staging
buffer are the layouts of run r20, byte for byte, and the top is laid out again with
spare islands in its east strip, spare flops in every island, and clock branches trimmed
to their targets. The locked limits now hold the freeze outlines as die-area goals of
wde8_lane (10,054 um2) and wde8_top (100,537 um2).

Room to the partition budgets
-----------------------------

Run r20's flat timing left 1.7 ps between lane 2's scan_out and its minimum budget of
−15 ps at FF, and 4.7 ps between lane 1's core_rst_n and its minimum of 10 ps. The
paths showed the cause in the lanes' clock branches, not in the scan-out stage or the
receiving end:

::

   flat: group    registers      mean       min       max  clock pin  insertion     (r20, FF)
   flat: u_lane1       6841     255.6     248.8     262.4       86.7      168.9
   flat: u_lane2       6841     229.6     222.7     236.4       59.5      170.1
   flat: top           2560     253.9     238.7     273.4        0.0      253.9
   flat: u_lane2  output scan_out*   hold   38.8   212.9   port   -  ...chunk_bits[95]$_DFF_P_/QN, scan_out[8]
   flat: u_lane1  input  core_rst_n  hold   42.6   227.0   269.9  42.9  u_reset.lane_rst_n[1]$_DFF_P_/QN, u_lane1/go$_SDFF_PP0_/D

Lane 2's registers saw the clock 24 ps before the top's, so its scan outputs reached the
top's scan_out ports early, and lane 1's came 2 ps after them where its target was 20 ps
before. A branch is the root's buffer, the buffer at the pin and whole delay buffers
between them, and the routed top's retune adds or removes whole buffers only. It left
lane 2 13 ps before its target (four BUFx4 taken out at once) and lanes 0 and 1 16 and
22 ps after theirs, with no delay buffer left to take out.

The fix is in the branches. After the retune, the closure stage resizes the buffers of
each branch among BUFx2 to BUFx12, one at a time, until the pin's late arrival lies
within 1.5 ps of its target in the layout's own timing (``trim_partition_clock_branches``),
and the branch tolerance that starts the round is 3 ps instead of 10. Release 2.0's top
keeps its settings. The branches of the new layout against their targets, in ps of late
arrival at SS in the closure stage:

==========  ==============  ==============  ===============
Pin         r20, retuned    r21, retuned    r21, trimmed
==========  ==============  ==============  ===============
u_lane0     +15.5           +7.9            −1.2
u_lane1     +22.1           +15.5           +1.5
u_lane2     −13.2           +12.1           −0.4
u_lane3     +8.9            +2.2            +0.5
u_stage     +0.9            −5.6            −1.0
==========  ==============  ==============  ===============

The targets of run r21 are later than run r20's by about 12 ps, because the spare flops'
taps load the top's tree (below), so the retune left different errors.

The least room of each budget row before and after, from ``make flat-timing
PRODUCT=wde8`` on sign-off's netlists and extraction:

===========================  ======  ======  =========  =========  ==============
Row                          Bound   Budget  Room, r20  Room, r21  Worst, r21
===========================  ======  ======  =========  =========  ==============
lane scan_out                min     −15     1.7        13.9       lane 2, FF
lane core_rst_n              min     10      4.7        24.7       lane 1, FF
lane in_valid, in_data       min     10      8.9        16.1       lane 0, FF
lane scan_in                 min     −20     27.8       19.8       lane 2, SS
stage me_ready               min     −40     33.3       26.4       SS
===========================  ======  ======  =========  =========  ==============

The lanes' mean clock arrival at FF now lies 14.7 ps before to 1.4 ps after the top's
(24.3 before to 9.5 after in run r20). Lane 2's scan_out row after the fix:

::

   flat: u_lane2  output scan_out*    min    -15.0      -1.1      4  u_lane2/scan_out[1]     (r21, FF)
   flat: u_lane1  input  core_rst_n   min     10.0      34.7      1  u_lane1/core_rst_n

Every partition pin keeps at least 13.9 ps in all four corner-mode pairs, against the
target of 5 ps. Release 2.0's flat timing kept 6.2 ps (run r19), and its top is not
changed.

Spare islands at the top (row C10)
----------------------------------

The top's east strip, which holds the matrix-engine port buffers, is 2 um wide and had no
island, and 25 of the top's 42 islands had lost their flops, because no register of
their clock lies within 20 um of them. A trial for release 2.0 had fed those flops
through chains of clock buffers and clocked some 290 ps late. Four forms were tried on
wde8_top in scratch builds before the one taken, the first two judged after the tree
and the others through routing:

The forms and what they gave are listed in the following table. The mean is the late
arrival of the top's own registers at SS in the layout's timing, after the tree for the
first two forms and after routing for the others.

=====================================================  =========  ==============================
Form                                                   Mean (ps)  Result
=====================================================  =========  ==============================
Spare flops on the tree, islands laid before it        783.9      not taken, tree 260 ps later
Island buffer on the nearest leaf's parent, moved up   641        not taken, tree 115 ps later
BUFx12 tap beside a tree net, no repeaters             482.1      460 ps of slew, sign-off fails
BUFx12 tap and repeaters every 100 um                  493.5      passes, 1,107 hold buffers
BUFx4 tap and repeaters every 100 um                   481.8      taken, 962 hold buffers
=====================================================  =========  ==============================

In the form taken, five islands of the top's mix in ten rows (1.46 by 2.70 um) stand in
the strip at equal shares of its height. After the tree is built, each flop with no
register of its clock within 20 um hangs on a BUFx4 in its island, fed by a BUFx4 tap
beside the driver of a tree net, with BUFx4 repeaters at most 100 um apart. Every net
from the parent of the nearest leaf buffer up to the root is tried, and the tap stays
on the one that brings the island's flops nearest the registers' mean. Release 2.0's top
keeps its islands and settings. ``make check-spares`` now holds wde8_top to spare gates
within 40 um and spare flops within 60 um of every cell, and its self-test sees a block
with one island fail on reach.

==========================================  ===================  ===================
Figure, wde8_top                            r20                  r21
==========================================  ===================  ===================
Islands (without flops)                     42 (25)              47 (0)
Spare cells                                 1,251                1,457, and 156 feed
                                                                 buffers (31 island
                                                                 buffers, 31 taps, 94
                                                                 repeaters)
Spare area                                  0.14% of the core    0.18% of the core
Farthest cell from a spare gate, each kind  216.8 to 221.2 um    30.6 to 32.1 um
Farthest cell from a spare flop             364.8 um             31.0 um
Setup at SS / hold at FF, sign-off          +58.2 / +6.5 ps      +63.5 / +7.4 ps
Top clock latency at SS, sign-off           448.6 ps             455.9 ps
Top registers' arrival at SS, flat timing   435.7 to 478.3 ps    332.5 to 551.5 ps
Hold buffers at the top                     863                  962
Spares' power, whole block                  0.28 mW              0.99 mW (top 0.75)
==========================================  ===================  ===================

The wider spread of the top's arrivals is the spare flops': their taps and repeaters
put them up to 124 ps before and 96 ps after the mean at SS, and an ECO that uses one
must be timed with that latency. The taps make the top's registers 7 ps later at SS,
and the tree's skew that sign-off reports rose to 219 ps with the spare flops in it. The
picture ``wde8_top_spares.png`` marks the islands (``make gds-top8``), with the strip's
five at the east edge.

Surviving mutants
-----------------

Run r20's sign-off mutants left five survivors in wde8_lane and two in wde8_top. No bench
of the earlier runs had seen any of them change an output, and the record called one of
them equivalent without a proof. Each was worked through its unit and the units round
it. None was found to change an output for inputs that the specification admits, so no
bench, model or case changed, and a bench check could not kill them. Each is instead
compared with the original by an induction proof in ``formal/`` (``make prove-mutants``,
in CI): ``formal/mutate.py`` copies the unit from the unchanged RTL once with the
survivor's term, the harness holds both copies in one miter from reset, and the proof
must end in PASS. Each proof has a self-test, another term of the same unit, which the
same harness must report as FAIL with a trace. An error, a time-out or an undecided run
fails both targets.

=======  ==================================  =====================================  ===================================
Mutant   Source line                         Term                                   Outcome
=======  ==================================  =====================================  ===================================
lane 8   rtl/wde8/wde8_lane.sv:140           ``~rst`` of the FIFO's write enable    proved, lane_fifo_write, induction
                                             stuck at 1 (a word in the input        depth 2, memories cut and one free
                                             register is written at a reset)        address followed
lane 26  rtl/lane/wde_lane_prefix.sv:174     stream 0's ``stream_count == 2``       proved, lane_prefix_done, depth 3,
                                             stuck at 1 in ``streams_done``         at 8 and at 6 streams
lane 28  rtl/lane/wde_lane_control.sv:91     plane_words_next[3] stuck at 0         proved, lane_control_plane, depth 2
lane 95  rtl/lane/wde_lane_prefix.sv:192     ``move`` inverted as the condition     open: lane_prefix_base passes only
                                             of the tile_base update                under an assumption that covers the
                                                                                    case in which the mutant differs
lane 99  rtl/lane/wde_lane_request.sv:69     bit 11 of ``plane_bytes + STREAMS``    proved, lane_request_plane, depth 2,
                                             stuck at 0                             no assumption
top 2    rtl/lane/wde_lane_queue.sv:171      stream 7's previous-tile compare       proved, top_queue_previous, depth 3,
         (u_lane2)                           stuck at 1                             for either unrolled slot
top 91   rtl/wde8/wde8_top.sv:474            top_rst_n stuck at 1 in the reset of   proved, top_tile_sent, pdr
                                             tile_sent_q
=======  ==================================  =====================================  ===================================

The assumptions of the proofs are given in the specification's terms, and none of them is
proved here for the lane's other units:

- lane 8: a read names only a FIFO place written since the last reset or flush (sections
  4.2, 5.2 and 10.2). The proof also takes equal store contents at the start and a read
  of a place written in the same cycle as the old word, as the macro's model gives.
- lane 26: tiles decode in order and a tile's last step comes after all its early words
  (4.1, 4.2); after the previous tile's last step stream 0 has room while it holds fewer
  than two early words (4.2, 4.4); from the third cycle after that step, a request of
  stream 0 still unread for the previous tile means no word of the next tile has arrived
  (4.1, 4.2); the sixth early plane word is not read before the end of the second cycle
  after that step (4.2). Each of the last three is needed: without any one, the solver
  finds a trace in which the mutant differs. The simulations never reached the case of
  the third rule.
- lane 28: at most the six early plane words of the next tile are read before the
  current tile's last step (4.2).
- top 2: decode is on the prefix tile or the tile before it (4.2, 5.2); chunk lengths are
  fixed once a tile has started (5.2); stream 7 has taken no bit of its second word of
  the prefix tile before its second early read (4.1, 4.2).
- top 91: the core reset stays low for at least 40 core cycles (10.3), and me_last is low
  from the reset's second core edge (10.1, 10.2). A shorter reset, which the
  specification leaves undefined, is not covered: with a reset of one cycle the mutated
  register counts a send that ended in that cycle.
- lane 95: decode is on the prefix tile or the tile before it (4.2, 5.2); N of the prefix
  tile holds from the cycle before its codebook bank is loaded (3.3, 5.2); and the release
  point leaves tile r at most one cycle after the prefix moves to tile r + 2 (4.2). Without
  the last rule the solver finds the trace in which the mutant differs: the release point
  jumps while the prefix is two tiles ahead, and the mutated half holds base(r+2) + N(r)
  where the original holds base(r+1). The specification does not give the read order at
  a tile's end that would rule this out, so the proof is not counted. In 68 lane runs
  (the twelve bench runs, 40 more seeds and 640 random encoded tiles) a monitor saw 771
  moves to two tiles ahead, and the release point always led by at least two cycles. A
  second search of 416 runs with tiles drawn by the model's encoder to starve stream 7's
  last read at a tile's end (heavy tails, overstated chunks, the stream, dry, stall and
  flush tests at six seeds) found the same least lead of two cycles, where the mutant
  needs the release point three cycles later: the words that delay the release point
  delay the move to two tiles ahead about as much. No bench case was found that makes
  the mutant differ, and a proof of the release point's timing would need a harness of
  nearly the whole lane, with the read port's priority, each stream's ready logic and
  the FIFO's read pipeline. It stays a survivor.

The self-tests and their failing lines (``make prove-mutants-selftest``)::

   prove-mutants-selftest: lane_request_plane FAIL (FAIL expected)
   prove-mutants-selftest: lane_control_plane FAIL (FAIL expected)
   prove-mutants-selftest: lane_fifo_write FAIL (FAIL expected)
   prove-mutants-selftest: top_tile_sent FAIL (FAIL expected)
   prove-mutants-selftest: lane_prefix_done FAIL (FAIL expected)
   prove-mutants-selftest: top_queue_previous FAIL (FAIL expected)
   prove-mutants-selftest: lane_prefix_base FAIL (FAIL expected)

``make prove-mutants`` passes all seven in about a minute. The lane 8 proof first compared
both 128-word stores, and its induction step had not finished after 15 minutes; with the
stores' read data cut and one free address followed by a flag, it closes at depth 2 in
under a second. The 6-stream self-test of lane 26 keeps ABC's own trace, because the
installed trace converter stops on that build; it is not part of ``make
prove-mutants-selftest``, which runs the 8-stream tasks. Sign-off's mutant scores do not
count the proofs. In the release runs wde8_lane keeps 90% / 90% (all / control, the
five lane survivors above) and wde8_top 96.7% / 95% (top 2 and top 91) by the design's
own benches, against the bars of 85% and 70%.

Hand-off views
--------------

``make handoff-wde8`` builds the derivative's views and ``make check-handoff-wde8``
checks them (``r21_check_handoff_wde8.txt``): the staging buffer's 11 files equal release
2.0's byte for byte, the three LEFs match their routed databases (278, 1,113 and 1,324
pins), and 120 interface paths of the Liberty models lie within 0.6 ps of each
level's own timing, against a tolerance of 10 ps.

Sign-off
--------

Release 3.0 is the design and flow of commit 745b981. A fresh clone of it at a checkout
beside the locked limits, with an empty build folder and an empty HOME, ran ``make
signoff-wde8 SIGNOFF_ARGS=--release`` in 37 min (``r21_make_signoff_wde8.txt``). It
built every level to GDS, gave SIGNOFF PASS with the release bars at every level, with
the lock and the record compared and nothing open, and the derivative's own checks
passed 10 of 10.

==========================  ======================  ================================
Level                       Release run (r21)       Setup at SS / hold at FF
==========================  ======================  ================================
wde8_lane                   SIGNOFF PASS            +34.4 / +7.8 ps
staging buffer, 8 streams   SIGNOFF PASS            +31.1 / +18.7 ps
wde8_top                    SIGNOFF PASS            +63.5 / +7.4 ps
own checks                  10 passed, 0 failed
==========================  ======================  ================================

The top's release run, as excerpted in ``r21_release_wde8_top.txt``::

   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 1209 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   figures: ... bench_weights_per_cycle=32 ... die_area_um2=1.0054e+05 ... power_mw=198.23
            setup_slack_ns=0.063539 hold_slack_ns=0.007376 ... aspect_ratio=2.3939
   SIGNOFF PASS wde8_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpts of the lane's and the staging buffer's are ``r21_release_wde8_lane.txt`` and
``r21_release_wde8_stage.txt``. The goals include the new die-area goals: wde8_lane
10,053 um2 against at most 10,054 and wde8_top 100,537 um2 against at most 100,537.

The same clone's ``make wde8-digest`` equals the main build's in every line
(``r21_wde8_digest.txt``), and the lane's lines equal run r20's. The own checks of the
clone give the spare reach of every level (``r21_check_spares_wde8.txt``).

Release 2.0's levels, rebuilt in the main build with release 3.0's flow, give run r19's
base digest line for line (``r21_base_digest.txt``), and ``make signoff`` gives SIGNOFF
PASS at every level with the lock compared and the own checks 10 of 10
(``r21_make_signoff_release_2_0.txt``).

Further figures of the top (main build, the same layout): cells placed 15,721 (lanes
31,443, staging buffer 14,110; 155,603 in all), hold buffers 962 (3,514 in all copies),
clock latency at SS 455.9 ps, IR drop with the larger partition 1.802% VDD and 1.960% VSS
(``make check-ir``). Power at the workload is 198.2 mW by class: clock tree 8.92,
registers 12.97, combinational 8.91, hold buffers 0.41, repeaters and port buffers 6.74,
spares 0.99, macros 159.31 (estimate) (``scripts/power_breakdown.py --product wde8``).

Continuous integration
----------------------

CI (``make ci``) now also runs the mutant proofs and their self-tests. On a fresh clone of
commit 4066ab2, whose design and flow are release 3.0's, in a bare environment with an
empty HOME, it passed in 17 min 51 s, with the sign-off checks of both products' levels
side by side, the lane's placement and equivalence, early sign-off and the floorplan
checks.

Documents
---------

The Ladysmith-WDE Integration Notes, section 12, say what an integrator of release 2.0
changes. The Ladysmith-WDE Bus Plan, section 6, gives the derivative's long buses with
their cycles measured on the flat netlist of every lane (``make latency-flat
PRODUCT=wde8``, which now measures each bus and fails on a bus with no single lag or with
lanes that differ), and the Ladysmith-WDE Specification, section 12.7, its port budgets.
The design review gains rows E1 to E3.

What failed or went unchecked
-----------------------------

- Mutant lane 95 of ``wde8_lane`` survives. Its proof passes only under an assumption on
  the release point's timing that covers the case in which it would differ, and no bench
  case reaches that case. The other six proofs rest on assumptions about the lane's other
  units that are not proved here (listed above).
- The spare flops of the top see the clock from 124 ps before to 96 ps after the
  registers' mean at SS, the taps and repeaters add 156 clock buffers, and the spares
  draw 0.75 mW at the top. An ECO that uses a spare flop must be timed with its own
  latency.
- The top's clock latency at SS rose from 448.6 to 455.9 ps and its hold buffers from 863
  to 962 with the spare flops' taps.
- Power and IR rest on the SRAMs' typical-only models and the specification's fixed
  macro estimates, as in run r20.
- The flat timing does not run at TT, so the derivative has no TT clock figures.
- Release 2.0 keeps rows C7 and C10 open; its top has no island in the east strip.
