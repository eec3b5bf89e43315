======================
Ladysmith-WDE Bus Plan
======================

1. Corridors
============

The top connects the west strip, the four lanes and the staging buffer through two
corridors, 30 um high, which run from the west strip (x = 43 um) to the staging buffer's
west edge (x = 309 um) above and below the lane row. The north corridor carries the read
side and the control of the partitions, and the south corridor the write side, the core
reset, scan and the clock trunk. Horizontal wires use M4 and M6, which the top uses only
in the corridors. Vertical wires use M5 within a corridor to reach the partitions' pins,
and M7, which runs vertically over the whole die, to cross a corridor or a partition.

No bus passes through a lane or through the staging buffer. Lane 0's write bus and lane
3's read bus pass the other lanes in the corridors, so no lane holds a feedthrough, and
the four lanes stay identical. All lengths and repeater counts in this document are plan
estimates (est.) that the top's placement replaces. They take a lane's ``in_`` pins at
the centre of its north edge, its ``out_`` pins about 15 um from its west edge, the
dispatcher at x = 33 um and a repeater about every 70 um.

2. Long buses
=============

The long buses of the top are listed in the following table. Each bus is one
register-to-register segment of one cycle, and no station is planned.

+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| Bus                  | From, to           | Wires | Corridor,      | Length (est.)  | Repeaters  | Stations  | Cycles |
|                      |                    |       | layers         |                | per wire   |           |        |
|                      |                    |       |                |                | (est.)     |           |        |
+======================+====================+=======+================+================+============+===========+========+
| read bus, lane k     | dispatcher output  | 129   | north, M4 and  | 60, 125, 190,  | 0, 1, 2, 3 | none      | 1      |
| (in_valid, in_data)  | register, lane k   |       | M6, M5 to the  | 255 um for k = |            |           |        |
|                      | input register     |       | pins           | 0 to 3         |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| credit return, lane  | lane k, credit     | 1     | north, as      | as above       | as above   | none      | 1      |
| k (in_credit)        | input register     |       | above          |                |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| lane control and     | top and lane k     | 2     | north, as      | as above       | as above   | none      | 1      |
| status (ctl_flush,   |                    |       | above          |                |            |           |        |
| sts_code_error)      |                    |       |                |                |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| write bus, lane k    | lane k output      | 132   | south, M4 and  | 255, 190, 125, | 3, 2, 1, 0 | none      | 1      |
| (out_valid,          | register, staging  |       | M6, M5 from    | 60 um for k =  |            |           |        |
| out_data, out_slot,  | input register     |       | the pins       | 0 to 3         |            |           |        |
| out_last)            |                    |       |                |                |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| buf_go, lane k       | staging buf_go     | 1     | south, as      | as above       | as above   | none      | 1      |
|                      | register, lane k   |       | above          |                |            |           |        |
|                      | input register     |       |                |                |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| staging tag and      | dispatcher and     | 27    | north, M4 and  | 285 um         | 4          | none      | 1      |
| abort                | abort control,     |       | M6             |                |            |           |        |
| (ctl_tag_valid,      | staging input      |       |                |                |            |           |        |
| ctl_tag_expert,      | registers          |       |                |                |            |           |        |
| ctl_tag_tile,        |                    |       |                |                |            |           |        |
| ctl_flush,           |                    |       |                |                |            |           |        |
| ctl_abort,           |                    |       |                |                |            |           |        |
| ctl_abort_expert)    |                    |       |                |                |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| tile done            | staging buffer,    | 1     | north, M4 and  | 285 um         | 4          | none      | 1      |
| (sts_tile_done)      | abort control      |       | M6             |                |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| core reset, each     | reset pipeline,    | 1     | south, M4 and  | up to 285 um   | up to 4    | none      | 1      |
| partition            | the partition's    |       | M6             |                |            |           |        |
|                      | last reset         |       |                |                |            |           |        |
|                      | register beside    |       |                |                |            |           |        |
|                      | its core_rst_n pin |       |                |                |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| scan and scan_en,    | south edge ports   | 9     | south, M5 and  | under 40 um    | 0          | none      | shift  |
| each partition       | below the          |       | M7             |                |            |           | only   |
|                      | partition,         |       |                |                |            |           |        |
|                      | partition pins     |       |                |                |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+
| clock trunk          | core_clk port at x | 1     | south, M6, M5  | about 150 um   | clock      | none      | none   |
|                      | = 226 um, lane and |       | and M7 to the  | to lane 0, 85  | buffers    |           |        |
|                      | staging clock      |       | pins           | um to the      | about      |           |        |
|                      | pins, west strip   |       |                | staging        | every 100  |           |        |
|                      |                    |       |                | buffer, 200 um | um         |           |        |
|                      |                    |       |                | to the west    |            |           |        |
|                      |                    |       |                | strip          |            |           |        |
+----------------------+--------------------+-------+----------------+----------------+------------+-----------+--------+

The tag and abort path enters the staging buffer within the north corridor's band, where
only lane 3's read bus is left, because the south corridor is full at the staging
buffer's west edge with the write buses (section 3). The staging buffer queues the tags
in tile order and the abort notices behind the full buffers, as the Ladysmith-WDE
Specification, section 5.3, states.

3. Wire counts and track supply
===============================

A corridor has two horizontal layers for the top, with the pitches and track counts of
the following table.

==============================  =====  ===============  ===============
Layer                           Pitch  Tracks in 24 um  Tracks in 30 um
==============================  =====  ===============  ===============
M4                              48 nm  500              625
M6                              64 nm  375              468
Both                                   875              1,093
Half, planned for signal wires         437              546
==============================  =====  ===============  ===============

Half of the tracks are planned for signal wires, which leaves the rest for power,
repeater pin access and detours. The first floorplan had 24 um corridors and counted 520
wires in the north corridor and 580 in the south, against 437. The write sideband was
then trimmed (the staging buffer counts rows and buffer parity itself) and the corridors
widened to 30 um.

The wires in each gap along the corridors are given in the following table. A lane's
read group is 132 wires (read bus, credit, flush and code error), its write group 133
(write bus and buf_go), the staging buffer's control 28 wires, and each partition's
reset and scan 10 wires, counted as if they ran the corridor's length, which is
conservative. The clock trunk takes about 3 tracks (est.).

========================  ==================  ==========================
Gap                       North corridor      South corridor
========================  ==================  ==========================
west strip to lane 0      4 × 132 + 28 = 556  5 × 10 + 3 = 53
lane 0 to lane 1          3 × 132 + 28 = 424  133 + 4 × 10 + 3 = 176
lane 1 to lane 2          2 × 132 + 28 = 292  2 × 133 + 3 × 10 + 3 = 299
lane 2 to lane 3          132 + 28 = 160      3 × 133 + 2 × 10 + 3 = 422
lane 3 to staging buffer  28                  4 × 133 + 10 + 3 = 545
========================  ==================  ==========================

The busiest points are the north corridor beside the west strip, with 556 wires or 50.9%
of its M4 and M6 tracks, and the south corridor beside the staging buffer, with 545
wires or 49.9%. The north corridor is 10 wires over the half-track plan. The top's
global route decides, and its congestion map goes into the run record. If it overflows,
both corridors grow by 1 um, which adds 36 tracks each (18 at half), and the die by 2 um
in height.

4. Partition port budgets
=========================

The partition port budgets are given in the following table. Each is an input or output
delay on core_clk at the partition's pin, counted from the mean clock arrival, and the
hold budget is 0 ns on all ports.

+--------------+--------------------------------------+----------+----------+------------------------+
| Partition    | Ports                                | Input    | Output   | Far end                |
|              |                                      | delay    | delay    |                        |
+==============+======================================+==========+==========+========================+
| wde_lane     | in_valid, in_data                    | 0.60 ns  |          | dispatcher output      |
|              |                                      |          |          | register               |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_lane     | in_credit                            |          | 0.60 ns  | credit input register  |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_lane     | ctl_flush                            | 0.60 ns  |          | abort control          |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_lane     | sts_code_error                       |          | 0.60 ns  | event crossing         |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_lane     | out_valid, out_data, out_slot,       |          | 0.65 ns  | staging input register |
|              | out_last                             |          |          |                        |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_lane     | buf_go                               | 0.65 ns  |          | staging buf_go         |
|              |                                      |          |          | register               |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_lane,    | core_rst_n                           | 0.40 ns  |          | reset pipeline         |
| wde_stage    |                                      |          |          | register               |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_lane,    | scan_in, scan_out                    | 0.40 ns  | 0.40 ns  | scan ports             |
| wde_stage    |                                      |          |          |                        |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_stage    | wr_valid, wr_data, wr_slot, wr_last  | 0.65 ns  |          | lane output register   |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_stage    | buf_go                               |          | 0.65 ns  | lane buf_go input      |
|              |                                      |          |          | register               |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_stage    | ctl_tag_valid, ctl_tag_expert,       | 0.60 ns  |          | dispatcher and abort   |
|              | ctl_tag_tile, ctl_flush, ctl_abort,  |          |          | control                |
|              | ctl_abort_expert                     |          |          |                        |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_stage    | sts_tile_done                        |          | 0.60 ns  | abort control          |
+--------------+--------------------------------------+----------+----------+------------------------+
| wde_stage    | me_ready and the ``me_`` outputs     | 0.40 ns  | 0.40 ns  | matrix engine, on the  |
|              |                                      |          |          | top's own budget       |
+--------------+--------------------------------------+----------+----------+------------------------+

A budget splits the 1.0 ns cycle between the partition and the top. An input delay d
leaves the partition 1.0 − d − 0.03 ns from its pin to its first register, and an output
delay d leaves it the same from its last register to its pin. Between two partitions the
top's wire has d_in + d_out − 1.0 ns. Between a register of the top and a partition it
has the partition's delay less the register's clock-to-output time of about 0.07 ns at
SS (est.). The following table gives the resulting wire time for the longest wire of
each bus.

====================================  ===========================  ===================  =============
Bus                                   Wire time                    Longest wire (est.)  Needed (est.)
====================================  ===========================  ===================  =============
read bus, lane 3                      0.60 − 0.07 = 0.53 ns        255 um               2.1 ps/um
credit, flush and code error, lane 3  0.53 ns                      255 um               2.1 ps/um
write bus, lane 0                     0.65 + 0.65 − 1.0 = 0.30 ns  255 um               1.2 ps/um
buf_go, lane 0                        0.65 + 0.65 − 1.0 = 0.30 ns  255 um               1.2 ps/um
staging tag and abort                 0.60 − 0.07 = 0.53 ns        285 um               1.9 ps/um
core reset, last register to the pin  0.40 − 0.07 = 0.33 ns        under 20 um          not limiting
====================================  ===========================  ===================  =============

A repeated M4 or M6 wire at SS is taken as about 1 ps/um (est.), so all buses close in
one cycle without a station, with the least margin on the write buses and buf_go. The
lane's input and the staging buffer's write ports have their first register at the pin,
and the lane's and staging buffer's outputs leave from a register at the pin. Their
internal share of 0.32 ns therefore holds only a clock-to-output time or a setup time
and a short wire, and the rest of the cycle goes to the corridor. The last register of
the core reset pipeline for each partition is placed in the south corridor beside that
partition's pin.

5. Stations and measured cycles
===============================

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
