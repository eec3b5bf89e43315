=======================
Ladysmith-WDE Interface
=======================

1. Interfaces
=============

The block has the interfaces of the following table. Input and output delays are the
block's budgets, counted from the mean clock arrival at its registers, and each input is
taken as driven by a BUFx2 cell.

+------------------+---------------+------------------+----------+-------------+---------+--------+
| Interface        | Prefix        | Edge             | Clock    | Input delay | Output  | Output |
|                  |               |                  |          |             | delay   | load   |
+==================+===============+==================+==========+=============+=========+========+
| AXI4 read        | ``axi_``      | west             | core_clk | 550 ps      | 500 ps  | 5 fF   |
| master, AR and R |               |                  |          |             |         |        |
| channels         |               |                  |          |             |         |        |
+------------------+---------------+------------------+----------+-------------+---------+--------+
| Router link      | ``rt_``       | north, over the  | core_clk | 450 ps      | 450 ps  | 5 fF   |
|                  |               | west strip       |          |             |         |        |
+------------------+---------------+------------------+----------+-------------+---------+--------+
| Matrix-engine    | ``me_``       | east             | core_clk | 400 ps      | 400 ps  | 3 fF   |
| port             |               |                  |          |             |         |        |
+------------------+---------------+------------------+----------+-------------+---------+--------+
| AHB-Lite slave   | ``ahb_``, irq | north, over the  | fab_clk  | 1.1 ns      | 1.1 ns  | 5 fF   |
| and interrupt    |               | west strip       |          |             |         |        |
+------------------+---------------+------------------+----------+-------------+---------+--------+
| Scan, chains 0   | ``scan_``     | south            | core_clk | 400 ps      | 400 ps  | 5 fF   |
| to 22            |               |                  |          |             |         |        |
+------------------+---------------+------------------+----------+-------------+---------+--------+
| Scan, chain 23   | ``scan_``     | south            | fab_clk  | 400 ps      | 400 ps  | 5 fF   |
+------------------+---------------+------------------+----------+-------------+---------+--------+

core_clk and core_rst_n enter at the centre of the south edge, and fab_clk and fab_rst_n
on the north edge over the west strip. The resets are asynchronous and have no budget.
The behaviour of the ports during and after a reset of either domain is given in the
Ladysmith-WDE Specification, section 10. The ports of the two partitions are given in
section 9.

The derivative's top, wde8_top, has the ports, edges, budgets, resets, scan chains and
registers of wde_top that this document gives. It differs at its ports only in its rate
(section 5), and its lane, wde8_lane, in the figures of section 9.3.

2. Clocks, resets and scan
==========================

The clock, reset and scan ports are listed in the following table.

==========  =========  =====  =========================================================
Port        Direction  Width  Function
==========  =========  =====  =========================================================
core_clk    in         1      core clock, 1.0 GHz in mode func, 100 MHz in mode shift
fab_clk     in         1      fabric clock, 400 MHz in mode func, 100 MHz in mode shift
core_rst_n  in         1      core reset, active low, asynchronous, at least 40 ns
fab_rst_n   in         1      fabric reset, active low, asynchronous, at least 40 ns
scan_en     in         1      0 in mode func, 1 in mode shift
scan_in     in         24     scan chain inputs
scan_out    out        24     scan chain outputs
==========  =========  =====  =========================================================

3. Router link
==============

The router link carries one 64-bit message a transfer on the ports of the following
table.

========  =========  =====  ===========================
Port      Direction  Width  Function
========  =========  =====  ===========================
rt_valid  in         1      a message is offered
rt_ready  out        1      the block takes the message
rt_data   in         64     message
========  =========  =====  ===========================

A message is transferred in a cycle in which rt_valid and rt_ready are both high. rt_ready
is a register output, independent of rt_valid and rt_data in the same cycle. It is low
while the two-entry skid buffer is full and while the core is in reset. The prefetch
queue takes the message at the head of the skid buffer in the first cycle in which it is
idle, no read-engine event waits and no fetch selection is due (Ladysmith-WDE
Specification, section 5.1). A message then occupies the queue for 4 cycles, and each
event or selection for 3. The message takes effect in the next cycle, and a retire
reaches the read engine one cycle later, 3 cycles after its transfer at the earliest.
Completions come at least 16 cycles apart, since an expert takes at least one burst, and
each lets one more fetch be selected. Without an abort, a message therefore waits at most
34 cycles at the head of the skid buffer (derived), and a message offered 4 or more
cycles after the one before finds rt_ready low for at most as long. Each abort adds up to
15 cycles, for its event and the selections that follow its end. rt_ready never waits on
the queue's entries, so every message is accepted. The fields of a message are given in
the following table.

========  =================================================================
Bits      Field
========  =================================================================
63 to 62  op, 01 for score and 10 for retire (00 and 11 are ignored)
61 to 56  expert number, 0 to 63
55 to 40  score, unsigned, larger is better
39 to 12  base page, the extent starting at byte address base page × 4096
11 to 0   length in 4 KB pages, 1 to 4095 (a score with 0 pages is ignored)
========  =================================================================

A retire uses only the op and the expert number. The effect of each message is given in
the Ladysmith-WDE Specification, section 5.1, and the outcome of messages that meet on
one expert in section 8 below.

4. AXI4 read master
===================

The block reads over the AR and R channels of AXI4 with the ports of the following
table. The other AXI4 signals are not ports of the block.

===========  =========  =====  ==========================================================
Port         Direction  Width  Value or function
===========  =========  =====  ==========================================================
axi_arvalid  out        1      address valid
axi_arready  in         1      address accepted
axi_araddr   out        40     base page × 4096 + 1024 × burst number
axi_arlen    out        8      always 15, 16 beats
axi_arsize   out        3      always 6, 64 bytes
axi_arburst  out        2      always 1, INCR
axi_arid     out        4      always 0
axi_rvalid   in         1      beat valid
axi_rready   out        1      high whenever the core is out of reset
axi_rdata    in         512    beat
axi_rresp    in         2      any value but OKAY is an error response
axi_rlast    in         1      must be high on the 16th beat of each burst and only there
axi_rid      in         4      any value but 0 is an error response
===========  =========  =====  ==========================================================

Each read is a 1 KB burst aligned to 1 KB, so no burst crosses a 4 KB boundary. An
expert's bursts are issued in address order from the start of its extent. Once the
block has read the last tile's header, it issues no burst of the expert beyond the one
that holds the tile's final beat, and no AR of a later burst rises more than 4 cycles
after that header beat is accepted. An extent of p pages is therefore read by that many
bursts at least and by 4p at most (Ladysmith-WDE Specification, section 5.1). The next expert's
bursts follow its last one. The NoC must return the beats in order. At
most eight bursts (128 beats) are outstanding, since a burst needs 16 free words in the
128-word FIFO of each lane. axi_arvalid stays high until axi_arready except in a core
reset, when axi_arvalid and axi_rready fall in the cycle in which core_rst_n is
asserted. A beat with an error response, including one whose axi_rlast does not match
its position in the burst, aborts its expert, and a beat that arrives with no burst
outstanding is dropped. This holds also for a beat after the expert's last tile: all of
the expert's tiles are sent, then me_abort, ERR.read_error is set and the expert is not
resident. A tile header that fails the checks of the Ladysmith-WDE
Specification, section 5.1, aborts its expert too. A word count that disagrees with the
chunk lengths is found at the tile's second beat, and the expert is aborted 4 core
cycles after that beat is accepted, with no further burst of it issued.

5. Matrix-engine port
=====================

The matrix-engine port sends tiles and abort notices on the ports of the following
table.

+------------------+-----------+--------+------------------------------------------------------+
| Port             | Direction | Width  | Function                                             |
+==================+===========+========+======================================================+
| me_ready         | in        | 1      | the matrix engine can take a whole tile              |
+------------------+-----------+--------+------------------------------------------------------+
| me_valid         | out       | 1      | beat valid                                           |
+------------------+-----------+--------+------------------------------------------------------+
| me_data          | out       | 512    | one row of 32 weights, column c at bits 16c + 15 to  |
|                  |           |        | 16c                                                  |
+------------------+-----------+--------+------------------------------------------------------+
| me_last          | out       | 1      | last beat of a tile, row ROWS − 1                    |
+------------------+-----------+--------+------------------------------------------------------+
| me_expert        | out       | 6      | expert of the tile, valid with me_valid              |
+------------------+-----------+--------+------------------------------------------------------+
| me_tile          | out       | 12     | number of the tile within its expert, counted from   |
|                  |           |        | 0, valid with me_valid                               |
+------------------+-----------+--------+------------------------------------------------------+
| me_abort         | out       | 1      | one-cycle pulse, the named expert was cut short      |
+------------------+-----------+--------+------------------------------------------------------+
| me_abort_expert  | out       | 6      | expert cut short, valid with me_abort                |
+------------------+-----------+--------+------------------------------------------------------+

A tile is sent as ROWS (252) beats on consecutive cycles, rows 0 to ROWS − 1 in order,
and a send never pauses. Only a full tile is sent, and a tile counts as full from the
cycle in which the last of its rows is at the staging buffer's ``wr_`` pins. me_ready is
registered at the port. A tile's first beat is at me_data in cycle C + 5, where C is the
first cycle in which all of the following hold:

- me_ready is high,
- the tile is full, and every tile before it has been sent or is being sent,
- C is no earlier than 4 cycles before the previous tile's me_last.

me_ready has no effect in the earlier cycles of a send. A matrix engine that holds
me_ready high in the cycle 4 cycles before me_last therefore receives a full tile that
waits in the cycle after me_last, with no idle cycle.

At the full rate of 6 streams a tile is full every 336 cycles, so a matrix engine that
holds me_ready high receives 252 beats and then 84 idle cycles for each tile. In
wde8_top a tile is full every 252 cycles at the full rate, so a matrix engine that holds
me_ready high receives the tiles back to back with no idle cycle, and a cycle in which a
send waits for me_ready is lost to the rate. Tiles are sent in fetch order and, within
an expert, in tile order.

me_abort pulses for one cycle in which me_valid is low. It follows the last beat of all
tiles that were full when the abort reached the staging buffer, and it does not wait for
me_ready. The tiles of the named expert sent before it are correct, and no further tile
of that fetch follows. At most four abort notices wait in the staging buffer, and a
further abort waits for room (section 8), so after a fifth abort behind full tiles that
wait for me_ready, no fetch starts until the matrix engine raises me_ready. A send cut
by a core reset ends without me_last.

6. AHB-Lite slave and interrupt
===============================

The register block is an AHB-Lite slave on fab_clk with the ports of the following
table. fab_rst_n is its reset.

=============  =========  =====  ================================
Port           Direction  Width  Function
=============  =========  =====  ================================
ahb_hsel       in         1      slave select
ahb_haddr      in         8      byte address
ahb_hwrite     in         1      write
ahb_htrans     in         2      transfer type
ahb_hsize      in         3      transfer size, 2 for a word
ahb_hwdata     in         32     write data
ahb_hready     in         1      bus ready
ahb_hrdata     out        32     read data
ahb_hreadyout  out        1      slave ready
ahb_hresp      out        1      1 for ERROR
irq            out        1      interrupt, level, fab_clk domain
=============  =========  =====  ================================

A transfer starts in a cycle with ahb_hsel, ahb_hready and ahb_htrans[1] high (NONSEQ or
SEQ), its address phase, and its data phase follows. IDLE and BUSY cycles have no
effect. All registers are 32 bits, and only word accesses are allowed. The responses are
given in the following table. While fab_rst_n is low, the bus must hold ahb_hready high
and start no transfer to the block (Ladysmith-WDE Integration Notes, section 2).

+--------------------------------------+--------------------------+--------------------------+
| Access                               | Response                 | Effect                   |
+======================================+==========================+==========================+
| word access to a register of section | OKAY, no wait state      | as in section 7          |
| 7                                    |                          |                          |
+--------------------------------------+--------------------------+--------------------------+
| word access to any other offset      | OKAY, no wait state      | reads 0, a write is      |
|                                      |                          | ignored                  |
+--------------------------------------+--------------------------+--------------------------+
| ahb_hsize other than 2, or           | ERROR                    | none                     |
| ahb_haddr[1:0] other than 0          |                          |                          |
+--------------------------------------+--------------------------+--------------------------+
| write to CMD while STATUS.core_ready | ERROR                    | none                     |
| is 0                                 |                          |                          |
+--------------------------------------+--------------------------+--------------------------+
| write to CMD while the previous      | ERROR                    | none                     |
| command is in its handshake (section |                          |                          |
| 7)                                   |                          |                          |
+--------------------------------------+--------------------------+--------------------------+
| transfer taken while the register    | wait states until it     | as above                 |
| block is in reset                    | leaves reset, then as    |                          |
|                                      | above                    |                          |
+--------------------------------------+--------------------------+--------------------------+

An ERROR takes two cycles, the first with ahb_hreadyout low and ahb_hresp high and the
second with both high. Read data is driven in the data phase from the register's value
in that cycle, and a write takes effect at the end of its data phase, so a read that
directly follows a write to the same register returns the written value. irq is a
register output, high while any bit of ERR AND IRQ_EN is set, and it follows a change of
either register one fab_clk cycle later.

7. Registers
============

The registers are listed in the following table. Offsets 0x20 to 0xFC read 0 and ignore
writes.

======  ======  ======  ===========  ===================================
Offset  Name    Access  Reset value  Function
======  ======  ======  ===========  ===================================
0x00    CTRL    RW      0x0000_0000  control
0x04    STATUS  RO      0x0000_0000  core status
0x08    ERR     RW1C    0x0000_0000  sticky errors
0x0C    IRQ_EN  RW      0x0000_0000  interrupt enables, same bits as ERR
0x10    CMD     WO      reads 0      commands
0x14    TILES   RO      0x0000_0000  tiles sent to the matrix engine
0x18    ABORTS  RO      0x0000_0000  aborts
0x1C    DROPS   RO      0x0000_0000  dropped scores
======  ======  ======  ===========  ===================================

The fields are given in the following table. Bits that are not listed read 0 and ignore
writes.

+----------+---------+---------------+-------+----------------------------------------------------+
| Register | Bits    | Field         | Reset | Function                                           |
+==========+=========+===============+=======+====================================================+
| CTRL     | 0       | enable        | 0     | 1 lets the prefetch queue start new fetches. After |
|          |         |               |       | a write of 0, no fetch starts once the core sees   |
|          |         |               |       | it, 2 or 3 core cycles later, and fetches in       |
|          |         |               |       | progress complete.                                 |
+----------+---------+---------------+-------+----------------------------------------------------+
| STATUS   | 0       | core_ready    | 0     | 1 when the core is out of reset, as seen through   |
|          |         |               |       | the fabric's synchronizer                          |
+----------+---------+---------------+-------+----------------------------------------------------+
| STATUS   | 1       | fetch_active  | 0     | 1 while an expert is in flight or an abort is in   |
|          |         |               |       | progress, 2 or 3 fab_clk cycles late               |
+----------+---------+---------------+-------+----------------------------------------------------+
| ERR      | 0       | score_dropped | 0     | a score was dropped or pushed out of a full queue  |
+----------+---------+---------------+-------+----------------------------------------------------+
| ERR      | 1       | read_error    | 0     | an error response aborted a fetch                  |
+----------+---------+---------------+-------+----------------------------------------------------+
| ERR      | 2       | bad_header    | 0     | a bad header, a word count that disagrees with the |
|          |         |               |       | chunk lengths or a truncated extent aborted a      |
|          |         |               |       | fetch                                              |
+----------+---------+---------------+-------+----------------------------------------------------+
| ERR      | 3       | code_error    | 0     | a lane found an invalid code or a chunk overrun.   |
|          |         |               |       | Chunk lengths that overstate the data set no ERR   |
|          |         |               |       | bit (Ladysmith-WDE Specification, section 4.4).    |
+----------+---------+---------------+-------+----------------------------------------------------+
| ERR      | 4       | abort_request | 0     | a retire or CMD.abort aborted a fetch              |
+----------+---------+---------------+-------+----------------------------------------------------+
| IRQ_EN   | 4 to 0  | same as ERR   | 0     | irq is high while ERR AND IRQ_EN is not 0          |
+----------+---------+---------------+-------+----------------------------------------------------+
| CMD      | 0       | abort         |       | a write of 1 aborts the oldest expert in flight    |
|          |         |               |       | that is not already being aborted or discarded. If |
|          |         |               |       | there is none, or the write is of 0, it has no     |
|          |         |               |       | effect.                                            |
+----------+---------+---------------+-------+----------------------------------------------------+
| TILES    | 31 to 0 | count         | 0     | one for each me_last, wraps                        |
+----------+---------+---------------+-------+----------------------------------------------------+
| ABORTS   | 31 to 0 | count         | 0     | one for each abort notice sent to the staging      |
|          |         |               |       | buffer, which it passes on as me_abort, wraps      |
+----------+---------+---------------+-------+----------------------------------------------------+
| DROPS    | 31 to 0 | count         | 0     | one for each dropped score, wraps                  |
+----------+---------+---------------+-------+----------------------------------------------------+

An expert is in flight, for STATUS.fetch_active and CMD.abort, from its fetch selection
until the read engine records its completion, 2 core cycles after the last beat of its
last burst is accepted. An ERR bit is set when its event reaches the fabric and stays set
until a write of 1 to it clears it. A write of 0 leaves a bit unchanged.

A CMD write of 1 starts a four-phase handshake into the core. The command reaches the
read engine through the request's two-flop synchronizer, in the second or third core
cycle after the fab_clk edge that ends the write's data phase, and aborts the oldest
expert in flight in that cycle. Until the handshake has ended, a further CMD write gets
ERROR. The handshake takes more than 4 and less than 11 fab_clk
cycles, so a CMD write whose address phase falls in the data phase of the previous
accepted one or in the 4 cycles after it gets ERROR, and one 11 or more cycles after it
does not.

Core events cross to the fabric by four-phase handshakes, one event of a kind at a time,
and wait in a core-side count for each kind, of the widths given in the following
table. An event reaches its register within 5 fab_clk cycles when none of its kind is
waiting, and events of one kind cross at most 28 ns apart at 400 MHz and 90 ns apart at
100 MHz, since a crossing takes up to 8 cycles of each clock. The register block works
with fab_clk at any frequency from 100 to 400 MHz, with core_clk at 1.0 GHz. Below
250 MHz, ABORTS can miss aborts that follow each other faster than a crossing, as the
following table gives.

+---------------------------+-------------+---------------------------------------------------+
| Event                     | Count       | Past the count                                    |
+===========================+=============+===================================================+
| tile sent (TILES)         | 3 bits, 7   | further events are not counted. me_last pulses at |
|                           | events      | least 252 cycles apart, so this does not occur.   |
+---------------------------+-------------+---------------------------------------------------+
| abort notice (ABORTS)     | 3 bits, 7   | further events are not counted. Consecutive       |
|                           | events      | notices of single aborts can be 41 core cycles    |
|                           |             | apart, when each fetch is retired at its          |
|                           |             | first AR and the reads return within 2 cycles.    |
|                           |             | With fab_clk at 250 MHz or faster a crossing      |
|                           |             | takes at most 40 ns, so every abort is counted    |
|                           |             | (est.). Below that, aborts that follow each other |
|                           |             | faster than a crossing can go uncounted.          |
+---------------------------+-------------+---------------------------------------------------+
| dropped score (DROPS,     | 8 bits, 255 | none is lost. While 129 or more wait, one         |
| ERR.score_dropped)        | events      | crossing carries 129: DROPS adds one with the     |
|                           |             | event and 128 a fab_clk cycle later. At one       |
|                           |             | message every four cycles the count stays below   |
|                           |             | 180 for a run of any length, so DROPS counts      |
|                           |             | every dropped score.                              |
+---------------------------+-------------+---------------------------------------------------+
| each error kind (ERR bits | 1 bit       | an event that arrives while one of its kind waits |
| 1 to 4)                   |             | is merged with it, which leaves ERR the same.     |
+---------------------------+-------------+---------------------------------------------------+

A reset of either domain drops the events still waiting, and events that the core
raises while the fabric is in reset are discarded.

8. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one expert,
register or resource. Where the order is free, the possible outcomes are given, and a
testbench must accept each of them. The prefetch queue carries out one operation at a
time, in this priority: events from the read engine, then fetch selection, then the next
message.

+--------------------------------+--------------------------------------------------------------+
| Requests                       | Outcome                                                      |
+================================+==============================================================+
| score, then retire of the same | If, once the score has taken effect, CTRL.enable is 1, the   |
| expert in the next message     | read engine is ready for a new expert and the expert is the  |
|                                | highest-ranked pending one, its fetch starts before the      |
|                                | retire, and the retire aborts it. me_abort then names it     |
|                                | with no tile before it, ERR.abort_request is set and ABORTS  |
|                                | counts one. Otherwise the retire removes the entry and       |
|                                | nothing is reported. Holding CTRL.enable at 0 forces the     |
|                                | second outcome.                                              |
+--------------------------------+--------------------------------------------------------------+
| retire, then score of the same | The retire removes the entry or clears the residency bit,    |
| expert                         | and the score then inserts the expert as pending, so it is   |
|                                | fetched again, after the abort if the retire aborted its     |
|                                | fetch.                                                       |
+--------------------------------+--------------------------------------------------------------+
| two scores for one expert      | While the expert is pending, the later score, base page and  |
|                                | length replace the earlier ones. If its fetch has started in |
|                                | between, the later score is ignored.                         |
+--------------------------------+--------------------------------------------------------------+
| score for an expert that is    | Ignored, and not counted as a drop.                          |
| resident or fetching           |                                                              |
+--------------------------------+--------------------------------------------------------------+
| score for an expert that is    | Ignored until the abort frees the expert's entry, within 8   |
| being aborted                  | core cycles of the trigger. Then inserted as pending, and    |
|                                | fetched after the abort.                                     |
+--------------------------------+--------------------------------------------------------------+
| score when no entry is free    | It replaces the lowest-ranked pending entry if it ranks      |
|                                | above it by score, then by the lower expert number. Either   |
|                                | way one score is dropped, which sets ERR.score_dropped and   |
|                                | counts one in DROPS. With no pending entry the new score is  |
|                                | dropped.                                                     |
+--------------------------------+--------------------------------------------------------------+
| retire of the expert being     | The entry is removed and the fetch aborted (Ladysmith-WDE    |
| fetched                        | Specification, section 9).                                   |
+--------------------------------+--------------------------------------------------------------+
| retire of an expert at the end | Order free. If the retire reaches the read engine while the  |
| of its fetch                   | expert is in flight (section 7), the fetch is aborted as for |
|                                | any retire of a fetching expert: its tiles forwarded in full |
|                                | are sent, then me_abort, ABORTS counts one,                  |
|                                | ERR.abort_request is set, and later experts are discarded    |
|                                | and fetched again. Otherwise nothing is reported and later   |
|                                | experts go on. Either way the expert is not resident         |
|                                | afterwards.                                                  |
+--------------------------------+--------------------------------------------------------------+
| CMD.abort at the end of a      | Order free. If the command reaches the read engine while the |
| fetch                          | expert is in flight, that expert is aborted. Otherwise the   |
|                                | next expert in flight is aborted, or, with none, nothing is  |
|                                | aborted and no ERR bit is set.                               |
+--------------------------------+--------------------------------------------------------------+
| retire of an expert during its | The entry is removed at once. The abort goes on, and         |
| abort                          | me_abort is sent once. The retire sets no ERR bit.           |
+--------------------------------+--------------------------------------------------------------+
| retire and CMD.abort for the   | One abort, one me_abort, ABORTS counts one,                  |
| same expert                    | ERR.abort_request set.                                       |
+--------------------------------+--------------------------------------------------------------+
| error response on a beat that  | Ignored.                                                     |
| is being discarded             |                                                              |
+--------------------------------+--------------------------------------------------------------+
| trigger for an earlier expert  | That expert is aborted too, and each gets a me_abort, oldest |
| during an abort                | first.                                                       |
+--------------------------------+--------------------------------------------------------------+
| fetch selection during an      | The expert returns to pending at once and is fetched after   |
| abort                          | the abort.                                                   |
+--------------------------------+--------------------------------------------------------------+
| CMD write during the previous  | ERROR, no effect (section 7).                                |
| command's handshake            |                                                              |
+--------------------------------+--------------------------------------------------------------+
| CMD write while the core is in | ERROR, no effect.                                            |
| reset                          |                                                              |
+--------------------------------+--------------------------------------------------------------+
| core reset during a command's  | The command is not carried out. A CMD write after            |
| handshake                      | STATUS.core_ready reads 1 again gets OKAY.                   |
+--------------------------------+--------------------------------------------------------------+
| write of 1 to an ERR bit in    | The bit stays set. Other bits written with 1 are cleared.    |
| the cycle an event sets it     |                                                              |
+--------------------------------+--------------------------------------------------------------+
| write to IRQ_EN or ERR in the  | irq follows the resulting register values one cycle later.   |
| cycle an event sets ERR        |                                                              |
+--------------------------------+--------------------------------------------------------------+
| read of a counter in the cycle | The read returns the value in its data phase, and the count  |
| it counts                      | shows in the next read.                                      |
+--------------------------------+--------------------------------------------------------------+
| read of a register right after | The written value.                                           |
| a write to it                  |                                                              |
+--------------------------------+--------------------------------------------------------------+
| credit return and burst issue  | Both are counted.                                            |
| for one lane in the same cycle |                                                              |
+--------------------------------+--------------------------------------------------------------+
| in_credit pulse in flight at a | Not counted. The top holds each lane's credit count at 128   |
| flush                          | for 8 cycles from the flush pulse, so a pulse sent before    |
|                                | the lane took the flush is dropped.                          |
+--------------------------------+--------------------------------------------------------------+
| in_credit pulse and pad drop   | Both are counted.                                            |
| for one lane in the same cycle |                                                              |
+--------------------------------+--------------------------------------------------------------+
| CTRL.enable cleared while a    | A fetch selected before the core sees the change goes ahead, |
| fetch is being selected        | and none starts after.                                       |
+--------------------------------+--------------------------------------------------------------+
| me_ready falling during a send | No effect. The send completes.                               |
+--------------------------------+--------------------------------------------------------------+
| abort notice and full buffers  | The full buffers are sent first, then me_abort.              |
| waiting for me_ready           |                                                              |
+--------------------------------+--------------------------------------------------------------+
| abort while four notices wait  | The abort holds before its notice until a me_abort has been  |
| in the staging buffer          | sent, and ABORTS counts it then. Until then no fetch starts, |
|                                | a selection returns to pending, and STATUS.fetch_active      |
|                                | reads 1. Every tile and notice is sent once, in order.       |
+--------------------------------+--------------------------------------------------------------+
| buffer becoming full in the    | Cannot occur, since the abort waits for all tiles forwarded  |
| cycle of a flush               | completely before the flush, and a lane finishes a tile only |
|                                | once its last word has arrived. A tile whose chunk lengths   |
|                                | overstate its data keeps its last row in the lane until      |
|                                | then, so an abort that cuts it drops it, and it is never     |
|                                | sent.                                                        |
+--------------------------------+--------------------------------------------------------------+

9. Partition ports
==================

The lanes and the staging buffer are hardened and verified at their own pins, with the
port budgets of the Ladysmith-WDE Bus Plan, section 4. All their ports are on core_clk,
and core_rst_n is a synchronous, active-low input at this level, taken from the top's
reset pipeline. A pulse is high for one cycle.

9.1 Decoder lane
----------------

The lane, wde_lane, has the ports of the following table.

==============  =========  =====  ===========================================================
Port            Direction  Width  Function
==============  =========  =====  ===========================================================
core_clk        in         1      core clock
core_rst_n      in         1      synchronous reset, active low
scan_en         in         1      scan enable
scan_in         in         4      scan chain inputs
scan_out        out        4      scan chain outputs
in_valid        in         1      a word of the lane's sequence, one a cycle at most
in_data         in         128    word
in_credit       out        1      pulse, one FIFO place released, at most one a cycle
out_valid       out        1      a row of eight weights
out_data        out        128    row, weight i at bits 16(i mod 8) + 15 to 16(i mod 8)
out_slot        out        2      column slot of the tile
out_last        out        1      last row of the tile
buf_go          in         1      pulse, permission to write one more tile
ctl_flush       in         1      pulse, return to the reset state with an empty FIFO
sts_code_error  out        1      pulse, a step with a code error
==============  =========  =====  ===========================================================

``in_`` has no backpressure, and the sender may have at most 128 words outstanding,
counted from the last reset or flush less the in_credit pulses since. All outputs are
register outputs. The lane keeps up to two buf_go grants, and a pulse in cycle G lets
the tile's first row reach ``out_`` in cycle G + 2 at the earliest. Once a tile has
started, its rows leave as fast as they are decoded, at most 0.75 a cycle at 6 streams,
and only its last row may wait for the tile's last word.

A tile whose chunk lengths overstate its data (Ladysmith-WDE Specification, section
4.4) is not an error: it sets no ERR bit, sts_code_error does not pulse for it, its
weights are those of its symbols, it takes exactly its N words, and the tiles after it
decode correctly without a flush. Its last row waits until the tile's last word has
been written into the FIFO. With that word at in_valid in cycle c, the last row is at
out_valid in cycle c + 4 if the tile's last step was taken by cycle c + 1, and by cycle
c + steps + 271 (c + 607 at 6 streams) in every case. Every credit of the tile's words
has been sent by 256 cycles after its last row. Unread words that arrive before the
tile's last step hold their places until then.

A ctl_flush pulse in cycle F has the following effect at the pins:

- a word at ``in_`` or a pulse at buf_go in cycle F is dropped, and one in cycle F + 1
  is kept,
- out_valid, in_credit and sts_code_error are low in cycle F + 1,
- after cycle F, no in_credit pulse is sent for a word received before cycle F + 1.

9.2 Staging buffer
------------------

The staging buffer, wde_stage, has the ports of the following table. Lane k of the top
drives bit k of wr_valid and wr_last, bits 2k + 1 to 2k of wr_slot and bits 128k + 127
to 128k of wr_data.

================  =========  =====  ===========================================================
Port              Direction  Width  Function
================  =========  =====  ===========================================================
core_clk          in         1      core clock
core_rst_n        in         1      synchronous reset, active low
scan_en           in         1      scan enable
scan_in           in         4      scan chain inputs
scan_out          out        4      scan chain outputs
wr_valid          in         4      a row from the lane
wr_data           in         512    rows
wr_slot           in         8      column slots
wr_last           in         4      last row of the lane's tile
buf_go            out        4      pulse, one buffer granted, equal on all four bits
ctl_tag_valid     in         1      pulse, the tag of the next tile, one a tile in tile order
ctl_tag_expert    in         6      expert of the tile
ctl_tag_tile      in         12     number of the tile within its expert
ctl_flush         in         1      pulse, drop the partly written buffer and its tags
ctl_abort         in         1      pulse, queue an abort notice behind the full tiles
ctl_abort_expert  in         6      expert of the notice
sts_tile_done     out        1      pulse, a buffer has become full
me_ready          in         1      as at the top (section 5)
me_valid          out        1      as at the top
me_last           out        1      as at the top
me_data           out        512    as at the top
me_expert         out        6      as at the top
me_tile           out        12     as at the top
me_abort          out        1      as at the top
me_abort_expert   out        6      as at the top
================  =========  =====  ===========================================================

The staging buffer counts each lane's rows and buffer parity itself and never applies
backpressure. A tile's tag must arrive before its buffer becomes full. After a reset
each buffer is granted once. During a send, the buffer being sent is granted again by a
buf_go pulse 5 cycles before that send's me_last, so that the next tile's first row is
written in the cycle after the last row is read.

A ctl_flush pulse in cycle F has the following effect at the pins:

- words at ``wr_`` in cycles F and F + 1 are dropped,
- buf_go is low in cycles F + 1 and F + 2,
- each empty buffer is granted in cycle F + 3 or F + 4, the buffer to be filled next
  first, and a full buffer that waits for me_ready is kept and sent.

9.3 Eight-stream lane
---------------------

The derivative's lane, wde8_lane, has the ports, widths, pin edges and port budgets of
wde_lane (section 9.1), and its rules for ``in_``, buf_go and ctl_flush are the same. The
figures that follow from its 8 streams are given in the following table beside those of
wde_lane. A tile has 252 rows in both, so it takes 336 steps at 6 streams and 252 at 8.

+--------------------------------------------------+--------------------+--------------------+
| Figure                                           | wde_lane,          | wde8_lane,         |
|                                                  | 6 streams          | 8 streams          |
+==================================================+====================+====================+
| output rows a cycle, at most                     | 0.75               | 1                  |
+--------------------------------------------------+--------------------+--------------------+
| words of the lane's sequence per tile, N         | 148 to 448         | 146 to 450         |
+--------------------------------------------------+--------------------+--------------------+
| last row of a tile whose last word is at         | c + 4              | c + 4              |
| in_valid in cycle c, if its last step was taken  |                    |                    |
| by cycle c + 1                                   |                    |                    |
+--------------------------------------------------+--------------------+--------------------+
| last row of such a tile in every case, by cycle  | c + 607            | c + 523            |
| c + steps + 271                                  |                    |                    |
+--------------------------------------------------+--------------------+--------------------+
| every credit of the tile sent, after its last    | 256 cycles         | 256 cycles         |
| row                                              |                    |                    |
+--------------------------------------------------+--------------------+--------------------+

At the full rate a lane of wde8_top emits a row in every cycle, from a tile's first row
through the tiles that follow, and the staging buffer's grant 5 cycles before a send's
me_last (section 9.2) leaves it no spare cycle (Ladysmith-WDE Specification, section
12.3). The sender's limit of 128 outstanding words, the two grants that the lane keeps,
the earliest first row in cycle G + 2 after a buf_go pulse in cycle G, and the effect
of a ctl_flush pulse are those of section 9.1.
