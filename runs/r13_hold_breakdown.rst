.. ============================================================================
.. r13_hold_breakdown.rst   Hold buffers and power of release 1.0 by class
.. ============================================================================

r13: Hold buffers and power of release 1.0 by class
===================================================

The first run of release 1.1 reads the layouts of release 1.0 (run r11, the same as
run r12) and breaks down their hold buffers by the class of endpoint that each one
serves, and their power by class of cell. Nothing was built.

Method
------

The scripts that ``make hold-breakdown`` (``scripts/breakdown.mk``) runs were run on
the release's databases, with the same settings. They time each level's final database
at FF in func mode with the layout's own extraction (``scripts/hold_level.tcl``) and
find the worst hold path through the input of every hold buffer
(``scripts/hold_paths.tcl``). They do the same in the flat netlist of the top and its
five partitions (``scripts/flat_timing.tcl`` with ``FLAT_HOLD_CSV``, sign-off's own
netlists and extraction). ``scripts/cell_breakdown.py --hold`` then sums the buffers
by class. A class is taken from the worst path through the buffer in the level's own
timing: paths from an input port, paths to an output port, paths to an SRAM pin, and
paths between registers, split into the scan shift input (SI) and the rest; at the
top, paths from and to the partitions' pins are classes of their own. The slack
before repair is the path's slack less the delay of the hold buffers on it. In the
flat netlist, 512 of the top's buffers had paths whose points the timer did not give
after a long series of searches (the same path searched alone had them); for those the
hold buffers in front of the end are walked back through the netlist, each one's delay
the rise in its earliest arrival.

Hold buffers by class
---------------------

Slack in ps at FF. "Before" is the level's own timing less the hold buffers' delay,
"flat before" the same in the flat netlist over every copy of the level, "after" and
"flat after" the slack as built. The flow's hold margin is 10 ps in the lane and the
top and 20 ps in the staging buffer.

::

    level      class                               buffers   ends     before repair     after       flat before   flat after
                                                                        min  median       min       min  median          min
    wde_lane   scan shift (SI)                         784    783      -6.3     5.9      10.4      -6.9     5.8         10.0
    wde_lane   port in: in_data                        363    128     -23.7   -19.3      14.2      28.1    97.3         66.7
    wde_lane   port in: scan_in                         11      4     -38.3   -33.1       7.2     -14.0    10.8         30.5
    wde_lane   port in: in_valid                         1      1       1.0     1.0      12.5      59.2    92.0         70.7
    wde_stage  port in: wr_data                      1,558    512     -27.1   -20.2      19.3      30.0    93.4         76.5
    wde_stage  register to register                    566    400     -14.3     4.3      20.3     -15.5     2.5         17.6
    wde_stage  scan shift (SI)                         462    421     -20.6    13.0      20.2     -22.6    12.4         20.2
    wde_stage  port out: me_data                       247    222       1.0    14.4      23.1       3.2    54.5         27.2
    wde_stage  port in: ctl_tag_tile                    36     12     -16.4   -14.6      20.5      36.4    42.6         71.8
    wde_stage  port in: scan_in                         18      4     -59.1   -40.5      19.7     -15.6     4.7         63.2
    wde_stage  port out: me_tile                        17     12      -0.5     9.1      24.0       1.1    47.9         38.6
    wde_stage  port out: me_expert                      16      6     -12.2    -6.0      28.2      12.2    32.2         37.7
    wde_stage  port out: me_abort_expert                15      6     -11.3    -4.0      29.4      14.0    32.2         39.4
    wde_stage  port in: wr_slot                         13      9     -20.8     8.1      20.1      62.0   103.0         85.7
    wde_stage  port in: ctl_abort_expert                12      6     -12.2   -11.6      21.5     165.4   179.7        199.2
    wde_stage  port in: ctl_tag_expert                  12      6     -13.9   -12.3      20.9     158.6   180.1        191.3
    wde_stage  port in: wr_last                          8      4     -14.3    -9.5      20.7      42.0    95.5         76.2
    wde_stage  port in: me_ready                         4      1     -34.9   -34.9      25.8      -6.2    -6.2         54.4
    wde_stage  port in: wr_valid                         3      3      14.2    15.2      27.2      70.8   109.3         85.9
    wde_stage  port in: ctl_tag_valid                    1      1      11.0    11.0      23.4     179.7   179.7        191.9
    wde_stage  port in: ctl_abort                        1      1      16.1    16.1      28.2     185.8   185.8        197.7
    wde_stage  port out: me_abort                        1      1       6.8     6.8      22.0      46.9    46.9         58.5
    wde_stage  port out: me_last                         1      1       6.8     6.8      22.0      57.9    57.9         70.8
    wde_top    top port in: axi_rdata                1,721    512     -52.4   -30.4       7.8     -46.2   -23.3         12.4
    wde_top    top port in: rt_data                    487     96     -49.9   -45.7      13.3     -44.4   -40.4         18.3
    wde_top    scan shift (SI)                         243    174     -19.9     5.8      15.1     -21.5     5.5         14.2
    wde_top    register to register                    240    121      -9.6     9.6      25.6     -11.8     7.8         22.3
    wde_top    top port in: axi_rid                     20      4     -39.9   -39.4      17.3     -34.8   -34.4         22.2
    wde_top    top port in: axi_rresp                   10      2     -39.7   -39.4      18.7     -34.6   -34.4         23.3
    wde_top    top port in: ahb_haddr                    5      4      -7.7    -6.5      11.4      -7.3    -6.4         11.4
    wde_top    top port in: ahb_hwdata                   5      5       6.2     8.2      18.6       6.3     8.7         18.7
    wde_top    top port in: axi_rlast                    3      1     -27.6   -27.6      15.7     -20.7   -20.7         20.1
    wde_top    top port in: rt_valid                     1      1      -2.9    -2.9      13.3       1.7     1.7         17.8
    wde_top    top port in: ahb_hwrite                   1      1      -5.3    -5.3      12.8      -4.8    -4.8         13.3
    wde_top    top port in: ahb_hsel                     1      1       1.8     1.8      13.3       2.5     2.5         13.9
    slack in ps at FF; before repair is the worst path's slack less the delay of the hold buffers on it;
    flat columns time each buffer's worst path in the flat netlist, over all copies of a level

What the classes show:

- **Scan shift (SI), 784 a lane, 462 in the staging buffer, 243 at the top: real.**
  The chains were stitched by location before the clock tree existed, so 3,586 of a
  lane's 5,786 steps from one flop to the next crossed from one clock leaf to another,
  often behind another clock gate. Across two branches the capture clock can come
  20 ps after the launch, and with the common path only to the root the derates are
  not credited back. Most ends miss the margin by a few ps in the level and in the flat
  netlist alike.
- **Lane in_data (363 a lane, 1,452 over four) and staging buffer wr_data (1,558):
  pessimism.** Before repair they miss by 19 and 20 ps in the level's own timing, but
  the same ends hold by 28 ps and more (median 93 to 97 ps) in the flat netlist. In the
  level, the reference of the budget is the early arrival at a register near the mean,
  while the capturing registers sit on a late branch behind their clock gate and are
  derated late over the whole tree, with no common path credited. The same holds for
  the staging buffer's ctl\_ inputs and, in part, its me\_ outputs.
- **Staging buffer register to register (566): mostly real.** The flat slack before
  repair is as small as in the level (-15.5 ps); the staging buffer's hold margin is
  20 ps.
- **Top ports axi_rdata (1,721) and rt_data (487): real.** The specification's minimum
  input delay of 0 ps at the top's ports leaves the capture registers 23 to 46 ps short
  in the flat netlist too.
- **Cell per buffer:** the hold repair inserted only BUFx2, which gives 11 to 17 ps at
  FF, so an end 40 ps short took three or four buffers.

Power by class
--------------

``make power-breakdown`` (``scripts/power_breakdown.py``) sums sign-off's power of each
instance (``power/instances.tsv``, at TT with the workload's activity) by class. The
classes add up to sign-off's power figure at each level (checked to 0.5%). In mW:

::

    run      level          clock tree      registers  combinational   hold buffers      repeaters         macros       sum  sign-off
    r11      wde_lane            1.268          1.759          1.513          0.092          0.372         16.386    21.390    21.390
    r11      wde_stage           1.527          2.365          1.157          0.602          1.709         93.342   100.701   100.701
    r11      wde_top             1.188          1.541          0.361          0.369          2.095          0.000     5.553     5.553
    r11      block               7.786         10.941          7.569          1.341          5.291        158.887   191.815
    mW at sign-off's power corner and workload; the block is the top's own cells, four lanes and the
    staging buffer; macros are sign-off's SRAM estimates (for the top, its partitions count in their levels)

The hold buffers take 1.3 mW of the whole block's 191.8 mW, the clock trees 7.8 mW and
the SRAMs 158.9 mW (the specification's estimates). The saving that hold buffers can
give is therefore small in power and larger in area: 10,364 cells of 135,255.
