.. ============================================================================
.. r09_budgets_and_clock_balance.rst   Partition budgets and clock balance
.. ============================================================================

r09: Partition budgets and clock balance
========================================

This run took the partitions' port budgets from the built top, balanced the top's tree
against the partitions' mean clock arrival, and rebuilt every level several times on
the way. It decided four things.

Clock balance
-------------

The flat timing of run r08, with the first derived budgets in the partitions, showed
the partitions' registers seeing the clock well before the top's. At SS the lanes' mean
arrival was 525 ps and the staging buffer's 496 ps, against 562 ps for the top's own
registers (``make flat-timing``, first build of this run). The partitions' timing
views give the clock tree paths to the earliest and the latest register, and the top's
tree builder balances the latest one against the top's registers. The mean then comes
earlier by the partition's own spread, 53 ps in a lane and 81 ps in the staging buffer
at SS, while every port budget counts from the mean. The view script now sets both
clock tree paths to the registers' mean arrival at the view's corner, keeping each
table's change with slew.

The following table gives the mean clock arrival of each level's registers in ps from
the core_clk port, in the flat timing of the last build.

=========  ==========  ==========
Group      SS          FF
=========  ==========  ==========
u_lane0    527.5       277.5
u_lane1    528.0       277.8
u_lane2    533.8       285.3
u_lane3    533.8       286.6
u_stage    534.4       293.1
top        534.1       283.2
=========  ==========  ==========

All groups lie within 6.6 ps of each other at SS and within 15.6 ps at FF. The
lanes' own insertion delay is 215 ps at SS and 116 ps at FF, the staging buffer's
314 ps and 174 ps, and the top's to its own registers 534 ps and 283 ps.

Hold repair
-----------

Most of the top's 5,342 hold buffers of run r07 were chains of six or seven buffers on
the ``me_`` outputs, whose hold slack was already 16 ps before the repair. The router's
hold repair pads ends that meet the margin unless told not to; the layout tool's hook
file now tells it so (tools/layout_hooks.tcl). The top's hold buffers fell to about
2,100 to 2,700 in the builds of this run.

Budgets
-------

The minimum budgets were first derived from the top of run r07 (bus plan, section
4.3), which gave 44.8 ps at the staging buffer's ``wr_`` pins and a budget of 35 ps.
That top was not yet balanced, and the balanced top broke it (10.9 ps). Four builds of
the balanced top moved the shortest arrivals by up to 15 ps, so each minimum budget
keeps at least 15 ps below the smallest seen. The ``me_`` and scan budgets, which the
top's own ports feed, had taken the top's 400 ps without the top's port buffers and
were broken by up to 268 ps; they now include the top's share. The scan budgets were
first set too wide (700 ps), which left the staging buffer's scan inputs 12.1 ps short
of setup, and were then set from the measured share (600 ps in the staging buffer,
650 ps in the lanes). In the last build every row holds in the flat timing with at
least 15.8 ps to spare (14.0 ps in the sign-off's own extraction, run r11).

Five of the staging buffer's port registers (bank enables behind their bank's clock
gate) saw the clock 52.5 ps after the mean at SS in one build, against sign-off's 50 ps.
The derates add about 35 ps of spread on that 350 ps tree, so the tree's own skew bound
was cut from 30 to 20 ps, after which all port registers passed.

Placed cells
------------

The following table gives the placed cells of each level by kind, before (runs r05 to
r07) and after (the last build of this run), from ``scripts/cell_breakdown.py``. Port
buffers are the flow's buffers at the ports; repeaters are its other buffers on signal
nets.

==========  ======  =========  ============  ============  =============  ======
Level       Logic   Repeaters  Port buffers  Hold buffers  Clock buffers  Placed
==========  ======  =========  ============  ============  =============  ======
lane, r05   23,471  1,230      274           1,496         546            27,017
lane        23,326  1,061      274           1,159         354            26,174
stage, r06  8,602   1,818      1,107         3,760         288            15,575
stage       8,592   1,781      1,108         2,991         245            14,717
top, r07    8,552   2,517      1,052         5,342         234            17,697
top         9,270   2,491      1,115         2,737         229            15,842
==========  ======  =========  ============  ============  =============  ======

The top's logic grew by the header count check (run r07 to this run, 714 cells in
synthesis). The staging buffer keeps most of its hold buffers on the ``wr_`` port
registers (2,174 in one build of this run, 2,618 in r06). Its correct minimum budget
there is 0 ps: the lane register that launches the shortest path sees the clock 28 to
47 ps before the staging buffer's mean at FF, and the budget's reference register and
the capturing register share no common clock path in the timer, so the 5% derates add
about 19 ps at FF and 35 ps at SS to every such hold check. The budget alone therefore
does not remove them, and they stand as a known cost.

Results
-------

The sign-off results of the last build are in run r11.
