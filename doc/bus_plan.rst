======================
Ladysmith-WDE Bus Plan
======================

1. Corridors
============

The top connects the west strip, the four lanes and the staging buffer through two
corridors above and below the lane row. Both run from the core's west edge (x = 2.16 um)
to the staging buffer's west edge (x = 337.73 um) and are 30.1 um high, the north
corridor from y = 160.78 to 190.89 um and the south corridor from y = 2.16 to 32.26 um.
The west strip fills the core from x = 2.16 to 42.16 um.

A lane's read-side pins (in_valid, in_data, in_credit, ctl_flush and sts_code_error) lie
on its north edge, and its write-side pins, buf_go, core_clk, core_rst_n and the scan
pins on its south edge, all on M5. All of the staging buffer's pins toward the lanes
(``wr_``, buf_go, ``ctl_``, sts_tile_done, core_clk, core_rst_n and scan) lie on its
west edge between y = 3.9 and 31.8 um, within the south corridor's band. The north
corridor therefore carries the read side and the lanes' control, and the south corridor
the write side, all of the staging buffer's control, the core reset, scan and the clock.

The router takes signal wires on M2 to M7 and the clock on M4 to M7, and global routing
holds back a quarter of the tracks of every layer. In the corridors horizontal wires run
on M2, M4 and M6, and vertical wires on M3, M5 and M7. The partitions' abstracts block
M1 to M6, so over a partition the top has only M7, which runs vertically. No bus passes
through a lane or through the staging buffer, since the abstracts have no pins beyond
the partitions' own ports. No lane holds a feedthrough, and the four lanes stay
identical.

The figures in sections 1 to 3 and 5 are measured on the top's routed database of run
r07 by the bus report (``make bus-report``). It follows every wire from its partition
pin through buffers and inverters to the register, port or partition pin at the far
end, and measures the routed length along the wire from pin to pin, without the
branches of a shared net. Where the far end is a logic gate, the report follows the gate
on to the register behind it, and the length ends at the gate. The report fails if a bus
pin, a net or a routed wire is missing, or if a wire ends anywhere other than the ends
that section 2 names. ``make bus-report-self-test`` renames one pin of the read bus and
must see the report fail.

2. Long buses
=============

The long buses of the top and their ends in the routed top are listed in the following
table. Each bus is one register-to-register segment of one cycle.

+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| Bus                   | Wires | From                        | To                          | Far end placed at             |
+=======================+=======+=============================+=============================+===============================+
| read bus, lane k      | 129   | dispatcher output registers | lane k's pins               | lanes 0 to 2: west strip and  |
| (in_valid, in_data)   |       | (in_valid, g_output word)   |                             | north corridor, x = 36 to     |
|                       |       |                             |                             | 161 um. Lane 3: north         |
|                       |       |                             |                             | corridor, x = 87 to 131 um    |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| credit return, lane k | 1     | lane k                      | credit input register,      | the gate in the north         |
| (in_credit)           |       |                             | behind one gate             | corridor, x = 50 to 75 um     |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| lane control and      | 2     | abort control's flush       | lane k (ctl_flush), code    | flush register in the west    |
| status, lane k        |       | register, lane k            | error register behind two   | strip (29.5, 143.8). Code     |
| (ctl_flush,           |       | (sts_code_error)            | gates                       | error gate in the north       |
| sts_code_error)       |       |                             |                             | corridor at x = 175 um        |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| write bus, lane k     | 132   | lane k's pins               | staging buffer's ``wr_``    | staging buffer's west edge,   |
| (out_valid, out_data, |       |                             | pins                        | y = 4.6 to 30.1 um            |
| out_slot, out_last)   |       |                             |                             |                               |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| buf_go, lane k        | 1     | staging buffer's buf_go pin | lane k's pin                | staging buffer's west edge,   |
|                       |       |                             |                             | y = 11.0 to 30.2 um           |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| staging tag and abort | 27    | dispatcher and abort        | staging buffer's pins       | tile numbers beside the       |
| (ctl_tag_valid,       |       | control registers           |                             | staging buffer, x = 308 to    |
| ctl_tag_expert,       |       |                             |                             | 316 um. The other 15 wires in |
| ctl_tag_tile,         |       |                             |                             | the west strip, x = 29 to     |
| ctl_flush, ctl_abort, |       |                             |                             | 41 um                         |
| ctl_abort_expert)     |       |                             |                             |                               |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| tile done             | 1     | staging buffer              | tile-done register, behind  | the gate in the west strip    |
| (sts_tile_done)       |       |                             | one gate                    | (39.3, 140.0)                 |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| core reset, each      | 1     | the reset pipeline's last   | the partition's pin         | south corridor, x = 98, 153,  |
| partition             |       | register for the partition  |                             | 237 and 254 um for lanes 0 to |
| (core_rst_n)          |       |                             |                             | 3, and 146 um for the staging |
|                       |       |                             |                             | buffer                        |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| scan and scan_en,     | 9     | scan ports                  | the partition's pins        | ports on the south edge,      |
| each partition        |       |                             |                             | x = 236 to 262 um             |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| clock, each partition | 1     | core_clk port               | the partition's clock pin   | port on the south edge,       |
| (core_clk)            |       |                             |                             | x = 233.5 um                  |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+

The routed figures of each bus on each lane are given in the following table. Lengths
are in um from pin to pin, and the layer columns give each layer's share of the bus's
routed length in percent. Repeaters are the buffers and inverters on a wire from
whichever step placed them (placement and timing repair, hold repair, the clock tree),
and the clock's are clock buffers.

=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========
Bus                      Partition  Wires    Min   Mean    Max  M2  M3  M4  M5  M6  M7  Repeaters  Stations
=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========
read bus                 lane 0       129    4.7   73.7  152.7  21  22  16  18  10  13  1 to 2     none
read bus                 lane 1       129   59.9  130.4  222.2  26  10  30   8  21   4  1 to 3     none
read bus                 lane 2       129   49.1  127.4  237.9  31   6  36   3  23   1  1 to 4     none
read bus                 lane 3       129  164.8  200.3  241.4  35   4  36   3  22   0  3 to 4     none
credit return            lane 0         1    7.2    7.2    7.2   4  14  34  47   0   0  1          none
credit return            lane 1         1   60.2   60.2   60.2   0   0   0   6  94   0  0          none
credit return            lane 2         1  168.3  168.3  168.3  35   6  38   2  19   1  1          none
credit return            lane 3         1  236.2  236.2  236.2  30   2  33   1  31   2  2          none
lane control and status  lane 0         2   55.9   65.8   75.7   1   6  56   4  21  13  0 to 3     none
lane control and status  lane 1         2    3.6   74.4  145.2   1   4   1   8  66  21  0 to 6     none
lane control and status  lane 2         2   76.6  148.9  221.1   1   2  25   4  57  11  0 to 6     none
lane control and status  lane 3         2  148.5  220.5  292.5   0   1  10   3  78   8  1 to 6     none
write bus                lane 0       132  278.8  295.7  314.8  25   3  41   5  26   1  2 to 3     none
write bus                lane 1       132  199.9  217.4  236.4  33   3  36   4  23   1  2          none
write bus                lane 2       132  121.7  138.6  157.1  25   1  38   4  28   3  1 to 2     none
write bus                lane 3       132   42.8   60.0   78.8  32   1  37   7  22   1  0 to 1     none
buf_go                   lane 0         1  308.1  308.1  308.1   9   5  24   1  61   0  3          none
buf_go                   lane 1         1  229.4  229.4  229.4  38   2   1   4  54   0  2          none
buf_go                   lane 2         1  151.3  151.3  151.3  23   1  26   5  45   0  1          none
buf_go                   lane 3         1   72.6   72.6   72.6  80   1  17   2   0   0  0          none
staging tag and abort    staging       27   24.0  245.1  492.3   3   3  26  10  43  15  1 to 9     none
tile done                staging        1  415.1  415.1  415.1  58  25  13   3   0   0  4          none
core reset               lane 0         1   19.3   19.3   19.3  82  18   0   1   0   0  1          none
core reset               lane 1         1    4.7    4.7    4.7  30  67   0   3   0   0  1          none
core reset               lane 2         1   13.2   13.2   13.2  75  24   0   1   0   0  1          none
core reset               lane 3         1   48.3   48.3   48.3  93   7   0   0   0   0  2          none
core reset               staging        1  215.6  215.6  215.6   2   0   0   0  87  10  3          none
scan and scan_en         lane 0         9  185.1  202.4  292.4   4   2  24   3  56  10  2 to 4     none
scan and scan_en         lane 1         9  115.4  131.9  216.7   8   1  47  19  20   4  1 to 3     none
scan and scan_en         lane 2         9   45.2   61.9  145.4  12  19  16  24  20   9  1 to 4     none
scan and scan_en         lane 3         9   76.2  100.0  241.0   7   5  30  15  31  12  1 to 6     none
scan and scan_en         staging        9   80.6  111.7  303.6  14   2  36   4  41   3  1 to 8     none
clock                    lane 0         1  205.4  205.4  205.4   0   1   8   4  74  14  4          none
clock                    lane 1         1  262.3  262.3  262.3   0   0   1   3  84  11  4          none
clock                    lane 2         1  139.7  139.7  139.7   0   2   1   1  76  20  4          none
clock                    lane 3         1  219.8  219.8  219.8   0   0   2   6  64  29  5          none
clock                    staging        1  167.0  167.0  167.0   0   2   3   1  65  28  3          none
=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========

No bus holds a station, so every bus is one cycle on every lane. The longest read wires
are lane 3's (up to 241 um), because the dispatcher's output registers for lane 3 were
placed above lanes 0 and 1 rather than near lane 3. The longest lane buses are lane 0's
write bus (up to 315 um) and buf_go (308 um). M2 carries 21 to 35% of the length of the
read and write buses, beside M4 and M6.

The tag and abort wires from the west strip and the tile-done wire are the longest wires
of the top, 409 to 492 um with 4 to 9 repeaters. Their pins on the staging buffer lie in the south
corridor's band (y = 30.2 to 31.7 um), so the wires turn down through the west strip
and run the length of the south corridor. The twelve tile-number wires start beside the
staging buffer and are 24 to 32 um long. The staging buffer queues the tags in tile
order and the abort notices behind the full buffers, as the Ladysmith-WDE
Specification, section 5.3, states.

The last reset register of each lane is placed in the south corridor within 48 um of the
lane's pin, but the staging buffer's is placed below lane 1, 216 um from its pin, with 3
repeaters between. The scan ports lie together on the south edge (x = 236 to 262 um),
so a partition's scan wires are 45 to 304 um long with up to 8 repeaters, most of them
on scan_en. The clock runs 140 to 262 um from the core_clk port to the partitions' clock
pins through 3 to 5 clock buffers.

3. Wire counts and track supply
===============================

A corridor holds the horizontal tracks of the following table, counted on the top's
track grid within the corridor's height.

==========================  =======================  ==============  ==============
Layer                       Pitch                    North corridor  South corridor
==========================  =======================  ==============  ==============
M2                          7 tracks per 270 nm row  781             781
M4                          48 nm                    627             627
M6                          64 nm                    471             470
All three                                            1,879           1,878
==========================  =======================  ==============  ==============

The wires across the corridors are given in the following table. Each cut crosses a
corridor at the middle of the channel between two partitions (or, west of lane 0, at
x = 45.19 um), and counts the nets with a horizontal segment across it and the segments
on each layer.

========  ========================  ====  ===  ===  ===  =========  ==========
Corridor  Cut                       Nets   M2   M4   M6   Lowest y   Highest y
========  ========================  ====  ===  ===  ===  =========  ==========
north     west strip to lane 0       497  179  203  163     160.78      187.02
north     lane 0 to lane 1           400  145  155  101     160.78      179.63
north     lane 1 to lane 2           262  106   96   60     160.78      169.88
north     lane 2 to lane 3           132   39   52   41     160.86      169.68
north     lane 3 to staging buffer     0    0    0    0          -           -
south     west strip to lane 0        24    5    6   13       2.82       31.95
south     lane 0 to lane 1           175   40   82   53       2.22       31.63
south     lane 1 to lane 2           314   86  117  111       2.19       31.98
south     lane 2 to lane 3           426  151  159  116       2.32       30.86
south     lane 3 to staging buffer   571  179  217  175       3.86       32.02
========  ========================  ====  ===  ===  ===  =========  ==========

The busiest cuts are the north corridor beside the west strip, with 545 segments of 497
nets, or 29.0% of its horizontal tracks, and the south corridor beside the staging
buffer, with 571 segments of 571 nets, or 30.4%. The fullest layer at a cut is M6 beside
the staging buffer, at 175 of 470 tracks (37.2%). The north corridor's wires keep close
to the lanes' edge, within 9.1 um of it east of lane 1, 18.9 um between lanes 0 and 1
and 26.2 um beside the west strip. No wire of the north corridor reaches the staging
buffer, whose pins all lie in the south corridor's band.

The global route of the final netlist gives the usage of the following table, with the
route stage's layers and derate, on gcells of 0.57 um. Usage is the tracks that the
wires take over the tracks left free by blockages and the derate, and the mean is taken
over the region's gcells. A peak of 100% is a gcell whose free tracks the wires fill
exactly, which is common where a blockage leaves one or two tracks free.

=======================  =====  =====  =======  ================  ================
Region                   Layer  Mean   Peak     Peak at (um)      Gcells over 100%
=======================  =====  =====  =======  ================  ================
north corridor           M2     21.2%   133.3%  (45.9, 169.0)                    2
north corridor           M3      8.2%   100.0%  (45.9, 161.0)                    0
north corridor           M4     25.8%   112.5%  (48.2, 162.7)                    1
north corridor           M5      5.9%   100.0%  (41.3, 161.0)                    0
north corridor           M6     25.2%   116.7%  (48.2, 162.2)                    2
north corridor           M7      4.0%   100.0%  (40.2, 161.0)                    0
south corridor           M2     21.1%   100.0%  (312.1, 27.1)                    0
south corridor           M3      3.2%    75.0%  (267.6, 16.8)                    0
south corridor           M4     29.3%   100.0%  (283.0, 8.3)                     0
south corridor           M5      2.6%   100.0%  (337.7, 3.7)                     0
south corridor           M6     23.2%   100.0%  (265.3, 21.9)                    0
south corridor           M7      0.6%    50.0%  (2.6, 12.3)                      0
west strip, worst layer  M5     16.1%   166.7%  (48.2, 160.5)                    1
channels, worst layer    M3      0.6%    50.0%  (120.0, 160.5)                   0
over partitions          M7      0.0%    16.7%  (129.1, 32.8)                    0
=======================  =====  =====  =======  ================  ================

The only gcells over their free tracks lie at lane 0's north-west corner, where the
read buses of all four lanes turn from the west strip into the north corridor. The
route stage's own global route reported the same corner, eight gcells over by one or
two tracks between x = 45.0 and 48.5 um and y = 159.6 and 169.9 um, and the detailed
router closed it with no violation (run r07). Both corridors therefore keep their 30 um.

.. figure:: ../runs/wde_top_congestion.png
   :width: 100%

   Global-route usage of the top, run r07. Each gcell shows the fuller direction over
   the layers that the top owns there (M7 alone over a partition), from dark blue at 0%
   through green and yellow to red at 100%, and magenta above 100%. The scale below runs
   from 0 to 125% with a tick every 25%, and the partitions' outlines are white.

4. Partition port budgets
=========================

4.1 Budgets
-----------

The partition port budgets are given in the following table. Each is an input or output
delay on core_clk at the partition's pin, counted from the mean clock arrival at the
partition's registers, in ps, and holds in both modes. The partitions' constraints
(flow/sdc/wde_lane.sdc and flow/sdc/wde_stage.sdc) carry exactly these values.

+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| Partition | Ports                                | Input max | Input min | Output    | Output    |
|           |                                      |           |           | max       | min       |
+===========+======================================+===========+===========+===========+===========+
| wde_lane  | in_valid, in_data                    | 600       | 30        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | in_credit                            |           |           | 600       | −20       |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | out_valid, out_data, out_slot,       |           |           | 650       | 0         |
|           | out_last                             |           |           |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | buf_go                               | 650       | 25        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | ctl_flush                            | 600       | 45        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | sts_code_error                       |           |           | 600       | 0         |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | core_rst_n                           | 400       | 15        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | scan_in, scan_out                    | 650       | −20       | 650       | 0         |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_stage | wr_valid, wr_data, wr_slot, wr_last  | 650       | 0         |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_stage | buf_go                               |           |           | 650       | 0         |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_stage | ctl_tag_valid, ctl_tag_expert,       | 600       | 0         |           |           |
|           | ctl_tag_tile, ctl_flush, ctl_abort,  |           |           |           |           |
|           | ctl_abort_expert                     |           |           |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_stage | sts_tile_done                        |           |           | 600       | 0         |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_stage | me_ready and the ``me_`` outputs     | 550       | −30       | 600       | −30       |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_stage | core_rst_n                           | 400       | 65        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_stage | scan_in, scan_out                    | 600       | −25       | 600       | −30       |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+

4.2 Maximum delays
------------------

A budget splits the 1.0 ns cycle between the partition and the top. An input delay d
leaves the partition 1.0 − d − 0.03 ns from its pin to its first register, and an output
delay d leaves it the same from its last register to its pin. Between two partitions the
top's wire has d_in + d_out − 1.0 ns, 0.30 ns on the write bus and buf_go, which the
longest routed wires of run r09 (section 2) meet with the repeaters that the top's
repair placed. The lane's input and the staging buffer's write ports have their first
register at the pin, and the outputs leave from a register at the pin, so their internal
share holds only a clock-to-output or setup time and a short wire.

The ``me_`` and scan budgets of the staging buffer and the lanes are fed from the top's
own ports. They are the top's port budget (400 ps, the specification's for ``me_``) plus
what the built top adds between its port and the partition's pin: its port buffers and
wires and the offset of its own registers' mean arrival, which the top's port budgets
count from. The first budgets took the top's 400 ps unchanged and were broken in the
flat timing by up to 268 ps at SS (run r08), so they were raised to the values above.

4.3 Minimum delays
------------------

Each minimum input delay is derived from the built top at FF, where paths are shortest.
The shortest path into each input row is split into four parts: the offset of the
launching register's clock (or of the port) from the partition's mean arrival, the
launching register's clock-to-output time, the cells on the way (port buffers,
repeaters and hold buffers of the top) and the wires, up to the first cell pin inside the
partition. The budget is the smallest sum over all instances of the partition, less
10 ps, taken over the two builds of the balanced top in run r09, since the tree builder
places the partitions' mean arrivals only to within about 15 ps from one build to the
next. ``make flat-timing`` prints the split for every instance. The following table
gives it for the near and the far instance of each lane row and for the staging
buffer, at FF in func mode, from the last build of run r09.

==============  =========  ======  ========  =====  =====  =======  ======
Row             Instance   Offset  Clock to  Cells  Wires  Arrival  Budget
                                   output
==============  =========  ======  ========  =====  =====  =======  ======
in_valid,       u_lane0    −6.0    38.9      8.5    0.3    41.7     30
in_data         u_lane3    −0.1    38.7      55.9   25.0   119.5
buf_go          u_lane0    −1.2    41.0      109.6  38.0   187.4    25
                u_lane3    2.6     36.3      41.7   11.4   92.0
ctl_flush       u_lane0    −10.8   43.0      25.5   13.9   71.6     45
                u_lane3    −7.3    42.2      77.6   39.3   151.7
core_rst_n      u_lane1    −23.7   42.1      10.5   0.4    29.4     15
scan_in         u_lane2    −4.2    0         16.5   3.6    15.9     −20
wr\_             u_stage    −46.5   38.3      22.8   16.1   30.8     0
ctl\_            u_stage    −37.4   45.3      13.8   1.2    23.0     0
me_ready        u_stage    −25.4   0         13.2   0.7    −11.5    −30
core_rst_n      u_stage    −45.4   35.1      76.3   16.2   82.3     65
scan_in         u_stage    −22.9   0         17.3   8.6    2.9      −25
==============  =========  ======  ========  =====  =====  =======  ======

The write bus has the least room. Its launching register in lane 3 sees the clock
46.5 ps before the staging buffer's mean, because the lanes' mean arrives 17 ps before
the staging buffer's at FF and the register is early within its lane. The earlier build
of run r09 gave 10.9 ps on this row, so its budget stays at 0 ps. The first derivation,
from the top of run r07 before its tree was balanced against the partitions' mean
arrival, gave 44.8 ps and a budget of 35 ps, which the balanced top broke. Minimum
output delays follow from the flat path beyond the pin in the same way (for example
in_credit, whose capturing register in the top sees the clock 43 ps after the lane's
launching register).

4.4 Check in the flat timing
----------------------------

``make flat-timing`` holds every pin of every instance (u_lane0 to u_lane3 and u_stage)
to these budgets at SS and FF in both modes, with the budgets read from the partitions'
own constraints. The worst figures of run r09 against each budget row are given in the
following table, in ps. An input's max and min are the arrival at its pins, an output's
the delay and hold time that the flat path beyond its pins needs.

==========================  =======  ========  ===========  ========  ===========
Row                         Bound    Budget    Flat, SS     Budget    Flat, FF
                                     (max)                  (min)
==========================  =======  ========  ===========  ========  ===========
lane in_valid, in_data      input    600       558.6        30        41.4
lane out\_                  output   650       519.1        0         29.2
lane buf_go                 input    650       480.0        25        81.4
lane ctl_flush              input    600       378.9        45        71.6
lane in_credit              output   600       324.7        −20       1.7
lane scan_in                input    700       573.0        −20       12.4
lane scan_out               output   700       553.4        0         1.8
stage wr\_                  input    650       470.5        0         14.8
stage ctl\_                 input    600       503.9        0         22.5
stage me_ready              input    550       458.5        −30       −17.0 (SS)
stage me\_ outputs          output   600       496.3        −30       12.2
stage scan_out              output   700       515.3        −30       28.1
==========================  =======  ========  ===========  ========  ===========

5. Stations and measured cycles
===============================

The routed top holds no station. The bus report finds no register between the ends of
any bus of section 2 on any lane, so every bus is one cycle, and each lane's copy of a
bus has the same register count as the others.

If the top's timing shows a bus short of its wire time, a station is placed in the
corridor for every lane's copy of that bus alike, so the lanes keep equal latencies. A
station on the read bus raises the read latency from 3 to 4 cycles. A station on the
write bus or on buf_go raises the write latency or the grant's lead by one cycle and
moves buf_go one row earlier, which is a change to the staging buffer's grant row (ROWS
− 4 without a station). Up to three stations fit within the specification's limit of 6
cycles on each side.

The cycle counts of each lane instance are given in the following table, from the stage
count of the plan and as measured. The RTL figures come from the latency bench
(tb/wde_latency_tb.sv) on the RTL, which timestamps every word at the R channel, the
lane FIFO write, the lane output register and the bank write. It does not measure the
grant's lead.

+----------------------------+--------------------+--------------------+----------------+
| Source                     | Read latency,      | Write latency,     | buf_go to      |
|                            | lanes 0 to 3       | lanes 0 to 3       | first write    |
+============================+====================+====================+================+
| plan, stage count          | 3, 3, 3, 3         | 3, 3, 3, 3         | 5 edges        |
+----------------------------+--------------------+--------------------+----------------+
| measured in RTL simulation | 3, 3, 3, 3         | 3, 3, 3, 3         | not yet        |
|                            |                    |                    | measured       |
+----------------------------+--------------------+--------------------+----------------+
| measured in simulation of  | not yet measured   | not yet measured   | not yet        |
| the flat netlist           |                    |                    | measured       |
+----------------------------+--------------------+--------------------+----------------+
