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
short pieces, up to 2 um on a path, that reach the clock buffers' pins. In the corridors
horizontal wires run on M2, M4 and M6, and vertical wires on M3, M5 and M7. The
partitions' abstracts block M1 to M6, so over a partition the top has only M7, which
runs vertically and over the staging buffer also carries a supply strap of each rail
every 2.7 um. No bus passes through a lane or through the staging buffer, since the
abstracts have no pins beyond the partitions' own ports. No lane holds a feedthrough,
and the four lanes stay identical.

The figures in sections 1 to 3 and 5 are measured on the top's routed database by the
bus report (``make bus-report``). It follows every wire from its partition pin through
buffers, inverters and delay cells to the register, port or partition pin at the far
end, and measures the routed length along the wire from pin to pin, without the
branches of a shared net. Where the far end is a logic gate, the report follows the gate
on to the register behind it, and the length ends at the gate. The report fails if a bus
pin, a net or a routed wire is missing, or if a wire ends anywhere other than the ends
that section 2 names. ``make bus-report-self-test`` renames one pin of the read bus and
must see the report fail.

The top of release 1.1 was placed and routed again in run r14 with the same floorplan,
pins and repeater settings, fewer hold buffers and a new clock tree, in which each
partition's clock pin hangs on a branch of its own from the root. Sections 1 to 3 and 5
give the figures of run r16, in which the bus report measured the release 1.1 top
(byte-identical to the layouts of runs r14 and r15), and section 4 gives those of run
r14. Where a figure differs materially from release 1.0 (run r11), the text gives both.

2. Long buses
=============

The long buses of the top and their ends in the routed top are listed in the following
table. Each bus is one register-to-register segment of one cycle.

+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| Bus                   | Wires | From                        | To                          | Far end placed at             |
+=======================+=======+=============================+=============================+===============================+
| read bus, lane k      | 129   | dispatcher output registers | lane k's pins               | west strip, the channel west  |
| (in_valid, in_data)   |       | (in_valid, g_output word)   |                             | of lane 0 and the north       |
|                       |       |                             |                             | corridor, x = 36 to 153 um,   |
|                       |       |                             |                             | for every lane                |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| credit return, lane k | 1     | lane k                      | credit input register,      | the gate in the north         |
| (in_credit)           |       |                             | behind one gate             | corridor at (58.5, 164.3) for |
|                       |       |                             |                             | lane 0, at the west strip's   |
|                       |       |                             |                             | north-east corner (x = 39.8   |
|                       |       |                             |                             | to 41.7 um, y = 158.1 to      |
|                       |       |                             |                             | 162.1 um) for lanes 1 to 3    |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| lane control and      | 2     | abort control's flush       | lane k (ctl_flush), code    | flush register in the west    |
| status, lane k        |       | register, lane k            | error register behind two   | strip (33.3, 138.6). Code     |
| (ctl_flush,           |       | (sts_code_error)            | gates                       | error gate in the north       |
| sts_code_error)       |       |                             |                             | corridor (175.1, 164.0)       |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| write bus, lane k     | 132   | lane k's pins               | staging buffer's ``wr_``    | staging buffer's west edge,   |
| (out_valid, out_data, |       |                             | pins                        | y = 4.6 to 30.1 um            |
| out_slot, out_last)   |       |                             |                             |                               |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| buf_go, lane k        | 1     | staging buffer's buf_go pin | lane k's pin                | staging buffer's west edge,   |
|                       |       |                             |                             | y = 11.0 to 30.2 um           |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| staging tag and abort | 27    | dispatcher and abort        | staging buffer's pins       | tile numbers in the south     |
| (ctl_tag_valid,       |       | control registers           |                             | corridor, x = 292 to 298 um.  |
| ctl_tag_expert,       |       |                             |                             | The other 15 wires at the     |
| ctl_tag_tile,         |       |                             |                             | west strip, x = 31.5 to       |
| ctl_flush, ctl_abort, |       |                             |                             | 42.6 um                       |
| ctl_abort_expert)     |       |                             |                             |                               |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| tile done             | 1     | staging buffer              | tile-done register, behind  | the gate in the west strip    |
| (sts_tile_done)       |       |                             | one gate                    | (38.4, 123.5)                 |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| core reset, each      | 1     | the reset pipeline's last   | the partition's pin         | south corridor, x = 103, 154, |
| partition             |       | register for the partition  |                             | 226 and 226 um for lanes 0 to |
| (core_rst_n)          |       |                             |                             | 3, and 176 um for the staging |
|                       |       |                             |                             | buffer                        |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| scan and scan_en,     | 9     | scan ports                  | the partition's pins        | ports on the south edge,      |
| each partition        |       |                             |                             | x = 236.6 to 261.5 um         |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+
| clock, each partition | 1     | core_clk port               | the partition's clock pin   | port on the south edge,       |
| (core_clk)            |       |                             |                             | x = 233.5 um                  |
+-----------------------+-------+-----------------------------+-----------------------------+-------------------------------+

The routed figures of each bus on each lane are given in the following table. Lengths
are in um from pin to pin, and the layer columns give each layer's share of the bus's
routed length in percent. Repeaters are the buffers, inverters and delay cells on a wire
from whichever step placed them (placement and timing repair, hold repair, the clock
tree), and the clock's are clock buffers.

=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========
Bus                      Partition  Wires    Min   Mean    Max  M2  M3  M4  M5  M6  M7  Repeaters  Stations
=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========
read bus                 lane 0       129    3.9   38.0  124.3  21  23  22  11  15   8  1 to 2     none
read bus                 lane 1       129   21.4  121.7  216.0  23  11  30   8  23   4  1 to 3     none
read bus                 lane 2       129   65.7  139.7  272.9  32   6  34   4  22   2  2 to 4     none
read bus                 lane 3       129  159.1  212.7  288.3  34   4  35   3  24   0  3 to 4     none
credit return            lane 0         1    3.9    3.9    3.9   0   1  11  88   0   0  0          none
credit return            lane 1         1   92.5   92.5   92.5  60   2  28   2   9   0  0          none
credit return            lane 2         1  197.8  197.8  197.8   5   9  22   6  57   1  2          none
credit return            lane 3         1  245.6  245.6  245.6  47   2  14   1  34   1  2          none
lane control and status  lane 0         2   68.2   71.8   75.4  34   7  27  24   8   0  0 to 3     none
lane control and status  lane 1         2    3.8   81.1  158.4   0   6  10  27  50   6  0 to 4     none
lane control and status  lane 2         2   76.4  156.7  237.0  13   4  16  15  48   4  0 to 5     none
lane control and status  lane 3         2  150.5  229.8  309.0   7   2  17  11  60   2  1 to 6     none
write bus                lane 0       132  278.5  295.7  314.0  20   2  41   6  30   0  2 to 3     none
write bus                lane 1       132  199.8  217.8  238.5  28   3  37   5  26   1  2          none
write bus                lane 2       132  121.3  138.6  157.7  31   1  33   5  28   3  1 to 2     none
write bus                lane 3       132   42.8   59.9   78.9  23   1  36   7  32   2  0          none
buf_go                   lane 0         1  309.1  309.1  309.1   7   2  54   5  32   1  3          none
buf_go                   lane 1         1  229.4  229.4  229.4  63   6  31   0   0   0  2          none
buf_go                   lane 2         1  151.2  151.2  151.2  62   4   3   1  29   0  1          none
buf_go                   lane 3         1   72.4   72.4   72.4  80   1  17   2   0   0  0          none
staging tag and abort    staging       27   42.8  249.2  515.7  23   5  29   8  23  12  1 to 9     none
tile done                staging        1  398.5  398.5  398.5  38  25  32   0   5   0  4          none
core reset               lane 0         1   23.4   23.4   23.4  86  13   0   1   0   0  2          none
core reset               lane 1         1    3.6    3.6    3.6   9  85   1   5   0   0  1          none
core reset               lane 2         1    4.1    4.1    4.1  14  81   0   5   0   0  1          none
core reset               lane 3         1   77.0   77.0   77.0  95   5   0   0   0   0  2          none
core reset               staging        1  178.0  178.0  178.0  72   2  18   8   0   0  3          none
scan and scan_en         lane 0         9  184.7  197.0  242.7   1   1  32   9  50   6  2 to 4     none
scan and scan_en         lane 1         9  114.9  126.3  167.4  13   4  29  16  32   5  1 to 3     none
scan and scan_en         lane 2         9   45.2   55.8   93.2   6  24   9  33  29   0  1 to 2     none
scan and scan_en         lane 3         9   76.2   91.9  165.5   4   5  46  27  15   3  1 to 6     none
scan and scan_en         staging        9   80.2  102.9  225.9   4   3  39   6  47   1  1 to 8     none
clock                    lane 0         1  185.8  185.8  185.8   0   0   3   8  80   9  3          none
clock                    lane 1         1  113.5  113.5  113.5   0   0   6  12  66  15  3          none
clock                    lane 2         1   42.1   42.1   42.1   4   0   4  33  18  41  5          none
clock                    lane 3         1   96.3   96.3   96.3   0   0   3  15  64  18  4          none
clock                    staging        1  120.8  120.8  120.8   0   0   3   8  83   6  2          none
=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========

No bus holds a station, so every bus is one cycle on every lane. The longest lane buses
are lane 0's write bus (up to 314 um), lane 0's buf_go (309 um), lane 3's ctl_flush
(309 um) and lane 3's read bus (up to 288 um). The read wires of lanes 1 to 3 are long
because the dispatcher's output registers for every lane are placed in the west strip and
the north corridor west of x = 154 um, above lanes 0 and 1, rather than near their lane.
M2 carries 20 to 34% of the length of the read and write buses, beside M4 and M6.

The tag and abort wires from the west strip and the tile-done wire are the longest wires
of the top, 393 to 516 um with 4 to 9 repeaters, the longest being the staging buffer's
ctl_flush (516 um, 9 repeaters). Their pins on the staging buffer lie in the south
corridor's band (y = 30.2 to 31.7 um), so the wires turn down through the west strip and
run the length of the south corridor. The twelve tile-number wires start in the south
corridor below lane 3 and are 43 to 49 um long. The staging buffer queues the tags in
tile order and the abort notices behind the full buffers, as the Ladysmith-WDE
Specification, section 5.3, states.

The last reset registers of lanes 0, 1 and 2 are placed within 24 um of their pins.
That of lane 3 is placed beside lane 2's, below lane 2 (x = 226 um), 77 um from its pin,
and the staging buffer's below lane 1 (x = 176 um), 178 um from its pin, with up to 3
repeaters. In run r11 the registers of lanes 2 and 3 and of the staging buffer were all
placed below lane 1, 59, 130 and 204 um from their pins. The scan ports lie together on
the south edge (x = 236.6 to 261.5 um), so a partition's scan wires are 45 to 243 um long
with up to 8 repeaters. The longest are the scan_en wires to lane 0 (243 um, 4
repeaters) and to the staging buffer (226 um, 8 repeaters). In run r11 the longest were
those to lane 3 (259 um, now 166 um) and to the staging buffer (322 um), and the bus
report does not show the cause of the change.

The clock runs 42 to 186 um from the core_clk port to the partitions' clock pins through
2 to 5 clock buffers, against 233 to 301 um and 4 to 6 buffers in run r11. In release
1.0 the partitions' clock pins were sinks of the top's one tree and were reached through
it. In release 1.1 each pin hangs on a branch of its own from the root, which is placed
10 um from the port, so each lane's clock wire is within 3 um of the Manhattan distance
from the port to its pin and the staging buffer's is 13 um longer than that distance.
Lane 2, whose pin lies 8 um west of the port, has the shortest wire (42 um) but the most
buffers, since its branch holds two extra buffers beside its last one that only add
delay.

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
north     west strip to lane 0       416  147  152  120     160.80      183.79
north     lane 0 to lane 1           404  135  155  114     160.78      183.38
north     lane 1 to lane 2           263  104   97   62     160.84      181.90
north     lane 2 to lane 3           133   39   58   36     160.86      181.84
north     lane 3 to staging buffer     0    0    0    0          -           -
south     west strip to lane 0        22    2    9   11       2.26       31.64
south     lane 0 to lane 1           175   34   79   62       2.19       31.64
south     lane 1 to lane 2           318   93  112  113       2.19       30.42
south     lane 2 to lane 3           435  161  156  119       2.27       32.17
south     lane 3 to staging buffer   572  157  231  184       2.19       32.03
========  ========================  ====  ===  ===  ===  =========  ==========

The busiest cuts are the north corridor beside the west strip, with 419 segments of 416
nets, or 22.3% of its horizontal tracks, and the south corridor beside the staging
buffer, with 572 segments of 572 nets, or 30.5%. The fullest layer at a cut is M6 beside
the staging buffer, at 184 of 470 tracks (39.1%). The north corridor's wires keep within
23.0 um of the lanes' edge beside the west strip, 22.6 um between lanes 0 and 1 and
21.1 um east of lane 1, where they kept within 11.5 um in run r11. No wire of the north
corridor reaches the staging buffer, whose pins all lie in the south corridor's band.

The global route of the final netlist gives the usage of the following table, with the
route stage's layers and derate, on gcells of 0.57 um. Usage is the tracks that the
wires take over the tracks left free by blockages and the derate, and the mean is taken
over the region's gcells. A peak of 100% is a gcell whose free tracks the wires fill
exactly, which is common where a blockage leaves one or two tracks free. The worst layer
of a region is the one with the highest peak, and of layers with equal peaks the one with
the higher mean.

=======================  =====  =====  =======  ================  ================
Region                   Layer  Mean   Peak     Peak at (um)      Gcells over 100%
=======================  =====  =====  =======  ================  ================
north corridor           M2     20.6%   100.0%  (47.6, 161.0)                    0
north corridor           M3      7.0%   100.0%  (8.3, 161.0)                     0
north corridor           M4     24.3%   100.0%  (47.6, 161.0)                    0
north corridor           M5      4.9%   100.0%  (43.6, 161.0)                    0
north corridor           M6     23.1%   100.0%  (47.6, 161.0)                    0
north corridor           M7      2.8%   100.0%  (42.5, 161.0)                    0
south corridor           M2     21.1%   100.0%  (293.3, 27.1)                    0
south corridor           M3      3.2%   100.0%  (2.6, 14.0)                      0
south corridor           M4     29.2%   100.0%  (304.7, 5.4)                     0
south corridor           M5      2.3%    66.7%  (263.6, 14.5)                    0
south corridor           M6     23.2%   100.0%  (295.0, 27.6)                    0
south corridor           M7      0.7%    83.3%  (2.6, 14.5)                      0
west strip, worst layer  M3     22.2%   100.0%  (2.6, 39.6)                      0
channels, worst layer    M3      0.8%    50.0%  (114.9, 160.5)                   0
over partitions          M7      0.0%     0.0%  -                                0
=======================  =====  =====  =======  ================  ================

No gcell is over its free tracks on any layer in any region. Run r11 had three, two on
M4 in the north corridor above lane 0 and one at 166.7% at lane 0's north-west corner.
Every layer of the west strip peaks at exactly 100%, so its worst layer is M3 by its
mean, and the channels' M3 and M6 tie at 50.0% in the same way. The global route puts no
wire over a partition, so that row has no peak location.

The route stage's own global route of the same layout (runs r14 and r15) reported five
gcell edges over the derated capacity, by six tracks in all, each with free physical
tracks. All lie at lane 0's north-west corner and in the north corridor just east of it
(x = 47.9 to 51.3 um, y = 160.2 to 166.4 um), where the read buses of all four lanes
turn from the west strip into the north corridor. The detailed router closed the top
with no violation. Both corridors therefore keep their 30 um.

.. figure:: ../runs/wde_top_congestion.png
   :width: 100%

   Global-route usage of the top, run r16. Each gcell shows the fuller direction over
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
longest routed wires of runs r11 and r16 (section 2) meet with the repeaters that the top's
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
| the flat netlist (r16)     |                    |                    |                |
+----------------------------+--------------------+--------------------+----------------+

On the flat netlist of release 1.1 (run r16) every word of the workload has the same
latency on its lane, over 4,253 to 4,258 read words and 6,048 write words a lane, the
same counts as in release 1.0 (run r11). A read word passes the lane's ``in_`` pins at
edge 2 and a write word the staging buffer's ``wr_`` pins at edge 1, on every lane, as
the stage count places them.
``make selftest-latency`` delays lane 2's FIFO pins by one register on the RTL and must
see the bench fail with a read latency of 4 on that lane.

The same check also measures the cycles of each long bus on its own, as section 6.3
describes. On release 2.0's flat netlist (run r19's layouts) every bus that changes in
the workload takes one cycle on every lane, and ctl_flush and sts_code_error do not
change.

6. Derivative wde8
==================

6.1 Buses
---------

The derivative wde8_top connects four wde8_lane partitions and release 2.0's staging
buffer by the buses of section 2, with the same ends, pins and corridors. Its lanes are
wider and taller (Ladysmith-WDE Specification, section 12.4), so the corridors lie at
y = 2.16 to 32.26 um (south) and y = 172.66 to 202.77 um (north), and both run from the
core's west edge to the staging buffer's west edge at x = 359.23 um. No lane holds a
feedthrough, and no bus passes through a partition.

The figures of this section are measured on wde8_top's routed database of run r21 by
the same bus report, run as ``make bus-report-wde8``, which writes ``build/bus/wde8/``.
The report finds the same far ends as in release 2.0 on every bus and partition, and
``make bus-report-self-test-wde8`` renames one pin of the read bus and must see the
report fail, as section 1 describes.

The routed figures of each bus are given in the following table, in the form of section
2. Lengths are in um from pin to pin, and the layer columns give each layer's share of
the bus's routed length in percent.

=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========
Bus                      Partition  Wires    Min   Mean    Max  M2  M3  M4  M5  M6  M7  Repeaters  Stations
=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========
read bus                 lane 0       129    4.1   41.0  137.6  23  26  21  12  12   5  1 to 2     none
read bus                 lane 1       129    4.2   81.4  196.1  27  11  31   5  24   1  1 to 3     none
read bus                 lane 2       129   36.6  121.2  249.7  32   6  35   3  23   1  1 to 4     none
read bus                 lane 3       129  138.2  211.8  309.1  31   4  34   3  27   1  2 to 6     none
credit return            lane 0         1   45.2   45.2   45.2  10   9  17  51  13   0  0          none
credit return            lane 1         1   79.1   79.1   79.1  28   8   9   7  35  12  0          none
credit return            lane 2         1  212.3  212.3  212.3  14  11  54   5  15   0  2          none
credit return            lane 3         1  301.7  301.7  301.7  24  11  30   6  29   0  3          none
lane control and status  lane 0         2   52.7   66.7   80.6  37   4  17   3  23  17  0 to 2     none
lane control and status  lane 1         2    3.9   83.4  162.9  11   4  32  14  19  21  0 to 3     none
lane control and status  lane 2         2   85.6  178.0  270.4  16   4  33  12  24  12  0 to 5     none
lane control and status  lane 3         2  161.4  255.5  349.5  12   2  23   8  46   9  1 to 5     none
write bus                lane 0       132  297.4  316.1  335.5  24   2  41   5  27   1  3          none
write bus                lane 1       132  214.0  232.5  254.6  26   3  38   4  28   1  2          none
write bus                lane 2       132  129.6  148.2  170.3  30   1  35   4  27   2  1 to 2     none
write bus                lane 3       132   45.6   64.3   85.4  27   1  35   6  29   2  0 to 1     none
buf_go                   lane 0         1  329.3  329.3  329.3   4   6  23   0  66   0  3          none
buf_go                   lane 1         1  245.4  245.4  245.4  16   0  15   6  63   0  2          none
buf_go                   lane 2         1  161.6  161.6  161.6  57   2  25   4  13   0  2          none
buf_go                   lane 3         1   80.0   80.0   80.0  16   2  52   3  27   0  1          none
staging tag and abort    staging       27   38.4  267.2  471.0  22   6  35  15  18   6  1 to 6     none
tile done                staging        1  330.0  330.0  330.0  64   4  24   1   7   0  3          none
core reset               lane 0         1    4.9    4.9    4.9   5  61  30   4   0   0  1          none
core reset               lane 1         1    3.8    3.8    3.8   7  80   9   4   0   0  1          none
core reset               lane 2         1    5.0    5.0    5.0  28  68   0   4   0   0  1          none
core reset               lane 3         1   70.0   70.0   70.0  21   5  73   1   0   0  2          none
core reset               staging        1  221.8  221.8  221.8   1   0  59  12  27   0  3          none
scan and scan_en         lane 0         9  193.3  211.4  308.1  20   5  29   8  35   3  2 to 4     none
scan and scan_en         lane 1         9  118.1  135.5  226.3  12   8  44  15  20   2  1 to 3     none
scan and scan_en         lane 2         9   42.6   59.7  142.9   1   5  27  47  19   2  1 to 2     none
scan and scan_en         lane 3         9   84.5  110.3  268.0   9   5  28  17  33   8  1 to 5     none
scan and scan_en         staging        9   90.7  123.9  328.6  17   2  26   3  49   4  1 to 6     none
clock                    lane 0         1  193.4  193.4  193.4   0   0   0   4  83  13  2          none
clock                    lane 1         1  117.6  117.6  117.6   0   2   1   4  72  21  2          none
clock                    lane 2         1   38.8   38.8   38.8   0   7   2  17  17  58  3          none
clock                    lane 3         1  111.4  111.4  111.4   0   3   0   3  71  23  2          none
clock                    staging        1  124.7  124.7  124.7   0   0   3   2  94   0  2          none
=======================  =========  =====  =====  =====  =====  ==  ==  ==  ==  ==  ==  =========  ========

No bus holds a station. The longest lane buses are lane 3's ctl_flush and
sts_code_error (up to 349.5 um), lane 0's write bus (up to 335.5 um), lane 0's buf_go
(329.3 um) and lane 3's read bus (up to 309.1 um). The same report on release 2.0's top
(run r19's layout) gives 313.9 um for lane 0's write bus and 308.3 um for its buf_go, so
the wider lanes add 21.6 and 21.0 um, as the specification's estimate of about 20 um
expected. The longest wire of the top is a staging buffer ``ctl_`` wire of 471.0 um with
up to 6 repeaters.

6.2 Corridors
-------------

The wires across the corridors are counted as in section 3, at the middle of each
channel, in the following table. The corridors hold the same horizontal tracks as
release 2.0's (781 on M2, 628 or 627 on M4 and 471 or 470 on M6).

========  ========================  ====  ===  ===  ===
Corridor  Cut                       Nets   M2   M4   M6
========  ========================  ====  ===  ===  ===
north     west strip to lane 0       404  139  146  120
north     lane 0 to lane 1           413  150  153  110
north     lane 1 to lane 2           263  101   94   68
north     lane 2 to lane 3           132   43   45   44
north     lane 3 to staging buffer     0    0    0    0
south     west strip to lane 0        24    0   13   11
south     lane 0 to lane 1           189   55   74   60
south     lane 1 to lane 2           325   95  131   99
south     lane 2 to lane 3           447  133  176  138
south     lane 3 to staging buffer   575  177  220  178
========  ========================  ====  ===  ===  ===

The busiest cuts take 413 of the north corridor's 1,880 tracks (22.0%) between lanes 0
and 1, and 575 of the south corridor's 1,878 (30.6%) beside the staging buffer, where M6
is the fullest layer at 178 of 470 tracks (37.9%). Release 2.0's busiest cuts took 22.3%
and 30.5% (section 3, run r16). The report's global route of the final netlist puts five
gcells over their free tracks, one on M4 in the north corridor and two on M3, one on M5
and one on M7 in the west strip, all at lane 0's north-west corner (x = 44.7 to 48.2 um,
y = 172.4 to 173.6 um), where the read buses of all four lanes turn into the north
corridor. The worst is 166.7% on M5 at (48.2, 172.4). The same report on release 2.0's top (run r19's layout) finds three
such gcells at the same corner, with the same peak on M5. The detailed router closed the
top, and its sign-off passed the routing checks (run r21), so the corridors keep their
30 um.

6.3 Measured cycles
-------------------

The latency check (``make latency-flat PRODUCT=wde8``) runs the latency bench of section
5 on the flat netlist of wde8_top, which is the top's final netlist linked with the final
netlists of wde8_lane and the staging buffer. It measures the read and write latencies
of every lane and the edge at which each word passes the partition pins. These give the
read bus and the write bus only within the whole path, and say nothing of the other
buses. The check therefore also measures the cycles of every long bus of section 2 on
every partition, on the RTL and on the flat netlist alike.

Each bus is sampled at both ends in the middle of every cycle of the sustained
workload. The driving end is the register that drives the bus, found by its RTL name,
which synthesis keeps, or the driving partition's output pin. The far end is the
partition pin or the top's register that receives the bus. The check finds the one lag, from 0 to 5 cycles, at which every known bit of the far end equals the
driving end over the whole run. The bus takes that many cycles, plus one where the far
end is a pin, since the register behind a partition pin loads one edge later. The check
fails if a bus that carries traffic in the workload shows no single lag, if a bus takes
different cycle counts on different lanes, or if a write bus or buf_go takes more than
one cycle, since the staging buffer's grant row counts one (Ladysmith-WDE Specification,
section 12.5). ``make selftest-latency PRODUCT=wde8`` sees lane 2's buf_go through one
more register on the RTL and must see the check fail with 2 cycles on that lane.

The measured cycles of each bus are given in the following table (run r21's netlists).
The last column gives how many of the bus's wires changed in the workload.

=====================  =========  =========  =========  =========  =======  =================
Bus                    Lane 0     Lane 1     Lane 2     Lane 3     Staging  Wires changed
=====================  =========  =========  =========  =========  =======  =================
read bus               1          1          1          1                   129 of 129
credit return          1          1          1          1                   1 of 1
ctl_flush              no change  no change  no change  no change           0 of 1
sts_code_error         no change  no change  no change  no change           0 of 1
write bus              1          1          1          1                   127 to 129 of 132
buf_go                 1          1          1          1                   1 of 1
staging tag and abort                                              1        9 of 27
tile done                                                          1        1 of 1
core reset             1          1          1          1          1        1 of 1
=====================  =========  =========  =========  =========  =======  =================

Every bus that changes in the workload takes one cycle on every lane, as the stage count
of section 5 places them. The workload has no abort and no code error, so ctl_flush and
sts_code_error never change and are not measured, and the staging buffer's
``ctl_flush``, ``ctl_abort`` and ``ctl_abort_expert`` wires are not among the 9 that
carry the tag and abort bus's measurement. The scan and clock wires are not cycle
paths. The scan shift simulation covers the scan wires, and the clock is timed by the
flat timing.

On the same run, every word has the same latency on its lane, 3 cycles on the read side
over 4,278 to 4,286 words a lane and 3 cycles on the write side over 6,048 words a lane,
and a read word passes the lane's ``in_`` pins at edge 2 and a write word the staging
buffer's ``wr_`` pins at edge 1, on every lane, as in release 2.0.

6.4 Timing of the buses
-----------------------

The flat timing of run r21 (``make flat-timing PRODUCT=wde8``, with sign-off's netlists
and extraction) passes at SS and FF in both modes. The worst setup slack of each bus at
SS in mode func is given in the following table, in ps, from the driving register to
the first register behind the far pin.

=======================  ======  ======  ======  ======  =======
Bus                      Lane 0  Lane 1  Lane 2  Lane 3  Staging
=======================  ======  ======  ======  ======  =======
read bus                 474.8   347.4   267.2   258.4
credit return            644.7   583.5   469.5   368.5
ctl_flush                453.0   355.6   228.3   209.1
sts_code_error           349.5   412.2   341.0   275.7
write bus                250.5   352.4   405.3   491.3
buf_go                   374.7   463.1   498.5   566.9
staging tag and abort                                    195.4
tile done                                                425.8
core reset               356.7   420.3   408.4   337.0   207.1
=======================  ======  ======  ======  ======  =======

Lane 0's write bus, the longest bus without a possible station, keeps 250.5 ps. The
staging buffer's pins take their worst arrivals at 494.9 ps on ``wr_``, 492.2 ps on
``ctl_`` and 398.2 ps on buf_go at SS, against budgets of 650, 600 and 650 ps. The
derivative's port budgets are release 2.0's (Ladysmith-WDE Specification, section 12.7),
and the least room to any of them is 5.6 ps, on lane 2's scan inputs at SS (run r23;
13.9 ps in run r21).
