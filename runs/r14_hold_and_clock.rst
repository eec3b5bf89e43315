.. ============================================================================
.. r14_hold_and_clock.rst   Hold buffers recovered, top tree shortened
.. ============================================================================

r14: Hold buffers recovered and the top's tree shortened
========================================================

This run changed the layout flow at each cause that run r13 found, rebuilt every level
several times, and signed each level off. No RTL, bench, budget, margin, derate or
exception changed.

Changes
-------

1. **Delay cells for hold repair** (``flow/lib/database.tcl``). The hold repair could
   use only BUFx2, which gives 11 to 17 ps at FF. The delay cells HB1xp67 to HB4xp67
   (RVT) give up to about 40 ps for 1.4 times BUFx2's area, and are freed for the hold
   repair alone. In the first build, the repair sized 220 of the staging buffer's
   output port buffers and 14 input port buffers down to delay cells, whose weak edge
   on the port's wire left 4.6 ps of setup; the port buffers are now kept from
   sizing during hold repair.
2. **Scan chains ordered along the clock tree** (``flow/lib/scan.tcl``). Once the
   tree is built, each chain keeps its flops and its length but is stitched again leaf
   by leaf, nearest leaf first, with a step to a leaf that sees the clock later priced
   as 2 um a ps. The steps between clock leaves fell from 3,586 to 480 in a lane,
   1,190 to 284 in the staging buffer and 1,306 to 309 at the top. The first version
   moved the cell at a chain's end together with its functional loads: sign-off's
   equivalence check found one SRAM input of the staging buffer changed
   (``g_bank[4].u_bank.u_ram.u_high/wd_in[0]``) and its gate-level benches failed. The
   end is now taken from the scan output backwards, only through cells that serve it
   alone, and the equivalence and gate-level checks pass at every level.
3. **Long scan-enable nets** (``flow/lib/scan.tcl``, staging buffer's ``eco.tcl``).
   One build left seven enable pins of the staging buffer at 330 ps of slew at SS
   against the limit of 320 ps (r11 had 298 ps on the same net of 118 um). Enable
   repeaters that drive more than 80 um now take BUFx6f on the routed database.
4. **The lane's repair round** starts below 8 ps of hold (2 ps under the margin), so
   that sign-off keeps 5 ps; a lane's scan steps are now unbuffered and ended at 7.6 ps
   after routing.
5. **The top's clock tree** (``flow/lib/clock.tcl``, ``flow/wde_top/``). The tree
   builder balanced every sink against the staging buffer's pin plus its 313 ps of
   insertion, and reached that pin only through its H-tree (221 ps at SS), so the top's
   registers came at 536 ps. The partitions' clock pins are now taken off the net
   before the tree is built, the builder balances the top's registers alone with a
   skew bound of 50 ps, and each partition is fed from the root through a branch of its
   own, timed against its view's insertion delay. On the routed top the branches are
   timed again and delay buffers added or taken out in the repair round.

Builds of the top's clock plan
------------------------------

The top's clock latency is the mean clock arrival at its registers at SS. Each build
was judged by ``make flat-timing`` at SS. The following table gives the mean arrivals
(ps) from the core_clk port.

=====  ==========================================  =====  ===========  =====
Build  Clock plan                                  Top    Lanes        Stage
=====  ==========================================  =====  ===========  =====
r11    one tree for all sinks, skew bound 30 ps    535.9  526.9-537.0  538.2
A      staging buffer on a branch, bound 30 ps     470.5  475.2-484.1  506.7
B      as A, clock wires on M6 and M7 only         508.4  492.3-501.0  526.7
C      as A, skew bound 50 ps                      428.1  441.1-454.1  462.1
D      every partition on a branch, bound 50 ps    414.7  427.6-439.4  441.0
E      as D, lanes' targets 20 ps earlier          418.5  402.1-432.0  442.8
F      as E, each lane's offset fitted to E        427.7  373.9-441.1  442.9
G      as E, lane 2's target 15 ps later than E    417.3  400.5-438.7  440.8
=====  ==========================================  =====  ===========  =====

Build B ran on the global routes' promise (the top's late mean 42 ps earlier) and came
out 38 ps later than A after detailed routing; the clock went back to M4 to M7. In
build C the lanes, left on the built tree, came 13 to 26 ps after the top's
registers, which took lane 0's shortest ``in_data`` arrival at FF to 19.4 ps, 9.4 ps
above its budget of 10 ps, under the 15 ps that the budgets keep. In build D every
partition came late, since the timing of the branches on the routed top counts the
changed nets without wires; build E sets the lanes' targets 20 ps earlier. In build E,
lane 2 came 19 ps before the top's registers at FF, and its scan outputs missed their
minimum budget by 0.1 ps in the flat timing with sign-off's extraction (10.4 ps to
spare with the layout's). Build F fitted each lane's offset to its error in E; the
branches moved by whole buffers, lane 0 came 54 ps early and its in_credit output
missed its minimum budget by 5.6 ps at SS. Build G keeps E's offsets and sets lane 2's
target 15 ps later; it passes the flat timing at SS and FF in both modes with sign-off's
extraction, the least room being 12.5 ps (lane 3's scan outputs at FF). The staging
buffer's branch is at its shortest in D and E (one buffer beside its pin, fed from the
root): its registers cannot see the clock before about 440 ps at SS under the
specification's pin plan (core_clk at the centre of the south edge), and an earlier
target put a delay buffer at the root of the top's tree that made the whole tree 68 ps
later. The lanes' branches land only to within about 20 ps of their targets, so the
levels' means spread by about 40 ps at SS, against 11 ps in release 1.0. Build G is the
release.

Final build (G)
---------------

Sign-off of each level (excerpts in ``r14_signoff_wde_lane.txt``,
``r14_signoff_wde_stage.txt`` and ``r14_signoff_wde_top.txt``):

::

    SIGNOFF PASS wde_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wde_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS wde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A whole run of the top on build E failed its levels check, because the staging
buffer's GDS had been streamed again (from the same DEF) after that level's own run;
the staging buffer was signed off again, and the top of build E passed. The top of
build G was then signed off with ``--record``. The following
table sets the main figures of each level beside those of release 1.0 (run r11).

=========================  ===================  ===================  ===================
Figure (r11 / r14)         wde_lane             wde_stage            wde_top
=========================  ===================  ===================  ===================
Setup slack, SS            +34.5 / +36.1 ps     +15.2 / +35.4 ps     +72.7 / +95.5 ps
Hold slack, FF             +6.7 / +9.4 ps       +17.1 / +16.1 ps     +9.2 / +7.6 ps
Clock latency, SS          250.6 / 251.1 ps     336.7 / 333.4 ps     535.9 / 426.4 ps
Port register skew         13.7 / 13.1 ps       49.1 / 45.0 ps       25.0 / 16.5 ps
Static IR drop (worst)     0.304% / 0.299%      0.373% / 0.377%      1.614% / 1.608%
Power (TT, workload)       21.4 / 21.3 mW       100.7 / 100.3 mW     191.8 / 190.7 mW (all)
Placed cells               26,174 / 25,161      14,717 / 13,331      15,842 / 14,011
Hold buffers               1,159 / 179          2,991 / 1,675        2,737 / 996
=========================  ===================  ===================  ===================

Over all copies the hold buffers fell from 10,364 to 3,387 and the placed cells from
135,255 to 127,986. The clock latency is sign-off's, the mean arrival at the level's
own registers.

Hold buffers by class
---------------------

``make hold-breakdown`` on the final build, as in run r13 (slack in ps at FF):

::

    level      class                               buffers   ends     before repair     after       flat before   flat after
                                                                        min  median       min       min  median          min
    wde_lane   port in: in_data                        133    128     -18.8   -15.5      15.5      12.6   115.2         40.1
    wde_lane   scan shift (SI)                          39     38      -1.9     5.6      13.9      -2.3     5.0         13.1
    wde_lane   port in: scan_in                          6      4     -36.9   -32.2       9.8      13.5    30.4         54.5
    wde_lane   port in: in_valid                         1      1       3.8     3.8      16.1      50.7    95.0         63.0
    wde_stage  port in: wr_data                        693    512     -26.6   -17.4      19.4      18.5    94.8         65.2
    wde_stage  register to register                    433    400     -14.8     3.7      20.9     -16.5     1.9         17.9
    wde_stage  port out: me_data                       326    285       7.7    15.8      23.6      37.8    46.3         53.2
    wde_stage  scan shift (SI)                         113    107      -2.7    13.3      22.1      -3.3    12.8         22.1
    wde_stage  port out: me_tile                        20     12       3.7     7.6      28.2       1.6    35.9         38.5
    wde_stage  port in: wr_slot                         14     10     -20.6     7.0      20.4      50.7    92.4         70.3
    wde_stage  port out: me_expert                      14      6      -6.2    -4.1      29.1      14.6    24.4         40.4
    wde_stage  port out: me_abort_expert                13      6      -4.9    -0.6      29.2      23.6    28.0         57.4
    wde_stage  port in: ctl_tag_tile                    12     12     -13.7   -12.3      28.2      35.7    40.5         77.6
    wde_stage  port in: scan_in                          8      4     -54.1   -40.5      21.4      -0.2    21.9         75.5
    wde_stage  port in: wr_last                          7      6     -21.8   -13.3      19.3      22.9    97.4         68.2
    wde_stage  port in: ctl_abort_expert                 6      6     -10.9    -9.9      21.7     187.3   207.3        223.9
    wde_stage  port in: ctl_tag_expert                   6      6     -10.2    -8.2      21.9     187.4   202.5        215.2
    wde_stage  port in: wr_valid                         3      3      12.8    14.2      27.4      62.9    70.8         79.1
    wde_stage  port in: me_ready                         2      1     -29.0   -29.0      24.8      11.8    11.8         65.1
    wde_stage  port in: ctl_tag_valid                    1      1      13.5    13.5      26.2     136.7   136.7        149.3
    wde_stage  port in: ctl_abort                        1      1      15.7    15.7      28.2     143.7   143.7        156.1
    wde_stage  port in: ctl_flush                        1      1      15.2    15.2      25.2     242.2   242.2        252.0
    wde_stage  port out: me_abort                        1      1       9.2     9.2      22.6      40.8    40.8         54.0
    wde_stage  port out: me_last                         1      1      10.9    10.9      26.6      54.5    54.5         69.6
    wde_top    top port in: axi_rdata                  651    512     -35.3   -20.3       9.3     -35.9   -21.2          6.5
    wde_top    top port in: rt_data                    176    128     -28.1   -15.2      13.7     -29.3   -15.9         12.3
    wde_top    register to register                    114     66      -7.7    12.5      26.0      -9.8     9.8         22.2
    wde_top    scan shift (SI)                          32     24     -10.3     5.3      15.8     -12.3     4.4         14.7
    wde_top    top port in: axi_rid                      7      4     -29.6   -28.4      14.4     -30.8   -27.7         12.5
    wde_top    top port in: ahb_hwdata                   5      5       8.9     9.0      22.4       8.3     8.4         21.7
    wde_top    top port in: ahb_haddr                    4      4      -7.1    -7.0      15.8      -7.2    -7.0         15.5
    wde_top    top port in: axi_rresp                    3      2     -27.3   -24.9      15.3     -29.1   -26.7         13.1
    wde_top    top port in: axi_rlast                    1      1     -21.7   -21.7      23.2     -23.6   -23.6         20.9
    wde_top    top port in: rt_valid                     1      1       0.1     0.1      12.5      -1.0    -1.0         11.3
    wde_top    top port in: ahb_hwrite                   1      1      -1.5    -1.5      12.7      -2.4    -2.4         11.7
    wde_top    top port in: ahb_hsel                     1      1       6.2     6.2      18.4       5.5     5.5         17.7
    slack in ps at FF; before repair is the worst path's slack less the delay of the hold buffers on it;
    flat columns time each buffer's worst path in the flat netlist, over all copies of a level

The scan shift class fell from 784 to 39 a lane, 462 to 113 in the staging buffer and
243 to 32 at the top. The top's ports (axi_rdata 1,721 to 651, rt_data 487 to 176) and
the staging buffer's register-to-register class (566 to 433) are real misses, now
mended with fewer and longer delay cells. The lane's in_data (133) and the staging
buffer's wr_data (693) are still budget and derate pessimism, as the flat columns show
(they hold by 12.6 and 18.5 ps and more before repair in the flat netlist)
(design review, row C7): the minimum budgets were not raised, since the final clock plan
was built once and build C gave lane 0's in_data row only 9.4 ps of room.

Power by class
--------------

``make power-breakdown`` on release 1.0 (r11) and release 1.1 (r14), in mW:

::

    run      level          clock tree      registers  combinational   hold buffers      repeaters         macros       sum  sign-off
    r11      wde_lane            1.268          1.759          1.513          0.092          0.372         16.386    21.390    21.390
    r11      wde_stage           1.527          2.365          1.157          0.602          1.709         93.342   100.701   100.701
    r11      wde_top             1.188          1.541          0.361          0.369          2.095          0.000     5.553     5.553
    r11      block               7.786         10.941          7.569          1.341          5.291        158.887   191.815
    r14      wde_lane            1.263          1.777          1.517          0.016          0.342         16.392    21.307    21.307
    r14      wde_stage           1.522          2.405          1.107          0.215          1.687         93.340   100.274   100.274
    r14      wde_top             1.148          1.565          0.347          0.080          2.048          0.000     5.189     5.189
    r14      block               7.722         11.076          7.521          0.358          5.105        158.909   190.691
    saving   r11-r14             0.064         -0.136          0.048          0.983          0.187         -0.022     1.123
    mW at sign-off's power corner and workload; the block is the top's own cells, four lanes and the
    staging buffer; macros are sign-off's SRAM estimates (for the top, its partitions count in their levels)

The whole block saves 1.1 mW (0.6%): 0.98 mW in hold buffers, 0.18 mW in repeaters and
0.07 mW in the clock trees, against 0.14 mW more in the registers, whose cause was not
traced. The macro figure is sign-off's estimate.

Own checks and flat timing
--------------------------

``make flat-timing`` on build G passed at SS and FF in func and shift mode, with
sign-off's netlists and extraction of every level: worst setup +32.0 ps (the lanes, SS),
worst hold +6.5 ps (the top's registers, FF), and every budget row held, the least
room 12.5 ps (lane 3's scan outputs, FF). ``make check-ir`` passed (1.964% VDD and
1.759% VSS for the top and the worse partition, against 3%). The other own checks ran
in the clean clone of run r15.
