.. ============================================================================
.. r23_abort_repair.rst   Abort faults repaired, both tops laid out again
.. ============================================================================

r23: Abort repair, releases 2.1 and 3.1
=======================================

Run r23 repairs two faults of the abort sequence that show at the ports of both
products (Ladysmith-WDE Design Review, rows F1 and F2), lays out wde_top and wde8_top
again, and signs off every level of both products. The lanes and the staging buffer are
unchanged, and their layouts equal run r22's byte for byte.

Faults and fixes
----------------

**Retire or CMD.abort at an expert's last beat (F1).** The dispatcher reports an
expert's completion two cycles after its last beat is accepted, from the beat that was
in its input register. A retire or CMD.abort that hit the expert's slot in either of
those cycles came too late to discard that beat, but in time to mark the slot aborted
and to discard and requeue every later expert. The completion then cleared the slot,
and the notice mask (valid and aborted) dropped its notice: no me_abort, ABORTS
unchanged, ERR.abort_request set, and the next expert fetched twice. The read engine now
drops a completion whose slot was hit in the same cycle or the cycle before, so the
expert stays aborted and gets its notice. A later trigger finds it complete. An expert
is therefore in flight until the read engine records its completion, 2 cycles after its
last beat is accepted (Ladysmith-WDE Interface, section 7).

**Abort notices behind full buffers (F2).** The staging buffer keeps tags and notices in
one queue of eight entries and never checks for a full one. With me_ready held low
behind two full buffers, the seventh notice was written over the head, which then read
as a notice: me_abort at once, before the full tiles, notices repeated, and the full
tiles never sent. The queue holds at most four tags (Ladysmith-WDE Specification,
section 5.3), so the top now counts each notice from its ctl_abort until the me_abort
that the staging buffer sends for it and lets four wait. A further abort holds before
its notice until one has been sent, and no fetch starts meanwhile (section 9.2). The
count reads the staging buffer's me_abort output inside the top, so the staging buffer
and its pins are unchanged.

Tests
-----

Two tests were added to the top bench, at 6 and 8 streams. Sign-off's runs test=order
and test=registers go on into them, so each bench keeps 12 runs.

- test=abort_window sweeps a retire of expert A from 9 cycles before to 3 cycles after
  A's last beat, and a CMD write from 14 to 1 cycles before it, while expert B's bursts
  are under way, and checks each point's outcome at the ``me_`` port, the registers and
  the NoC. The outcome must change once across each sweep.
- test=abort_notices sends 7 and 10 aborts behind one and two full buffers with me_ready
  low, then raises me_ready and checks that every full tile and every notice comes once
  and in order, with ABORTS equal to the notices sent.

On the RTL of run r22 both fail at both stream counts, with these lines among others
(6 streams):

::

   MISMATCH retire sweep: outcomes AAAAAAxx-----, where one change from abort of A to no report was expected
   MISMATCH command -8 cycles from the last beat: 0 abort notices for A and 0 for B, the port showing tile 41.0, tile 42.0
   MISMATCH command sweep: outcomes AAAAAAxxBBBBBB, where one change from abort of A to abort of B was expected
   MISMATCH 7 aborts behind two full buffers: me_abort 7 at event 0 where tile 60.0 was expected, ...
   MISMATCH 10 aborts behind one full buffer: ABORTS went from 24 to 34 with 11 abort notices sent
   MISMATCH wde_top_tb.dut.u_stage.u_tags.u_checks.assert_no_overflow: queue overflow, head 0, next tail 9

The last line is the staging buffer's bound checks of the second bench. On the repaired
RTL the retire sweep reads ``AAAAAAAA-----`` and the command sweep ``AAAAAAAABBBBBB``
at 6 streams (``AAAAAAAAABBBBB`` at 8), and every notice case gives expert 60's two tiles,
then me_abort for experts 1 to 5, with experts 6 and later never fetched because their
aborts held. Every other run of both benches passes unchanged.

The notice test checks the hold at the ports only. It does not assert that no AR rises
while an abort holds; that is shown only by the experts after the fifth never being read.

Layout
------

Each top was laid out again from its floorplan; the floorplan, pins, power grid and
clock plan are unchanged, and wde_top's pins and die equal those of run r22's RTL laid
out with the same flow. Three closure changes came from the new layouts' reports:

- The first wde_top read 2.6 ps of hold at FF in sign-off, from lane 0's in_credit to
  the credit register beside it, where the flow read 8.2 ps: the launch rides the lane's
  short clock branch, while sign-off extracts the top's tree to the capture flop 6.6 ps
  slower. The closure stage now puts a buffer in front of each endpoint fed by a
  partition output with less than 16 ps of hold on the extracted wires, and writes the
  final database again. It padded that endpoint once (+9.7 ps in sign-off); the final
  tops need no pad.
- The flat timing of the first tops broke two minimum budgets where a credit register
  stands beside a lane's pin: wde_top's lane 0 in_credit by 40 ps at SS (and its
  scan_in[0] maximum by 11.3 ps), wde8_top's lane 1 in_credit by 13.8 ps at FF. wde_top
  now trims its clock branches to within 1.5 ps of their targets as wde8_top does, with
  lane 0's target 25 ps after the top's registers, and wde8_top's lane 1 has no offset.
- A trial that moved wde8_top's staging buffer target 15 ps and then 8 ps later, against
  a ctl_tag_expert[1] arrival 8 ps over its maximum budget on the first top, left its
  me_ready 0.6 and 2.1 ps of room; the final top keeps the staging buffer at its target,
  where ctl_* keep 59.7 ps.

Results
-------

The figures of the new tops against those of the releases they replace, from sign-off
(setup at SS, hold at FF), ``make flat-timing`` and ``scripts/cell_breakdown.py``:

==========================================  ==============  ==============  ==============  ==============
Figure                                      wde_top r19     wde_top r23     wde8_top r21    wde8_top r23
==========================================  ==============  ==============  ==============  ==============
Setup / hold, top (ps)                      +72.5 / +9.3    +52.3 / +9.9    +63.5 / +7.4    +50.5 / +8.7
Flat setup / hold, worst group (ps)         +41.7 / +8.7    +41.7 / +8.7    +31.2 / +7.6    +31.2 / +7.8
Least room to a partition budget (ps)       6.2             14.4            13.9            5.6
Synthesis cells, top                        9,199           9,234           9,357           9,395
Hold buffers, top / all copies              1,298 / 3,990   1,066 / 3,758   962 / 3,514     1,147 / 3,699
Top port registers' clock at SS (ps)        457.3           436.2           455.9           469.5
Top mutants (all / control)                 100% / 95%      100% / 95%      96.7% / 95%     96.7% / 95%
==========================================  ==============  ==============  ==============  ==============

The top's setup slack is 13 to 20 ps below the releases it replaces, still above the
release bar of +10 ps. The derivative's least room
to a budget fell from 13.9 to 5.6 ps (lane 2 scan_in at SS), above the bar of 5 ps. The
survivors of the tops' mutants are those of the mutant proofs (top 2 and 91).

NoC read latency
----------------

test=long_latency now takes the NoC model's latency from ``+latency=T``. Run on the
repaired RTL at both stream counts, it measured the sustained workload's rate against T
(weights a cycle):

======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
T       100     115     120     130     140     160     170     175     180     200
======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
6       24.000  n/r     24.000  24.000  24.000  24.000  24.000  23.972  23.895  22.997
8       32.000  32.000  31.989  31.640  30.455  27.745  n/r     n/r     25.265  23.143
======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

(n/r: not run; 8 streams also gave 32.000 at 105 and 110, and 6 streams 24.000 at 165.)
The full rate holds up to T = 170 at 6 streams and T = 115 at 8, below the estimates of
200 and 147 cycles in the Ladysmith-WDE Specification, sections 8 and 12.3. The
testbench's T = 100 leaves 70 and 15 cycles of margin. Only the sustained workload was
run; a workload with longer tiles or more expert switches was not measured.

Release runs
------------

A fresh clone of commit 7b3e1dc at a checkout beside the locked limits, with an empty
build folder and an empty HOME, ran ``make signoff-wde8 SIGNOFF_ARGS=--release`` in
2,766 s: SIGNOFF PASS at wde8_lane (29 checks), the staging buffer at eight streams (30)
and wde8_top (30), with the lock and the record compared, and the own checks 10 of 10
(``r23_make_signoff_wde8.txt``). The first record of the new wde_top had counted its
lanes with no power of their own, since in the main build they had had only a slack run
(106.1 mW); whole runs of wde_lane and wde_stage and ``--only power --record`` gave
191.4 mW, committed as dd77155. The clone was brought to that commit and ran ``make
signoff SIGNOFF_ARGS=--release`` in 2,732 s: SIGNOFF PASS at wde_lane (29), wde_stage (30)
and wde_top (30), and the own checks 10 of 10 (``r23_make_signoff_release_2_1.txt``). Both
digests equal the main build's, and the partitions' lines equal run r22's
(``r23_wde8_digest.txt``, ``r23_base_digest.txt``).

==================================  ===================  ===================
Level                               Mutants, all         Mutants, control
==================================  ===================  ===================
wde_lane                            27 of 30             17 of 20
wde_stage (6 and 8 streams)         29 of 30             18 of 20
wde_top                             30 of 30             19 of 20
wde8_lane                           27 of 30             19 of 20
wde8_top                            29 of 30             19 of 20
==================================  ===================  ===================

Every survivor is one of run r22's: lane 8, 27 and 30 and control 96, 100 and 108 of
wde_lane, lane 8, 26, 28 and 99 of wde8_lane, stage 26, 93 and 109, top 2 and 91. Line
and branch coverage are 100% at every level. CI on a fresh clone of commit dd77155, in a
bare environment with an empty HOME, passed in 1,518 s.

Not checked
-----------

- The bound of 34 cycles on a message's wait and of 15 cycles for each abort
  (Ladysmith-WDE Interface, section 3) is derived from the queue's order of operations,
  and no test drives the queue to it.
- The lowest fab_clk at which ABORTS counts every abort (about 250 MHz) is an estimate
  from the crossing's cycles; no run at a slow fab_clk was made here.
- The bound of 8 cycles from a me_abort to a held notice's own me_abort was read from one
  run of test=abort_notices (exactly 8), not asserted by the bench.
