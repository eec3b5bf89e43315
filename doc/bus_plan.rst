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
holds back a quarter of the tracks of every layer. The clock's only M2 and M3 are the
short pieces, up to 4 um on a path, that reach the clock buffers' pins. In the corridors
horizontal wires run on M2, M4 and M6, and vertical wires on M3, M5 and M7. The
partitions' abstracts block M1 to M6, so over a partition the top has only M7, which
runs vertically and over the staging buffer also carries a supply strap of each rail
every 2.7 um. No bus passes through a lane or through the staging buffer, since the
abstracts have no pins beyond the partitions' own ports. No lane holds a feedthrough,
and the four lanes stay identical.

The figures in sections 1 to 3 and 5 are measured on the top's routed database of run
r11 by the bus report (``make bus-report``). It follows every wire from its partition
pin through buffers and inverters to the register, port or partition pin at the far
end, and measures the routed length along the wire from pin to pin, without the
branches of a shared net. Where the far end is a logic gate, the report follows the gate
on to the register behind it, and the length ends at the gate. The report fails if a bus
pin, a net or a routed wire is missing, or if a wire ends anywhere other than the ends
that section 2 names. ``make bus-report-self-test`` renames one pin of the read bus and
must see the report fail.

The top of release 1.1 (run r14) was placed and routed again with the same floorplan,
pins and repeater settings, a new clock tree and fewer hold buffers. The bus report was
not run on it, so sections 1 to 3 and 5 give the figures of run r11; section 4 gives
those of run r14.

2. Long buses
=============

The long buses of the top and their ends in the routed top are listed in the following
table. Each bus is one register-to-register segment of one cycle.

+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| Bus                   | Wires | From                        | To                          | Far end placed at             |
+=======================+=======+=============================+=============================+===============================+
| read bus, lane k      | 129   | dispatcher output registers | lane k's pins               | west strip and north          |
| (in_valid, in_data)   |       | (in_valid, g_output word)   |                             | corridor, x = 36 to 151 um,   |
|                       |       |                             |                             | for every lane                |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| credit return, lane k | 1     | lane k                      | credit input register,      | the gate in the north         |
| (in_credit)           |       |                             | behind one gate             | corridor at x = 58.5 um for   |
|                       |       |                             |                             | lane 0, at the west strip's   |
|                       |       |                             |                             | east edge (x = 40 to 41 um)   |
|                       |       |                             |                             | for lanes 1 to 3              |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| lane control and      | 2     | abort control's flush       | lane k (ctl_flush), code    | flush register in the west    |
| status, lane k        |       | register, lane k            | error register behind two   | strip (32.4, 139.5). Code     |
| (ctl_flush,           |       | (sts_code_error)            | gates                       | error gate in the north       |
| sts_code_error)       |       |                             |                             | corridor (175.3, 164.0)       |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| write bus, lane k     | 132   | lane k's pins               | staging buffer's ``wr_``    | staging buffer's west edge,   |
| (out_valid, out_data, |       |                             | pins                        | y = 4.6 to 30.1 um            |
| out_slot, out_last)   |       |                             |                             |                               |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| buf_go, lane k        | 1     | staging buffer's buf_go pin | lane k's pin                | staging buffer's west edge,   |
|                       |       |                             |                             | y = 11.0 to 30.2 um           |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| staging tag and abort | 27    | dispatcher and abort        | staging buffer's pins       | tile numbers in the south     |
| (ctl_tag_valid,       |       | control registers           |                             | corridor, x = 293 to 301 um.  |
| ctl_tag_expert,       |       |                             |                             | The other 15 wires at the     |
| ctl_tag_tile,         |       |                             |                             | west strip, x = 31 to 43 um   |
| ctl_flush, ctl_abort, |       |                             |                             |                               |
| ctl_abort_expert)     |       |                             |                             |                               |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| tile done             | 1     | staging buffer              | tile-done register, behind  | the gate in the west strip    |
| (sts_tile_done)       |       |                             | one gate                    | (41.0, 120.8)                 |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| core reset, each      | 1     | the reset pipeline's last   | the partition's pin         | south corridor, x = 103, 153, |
| partition             |       | register for the partition  |                             | 172 and 174 um for lanes 0 to |
| (core_rst_n)          |       |                             |                             | 3, and 154 um for the staging |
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
read bus                 lane 0       129    3.5   38.6  118.1  19  24  24  14  14   6  1 to 2     none
read bus                 lane 1       129   22.2  123.1  213.2  30  11  28   8  18   4  1 to 4     none
read bus                 lane 2       129   63.3  142.6  233.3  34   6  34   4  20   1  2 to 4     none
read bus                 lane 3       129  170.2  216.5  300.7  32   4  35   3  25   1  3 to 5     none
credit return            lane 0         1    3.6    3.6    3.6   0   0  12  88   0   0  0          none
credit return            lane 1         1  100.4  100.4  100.4  18   7  50   3  22   0  0          none
credit return            lane 2         1  193.6  193.6  193.6  38   6  26   7  20   4  1          none
credit return            lane 3         1  248.4  248.4  248.4  43   3  45   2   7   0  2          none
lane control and status  lane 0         2   49.6   62.4   75.3  25   4  52  18   1   0  0 to 2     none
lane control and status  lane 1         2    3.6   74.4  145.1   0   4  17  17  49  13  0 to 3     none
lane control and status  lane 2         2   77.9  149.4  220.8  19   2  22   9  40   7  0 to 4     none
lane control and status  lane 3         2  149.8  221.4  293.0   1   2  40   6  47   5  1 to 5     none
write bus                lane 0       132  280.0  295.7  313.8  21   2  42   6  29   0  2 to 3     none
write bus                lane 1       132  199.8  217.6  236.0  26   3  38   4  27   1  2          none
write bus                lane 2       132  122.0  138.7  158.0  31   2  33   5  27   2  1          none
write bus                lane 3       132   42.8   60.0   80.5  24   1  37   6  30   2  0          none
buf_go                   lane 0         1  307.7  307.7  307.7  29   6  33   1  31   0  3          none
buf_go                   lane 1         1  229.2  229.2  229.2   1   2  53   4  40   0  2          none
buf_go                   lane 2         1  150.8  150.8  150.8   0   0  65   5  29   0  1          none
buf_go                   lane 3         1   72.4   72.4   72.4  96   3   1   0   0   0  0          none
staging tag and abort    staging       27   40.1  248.2  493.0   9   3  32   8  34  13  1 to 7     none
tile done                staging        1  392.3  392.3  392.3  40  25  24   0  12   0  4          none
core reset               lane 0         1   23.5   23.5   23.5  86  13   0   1   0   0  2          none
core reset               lane 1         1    5.4    5.4    5.4  35  61   0   4   0   0  1          none
core reset               lane 2         1   58.6   58.6   58.6  89   5   6   0   0   0  1          none
core reset               lane 3         1  130.1  130.1  130.1  91   3   6   0   0   0  3          none
core reset               staging        1  204.4  204.4  204.4   2   2  51   8  36   1  3          none
scan and scan_en         lane 0         9  184.3  190.4  197.5   6   2  26   4  51  10  2 to 3     none
scan and scan_en         lane 1         9  115.1  120.5  127.2   8  10  29  11  37   6  1 to 2     none
scan and scan_en         lane 2         9   45.2   60.8  137.9   4  21  17  27  27   5  1 to 2     none
scan and scan_en         lane 3         9   76.5  102.4  259.3  21   8  27  18  21   5  1 to 6     none
scan and scan_en         staging        9   80.4  113.8  322.2  29   4  31   4  32   1  1 to 8     none
clock                    lane 0         1  232.6  232.6  232.6   0   0   5   3  81  11  6          none
clock                    lane 1         1  233.3  233.3  233.3   0   1   5   2  80  11  6          none
clock                    lane 2         1  270.9  270.9  270.9   0   1   0   4  86   8  6          none
clock                    lane 3         1  301.3  301.3  301.3   0   1   0   4  88   7  6          none
clock                    staging        1  233.8  233.8  233.8   0   0   1   2  85  11  4          none
=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========

No bus holds a station, so every bus is one cycle on every lane. The longest lane buses
are lane 0's write bus (up to 314 um), lane 0's buf_go (308 um) and lane 3's read bus (up
to 301 um). The read wires of lanes 1 to 3 are long because the dispatcher's output
registers for every lane are placed in the west strip and the north corridor west of
x = 151 um, above lanes 0 and 1, rather than near their lane. M2 carries 19 to 34% of
the length of the read and write buses, beside M4 and M6.

The tag and abort wires from the west strip and the tile-done wire are the longest wires
of the top, 392 to 493 um with 4 to 7 repeaters. Their pins on the staging buffer lie in
the south corridor's band (y = 30.2 to 31.7 um), so the wires turn down through the west
strip and run the length of the south corridor. The twelve tile-number wires start in
the south corridor below lane 3 and are 40 to 48 um long. The staging buffer
queues the tags in tile order and the abort notices behind the full buffers, as the
Ladysmith-WDE Specification, section 5.3, states.

The last reset registers of lanes 0 and 1 are placed within 24 um of their pins. Those of
lanes 2 and 3 and of the staging buffer are placed below lane 1 (x = 154 to 174 um),
59, 130 and 204 um from their pins, with up to 3 repeaters. The scan ports lie together
on the south edge (x = 236 to 262 um), so a partition's scan wires are 45 to 322 um long
with up to 8 repeaters. The longest are the scan_en wires to lane 3 (259 um, 6
repeaters) and to the staging buffer (322 um, 8 repeaters). The clock runs 233 to 301 um
from the core_clk port to the partitions' clock pins through 4 to 6 clock buffers.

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
north     west strip to lane 0       405  149  142  119     160.80      185.95
north     lane 0 to lane 1           407  142  150  115     160.78      186.44
north     lane 1 to lane 2           265  104  101   60     160.84      172.30
north     lane 2 to lane 3           134   42   52   40     160.78      171.60
north     lane 3 to staging buffer     0    0    0    0          -           -
south     west strip to lane 0        31    5   13   13       2.38       32.02
south     lane 0 to lane 1           176   42   74   60       2.26       31.64
south     lane 1 to lane 2           321   78  121  122       2.26       32.02
south     lane 2 to lane 3           439  151  173  115       2.27       32.08
south     lane 3 to staging buffer   572  155  224  193       2.19       32.08
========  ========================  ====  ===  ===  ===  =========  ==========

The busiest cuts are the north corridor beside the west strip, with 410 segments of 405
nets, or 21.8% of its horizontal tracks, and the south corridor beside the staging
buffer, with 572 segments of 572 nets, or 30.5%. The fullest layer at a cut is M6 beside
the staging buffer, at 193 of 470 tracks (41.1%). The north corridor's wires keep close
to the lanes' edge, within 11.5 um of it east of lane 1, 25.7 um between lanes 0 and 1
and 25.2 um beside the west strip. No wire of the north corridor reaches the staging
buffer, whose pins all lie in the south corridor's band.

The global route of the final netlist gives the usage of the following table, with the
route stage's layers and derate, on gcells of 0.57 um. Usage is the tracks that the
wires take over the tracks left free by blockages and the derate, and the mean is taken
over the region's gcells. A peak of 100% is a gcell whose free tracks the wires fill
exactly, which is common where a blockage leaves one or two tracks free. The worst layer
of a region is the one with the highest peak.

=======================  =====  =====  =======  ================  ================
Region                   Layer  Mean   Peak     Peak at (um)      Gcells over 100%
=======================  =====  =====  =======  ================  ================
north corridor           M2     20.6%   100.0%  (44.2, 161.0)                    0
north corridor           M3      6.9%   100.0%  (40.8, 161.0)                    0
north corridor           M4     24.3%   116.7%  (77.8, 166.2)                    2
north corridor           M5      4.9%   100.0%  (43.6, 161.0)                    0
north corridor           M6     23.2%   100.0%  (47.0, 161.0)                    0
north corridor           M7      3.0%   100.0%  (13.4, 161.0)                    0
south corridor           M2     21.4%   100.0%  (174.7, 25.9)                    0
south corridor           M3      3.1%    87.5%  (2.6, 3.1)                       0
south corridor           M4     29.3%   100.0%  (202.1, 10.0)                    0
south corridor           M5      2.4%   100.0%  (337.7, 2.6)                     0
south corridor           M6     23.6%   100.0%  (295.5, 27.1)                    0
south corridor           M7      0.7%    83.3%  (337.7, 28.8)                    0
west strip, worst layer  M5     19.6%   166.7%  (48.2, 160.5)                    1
channels, worst layer    M3      0.2%    50.0%  (114.9, 160.5)                   0
over partitions          M7      0.0%    25.0%  (112.6, 32.8)                    0
=======================  =====  =====  =======  ================  ================

Three gcells are over their free tracks, all in the north corridor above lane 0. One
lies at lane 0's north-west corner, where the read buses of all four lanes turn from
the west strip into the north corridor, and two lie on M4 at x = 77.8 um. The route
stage's own global route reported three gcells of the same area over by one or two
tracks (at x = 48.2 and 56.7 um, y = 160.2 to 165.9 um), each with free physical
tracks, and the detailed router closed the top with no violation (run r11). Both
corridors therefore keep their 30 um.

.. figure:: ../runs/wde_top_congestion.png
   :width: 100%

   Global-route usage of the top, run r11. Each gcell shows the fuller direction over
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
| wde_lane  | in_valid, in_data                    | 600       | 10        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | in_credit                            |           |           | 600       | −20       |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | out_valid, out_data, out_slot,       |           |           | 650       | 0         |
|           | out_last                             |           |           |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | buf_go                               | 650       | 25        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | ctl_flush                            | 600       | 35        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | sts_code_error                       |           |           | 600       | 0         |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | core_rst_n                           | 400       | 10        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_lane  | scan_in, scan_out                    | 650       | −20       | 650       | −15       |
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
| wde_stage | me_ready and the ``me_`` outputs     | 550       | −40       | 600       | −30       |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_stage | core_rst_n                           | 400       | 65        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde_stage | scan_in, scan_out                    | 600       | −30       | 600       | −30       |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+

4.2 Maximum delays
------------------

A budget splits the 1.0 ns cycle between the partition and the top. An input delay d
leaves the partition 1.0 − d − 0.03 ns from its pin to its first register, and an output
delay d leaves it the same from its last register to its pin. Between two partitions the
top's wire has d_in + d_out − 1.0 ns, 0.30 ns on the write bus and buf_go, which the
longest routed wires of run r11 (section 2) meet with the repeaters that the top's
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
partition. The budget keeps at least 15 ps below the smallest sum over all instances of
the partition in the builds of the balanced top in run r09, since the tree builder
places the partitions' mean arrivals only to within about 15 ps from one build to the
next. ``make flat-timing`` prints the split for every instance, with the credit that the
flat timing gives for the clock path that the launching and the capturing registers
share (crpr). The following table gives it at FF in func mode from run r14 (release
1.1), for lanes 0 and 3 on the rows whose length depends on the lane, for the lane with
the smallest sum on the others, and for the staging buffer.

==============  =========  ======  ========  =====  =====  =======  ======  ======
Row             Instance   Offset  Clock to  Cells  Wires  Arrival  CRPR    Budget
                                   output
==============  =========  ======  ========  =====  =====  =======  ======  ======
in_valid,       u_lane0    −18.4   36.8      7.1    0.3    25.8     −3.7    10
in_data         u_lane3    6.4     37.4      51.5   21.4   116.7    −3.7
buf_go          u_lane0    −26.0   41.3      111.5  39.1   165.9    −3.7    25
                u_lane3    −5.3    37.1      29.4   9.6    70.8     −3.7
ctl_flush       u_lane0    −19.9   34.9      38.1   10.3   63.4     −3.7    35
                u_lane3    0.7     33.6      97.5   41.6   173.4    −3.7
core_rst_n      u_lane2    −21.3   45.2      9.5    0.4    33.7     −3.7    10
scan_in         u_lane2    −4.1    0         16.2   3.5    15.7     0       −20
wr\_            u_stage    −37.0   38.4      19.5   4.2    25.1     −3.7    0
ctl\_           u_stage    −35.8   49.6      14.9   3.9    32.6     −3.7    0
me_ready        u_stage    −18.5   0         12.8   0.6    −5.2     0       −40
core_rst_n      u_stage    −35.8   34.2      64.1   31.9   94.4     −3.7    65
scan_in         u_stage    −17.6   0         22.5   13.1   18.0     0       −30
==============  =========  ======  ========  =====  =====  =======  ======  ======

In run r14 the input rows closest to their budgets are lane 0's in_valid and in_data
(25.8 ps against 10 ps) and lane 2's core_rst_n (33.7 ps against 10 ps), with 15.8 and
23.7 ps to spare; the least room over all rows, outputs included, is 12.5 ps, at lane
3's scan outputs. These figures use sign-off's netlists and extraction of each level.
The launching registers now sit 18 to 37 ps before the
staging buffer's mean at FF, because the top's clock plan of release 1.1 feeds the
staging buffer through a branch of its own that is at its shortest, and its registers
see the clock about 10 ps after the top's at FF (run r14, build G). The credit for the shared clock path is
3.7 ps on every row, since the launching and capturing registers share only the root
buffer of the top's tree. Release 1.1 changes no budget: its clock plan was built once,
and build C of run r14, whose lanes hung on the built tree 13 to 26 ps after the top's
registers, gave lane 0's in_data row only 19.4 ps, 9.4 ps above its budget. In the
earlier builds of run r09 the write bus gave 10.9 ps, so its budget stays at 0 ps. The
first derivation, from the top of run r07 before its tree was balanced against the
partitions' mean arrival, gave 44.8 ps and a budget of 35 ps, which the balanced top
broke. Minimum output delays follow from the flat path beyond the pin in the same way.

4.4 Check in the flat timing
----------------------------

``make flat-timing`` holds every pin of every instance (u_lane0 to u_lane3 and u_stage)
to these budgets at SS and FF in both modes, with the budgets read from the partitions'
own constraints. The worst figures of run r14 against each budget row are given in the
following table, in ps, over both modes and all instances. An input's max and min are
the arrival at its pins, an output's the delay and hold time that the flat path beyond
its pins needs.

==========================  =======  ========  ===========  ========  ===========
Row                         Bound    Budget    Flat, SS     Budget    Flat, FF
                                     (max)                  (min)
==========================  =======  ========  ===========  ========  ===========
lane in_valid, in_data      input    600       523.2        10        25.4
lane out\_                  output   650       481.0        0         26.4
lane buf_go                 input    650       454.2        25        61.7
lane ctl_flush              input    600       395.3        35        63.4
lane in_credit              output   600       329.7        −20       17.8
lane scan_in                input    650       524.0        −20       −3.4 (SS)
lane scan_out               output   650       620.1        −15       −2.5
stage wr\_                  input    650       436.2        0         21.1
stage ctl\_                 input    600       518.6        0         32.1
stage me_ready              input    550       451.9        −40       −17.0 (SS)
stage me\_ outputs          output   600       499.2        −30       3.5
stage scan_out              output   600       526.5        −30       14.9
==========================  =======  ========  ===========  ========  ===========

Every row holds at both corners in both modes. The least room is 12.5 ps, on lane 3's
scan outputs at FF (14.0 ps on lane 3's scan_in in run r11), and the least room to a
maximum is 29.9 ps, on the lanes' scan outputs at SS. The figures use sign-off's
netlists and extraction of each level; with the layout's own extraction the same build
left 5.9 ps on lane 2's scan_in at SS.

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

The cycle counts of each lane instance are measured by the latency bench
(tb/wde_latency_tb.sv) in the sustained workload, on the RTL (``make latency-rtl``) and
on the flat netlist (``make latency-flat``), which is the top's final netlist linked with
the final netlists of the lanes and the staging buffer. The bench probes only objects
that a netlist keeps: the AXI4 R channel at the ports, the lanes' ``in_`` and ``out_``
pins, the staging buffer's ``wr_`` pins, and the pins of the FIFO and bank macros. It
matches every word by its data, counts each latency from edge 0 to the macro write as
the Ladysmith-WDE Specification, section 7, defines it, and notes the edge at which the
word passes the partition pins. The netlist runs without cell delays, so it checks the
register count of every path, and the timing of those paths is left to the flat timing.
The bench does not measure the grant's lead.

The results of each lane instance are given in the following table, beside the stage
count of the plan.

+----------------------------+--------------------+--------------------+----------------+
| Source                     | Read latency,      | Write latency,     | buf_go to      |
|                            | lanes 0 to 3       | lanes 0 to 3       | first write    |
+============================+====================+====================+================+
| plan, stage count          | 3, 3, 3, 3         | 3, 3, 3, 3         | 5 edges        |
+----------------------------+--------------------+--------------------+----------------+
| measured in RTL simulation | 3, 3, 3, 3         | 3, 3, 3, 3         | not measured   |
+----------------------------+--------------------+--------------------+----------------+
| measured in simulation of  | 3, 3, 3, 3         | 3, 3, 3, 3         | not measured   |
| the flat netlist (r11)     |                    |                    |                |
+----------------------------+--------------------+--------------------+----------------+

On the flat netlist every word of the workload has the same latency on its lane, over
4,253 to 4,258 read words and 6,048 write words a lane. A read word passes the lane's
``in_`` pins at edge 2 and a write word the staging buffer's ``wr_`` pins at edge 1, on
every lane, as the stage count places them. ``make selftest-latency`` delays lane 2's
FIFO pins by one register on the RTL and must see the bench fail with a read latency of
4 on that lane.
