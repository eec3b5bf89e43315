===============================
Ladysmith-WDE Integration Notes
===============================

1. Instances
============

The chip carries two instances of wde_top, one for each matrix engine. Each instance has
a separate AXI4 read port to the NoC, router link, AHB-Lite slave (32 bytes of registers
in an 8-bit address window), interrupt and set of 24 scan chains. The two instances are
identical. An instance may be placed as drawn or mirrored about its vertical axis (MY),
which keeps the direction of all routing layers, so that its east edge faces its matrix
engine. It must not be rotated.

2. Resets
=========

The NoC's side of each instance's AXI port must be reset with that instance's
core_rst_n, so that no beat of a read issued before a core reset arrives after it. The
block drops axi_arvalid and axi_rready in the cycle in which core_rst_n is asserted.
Each reset must be asserted for at least 40 ns.

fab_rst_n belongs to the AHB-Lite segment. While it is low, the bus multiplexer must
drive ahb_hready high and the bus must start no transfer to the block, because the
slave's address-phase registers have no reset and are cleared by an idle bus. A
transfer that starts after fab_rst_n is released is held with wait states until the
register block leaves reset, and then completes.

After a core reset the prefetch queue is empty and no expert is resident, so the router
must send its scores again. A tile whose send was cut by the reset ends without me_last,
and the matrix engine must discard it. Software sees the core's reset in
STATUS.core_ready. The full reset behaviour is given in the Ladysmith-WDE Specification,
section 10.

3. Clocks
=========

core_clk enters at the centre of the south edge, and fab_clk on the north edge over the
west strip. The two clocks are asynchronous. The I/O budgets of the Ladysmith-WDE
Interface count from the mean clock arrival at the block's registers, so the chip's
clock tree must balance the block's clock pin, with the insertion delay given in the
block's timing model, against the NoC, the router and the matrix engine. In mode shift
both clocks run at 100 MHz with scan_en at 1, and chain 23 shifts on fab_clk.

4. Matrix-engine abutment
=========================

The matrix engine abuts the block's east edge with no channel, and its pins must face
the ``me_`` pins of the block's abstract. Each side of the boundary takes 400 ps of the
cycle. The matrix engine must therefore drive me_ready from a register close to the edge
and capture me_valid, me_data, me_last, me_expert, me_tile, me_abort and me_abort_expert
in registers close to the edge. The port's timing is given in the Ladysmith-WDE
Interface, section 5.

5. Power and bumps
==================

The block has one supply pair, VDD and VSS, and takes it on its M9 straps. Its static
IR-drop analysis assumes one VDD and one VSS bump every 50 um on each rail, each a 16 um
square on the M9 straps, and the chip's bump map must give at least this density over
the block. The specification's limit of 3% per rail is used within the block, from the
bumps to the cells, as 2.5% for the top and 0.5% for each partition. At the full rate
the macros draw about 68 mW for each instance (est.), 48 mW in the staging buffer and 20
mW in the lanes, from the typical-only SRAM models.

6. Pins and fixed values
========================

The block's ports lie on the edges given in the following table.

==========================  =================================================================
Edge                        Ports
==========================  =================================================================
west                        AXI4 read master
north, over the west strip  router link, AHB-Lite slave, irq, fab_clk, fab_rst_n
east                        matrix-engine port
south                       core_clk and core_rst_n at the centre, scan_en, scan_in, scan_out
==========================  =================================================================

The block issues only 16-beat INCR bursts of 64-byte beats with ID 0. AXI4 signals that
are not ports of the block (lock, cache, protection, QoS, region and user fields) are
tied at integration to the NoC's values for a normal data read. The NoC must return the
beats of each burst in order, with axi_rlast on the 16th beat. At its full rate of 24
weights a cycle (48 GB/s), an instance reads about 53% of the port's peak (est.), and it
sustains that rate up to a read latency of about 200 core cycles from AR to the first
beat (est.). Both figures depend on the compression and are derived in the
Ladysmith-WDE Specification, section 8.

7. Hand-off views
=================

The Makefile builds the views of the following table from a clean checkout. The top's
views include both partitions.

+--------------+----------+--------------------------------------------------------------+
| View         | Format   | Contents                                                     |
+==============+==========+==============================================================+
| Layout       | GDS      | the top with the lanes, the staging buffer and the macros    |
|              |          | merged in                                                    |
+--------------+----------+--------------------------------------------------------------+
| Abstract     | LEF      | outline, pins and routing blockages of the top, and of each  |
|              |          | partition                                                    |
+--------------+----------+--------------------------------------------------------------+
| Timing model | Liberty  | the top at SS 0.63 V 100 C and at FF                         |
+--------------+----------+--------------------------------------------------------------+
| Netlist      | Verilog  | hierarchical gate-level netlist with scan inserted           |
+--------------+----------+--------------------------------------------------------------+
| Parasitics   | SPEF     | extracted parasitics of each level                           |
+--------------+----------+--------------------------------------------------------------+
| Constraints  | SDC      | modes func and shift of each level                           |
+--------------+----------+--------------------------------------------------------------+

The abstracts and timing models rest on the typical-only SRAM models, so the macro
timing in them is an estimate. The bus plan and the partition port budgets are handed
over with the views, in the Ladysmith-WDE Bus Plan.
