===============================
Ladysmith-WDE Integration Notes
===============================

1. Instances and orientation
============================

The chip carries two instances of wde_top, one for each matrix engine. Each instance has
a separate AXI4 read port to the NoC, router link, AHB-Lite slave (32 bytes of registers
in an 8-bit address window), interrupt and set of 24 scan chains. The two instances are
identical, and each is 469.044 um wide and 193.050 um high.

Figures marked (est.) rest on the SRAMs' typical-only models or on the specification's
macro power estimates (section 7). Figures marked with a run were measured in that run.
Run r14 is the final sign-off of every level (release 1.1); run r11 was that of
release 1.0.

The AXI4 port must stay on the west edge, towards the NoC, and the matrix-engine port on
the east edge, against its matrix engine. The orientations are therefore limited to
those of the following table, named as in DEF.

===========  ==========  ==========  ===============================  ===============================  =======
Orientation  West edge   East edge   North edge                       South edge                       Allowed
===========  ==========  ==========  ===============================  ===============================  =======
R0 (N)       ``axi_``    ``me_``     ``rt_``, ``ahb_``, irq, fab_clk  core_clk, core_rst_n, ``scan_``  yes
MX (FS)      ``axi_``    ``me_``     core_clk, core_rst_n, ``scan_``  ``rt_``, ``ahb_``, irq, fab_clk  yes
MY (FN)      ``me_``     ``axi_``    ``rt_``, ``ahb_``, irq, fab_clk  core_clk, core_rst_n, ``scan_``  no
R180 (S)     ``me_``     ``axi_``    core_clk, core_rst_n, ``scan_``  ``rt_``, ``ahb_``, irq, fab_clk  no
===========  ==========  ==========  ===============================  ===============================  =======

A rotation by 90 or 270 degrees would turn the direction of every routing layer and is
not allowed either.

MX is a flip about the horizontal axis. It keeps the direction of every routing layer,
and the following changes for the chip's routing:

- the router link, AHB-Lite slave, irq, fab_clk and fab_rst_n enter on the south edge,
  still 3.2 to 40.9 um from the west edge,
- core_clk and core_rst_n enter at the centre of the north edge, with the scan ports
  beside them,
- the pin order along the west and east edges is reversed, so the AR channel's pins lie
  at the north end of the west edge and the ``me_`` control pins at the north end of the
  east edge, and a matrix engine that abuts an MX instance needs its own pins in the
  mirrored order,
- the M9 supply pins and the assumed bump positions stay where they are, since the M9
  straps run the full height and the bump rows are symmetric about the middle of the
  die (section 5).

In R0 an origin on a multiple of 0.192 um in both axes puts every signal pin on the
kit's standard M4 to M7 tracks. The die height of 193.050 um is not such a multiple, so
in MX no placement puts both the M4 and the M6 pins of the west and east edges on
standard tracks. With the M6 pins on their tracks, the 370 M4 pins lie 24 nm (half a
pitch) off. The chip must define M4 tracks of its own in front of those edges, or check
that its router reaches the off-track pins, before an MX instance is used.

2. Resets
=========

Both resets are active low and asynchronous at the ports. Each is synchronized inside
the block in its own domain and in the other, so the chip may drive it from any clock
domain without a synchronizer, but it must be free of glitches. The registers have
synchronous resets, so both clocks must run while either reset is asserted. The minimum
lengths are given in the following table.

==========  ========  ====================================
Reset       Domain    Minimum length at the port
==========  ========  ====================================
core_rst_n  core_clk  40 ns, 40 core_clk cycles in mode func
fab_rst_n   fab_clk   40 ns, 16 fab_clk cycles in mode func
==========  ========  ====================================

The 40 ns cover 13 fab_clk cycles and 3 core_clk cycles of synchronizers, pipeline and
handshakes at the clocks of mode func (Ladysmith-WDE Specification, section 10.3).
With slower clocks a reset must cover the same cycles, which is 160 ns with both clocks
at 100 MHz as in mode shift.

A reset of one domain alone has the effect at the ports given in the following table.
A reset of both domains does both.

+------------------------+------------------------------------+------------------------------------+
| Port                   | core_rst_n alone                   | fab_rst_n alone                    |
+========================+====================================+====================================+
| rt_ready               | low from the cycle of assertion,   | unchanged                          |
|                        | high again 5 or 6 core cycles      |                                    |
|                        | after release                      |                                    |
+------------------------+------------------------------------+------------------------------------+
| axi_arvalid,           | low from the cycle of assertion.   | unchanged, and a fetch in progress |
| axi_rready             | axi_rready rises 5 or 6 core       | completes                          |
|                        | cycles after release.              |                                    |
+------------------------+------------------------------------+------------------------------------+
| me_valid, me_last,     | low within 6 core cycles of        | unchanged                          |
| me_abort               | assertion. A send in progress ends |                                    |
|                        | without me_last.                   |                                    |
+------------------------+------------------------------------+------------------------------------+
| ahb_hreadyout,         | unchanged, but a CMD write gets    | the bus must be idle while         |
| ahb_hresp, ahb_hrdata  | ERROR while STATUS.core_ready is 0 | fab_rst_n is low. A transfer that  |
|                        |                                    | starts after release is held with  |
|                        |                                    | wait states for at most 3 fab_clk  |
|                        |                                    | cycles, and then completes.        |
+------------------------+------------------------------------+------------------------------------+
| irq                    | unchanged                          | 0                                  |
+------------------------+------------------------------------+------------------------------------+

rt_ready, axi_arvalid and axi_rready are gated by the core_rst_n port itself, so they
fall as the reset is asserted, without waiting for a clock edge. The NoC's side of each
instance's AXI port must be reset with that instance's core_rst_n, so that no beat of a
read issued before a core reset arrives after it.

fab_rst_n belongs to the AHB-Lite segment. While it is low, the bus multiplexer must
drive ahb_hready high and the bus must start no transfer to the block, because the
slave's address-phase registers have no reset and are cleared by an idle bus. A fabric
reset clears CTRL, so no new fetch starts until software enables the block again.

After a core reset the prefetch queue is empty and no expert is resident, so the router
must send its scores again, and the matrix engine must discard a tile that ended without
me_last. Software sees the core's reset in STATUS.core_ready. The reset of every
register is given in the Ladysmith-WDE Specification, section 10.

3. Clocks
=========

The block has the two clocks of the following table. They are asynchronous to each
other, and each port is timed as driven by a BUFx2_ASAP7_75t_R cell.

========  ===============================  =========  ==========  =============  ================
Clock     Port in R0                       Mode func  Mode shift  Uncertainty    Logic
                                                                  (setup, hold)
========  ===============================  =========  ==========  =============  ================
core_clk  centre of the south edge         1.000 ns   10.0 ns     30 ps, 8 ps    all but the
                                                                                 register block
fab_clk   north edge, over the west strip  2.500 ns   10.0 ns     75 ps, 8 ps    register block,
                                                                                 irq, chain 23
========  ===============================  =========  ==========  =============  ================

In mode shift both clocks run at 100 MHz with scan_en at 1. Chains 0 to 22 shift on
core_clk and chain 23 on fab_clk. scan_en is constant within each mode, so the views
carry no timing for it, and the chip must change it only while both clocks are stopped.

The port budgets of section 4 count from the mean clock arrival at the block's port
registers. The chip's clock tree must therefore reach the block's clock port earlier
than its own registers of each interface by the block's insertion delay, at every
corner, since the budgets hold no term for a mismatch. The insertion delays are given
in the following table, as the mean arrival from the clock port over all registers of
each group of release 2.1's flat timing in run r23, the same in both modes. The flat
timing runs at SS and FF only, and the fab_clk row is sign-off's mean over the port
registers. At TT sign-off reads the top's port registers at 313 ps on core_clk and 98 ps
on fab_clk.

=======================================================  ==========  ==========
Registers                                                SS          FF
=======================================================  ==========  ==========
core_clk, the top's own registers (2,561)                436 ps      243 ps
fab_clk, the register block's port registers (121)       140 ps      73 ps
core_clk, the lanes (chains 0 to 15)                     425-465 ps  222-249 ps
core_clk, the staging buffer (``me_``, chains 16 to 19)  421 ps      232 ps
=======================================================  ==========  ==========

The top's tree is built for its own registers alone (skew bound 50 ps), and each
partition's clock pin is fed from the root of that tree through a branch of its own,
whose delay buffers are set against the partition's insertion delay, set again on the
routed top and trimmed by buffer size to within 1.5 ps of their targets. In the flat
timing of run r23 the lanes' means lie 11.7 ps before to 28.8 ps after the top's at SS
(lane 0 is aimed 25 ps after it, section 12.3), and the staging buffer's 15.4 ps before
it. At FF the spread is 27.3 ps. The ``axi_``, ``rt_``, ``ahb_`` and irq
ports and chains 20 to 23 are served by the top's own registers.

The partitions' insertion delays from their clock pins are 251 ps for a lane and 333 ps
for the staging buffer at SS in their own sign-off, where the pin is driven as a port.
Behind the top's branches they are 214 to 216 ps in a lane and 314 ps in the staging
buffer at SS, and 117 to 118 ps and 174 ps at FF.

4. Pins and port budgets
========================

4.1 Pins
--------

The signal pins are 0.5 um deep at the outline and as wide as their layer's wires. They
lie on the edges and layers of the following table, with positions in R0 from the
south-west corner. Neighbouring pins alternate between the two layers of a row.

===============================================  =====  ======  ======  ==========================
Ports                                            Pins   Edge    Layers  Span along the edge (um)
===============================================  =====  ======  ======  ==========================
``axi_``                                         580    west    M4, M6  y = 3.18 to 189.56
``rt_``, ``ahb_``, irq, fab_clk, fab_rst_n       151    north   M5, M7  x = 3.18 to 40.91
``me_``                                          540    east    M4, M6  y = 3.90 to 188.88
core_clk, core_rst_n                             2      south   M5      x = 233.53 and 234.35
scan_en, ``scan_in``, ``scan_out``               49     south   M5      x = 236.56 to 263.96
VDD, VSS                                         76     above   M9      straps (section 5)
===============================================  =====  ======  ======  ==========================

4.2 Budgets
-----------

Each input is timed as driven by a BUFx2_ASAP7_75t_R cell, and each output with the
load of the following table. Delays count from the mean clock arrival at the block's
port registers (section 3), and every minimum delay is 0 ps.

=============================  ========  ===========  ============  ============
Interface                      Clock     Input delay  Output delay  Output load
=============================  ========  ===========  ============  ============
AXI4 read master, ``axi_``     core_clk  550 ps       500 ps        5 fF
Router link, ``rt_``           core_clk  450 ps       450 ps        5 fF
Matrix-engine port, ``me_``    core_clk  400 ps       400 ps        3 fF
AHB-Lite slave and irq         fab_clk   1100 ps      1100 ps       5 fF
Scan, chains 0 to 22           core_clk  400 ps       400 ps        5 fF
Scan, chain 23                 fab_clk   400 ps       400 ps        5 fF
=============================  ========  ===========  ============  ============

In mode shift the same delays, drivers and loads apply, with both clocks at 10 ns. The
block's sign-off holds every port to at least 400 ps in and out in that mode, which
these delays meet. core_rst_n and fab_rst_n have no clocked budget. Their paths inside
the block, to the first synchronizer stage and to the gates of rt_ready, axi_arvalid
and axi_rready, are held to 1 ns.

4.3 The chip's side
-------------------

An input delay is the chip's share of the cycle. The chip's launching register, clocked
at the block's mean arrival, must bring the data to the pin no later than the input
delay at SS, and must not change it before that arrival at FF. An output delay is
likewise the chip's share after the pin. The block drives the data to the pin by the
period less the output delay, and the chip's path from the pin to its capturing
register may take the output delay, its setup time included. Because the minimum output
delay is 0 ps, an output can change at the pin right at the mean arrival, so the
capturing register must meet its hold time with its own path and clock skew. The chip
counts its own uncertainty and derates within its share. The following table gives
these windows in mode func, in ps.

===================  ======  ==============  ===========  =================  ===========
Interface            Period  Input valid at  Block keeps  Output, pin to     Block keeps
                             the pin                      chip register
===================  ======  ==============  ===========  =================  ===========
AXI4                 1000    0 to 550        450          at most 500        500
Router link          1000    0 to 450        550          at most 450        550
Matrix-engine port   1000    0 to 400        600          at most 400        600
AHB-Lite and irq     2500    0 to 1100       1400         at most 1100       1400
===================  ======  ==============  ===========  =================  ===========

The block's own share includes its 30 ps (fab_clk 75 ps) of setup uncertainty. Each
input must be driven by a BUFx2_ASAP7_75t_R cell or a stronger one close to the pin, and
the wire and pins on each output must load it with no more than the table's load. Every
pin field therefore needs the chip's own buffers next to it, however far the other end
of the interface lies.

4.4 Matrix-engine abutment
--------------------------

The matrix engine abuts the block's east edge with no channel. Each ``me_`` pin lies at
the height of the staging buffer's own pin for the same port, and the block's port
buffers sit in a strip of 2 um of rows between the staging buffer and the edge. The
matrix engine's pins must face the ``me_`` pins of the block's abstract. Each side of
the boundary takes 400 ps of the cycle, so the matrix engine must drive me_ready from a
register close to the edge and capture me_valid, me_data, me_last, me_expert, me_tile,
me_abort and me_abort_expert in registers close to the edge. The port's timing is
given in the Ladysmith-WDE Interface, section 5.

4.5 AXI4 fixed values
---------------------

The block issues only 16-beat INCR bursts of 64-byte beats with ID 0. AXI4 signals that
are not ports of the block (lock, cache, protection, QoS, region and user fields) are
tied at integration to the NoC's values for a normal data read. The NoC must return the
beats of each burst in order, with axi_rlast on the 16th beat. At its full rate of 24
weights a cycle (48 GB/s), an instance reads about 53% of the port's peak (est.), and it
sustains that rate on the sustained workload up to a read latency of 160 core cycles
from AR to the first beat (simulation of 1,000 data sets, run r25). Both figures depend
on the compression and are given in the Ladysmith-WDE Specification, section 8.

5. Power grid and bumps
=======================

5.1 Grid
--------

The block has one supply pair, VDD and VSS, at 0.7 V nominal, and takes it on its M9
straps, which are its supply pins. Each partition has M1 rails and M5 and M6 straps,
with its supply pins on M6, and the top's M7 straps cross those pins. The top's grid is
given in the following table, with the centre lines of the first straps from the
south-west corner. The VDD and VSS straps of a layer each repeat at the pitch.

=============================  ==========  ==========  ==========  =====================================
Layer                          Direction   Width (um)  Pitch (um)  First straps (um)
=============================  ==========  ==========  ==========  =====================================
M1, M2                         horizontal  0.018       0.27        rails along the rows
M5                             vertical    0.120       5.4         in the top's own rows
M6                             horizontal  0.288       5.4         in the top's own rows
M7, except over wde_stage      vertical    0.544       10.8        VSS at x = 4.160, VDD at x = 5.248
M7, over wde_stage             vertical    0.544       2.7         VSS at x = 338.728, VDD at x = 340.078
M8                             horizontal  2.000       6.25        VSS at y = 4.160, VDD at y = 7.285
M9, bundles of four straps     vertical    2.000       50.0        VSS at x = 4.16, 7.36, 10.56, 13.76,
at 3.2 um                                                          VDD at x = 29.16, 32.36, 35.56, 38.76
=============================  ==========  ==========  ==========  =====================================

M8 carries the current from the M9 bundles across the die, and its pitch sets most of
the top's drop (run r10). The M7 straps are 0.544 um wide, the widest that M7's width
table allows. Over the staging buffer they repeat every 2.7 um, because that partition
draws about half the block's current through the M6-M7 vias at its own M6 pins. The M8
straps run from x = 3.16 to 466.528 um, 30 of each net. The M9 straps run from y = 2.151
to 190.899 um, 40 of VSS in ten bundles and 36 of VDD in nine.

5.2 Bumps
---------

The static IR-drop figures assume one VDD and one VSS bump every 50 um on each rail,
each a 16 um square centred on an M9 bundle of its net, which it covers. The bumps are
centred at x = 8.96 + 50k um (VSS, k = 0 to 9) and x = 33.96 + 50k um (VDD, k = 0 to 8),
and at y = 21.525, 71.525, 121.525 and 171.525 um, which gives 36 VDD and 40 VSS bumps
an instance. The analysis feeds each bump at points 4 um apart along each strap under
it. The bump rows are symmetric about the middle of the die, so they hold in R0 and in
MX alike. The chip's bump map must give at least this density over each instance, with
every bump on a bundle of its own net. The analysis takes the bumps as ideal sources, so
the drop in the bumps and the package lies outside the figures below.

5.3 IR drop
-----------

The specification's limit of 3% per rail is shared as 2.5% for the top and 0.5% for
each partition, because the drops of the levels add along the path from a bump to a
cell. The measured static drops at the workload are given in the following table.

===========================  =====  =================  =================  ====
Level                        Share  VDD                VSS                Run
===========================  =====  =================  =================  ====
wde_top                      2.5%   1.61% (11.3 mV)    1.38% (9.67 mV)    r14
wde_stage                    0.5%   0.36% (2.49 mV)    0.38% (2.64 mV)    r14
wde_lane                     0.5%   0.23% (1.58 mV)    0.30% (2.09 mV)    r14
Top and staging buffer       3%     1.96%              1.76%              r14
===========================  =====  =================  =================  ====

In run r11 the top's worst point on both rails was the centre of the staging buffer, at
(399.801, 96.081) um, where the analysis draws that partition's current. The last row
adds the top's drop to the larger partition drop of each rail (``make check-ir``), which
leaves 1.04% of the limit on VDD. All these figures are estimates (section 7).

5.4 Power
---------

The power of one instance at the workload (24 weights a cycle, core_clk at 1.0 GHz,
fab_clk at 400 MHz, TT) is given in the following table. The top counts each partition
with the figure of its own run.

=====================  =========  ==========  ========================  ====
Level                  Instances  Power each  Of which                  Run
=====================  =========  ==========  ========================  ====
wde_lane               4          21.3 mW     16.4 mW in the macros     r14
wde_stage              1          100.3 mW    93.3 mW in the macros     r14
wde_top, own cells     1          5.2 mW      none in macros            r14
Instance               1          190.7 mW    185.5 mW in partitions    r14
=====================  =========  ==========  ========================  ====

The chip's two instances draw twice this at their full rate. These figures are
estimates (section 7).

6. Routing over the block
=========================

The block's wiring covers its whole outline, as the following table shows, so the chip
may route no signal over the block on any layer from M1 to M9.

======  ====================================================================
Layers  Use over the outline
======  ====================================================================
M1-M6   the partitions' signals and grids inside their outlines, and the
        top's rows, signals and grid elsewhere
M7      the top's signals, vertical, and its supply straps every 10.8 um,
        every 2.7 um over the staging buffer
M8      supply straps, horizontal, 2.0 um wide every 6.25 um on each rail,
        so one strap every 3.125 um
M9      supply straps, vertical, bundles of four 2.0 um straps every 50 um
        on each rail, so one bundle every 25 um, with the bumps
======  ====================================================================

The chip feeds the block through bumps on the block's M9 bundles (section 5.2), and its
own M8 and M9 mesh stops at the outline. Every other shape of the chip, cells and
blockages included, stays outside the outline as well. The block keeps a margin of
2.16 um without cells inside its outline, so the chip's cells may be placed against it.
The west, north and south pin fields need a channel in the chip wide enough for the
wires and repeaters of section 4.3, and the east edge abuts the matrix engine (section
4.4).

7. Estimates
============

The SRAM macros (two fakeregfile_128x64 in each lane and sixteen fakeram_256x64 in the
staging buffer) have typical-only models. Their timing at SS and FF is the typical
timing with a derate of 10%, so every figure that rests on a path through a macro is an
estimate, the partitions' Liberty views included.

The power and IR-drop figures of section 5 are estimates, because each macro counts
with the power of its Liberty model plus the specification's estimate for it at full
rate (3.0 mW for a 256x64 macro and 2.5 mW for a 128x64 macro). A 256x64 macro thus
counts 5.8 mW and a 128x64 macro 8.2 mW (r11). With the specification's estimates
alone, the macros would draw 48 mW in the staging buffer and 5 mW in each lane, and
the instance about 101 mW (est.). The activity comes from a simulation without cell
delays, so glitch power is left out.

The assumed bumps (section 5.2) are an integration assumption, not a measured figure.

8. Hand-off views
=================

``make handoff`` builds the views of the following table from a clean checkout, in
``build/handoff/`` with one folder for each level (wde_top, wde_lane and wde_stage).
The top's GDS includes both partitions.

+--------------+----------+--------------------------------------------------------------+
| View         | Format   | Contents                                                     |
+==============+==========+==============================================================+
| Layout       | GDS      | the level with its partitions and macros merged in           |
+--------------+----------+--------------------------------------------------------------+
| Abstract     | LEF      | outline, pins and routing blockages                          |
+--------------+----------+--------------------------------------------------------------+
| Timing model | Liberty  | slow (SS 0.63 V 100 C), typical and fast corners             |
+--------------+----------+--------------------------------------------------------------+
| Netlist      | Verilog  | gate-level netlist with scan inserted                        |
+--------------+----------+--------------------------------------------------------------+
| Parasitics   | SPEF     | extracted parasitics, one file for each corner               |
+--------------+----------+--------------------------------------------------------------+
| Constraints  | SDC      | modes func and shift                                         |
+--------------+----------+--------------------------------------------------------------+

The timing models rest on the typical-only SRAM models (section 7). The bus plan and the
partition port budgets are handed over with the views, in the Ladysmith-WDE Bus Plan.

Each timing model gives its arcs without derates, so the parent's SDC derates them as it
does any cell. An output's delay tables are indexed by the whole capacitance of the net
that the output drives, and their first index is the capacitance that the model gives
the output pin, which a timer adds to the parent's load. Read at the parent's load
alone, a model falls below its tables. The hand-off check of run r15 read the models so,
and took the staging buffer's me_data arcs for 11 ps faster than the layout at SS.

``make check-handoff`` compares every model with its level's own timing of the worst
input and output path of each interface, at every corner. The check reads the model as
the parent's timer does, under the level's derates and at the pin's capacitance plus the
load of the level's SDC, and fails if a path differs by more than 10 ps, the margin that
the top's repair keeps. It also compares every LEF pin and the outline with the routed
database. In run r16 the 120 paths of the three levels agreed within 0.8 ps.
``make check-handoff-selftest`` damages the lane's views in eleven ways (outline, pins,
obstructions, arcs, an output's capacitance, missing files and reports, swapped modes)
and must see each one fail.

9. Spare cells
==============

Every level carries islands of spare cells in its base layers, so that a fault found
after the base layers are frozen can be fixed by a change of the metal layers alone.
Each partition holds its own islands, so the four lanes share one set of spare
positions, and the top's islands lie in its corridors and west strip.

9.1 Islands
-----------

The islands stand on a regular grid over each level's core. Each grid point takes the
nearest free place within half a pitch, on rows that are clear of fixed cells, of the
macros' keep-outs and pin strips, and of the 6 um along the core's sides where the port
buffers stand. A grid point over a macro or a partition has no island. The islands are
laid once the clock tree is built, so the tree is the one that the logic alone gives,
and the legalizer moves the cells under them aside. Their cells are named
``spare_<column>_<row>_<kind>_<index>``, and each island's tie net
``spare_<column>_<row>_tie``. The grid of each level is given in the following table.

=========  ===========  ====  =======  ==========  ================
Level      Pitch (um)   Rows  Islands  Cells each  Island (um)
=========  ===========  ====  =======  ==========  ================
wde_lane   20 x 20      3     18       21          3.40 x 0.81
wde_stage  20 x 20      6     38       21          1.78 x 1.62
wde_top    20 x 37      3     40       31          4.64 x 0.81
=========  ===========  ====  =======  ==========  ================

The staging buffer's islands are six rows high, so that they fit the 4 um that each bank
channel keeps free between its pin strips. The top's vertical pitch puts one row of
islands in each corridor, and the west strip holds two columns of five.

One island holds the cells of the following table, all of the kit's RVT flavour, which
most of the design's logic uses. The kit has no two-input mux, so an AO22 with one of
the island's inverters on its select serves as one.

======  ===================  ==========  =====
Kind    Cell                 Partitions  Top
======  ===================  ==========  =====
inv     INVx2_ASAP7_75t_R    4           4
buf     BUFx4f_ASAP7_75t_R   2           2
nand2   NAND2x1_ASAP7_75t_R  2           6
nor2    NOR2x1_ASAP7_75t_R   2           4
aoi21   AOI21x1_ASAP7_75t_R  1           2
oai21   OAI21x1_ASAP7_75t_R  1           2
aoi22   AOI22x1_ASAP7_75t_R  1           1
oai22   OAI22x1_ASAP7_75t_R  1           1
xor2    XOR2x1_ASAP7_75t_R   1           1
xnor2   XNOR2x1_ASAP7_75t_R  1           1
mux2    AO22x1_ASAP7_75t_R   2           4
flop    SDFHx1_ASAP7_75t_R   2           2
tie     TIELOx1_ASAP7_75t_R  1           1
======  ===================  ==========  =====

9.2 Connections
---------------

Every input of a spare gate is tied to its island's TIELO cell, and every output is left
open. The gates and tie cells are marked dont_touch, so that no repair sizes, moves or
removes them.

A spare flop's D, SI and SE pins are tied low with the gates, and its QN is open. Its
CLK pin is on the ungated clock leaf of the nearest register, so that a used spare
flop sees the clock of the logic around it without any change of the clock tree, and
sign-off times it with its neighbours. The flops are not marked dont_touch, since the
tree builder stops on a clock pin that it may not touch. At the top, the second flop of
each island takes the fabric clock where a fabric-clock register lies within reach. A
flop is taken out where no register of its clock lies within 20 um, as along most of the
top's corridors, because a longer clock wire slowed the edge at its pin past sign-off's
slew limit and delayed the registers of its leaf. SE is tied rather than joined to the
scan enable, because the spares' load on the top's enable nets slowed two scan flops'
enable edges past the slew limit.

9.3 Reach and area
------------------

The following table gives the spares of each level in release 2.0 (``make
check-spares``, run r19). Distances are Manhattan, from each standard cell's centre to
the nearest spare of a kind. The area counts the spare cells over each level's core.

=========  =======  ===========  ===========  =================  ================  ===============
Level      Islands  Flops kept   Spare area   Utilization        Farthest cell to  Farthest cell to
                                 (um2, %)     without / with     a spare gate      a spare flop
=========  =======  ===========  ===========  =================  ================  ===============
wde_lane   18       30 of 36     46.9, 0.58   59.67 / 60.25 %    22.0 um           40.3 um
wde_stage  38       54 of 76     95.6, 0.42   58.31 / 58.73 %    21.0 um           42.1 um
wde_top    40       25 of 80     129.8, 0.15  68.05 / 68.20 %    213.5 um          348.8 um
=========  =======  ===========  ===========  =================  ================  ===============

At the top, every cell lies within 40 um of a spare gate of each kind but the 542 cells of
the 2 um east strip (the matrix-engine port buffers and two repeaters), which no island
fits. The top's utilization counts the partitions as macros. Outlines and the die are
those of RTL freeze. In release 1.2 (run r17) the lane's figures were 32 flops kept,
21.9 um and 40.2 um, and the top's 26 flops kept and 379.5 um, with the islands on the
same grid.

9.4 A metal-only change
-----------------------

A change starts from the routed base of the release and uses the spares nearest to the
logic that it changes (``scripts/check_spares.py --near LEVEL:X0,Y0,X1,Y1`` lists the
spares of each kind round a box). For each spare that it uses, the change disconnects
the inputs from the island's tie net, connects them and the output to the logic's nets,
and keeps every cell of the base in its place. A NAND2 or NOR2 with its inputs joined
serves as a further inverter.

A used spare flop keeps its clock. Its D and QN are connected to the logic. To join a
scan chain, its SE is connected to the enable net of a neighbouring scan flop, and the
chain is cut between two neighbours on the same clock leaf: the first one's QN drives
the spare's SI, and the spare's QN drives the second one's SI. SDFHx1 has only the
inverting output, so each flop added to a chain changes the chain's polarity, which the
scan shift simulation reads from the netlist.

The nets whose pins changed lose their wires and are routed again from an incremental
global route, and the change is signed off with a [frozen] table that keeps
``base_layers`` against the base's database.

The stage is outside ``make signoff``. Its make targets (``metal-lane``, ``metal-stage``,
``metal-top``, ``metal-layout``) read the base from ``build/layout/`` and write the
changed levels to ``build/eco/layout/``, and its synthesis of the patched RTL writes
``build/eco/synth/``. It was last run for release 1.3, on release 1.2's base. A change
on release 2.0's base writes its own ``eco/rtl.patch``, ``eco/tb.patch`` and
``eco/LEVEL_patch.sv`` with its map, and points the sign-off configurations at the
changed files with a [frozen] table, as release 1.3 did (its commit holds the example).

9.5 Rebuilding the base
-----------------------

The base of a metal-only change is the routed layout of its release, rebuilt from the
release's commit:

.. code-block:: sh

   mkdir -p /path/to/build && ln -s /path/to/build build
   make gds-lane gds-stage views gds-top base-digest

The layout is built under ``build/layout/``. ``make base-digest`` writes
``build/layout/base.sha256``, the SHA-256 of each level's routed database, DEF,
netlist, parasitics and GDS and of the partitions' views. The layout steps run at a
fixed thread count, so every rebuild gives the release's digest. Release 2.0's digest is
kept in ``runs/r19_base_digest.txt``, and release 1.2's, the base of release 1.3, in
``runs/r17_base_digest.txt``. Release 1.3 itself is built from its own commit (0c44ccd),
whose ``make signoff`` builds release 1.2's base under ``build/base/`` and the change on
it.

10. Release 1.3 change
======================

Release 1.3 fixes rows C8 and C9 of the Ladysmith-WDE Design Review by a change of the
metal layers alone on the routed base of release 1.2 (section 9.4). Every cell of the
base keeps its place and master, and no cell is added or removed. In release 1.3 the
RTL and bench changes were the patches ``eco/rtl.patch`` and ``eco/tb.patch``, applied
to a copy of ``rtl/`` and ``tb/``, and ``make signoff`` built the base, synthesized the
patched RTL and ran the metal-only stage of each level. Release 2.0 folds these changes
into the sources (section 11), and release 1.3 is built from its own commit.

10.1 The change
---------------

Each patch is written against the nets of its level's base (``eco/LEVEL_patch.sv``,
with ``eco/LEVEL_patch.map`` naming the nets), mapped onto the gate kinds of the spare
islands, and laid on the nearest free spares by ``flow/spare_patch.py``. The generated
connections (``eco/LEVEL_spares.tcl``) and a listing of each used spare with the net
that it drives (``eco/LEVEL_spares.txt``) are committed with the patch. The following
table gives the change at each level.

+-----------+-------------------------------------+-----------------------------------------+
| Level     | Fix                                 | Spares used                             |
+===========+=====================================+=========================================+
| wde_lane  | C8: a tile's last step waits until  | 2 NAND2, 1 NOR2 and 1 SDFHx1, all in    |
|           | the tile's last word is in the FIFO | island 01_04                            |
+-----------+-------------------------------------+-----------------------------------------+
| wde_stage | none                                | none                                    |
+-----------+-------------------------------------+-----------------------------------------+
| wde_top   | C9: a crossing carries 129 dropped  | 8 INV, 8 NAND2, 4 NOR2, 7 AO22, 1       |
|           | scores while 129 or more wait       | AOI21, 1 OAI21, 1 OAI22 and 2 SDFHx1 in |
|           |                                     | islands 00_04 and 01_04                 |
+-----------+-------------------------------------+-----------------------------------------+

At the top, the clock pin of the drop count's top bit (``u_drop_event.pending[7]``)
moves from its clock gate's output to the free-running leaf that feeds the gate, so
that a batch can clear the bit in any cycle. It is the only change of a clock tree. The
three used spare flops join the scan chains of their clock (section 9.4).

10.2 Changed views
------------------

The views of release 1.3 are given in the following table.

+---------------+-------------------------------+------------+-------------------------------+
| View          | wde_lane                      | wde_stage  | wde_top                       |
+===============+===============================+============+===============================+
| GDS           | M1 to M6 and V1 to V5 changed | unchanged  | M1 to M7 and V1 to V6         |
|               |                               |            | changed, with the new lane    |
+---------------+-------------------------------+------------+-------------------------------+
| LEF           | unchanged, byte for byte      | unchanged  | outline and pins unchanged    |
+---------------+-------------------------------+------------+-------------------------------+
| Timing models | new                           | unchanged  | new                           |
+---------------+-------------------------------+------------+-------------------------------+
| Netlist       | new                           | unchanged  | new                           |
+---------------+-------------------------------+------------+-------------------------------+
| Parasitics    | new                           | unchanged  | new                           |
+---------------+-------------------------------+------------+-------------------------------+
| SDC           | unchanged                     | unchanged  | unchanged                     |
+---------------+-------------------------------+------------+-------------------------------+

The wells, fins, gates, active, selects, local interconnect and V0 of every level are
those of release 1.2, and so are the top's M8, M9, V7 and V8, which carry only the power
grid (run r18). The build compares the lane's LEF with the base's and fails if
they differ, and the staging buffer's files are copies of the base's.

10.3 Taking the change
----------------------

An integrator of release 1.2 keeps the chip's floorplan, the partitions' abstracts and
the top's outline and pins, since none of them changes. The new GDS of each level
replaces the old at the same origin, and a chip whose base layers are made takes the
new metal and via masks from M1 up. The chip's timing is run again with the new timing
models, netlists and parasitics, and test patterns are generated again from the new
netlists, whose chains hold the used spare flops. DROPS now counts every dropped score.
A batch of 129 shows in DROPS in two steps one fab_clk cycle apart (Ladysmith-WDE
Interface, section 7), and ERR.score_dropped is set as before.

11. Release 2.0 change
======================

Release 2.0 is a new layout of every level, on all layers, from sources that carry the
fixes of rows C8 and C9 of the Ladysmith-WDE Design Review in the RTL and fix rows C11
and C12: a tile whose chunk lengths overstate its data costs exactly its N words, and
the tiles after it decode correctly with no flush between (Ladysmith-WDE Specification,
section 4.4). The staging buffer's RTL did not change, and its layout is that of
release 1.2 and 1.3 byte for byte. The floorplan, pin plan, power grid and clock plan
are those of release 1.3, and each partition's core width is now fixed at its outline
of RTL freeze. The spare islands are laid again on the new placement.

11.1 Changed views
------------------

The views of release 2.0 are given in the following table (run r19).

+---------------+-------------------------------+---------------------+-------------------------------+
| View          | wde_lane                      | wde_stage           | wde_top                       |
+===============+===============================+=====================+===============================+
| GDS           | all layers changed            | unchanged           | all layers changed, with the  |
|               |                               |                     | new lane                      |
+---------------+-------------------------------+---------------------+-------------------------------+
| LEF           | unchanged, byte for byte      | unchanged           | outline and pins unchanged    |
+---------------+-------------------------------+---------------------+-------------------------------+
| Timing models | new                           | unchanged           | new                           |
+---------------+-------------------------------+---------------------+-------------------------------+
| Netlist       | new                           | unchanged           | new                           |
+---------------+-------------------------------+---------------------+-------------------------------+
| Parasitics    | new                           | unchanged           | new                           |
+---------------+-------------------------------+---------------------+-------------------------------+
| SDC           | unchanged                     | unchanged           | unchanged                     |
+---------------+-------------------------------+---------------------+-------------------------------+

11.2 Taking the change
----------------------

An integrator of release 1.3 keeps the chip's floorplan, the partitions' abstracts and
the top's outline and pins, since none of them changes, and the fixed latencies and
the sustained rate are those of release 1.3. The new GDS of the lane and the top
replace the old at the same origin, and every mask of those levels is new. The chip's
timing is run again with the new timing models, netlists and parasitics, and test
patterns are generated again from the new netlists. The spare islands of release 1.3
are gone with its base: a later metal-only change starts from release 2.0's islands,
whose reach ``make check-spares`` gives (run r19). An encoder may now state chunk
lengths that overstate the data without harm to later tiles, though each unread word
still costs a beat of the extent.


12. Derivative wde8
===================

The derivative wde8_top is the block at 8 streams a lane, which sustains 32 weights a
cycle (Ladysmith-WDE Specification, section 12). It has the ports, prefixes, edges,
layers, clocks, modes, resets, port budgets, scan chains and register map of wde_top,
so a chip takes it on the same pins and the same interfaces. It is a new layout of a
larger die. An integrator of release 2.0 changes the items of this section and keeps
every rule of sections 1 to 9. Figures are from run r21, the layout of release 3.0,
unless marked otherwise.

12.1 Outline and pins
---------------------

The outlines of the two products are given in the following table (the floorplan of
each top, and the lanes' LEFs).

==============  =====================  =====================  ============
Level           Release 2.0 (um)       wde8 (um)              Aspect, wde8
==============  =====================  =====================  ============
Top             469.044 x 193.050      490.590 x 204.930      2.394 to 1
Decoder lane    66.366 x 128.520       71.604 x 140.400
Staging buffer  124.146 x 188.460      124.146 x 188.460
==============  =====================  =====================  ============

The top is 21.546 um wider and 11.880 um taller. The pin fields keep their edges, layers,
order and pitch, and move with the die as the following table gives, from the floorplan
step's log of each top (release 2.0's layout is that of run r19). The spans are those of
the pin shapes along the edge, from the south-west corner in R0.

==========================================  ====  =====  ======  ====================  ====================
Ports                                       Pins  Edge   Layers  Release 2.0 (um)      wde8 (um)
==========================================  ====  =====  ======  ====================  ====================
``axi_``                                    580   west   M4, M6  y = 3.16 to 189.89    y = 3.16 to 201.77
``rt_``, ``ahb_``, irq, fab_clk, fab_rst_n  151   north  M5, M7  x = 3.16 to 41.16     x = 3.16 to 41.16
core_clk, core_rst_n                        2     south  M5      x = 233.52 to 235.52  x = 244.29 to 246.29
scan_en, ``scan_in``, ``scan_out``          49    south  M5      x = 236.52 to 264.52  x = 247.29 to 275.29
``me_``                                     540   east   M4, M6  as in section 4.1     as in release 2.0
==========================================  ====  =====  ======  ====================  ====================

The west field grows upward with the die, the north field stays at the same distance
from the west edge, and the south ports move east with the centre of the south edge by
10.77 um. The staging buffer is placed at the same height above the core's south edge in
both tops, so every ``me_`` pin lies at the height that it has in release 2.0, and a
matrix engine that abuts release 2.0 abuts the derivative with the same pin heights. The
orientations of section 1 apply. The die height of 204.930 um is not a multiple of
0.192 um either, so an MX instance needs the same check of its M4 pins on the west and
east edges as release 2.0.

The M9 supply straps and the assumed bumps follow the wider die (one VDD and one VSS
bump every 50 um on each rail, as in section 5.2). The bump feed points are generated
from the top's floorplan by ``make bumps-top8``, and the chip's bump map must give the
same density over the new outline.

12.2 Partitions
---------------

wde8_lane replaces wde_lane at u_lane0 to u_lane3. Its LEF has the same 132 signal pins
on the north edge and 144 on the south edge, all on M5, but spread over the wider outline
(pin centres at x = 10.476 to 60.540 um on the north edge and 2.124 to 41.340 um on the
south edge, against 10.476 to 55.212 um and 2.124 to 38.604 um). Its timing views are
written from its own layout. The staging buffer is release 2.0's hardened partition, whose
RTL, netlist, layout, LEF and timing views are byte-identical (``runs/r20_base_digest.txt``
equals run r19's). A flow that reads the partitions' abstracts takes wde8_lane.lef and
the wde8_lane timing views in place of wde_lane's, and keeps wde_stage's.

12.3 Clock
----------

The clock plan is release 2.0's (section 3): the top's tree is built for its own
registers, and each partition's clock pin hangs on a branch of its own from the root.
The layout aims each branch at a target for the late clock arrival at the partition's
registers at SS, and ``clock_branch_offsets`` in the top's layout settings moves each
lane's target earlier than the top's own registers by the given number of ps. A lane
clocked earlier gives its outputs more setup room and less hold room at the top's
registers, and its inputs less setup room and more hold room, so the offsets balance the
lane's maximum and minimum budgets against each other. The offsets
of the two products are given in the following table, in ps. The staging buffer has none,
since its branch is at its shortest.

=============  =======  =======  =======  =======
Product        u_lane0  u_lane1  u_lane2  u_lane3
=============  =======  =======  =======  =======
Release 2.1    +25      −20      −5       −20
wde8           −5       0        −5       −20
=============  =======  =======  =======  =======

With release 2.0's offsets, lane 0 of wde8_top ran 19 ps ahead of the top's registers at
SS in run r20, and its in_credit broke its minimum budget of −20 ps by 3.7 ps in the flat
timing. Lane 0's offset is therefore −5 ps in wde8, as lane 2's is. A branch is built of
whole buffers, and in run r20 this left lane 2 13 ps before its target and lanes 0 and 1
16 and 22 ps after theirs, so lane 2's scan outputs kept only 1.7 ps of their minimum
budget at FF. On the routed wde8_top each branch is therefore also trimmed by the size of
its buffers until its pin lies within 1.5 ps of its target in the layout's own timing,
and release 2.1's top does the same. In run r23 a credit register of each new top stood
beside a lane's in_credit pin, and that pin broke its minimum budget: lane 0 of wde_top
by 40 ps at SS and lane 1 of wde8_top by 13.8 ps at FF. Lane 0 of release 2.1 is
therefore aimed 25 ps after the top's registers, and lane 1 of wde8 has no offset.
The mean clock arrivals from the core_clk port that result are given in the following
table, from the flat timing (``make flat-timing PRODUCT=wde8``), in ps. Insertion is the
mean less the arrival at the partition's clock pin.

======================================  =========  =========  ===============
Registers                               SS         FF         Insertion, SS
======================================  =========  =========  ===============
core_clk, the top's own (2,623)         469.6      266.7      469.6
core_clk, the lanes (6,841 each)        461.2 to   252.4 to   304.6 to 309.2
                                        486.9      261.2
core_clk, the staging buffer (2,582)    487.9      261.3      314.6
======================================  =========  =========  ===============

The lanes' means lie 8.4 ps before to 17.3 ps after the top's at SS in run r23, and the
staging buffer's 18.3 ps after it. The top's own registers include its 94 spare flops,
which hang on taps of the tree, and with them the top's registers see the clock from
332.6 to 565.0 ps at SS. The chip must bring core_clk to the block's port earlier than
its own registers by the top's insertion delay, as section 3 requires, which is 469.6 ps
at SS and 266.7 ps at FF for wde8_top. The flat timing does not run at TT,
so no TT figure is given for the derivative.

12.4 Rate, buffer flip and latencies
------------------------------------

The figures that change for the chip are given in the following table beside release
2.1's.

===========================================  ===================  ===================
Figure                                       Release 2.1          wde8
===========================================  ===================  ===================
Sustained rate, top testbench workload       24.0 weights a       32.0 weights a
                                             cycle (r19)          cycle (r20)
AXI4 port, share of its peak (est.)          about 53%            about 71%
NoC read latency at which the full rate      160 cycles (r25)     90 cycles (r25)
holds, sustained workload
Read latency, flat netlist, four lanes       3 cycles (r23)       3 cycles (r23)
Write latency, flat netlist, four lanes      3 cycles (r23)       3 cycles (r23)
Power at the workload (est.)                 191.4 mW (r23)       198.3 mW (r23)
Static IR drop, top and larger partition     1.944% VDD,          1.802% VDD,
                                             1.728% VSS (r23)     1.960% VSS (r23)
===========================================  ===================  ===================

At 8 streams the lanes fill a buffer in 252 cycles and a send takes 252, so every bank
is busy in every cycle and the scheduled buffer flip has no spare cycle (Ladysmith-WDE
Specification, section 12.3). The staging buffer grants the buffer being sent 5 cycles
before that send's me_last, and the next tile's first row is written in the cycle after
the send's last read. The full rate therefore holds only while the matrix engine keeps
me_ready high, so that each send follows the previous me_last without a gap, and while
the NoC returns the reads within the latency above. A cycle that the matrix engine holds
me_ready low, or that a lane runs dry, is lost and not made up later. At 8 streams a lane
can also run dry at any NoC latency, where a stream's word waits at the lane's FIFO read
port; data like the workload's did not in run r25, and data with more outliers can
(Ladysmith-WDE Specification, section 12.3). In release 2.0 the
lanes take 336 cycles to fill a buffer that a send empties in 252, so the flip has 84
spare cycles a tile. The tiles seen at the
``me_`` port have 252 rows in both products, and the fixed latencies, on which the
matrix engine's buffer flip and the NoC's read credits count, are unchanged.

12.5 Staging buffer
-------------------

The staging buffer is unchanged. Its constraints and port budgets are release 2.0's
(Ladysmith-WDE Specification, section 12.7), and it was signed off a second time with its
testbench built for eight streams, at which its banks are busy in every cycle
(``signoff/wde8_stage.toml``, SIGNOFF PASS in run r20). Its static IR drop at that
activity is 0.352% on VDD and 0.372% on VSS against its 0.5% share. Its write ports and
buf_go take the longer wires of the wider lanes in one cycle, with the timing given in
the Ladysmith-WDE Bus Plan, section 6.4.

12.6 Views
----------

``make handoff-wde8`` builds the derivative's views in ``build/handoff/wde8/`` in the
form of section 8: for wde8_lane and wde8_top the GDS, LEF, Liberty at the three corners
(each written in a session of its own), netlist, parasitics and the constraints of each
mode, and for the staging buffer release 2.0's files, byte for byte. ``make
check-handoff-wde8`` compares the staging buffer's files with release 2.0's and checks
every LEF against its routed database and every Liberty model against the level's own
timing of its interface paths. In run r21 it passed, with 120 paths compared and the
largest difference 0.6 ps against a tolerance of 10 ps.


13. Abort repair
================

Releases 2.1 and 3.1 repair two faults of the abort sequence in the top's RTL, in
wde_top and wde8_top alike (Ladysmith-WDE Design Review, rows F1 and F2). A retire or
CMD.abort that reaches the read engine while an expert is still in flight now aborts it
with its me_abort, and one that comes later finds it complete. At most four abort
notices wait in the staging buffer, and a further abort holds before its notice until a
me_abort has been sent (Ladysmith-WDE Specification, section 9.2). The lanes, the
staging buffer and their layouts are those of releases 2.0 and 3.0 byte for byte. Each
top was laid out again from the floorplan on, with the floorplan, pin plan, power grid
and clock plan of its release.

13.1 Changed views
------------------

The views that change are given in the following table (run r23).

+---------------+-------------------------------------+-------------------------------------+
| View          | wde_lane, wde8_lane, wde_stage      | wde_top, wde8_top                   |
+===============+=====================================+=====================================+
| GDS           | unchanged                           | changed, outline unchanged          |
+---------------+-------------------------------------+-------------------------------------+
| LEF           | unchanged                           | outline and pins unchanged          |
+---------------+-------------------------------------+-------------------------------------+
| Timing models | unchanged                           | new                                 |
+---------------+-------------------------------------+-------------------------------------+
| Netlist       | unchanged                           | new                                 |
+---------------+-------------------------------------+-------------------------------------+
| Parasitics    | unchanged                           | new                                 |
+---------------+-------------------------------------+-------------------------------------+
| SDC           | unchanged                           | unchanged                           |
+---------------+-------------------------------------+-------------------------------------+

13.2 Taking the change
----------------------

An integrator of release 2.0 or 3.0 keeps the chip's floorplan, the partitions'
abstracts and the top's outline and pins. The new top GDS replaces the old at the same
origin, the chip's timing is run again with the top's new timing models, netlist and
parasitics, and test patterns are generated again from the new netlist. The matrix
engine sees one change in normal use: after a fifth abort whose notice waits behind full
tiles while it holds me_ready low, no fetch starts until it raises me_ready. The router
and the register block see no change, but that a retire or CMD.abort at the very end of
a fetch now has one of the two outcomes of the Ladysmith-WDE Interface, section 8.
