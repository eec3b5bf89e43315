.. ============================================================================
.. r17_spare_islands.rst   Release 1.2: spare-cell islands at every level
.. ============================================================================

r17: Spare-cell islands at every level
======================================

Release 1.2 lays islands of spare gates and scan flops into the base layers of the
lane, the staging buffer and the top, so that the design review's rows C8 and C9 can be
fixed later by a change of the metal layers alone. It changes no RTL, bench, budget,
margin, derate or exception. The islands, their connections and the way a metal-only
change uses them are described in the Ladysmith-WDE Integration Notes, section 9.

What the fixes need
-------------------

Each fix was synthesized in a scratch copy of the RTL, kept out of the repository, on
the project's synthesis script. Only the register counts of a whole level are exact,
since synthesis restructures hundreds of unrelated gates. The gate counts come from a
synthesis of the added logic alone, on the island's cells, with the existing signals
as inputs, and were compared with a paper estimate. Neither fix was simulated.

- C8: the lane holds a tile's last decode step until all of the tile's words have been
  written into its FIFO, from a compare of the FIFO's write position with the tile's
  end in ``u_prefix`` and a gate on the step enable. A tile with overstated chunk
  lengths then fills its buffer only after its last beat is forwarded, so an abort
  always drops it. The staging buffer and the top need nothing.
- C9: when the core-side count of dropped scores holds 128 or more, the next handshake
  carries a flag and the count drops by 128, and the fabric adds 128 to DROPS. The
  count never saturates. All of it lies in the top, on both clocks.

The gates and registers of each fix are given in the following table.

=========  ====  =====  ========  ========  ========  ====  =========  =========================
Fix        INV   BUF    NAND/NOR  AOI/OAI   XOR/XNOR  AO22  Registers  Where
=========  ====  =====  ========  ========  ========  ====  =========  =========================
C8, lane   15    0      4         14        2         2     1          x 17 to 42, y 93 to 114 um
C9, top    30    0      58        23        3         22    2          x 3 to 13, y 173 to 190 um
=========  ====  =====  ========  ========  ========  ====  =========  =========================

The C8 patch reuses the lane's existing difference of write position and base; without
it the patch takes about 81 gates. Its paper estimate is about 40 gates and one flop.
The C9 figure is an upper bound: its fabric side rebuilds the carry into bits 7 to 31 of
DROPS (95 gates), and the paper estimate of the whole fix is about 82 gates. C9 needs
one flop on each clock. Its flag crosses the clocks qualified by the handshake, which
the crossings check may not accept; a second handshake that carries only the batch
events would cost about six flops more.

The island's mix follows from these counts. Every island has four inverters, since C8
takes 15 of them, and AOI and OAI cells of both sizes. The top's islands carry more
NAND2, NOR2 and AO22 cells (six, four and four), since C9 takes 58 and 22 of them, and
each top island has a flop on either clock where the fabric registers are near. A
general reserve of buffers, XOR and XNOR cells and two scan flops completes the mix.
``scripts/check_spares.py --near`` counts what lies within reach of each fix on the
final layouts:

::

    build/layout/wde_lane/final.def: 9 islands centred within 20 um of x 17.3 to 41.7, y 93.2 to 113.7 um
      inv 36, buf 18, nand2 18, nor2 18, aoi21 9, oai21 9, aoi22 9, oai22 9, xor2 9, xnor2 9, mux2 18, flop 18, tie 9
    build/layout/wde_top/final.def: 4 islands centred within 40 um of x 2.8 to 13.4, y 173.1 to 190.3 um
      inv 16, buf 8, nand2 24, nor2 16, aoi21 8, oai21 8, aoi22 4, oai22 4, xor2 4, xnor2 4, mux2 16, flop 8, tie 4
    build/layout/wde_top/final.def: 6 islands centred within 60 um of x 2.8 to 13.4, y 173.1 to 190.3 um
      inv 24, buf 12, nand2 36, nor2 24, aoi21 12, oai21 12, aoi22 6, oai22 6, xor2 6, xnor2 6, mux2 24, flop 10, tie 6

C8 fits twice over within 20 um of its logic. The paper estimate of C9 fits within 40
um; its upper bound needs the islands within 60 um and six NAND2 or NOR2 cells used as
inverters. The top's spare flops in that corner include two on the fabric clock.

Where the islands go in the flow
--------------------------------

The first builds laid the islands after the first global placement, with the flops'
clock pins on the clock net for the tree builder. The lane's tree then came one level
deeper (path depth 6 to 7 against 5 to 6) and 40 ps later, and the lane took 279 hold
buffers against 179 in release 1.1. With the flops hung on clock leaves after the tree
instead, the lane took 200, but its tree stayed deeper: the islands had moved the
placement that the tree builder sees. The staging buffer then took 2,169 hold buffers
against 1,675. Islands laid after timing-driven placement gave 192 and 1,719, but the
staging buffer's tree came 40 ps later, and a slightly wider island (a larger mix) gave
310 and 2,543 with the buffer's setup slack down to 5.6 ps in the flow. The tree
builder's result moves by whole levels with small changes of the placement, and hold
repair follows it.

The islands are therefore laid in the clock stage, once the tree is built, and the
legalizer moves the cells under them aside. The placement and the tree are then those
of release 1.1: both levels' placed DEF files are byte-identical to run r16's, and the
trees have the same depth and latency (lane 264.1 to 284.7 ps, staging buffer 337.7 to
356.9 ps at CTS). The flow's hold buffers came to 201 in a lane and 1,676 in the staging
buffer.

At the top, the partitions' new views moved the staging buffer's branch fed straight
from the root to 1.4 ps after its target. The branch step then put a delay buffer at
the root of the top's tree, which made every register of the top 76 ps later (late mean
582.6 ps against 506.1) and cut the flow's setup slack from 89.7 to 34.0 ps. A pin that
comes late by less than the branch tolerance (10 ps) now stays straight from the root
and takes no delay at the root, as the routed top's retuning already allowed.

Spare flops and the clock
-------------------------

A partial sign-off of the top (``--only clocks,electrical,structure``) failed on the
first placement of the flops, which joined the nearest net of the tree wherever no
register was near:

::

    FAIL  electrical   11 of 13 items passed, 108 s
            fail slew/func/SS: 30 pins over; worst spare_08_00_flop_1/SE 0.3759 ns (at most 0.32)
    FAIL  clocks       13 of 16 items passed, 238 s
            fail port_skew/func/SS/core_clk: 0.073969 ns (at most 0.05), u_dispatcher.ctl_tag_tile[11]$_DFFE_PP_/CLK at 0.4948, mean 0.4208
            fail slew/func/TT: 182.3 ps (at most 60), spare_16_04_flop_1/CLK; 39 of 2754 pins over

Islands in the north corridor lay up to 156 um from the nearest register leaf, and
their clock wires slowed the edge at the spares and delayed the leaves' own registers.
A spare flop is now kept only where a register of its clock lies within 20 um, and joins
that register's leaf. With the flops' enable pins on their neighbours' enable nets, two
scan flops of the top then broke the slew limit on SE (0.447 ns on
``u_dispatcher.tile_number[8]``), so SE is tied low with D and SI, and a change that uses
a spare flop connects it. 54 of the top's 80 spare flops, 22 of the staging buffer's 76
and 4 of a lane's 36 were taken out; the islands keep their gates.

Results
-------

The final layouts were signed off level by level with ``--record`` (runs/signoff.csv),
and every level gave SIGNOFF PASS. The own checks passed 10 of 10, with ``make
check-spares`` new among them, and ``make check-handoff`` compared 120 paths within its
10 ps and passed.

::

    SIGNOFF PASS wde_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wde_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS wde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    10 passed, 0 failed
    check_handoff: 120 paths compared, tolerance 10 ps, PASS

``make check-spares`` gives, for each level and each kind of spare, the largest and
the median distance from a standard cell to the nearest spare of that kind. Its output
is kept in ``r17_check_spares.txt``; the largest distances are given in the following
table.

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Level      inv    buf    nand2  nor2   aoi21  oai21  aoi22  oai22  xor2   xnor2  mux2   flop   tie
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
wde_lane   21.2   20.9   21.0   21.0   21.2   21.2   21.2   21.2   21.8   21.2   21.0   40.2   21.9
wde_stage  20.4   20.1   20.5   20.8   20.4   20.5   19.4   19.5   19.6   19.6   19.9   42.1   21.0
wde_top    209.2  211.3  210.0  209.6  211.0  210.7  212.3  212.3  213.5  212.9  211.6  379.5  209.4
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Distances are in um, Manhattan, between cell centres. At the top every cell but the 542
of the east strip lies within 40 um of a spare gate of each kind.

The main figures of release 1.1 (r16) and release 1.2 (r17) are set side by side in the
following table.

=======================================  ==================  ==================
Figure                                   1.1 (r16)           1.2 (r17)
=======================================  ==================  ==================
Setup at SS, lane / stage / top          +36.1 / +35.4 /     +30.1 / +31.1 /
                                         +95.5 ps            +53.9 ps
Hold at FF, lane / stage / top           +9.4 / +16.1 /      +9.0 / +18.7 /
                                         +7.6 ps             +9.3 ps
Flat timing, worst setup / hold          +32.0 / +6.5 ps     +28.4 / +9.0 ps
Least room of a port budget, flat        12.5 ps             12.8 ps
Hold buffers, lane / stage / top         179 / 1,675 / 996   201 / 1,676 / 1,156
Hold buffers, all copies                 3,387               3,636
Spare cells, lane / stage / top          none                374 / 776 / 1,186
Spare area over the core                 none                0.59 / 0.42 / 0.15 %
Power at the workload, whole block       190.69 mW           191.18 mW
Top registers' late mean at SS (flow)    506.1 ps            547.7 ps
=======================================  ==================  ==================

The top's own tree is built before its islands, but its placement is not that of r16:
the partitions' timing views changed with their layouts, so timing-driven placement
and repair placed the top's logic differently (17,762 components after placement,
against 17,796). Its registers came 41.6 ps later at SS in the flow, and the top's
inputs with small minimum budgets took more hold buffers (``make hold-breakdown``:
817 on axi_rdata, against 651 in run r14). This, not the islands, accounts for the
top's 160 more hold buffers and most of its lower setup slack.

The spare flops' D and SI are tied, so flat timing counts them among the untimed
endpoints: 34 in a lane (2 in r16), 54 in the staging buffer (0) and 54 in the top
(28). The scan shift simulation lists them apart from the chains (32, 54 and 26 spare
flops off the chains), and counts any other scan flop off a chain as a miss.

Release record
--------------

A fresh clone of commit e27b653, with an empty build folder, ran ``make signoff`` in
2,649 s: every level gave SIGNOFF PASS with the figures above, and the own checks passed
10 of 10. In the same clone ``make check-handoff`` passed (120 paths within 10 ps), and
the self-tests of the hand-off check and of the own checks passed. The release runs
(``signoff run signoff/NAME.toml --release``) then gave SIGNOFF PASS at every level,
with the figures of the sign-off runs (``r17_release_NAME.txt``).

A second fresh clone of the same commit built every level to GDS on its own
(``make synth gds-lane gds-stage views gds-top base-digest``, 260 s). The digests of
the two clones and of the build of the sign-off runs above agree in all 23 files: each
level's routed database, DEF, netlist, parasitics and GDS, and the partitions' LEF and
Liberty views (``r17_base_digest.txt``). A first pair of rebuilds differed in the GDS
files alone, whose headers held the time of writing; the GDS is now written without
timestamps (commit 79aa69b).

What was not done
-----------------

Neither fix of C8 or C9 was simulated or laid out. The C9 estimate's fabric side is an
upper bound, and its flag would cross the clocks in a form that the crossings check may
not accept. The top's 2 um east strip, which holds the matrix-engine port buffers, has
no island, since none fits there: its 542 cells lie up to 213.5 um from a spare gate.
Most of the top's corridor islands have no flop (54 of its 80 spare flops were taken
out), so a flop there lies up to 379.5 um away. The first builds used two inverters
and one AO22 in each island. The mix was set from the trial synthesis before the final
build and was not varied in trials.
