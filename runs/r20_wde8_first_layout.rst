.. ============================================================================
.. r20_wde8_first_layout.rst   Derivative wde8: first layout and sign-off
.. ============================================================================

r20: Derivative wde8, first layout of every level and RTL freeze
================================================================

The derivative wde8 builds the block at eight streams a lane, so it sustains 32
weights a cycle. Its lane ``wde8_lane`` and top ``wde8_top`` are derived from release
2.0's sources by ``scripts/derive_wde8.py`` (module names and the stream count only),
and it reuses release 2.0's hardened staging buffer, whose RTL, netlist, layout and
views are byte-identical. Every level was laid out to GDS on the floorplan of design
review row D1 and went through one whole sign-off run, and the derivative's own checks
ran on the flat netlist. Release 2.0 builds as before.

Sources and release 2.0
-----------------------

ROWS is 252 at every stream count in the lane, the header checks, the reference model
and the bench package (row D2). At 6 streams nothing changes: release 2.0's synthesized
lane and top netlists are byte-identical after the change and after the prefix change
below, and ``make base-digest`` of release 2.0's levels gives the lines of
``runs/r19_base_digest.txt`` (``runs/r20_base_digest.txt``).

``make check-derived``, which CI runs, fails when a derived file differs from what
the script writes. On a copy of the tree with one line added to the derived top it
gave:

::

   derive_wde8: FAIL rtl/wde8/wde8_top.sv differs from its source with the listed replacements
   derive_wde8: FAIL 19 of 20 derived files current

Placed trial of the lane (row D3)
---------------------------------

``wde8_lane`` was synthesized (28,787 cells, 6,803 registers, against the plan's 29,000
and the cap of 44,000) and placed at its outline from the rule at 56% with release
2.0's flow settings: a core of 1,286 sites by 512 rows (69.444 x 138.240 um). The
worst setup slack at SS after placement, with an ideal clock and with the scan flops,
clock gates, derates and 30 ps of uncertainty in, was +59.5 ps, on the stream loop
(``g_stream[6].u_stream.pointer[6]`` to ``pointer[5]``). Run r02 had missed the same loop
by 34 ps at 65%. The stream loop and the step enable needed no change. The paths are in
``runs/r20_trial_place_wde8_lane.txt``, before and after the one RTL change of the run.

===========================  ========  ===================  ===================
Lane netlist                 Cells     Placed setup, SS     Routed setup, SS
===========================  ========  ===================  ===================
First synthesis              28,787    +59.5 ps             +35.5 ps (layout)
Early plane reads (b95ba33)  28,619    +57.8 ps             +24.7 ps (layout)
===========================  ========  ===================  ===================

The routed figures are the layout's own report. Sign-off read +42.9 ps on the first
layout and +34.4 ps on the second.

One cycle lost at a tile boundary (row D5)
------------------------------------------

The model's case ``lane_boundary`` places every stream's second word as late as the
format admits: each stream's last symbol crosses a word boundary, so every stream holds
two words up to the tile's last step, and the next tile's second words can be read only
after that step. At 8 streams the lane took 1,517 cycles for 1,512 rows, one cycle lost
at row 8 of every following tile. After the last step the prefix reads took the eight
second words first and plane word 4 a cycle too late for step 8. The review had counted
one read to spare.

The lane's prefix reads now take, from 7 streams on, the plane words that steps 0 to
STREAMS need ahead of the second words (five at 8 streams, two as before at 6). The read
order is the hardware's choice within the tile's fixed prefix positions, so the format
and the model are unchanged. With it the case takes 1,512 cycles for 1,512 rows, every
lane bench run passes at both stream counts, and the workload is unchanged at 32.000.
The lane bench's stream, boundary and dry runs now require every row at exactly one step
a cycle, and on the prefix RTL before the change the boundary run fails:

::

   MISMATCH row 260 (tile 1, row 8) left in cycle 309, due in cycle 308 at one step a cycle

Floorplan (row D1)
------------------

The top is derived from release 2.0's arrangement with the taller lanes: the west strip,
four lanes in a row between the 30 um corridors, channels of 6.156 um, and the staging
buffer at the south end of the east column with all 532 of its ``wr_`` and ``buf_go`` pins
within the south corridor's band (2.160 to 32.256 um). The strip above the staging
buffer is 12.1 um. The die is 490.590 x 204.930 um, 2.394 to 1. The M7 to M9 grid is
release 2.0's, and the bump feed points were generated again for the new die (``make
bumps-top8``). The CI floorplan check covers both new levels, and its self-tests fail on
damaged copies of each.

One flow change came from the flat timing. With release 2.0's clock branch offsets lane
0 ran 19 ps ahead of the top's registers at SS, and its ``in_credit`` came 23.7 ps under
its minimum budget of -20 ps. Lane 0's branch target is now 5 ps early instead of 20,
as lane 2's is.

Sign-off
--------

Each level went through one whole sign-off run in the main build, in the order of
``make signoff-wde8``, and each gave SIGNOFF PASS, so no failure is listed by class.
The lane's and the top's were their first whole runs. The staging buffer's first whole
run at eight streams failed only its record check, because ``runs/signoff.csv`` had no
rows for it yet; the run with ``--record`` that followed passed. The staging buffer's line is its second configuration,
``signoff/wde8_stage.toml``: release 2.0's layout and RTL with its testbench built for
eight streams, which the derivative's top counts (row D4). Release 2.0's own run of the
staging buffer stands for release 2.0. Each run recorded its figures in
``runs/signoff.csv`` (``--record``). Excerpts are in ``runs/r20_signoff_wde8_*.txt``.

==================  ==========  ==========  ===========  ===========  ========  ==============
Level               Setup, SS   Hold, FF    Cells,       Cells,       Power     Verdict
                                            synthesis    placed
==================  ==========  ==========  ===========  ===========  ========  ==============
wde8_lane           +34.4 ps    +7.8 ps     28,617       31,443       22.6 mW   SIGNOFF PASS
wde_stage, 8        +31.1 ps    +18.7 ps    8,636        14,110       100.8 mW  SIGNOFF PASS
wde8_top            +58.2 ps    +6.5 ps     9,357        15,319       197.5 mW  SIGNOFF PASS
==================  ==========  ==========  ===========  ===========  ========  ==============

The top's power is the block's: its own cells, four lanes and the staging buffer. The
top's goals passed: 32 weights a cycle with 8 streams a lane, a sustained rate of 1.0
and an aspect ratio of 2.394. Its levels check passed on the lane's and the eight-stream
staging buffer's runs. The top's clock latency at SS is 448.6 ps.

::

   wde8_lane: SIGNOFF PASS wde8_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   wde8_stage: SIGNOFF PASS wde8_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   wde8_top: SIGNOFF PASS wde8_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

``make own-checks-wde8`` gave 10 passed, 0 failed, on sign-off's extraction of the
same layouts:

- flat timing at SS and FF in both modes: PASS, worst setup +31.2 ps (the lanes, SS),
  worst hold +7.3 ps (the top, FF), every partition pin within its budget, the least
  room 1.7 ps (lane 2's scan_out, minimum, FF). The staging buffer's buses at SS: ``wr_``
  494.5 ps, ``ctl_`` 512.3 ps and ``buf_go`` 369.3 ps against 650, 600 and 650 ps;
- latencies on the RTL and the flat netlist: read 3 and write 3 cycles on all four lanes;
- IR split at the derivative's workload (row D4):

  ======  =======  =======  ==============  =======
  Rail    Top      Lane     Staging buffer  Sum
  ======  =======  =======  ==============  =======
  VDD     1.450%   0.308%   0.352%          1.802%
  VSS     1.588%   0.319%   0.372%          1.960%
  ======  =======  =======  ==============  =======

- scan shift through the lane's 4 chains and the top's 24, SLVT share 0% at every level,
  four-state outputs after reset (6 of 6), spares within 2% of each core (lane 0.57%,
  staging buffer 0.42%, top 0.14%).

Hold buffers in all copies are 3,415 (lane 219, staging buffer 1,676, top 863), by
``scripts/cell_breakdown.py --product wde8``. Power by class, by
``scripts/power_breakdown.py --product wde8``, in mW: clock tree 8.92, registers 12.96,
combinational 8.91, hold buffers 0.40, repeaters and port buffers 6.74, spares 0.28,
macros 159.31 (the specification's estimates), 197.51 in all.

Benches
-------

The lane and top benches run at both stream counts (12 runs each). New checks in both
products, each seen to fail once on a damaged RTL copy or a damaged case: the lane's
stream, boundary and dry runs allow no lost cycle; every tile's last row lies within
c + 4 and c + steps + 271 of its last word, with credits back within 256 cycles, in the
lane bench and at the four lanes' pins in the top bench; the top bench's credit checks
see an excess in a single lane; ``+seed=N`` seeds every random process of the top bench.
The model's new cases ``lane_boundary`` and ``lane_bound`` exist at 6 and 8 streams; on
``lane_bound`` the last row came 230 cycles after the tile's last word at 8 streams
(bound 523) and 312 at 6 (bound 607), and no tile mix tried came closer, because a tile
of at least 146 words cannot have its last word and a whole tile of steps pending
together.

=============  =====================  ================  ============  =========
Level          Workload               Coverage          Mutants       Run time
=============  =====================  ================  ============  =========
wde8_lane      1,512 rows in 1,512    100% / 100%       90% / 90%     0.3 s
wde8_top       32.0 weights a cycle   100% / 100%       96.7% / 95%   50 s
wde_lane       1,512 rows in 2,015    100% / 100%       90% / 85%     0.5 s
wde_top        24.0 weights a cycle   100% / 100%       100% / 95%    58 s
=============  =====================  ================  ============  =========

Release 2.0's benches pass on release 2.0's RTL, and their recorded figures are
unchanged but for the lane's new bench_lane_last_row_delay, which was recorded. With
the new benches, ``make signoff`` in the main build gave SIGNOFF PASS for ``wde_lane``,
``wde_stage`` and ``wde_top`` with the lock compared, and the own checks passed 10 of 10
(2,213 s, ``runs/r20_make_signoff_release_2_0.txt``).

Fresh clone
-----------

A fresh clone of commit d566ddb with an empty build folder ran ``make signoff-wde8`` in
2,316 s: SIGNOFF PASS for ``wde8_lane``, the staging buffer at eight streams and
``wde8_top``, with the record compared, and the own checks 10 of 10
(``runs/r20_make_signoff_wde8.txt``). Its layouts and the lane's views equal the main
build's byte for byte (``make wde8-digest``, ``runs/r20_wde8_digest.txt``).

Continuous integration
----------------------

``make ci`` now also checks the derived files, runs the sign-off checks (lock, design,
bench, coverage, mutants) of ``wde8_lane``, ``wde8_top`` and the eight-stream staging
buffer beside release 2.0's, six at a time with four threads each, and places
``wde8_lane`` for its floorplan check and self-test. On a fresh clone of commit 0838f3c,
in a bare environment with an empty HOME, it passed in 1,084 s (18 min 4 s), and on a
fresh clone of commit 2c4dfff, the last before this record's final text, in 1,000 s.

What failed or went unchecked
-----------------------------

- One mutant of ``wde8_top`` survives, in the lane queue's previous-tile term of stream 7
  in lane 2. It is believed equivalent, since the stream has read its prefix words by
  the time the term differs, and no run made the mutated term differ, but this is not
  proved. The top's score is 96.7% against release 2.0's 100%.
- The least room to a partition budget in the flat timing is 1.7 ps.
- The top's east strip has no spare island, as in release 2.0 (row C10), and 25 of its 42
  islands have no flop; the farthest top cell lies 216.8 um from a spare inverter.
- Power and IR rest on the SRAMs' typical-only models and the specification's fixed
  macro estimates, so the staging buffer's drop at the full rate does not follow its
  activity.
- Not run for the derivative: the release runs (``--release``, which compare the
  locked limits) and the hand-off views and their check.
