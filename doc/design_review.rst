===========================
Ladysmith-WDE Design Review
===========================

The plan was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets, and it was reviewed a second time
in the same way. Each fault found is listed in the following table with its failing
case, its severity, the fix in the design, its state at release and the test or run
that covers it. Rows 1 to 13 come from the first review and rows S1 to S6 from the
second. Rows C1 to C6 were found after RTL freeze, while the layout and sign-off were
closed (runs r07 to r11). Rows C7 to C12 are weaknesses found later: row C7 was reduced
in release 1.1 (runs r13 and r14), row C10 gives the reach of release 1.2's spare cells
(run r17), and release 1.3 fixes rows C8 and C9 by a change of the metal layers alone
on those spares (run r18). Rows C11 and C12 were found by the bench of release 1.3 and
are fixed in the RTL of release 2.0, which also carries the fixes of rows C8 and C9 in
its RTL (run r19). Rows R1 to R9 come from a review of release 2.0's specification
change, made before its RTL by working the overstated cases, resets and aborts amid
unread words and the credit counts through the specification alone. Rows D1 to D5 come
from the review of the derivative wde8 (Architecture Plan, section 9), made before its
design work by working its cases through the plan, the released specification,
interface and bus plan, and the staging buffer's RTL. Rows E1 to E3 are weaknesses of
the derivative's first layout (run r20) taken up when it was closed for release 3.0 (run
r21); row E1 was closed in run r22. Rows F1 and F2 are faults of the abort sequence
found at the ports of both products after release 3.0, and they are fixed in the RTL and
laid out again in run r23. An open row has no fix in the
design, or a fix in part, and its Fix column gives the reason. A row of the derivative
also stays open until the runs that cover it have passed.

Bench runs are named by their test argument, in the top-level testbench (top bench) or
in the testbench of the lane or the staging buffer, and the layout runs by the check
that they feed. Every bench run, sign-off check and own check that the table names
passed in run r11, the final sign-off of every level, or in the later run that its row
names, and the reference model's tests pass. The CI floorplan check runs on every
landing and was not run again for r11. The runs that rows D1 to D5 name are the
derivative's first layout and sign-off (r20), and all of them passed there. From run
r20 the lane bench's runs test=overstate_next, test=overstate_one, test=overstate_two
and test=overstate_max, which earlier rows name, are one run, test=overstate_words,
which feeds their cases in one sequence from a single reset with the bound checks on.

+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| No.  | Failing case                                 | Severity  | Fix                                  | State  | Covered by               |
+======+==============================================+===========+======================================+========+==========================+
| 1    | Refill order depended on arrival times.      | serious   | Fill levels count words requested,   | fixed  | top bench runs test=gaps |
|      | Stream 5 asks for word A at step n and       |           | and each request takes its place in  |        | and test=workload, lane  |
|      | stream 2 for word B a step later. A late     |           | the sequence, in decode-step order   |        | bench runs test=stream   |
|      | beat empties the FIFO, and when A arrives a  |           | with a fixed priority within a step, |        | and test=stall           |
|      | fixed-priority arbiter gives it to stream 2, |           | when it is raised. Each consumer     |        |                          |
|      | so every later word of the lane goes to the  |           | reads its words by that place from   |        |                          |
|      | wrong stream without an error.               |           | its own queue, and the encoder       |        |                          |
|      |                                              |           | computes the same order.             |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 2    | Padding after an expert's last tile was      | serious   | A last-tile flag in H0. After that   | fixed  | top bench runs           |
|      | parsed as a header. A one-tile expert of 184 |           | tile the dispatcher drops the beats  |        | test=padding and         |
|      | beats scored as 3 pages is read as 192       |           | already read without an error and    |        | test=bad_header          |
|      | beats, beat 184 gives slots 0, 0, 0, 0, and  |           | returns their credits, and no burst  |        |                          |
|      | the abort that follows loses the real tile.  |           | is issued past the one that holds    |        |                          |
|      |                                              |           | the tile's final beat.               |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 3    | The router link could block for good. With   | serious   | A registered two-entry skid buffer   | fixed  | top bench run            |
|      | eight entries resident or fetching, a score  |           | drives rt_ready. Every message is    |        | test=queue, sign-off's   |
|      | for a ninth expert held rt_ready low, and    |           | accepted, a score that cannot be     |        | setup check of the       |
|      | the retire that would free an entry waited   |           | placed is dropped and counted, and a |        | ``rt_`` ports at SS      |
|      | behind it. rt_ready computed from the        |           | retire is always taken.              |        |                          |
|      | message also left about 70 ps against about  |           |                                      |        |                          |
|      | 200 ps needed at SS.                         |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 4    | An error response or a bad header stopped    | serious   | An abort sequence: issue stops,      | fixed  | top bench runs           |
|      | all later reads. Lane 2 holds 70 words with  |           | bursts in flight are drained, lanes  |        | test=errors and          |
|      | 48 in flight, the first burst returns        |           | and the partly written buffer are    |        | test=bad_header, lane    |
|      | SLVERR, and the 118 words are discarded      |           | flushed, credits return to 128, and  |        | bench run test=flush,    |
|      | without credits, so the count stays at 10,   |           | me_abort names the expert.           |        | stage bench run          |
|      | below the 16 a burst needs. The partly       |           |                                      |        | test=abort               |
|      | written buffer is never sent or freed, and   |           |                                      |        |                          |
|      | the matrix engine is not told.               |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 5    | A reset of one domain left the crossings and | serious   | Every crossing is a four-phase       | fixed  | top bench runs           |
|      | the AXI port out of step. A core reset alone |           | handshake that either reset can only |        | test=core_reset,         |
|      | repeated the last command, a fabric reset    |           | lower, so an event or command can be |        | test=fab_reset and       |
|      | alone invented one, a core reset with 128    |           | lost but never created or repeated.  |        | test=reset_min           |
|      | beats in flight took a stale beat as a       |           | A command in core reset gets ERROR,  |        |                          |
|      | header, and credits were lost if the top     |           | the AXI and router handshakes fall   |        |                          |
|      | left reset before the lanes.                 |           | with core_rst_n, the NoC side is     |        |                          |
|      |                                              |           | reset with it, all levels leave      |        |                          |
|      |                                              |           | reset at the same edge, and a reset  |        |                          |
|      |                                              |           | lasts at least 40 ns.                |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 6    | A handshaken buffer flip could not sustain   | serious   | The flip is scheduled. A send is     | fixed  | top bench runs           |
|      | 32 weights a cycle. With each bank busy in   |           | ROWS beats that never pause, and     |        | test=workload (rate at   |
|      | each cycle, offer, request, release and      |           | buf_go is loaded at read row ROWS −  |        | least 4 × STREAMS) and   |
|      | permission left about 12 idle cycles in 512, |           | 4, so the next tile's first write    |        | test=gaps, stage bench   |
|      | about 31.3 weights a cycle.                  |           | lands in the cycle after the last    |        | runs test=fill and       |
|      |                                              |           | read.                                |        | test=ready               |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 7    | Tile boundaries left a bubble of about 12    | minor     | The next tile's header and the words | fixed  | top bench run            |
|      | steps, the pops for the next tile's header   |           | of its steps 0 to 6 are read early   |        | test=workload, lane      |
|      | and first words after the current tile's     |           | by FIFO address, the plane buffer    |        | bench run test=stream    |
|      | last word.                                   |           | holds 6 words, and the streams join  |        |                          |
|      |                                              |           | the next chunk at the current        |        |                          |
|      |                                              |           | chunk's end.                         |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 8    | With 6 or 7 streams, 2,048 = 6 × 341 + 2     | minor     | Each stream counts its own weights.  | fixed  | reference model tests at |
|      | leaves a partial last step in which lockstep |           | With the tile of S3 every stream has |        | 6, 7 and 8 streams       |
|      | streams would read past their chunks.        |           | the same count at 6, 7 and 8         |        |                          |
|      |                                              |           | streams, so no step is partial.      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 9    | The corridors were too narrow. At first      | serious   | Corridors of 30 um (546 wires at     | fixed  | the top's global and     |
|      | count the south corridor carried 580 wires   |           | half the M4 and M6 tracks), the      |        | detailed route of run    |
|      | beside the staging buffer and the north 520  |           | write sideband trimmed, lanes of     |        | r11 (no overflow of the  |
|      | beside the west strip, against 437 in 24 um  |           | 66.4 × 128.5 um and a die of 469.0 × |        | physical tracks, no      |
|      | at half the M4 and M6 tracks.                |           | 193.1 um. The routed top holds 410   |        | violation), the CI       |
|      |                                              |           | and 572 wires at the busiest cuts.   |        | floorplan check          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 10   | The staging buffer's write pins faced lane   | serious   | The ``wr_``, buf_go, clock, reset    | fixed  | the top's global route,  |
|      | 3. Pins over 88 um of the west edge met the  |           | and scan pins lie on the west edge   |        | the CI floorplan check   |
|      | corridor over only 24 um, and the rest faced |           | within the south corridor's band,    |        | of pin sides             |
|      | a 6 um channel, with macros blocking M4 at   |           | behind a strip of standard cells     |        |                          |
|      | the edge.                                    |           | with no macro.                       |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 11   | Point-fed bumps broke the IR-drop split. 48  | serious   | Bumps every 50 um on each rail as 16 | fixed  | sign-off's ir check at   |
|      | mW of SRAM in the staging buffer's 0.0258    |           | um squares on the M9 straps (an      |        | each level, ``make       |
|      | mm2 is about 1.9 W/mm2, and the kit's        |           | integration assumption), and the     |        | check-ir`` (r11)         |
|      | recorded case at 1.6 W/mm2 with one bump at  |           | split moved to 2.5% for the top and  |        |                          |
|      | 50 um read 2.7%.                             |           | 0.5% for each partition.             |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 12   | The FIFO's cover of NoC latency was          | minor     | The cover is derived from the        | fixed  | top bench runs           |
|      | overstated at 180 cycles, since a burst      |           | credits, the credit loop and the     |        | test=workload and        |
|      | needs 16 free words and the credit loop and  |           | read latency, about 200 cycles at 6  |        | test=long_latency        |
|      | read latency take cycles of their own.       |           | streams (est.). The NoC model uses   |        |                          |
|      |                                              |           | 100, and the rate above the cover is |        |                          |
|      |                                              |           | stated.                              |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| 13   | M8 could not meet the partitions' M6 pins,   | minor     | Top-level M7 straps cross the        | fixed  | sign-off's grid and ir   |
|      | since both are horizontal and a via stack    |           | partitions' M6 pins.                 |        | checks at the top (r10,  |
|      | forms only where a strap lies exactly over a |           |                                      |        | r11)                     |
|      | pin.                                         |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| S1   | The refill order of an expert's first tile   | serious   | The refill order is defined per      | fixed  | top bench run            |
|      | depended on the expert before it. Tails of   |           | tile, with counters that start at    |        | test=order, lane bench   |
|      | 90 and 10 bits after one expert and 10 and   |           | zero and ignore the previous tile.   |        | run test=flush           |
|      | 90 after another change which stream asks    |           | Buffers of 3 words a stream and 6    |        |                          |
|      | first, and the stored tile matches only one  |           | for the plane hold the words of both |        |                          |
|      | order.                                       |           | tiles at a boundary.                 |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| S2   | Aborting one expert destroyed the last tile  | serious   | Before the flush, all tiles          | fixed  | top bench run            |
|      | of the expert before it. Its tile was still  |           | forwarded completely are written,    |        | test=errors, stage bench |
|      | being written when the next expert's first   |           | and only the aborted expert's words  |        | runs test=flush and      |
|      | beat returned an error, and the flush        |           | and rows are dropped. Full buffers   |        | test=abort               |
|      | dropped it.                                  |           | are kept.                            |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| S3   | With 6 or 7 streams the rate could not be    | serious,  | A tile of 252 rows for 6 or 7        | fixed  | reference model tests at |
|      | met by any implementation. A 256-row tile    | at 6 or 7 | streams, since 2,016 weights divide  |        | 6, 7 and 8 streams, top  |
|      | takes 342 steps at 6 streams, 23.95 weights  | streams   | by 6, 7 and 8. The fix is in use,    |        | bench run test=workload  |
|      | a cycle against 24, and 293 at 7, 27.96      | only      | because the design is built with 6   |        | (rate at least 24),      |
|      | against 28.                                  |           | streams and 252 rows. Row D2 takes   |        | stage bench run          |
|      |                                              |           | 252 rows to 8 streams too.           |        | test=fill                |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| S4   | Resident experts used up the eight entries.  | serious   | Residency is one bit per expert      | fixed  | top bench run test=queue |
|      | With eight experts fetched and in use,       |           | outside the entries, and an entry is |        |                          |
|      | scores for the next eight were all dropped,  |           | freed when its fetch completes.      |        |                          |
|      | and nothing was fetched once they were       |           |                                      |        |                          |
|      | retired.                                     |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| S5   | An expert that failed was fetched again      | serious   | Every abort removes the expert's     | fixed  | top bench run            |
|      | without end, since after the abort it was    |           | entry, and the expert is fetched     |        | test=errors              |
|      | still the best pending entry.                |           | again only after a new score.        |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| S6   | The expert number, flush and abort had no    | serious   | A ``ctl_`` port group on the staging | fixed  | top bench run            |
|      | path into the staging buffer, which fills    |           | buffer carries one tag per tile in   |        | test=errors, stage bench |
|      | the full height of the core, so a tile sent  |           | tile order, the flush, and abort     |        | run test=abort, the      |
|      | after the next expert's fetch began would    |           | notices that queue behind the full   |        | top's global route       |
|      | carry the wrong expert.                      |           | tiles. Its pins and budgets are in   |        |                          |
|      |                                              |           | the Ladysmith-WDE Bus Plan.          |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C1   | Flat timing failed in every group by 360 to  | serious   | The check marks the tree built       | fixed  | ``make flat-timing`` at  |
|      | 470 ps while each level passed alone (top    |           | before it reads the constraints and  |        | SS and FF in both modes  |
|      | −433.7 ps setup at SS, on lane 0's           |           | derates the SRAMs by 10%, as the     |        | (r08, r11), ``make       |
|      | scan_out[3]). The check read the top's       |           | layout flow and sign-off do. It      |        | selftest-flat``          |
|      | constraints without marking the clock tree   |           | reports each group's clock arrival   |        |                          |
|      | built, so the port budgets counted from an   |           | and every partition pin against its  |        |                          |
|      | ideal edge at 0 ps while the registers saw   |           | budget.                              |        |                          |
|      | the clock at about 580 ps.                   |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C2   | The partitions were clocked 30 to 65 ps      | serious   | The view script sets both clock tree | fixed  | the clock arrival table  |
|      | before the top's registers at SS. Their      |           | paths of each partition's timing     |        | of ``make flat-timing``  |
|      | timing views carried the clock tree path of  |           | view to its registers' mean arrival  |        | (r09, and r11: within    |
|      | their latest register, which the top's tree  |           | at the view's corner.                |        | 9.0 ps of the top's at   |
|      | builder balanced against its own registers,  |           |                                      |        | SS and 11.8 ps at FF),   |
|      | while every port budget counts from the      |           |                                      |        | sign-off's port skew     |
|      | registers' mean arrival.                     |           |                                      |        | check at each level      |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C3   | The router's hold repair padded ends that    | minor     | The layout tool's hook file limits   | fixed  | cell breakdown of runs   |
|      | already met the margin. The top of run r07   |           | the hold repair to the ends that     |        | r09 and r11 (2,737 hold  |
|      | held 5,342 hold buffers, most of them chains |           | miss the margin.                     |        | buffers in the top in    |
|      | of six or seven on the ``me_`` outputs,      |           |                                      |        | r11)                     |
|      | whose hold slack was 16 ps before the        |           |                                      |        |                          |
|      | repair.                                      |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C4   | A header word count that was legal but wrong | serious   | The dispatcher checks at H1 that     | fixed  | top bench run            |
|      | hung the abort. With a lane's N in range but |           | every chunk length lies in its range |        | test=bad_header: six     |
|      | unequal to the sum of 4, PW and its chunk    |           | and that each lane's N equals the    |        | wrong headers (N two or  |
|      | lengths, the abort sequence waited for a     |           | sum of 4, PW and its chunk lengths.  |        | one too small or one too |
|      | tile that never completed, until a core      |           | A mismatch is a bad header, and the  |        | large, chunk lengths     |
|      | reset.                                       |           | abort's count of forwarded tiles is  |        | below or above their     |
|      |                                              |           | signed.                              |        | range), each ending in a |
|      |                                              |           |                                      |        | bounded me_abort and     |
|      |                                              |           |                                      |        | followed by a good       |
|      |                                              |           |                                      |        | expert                   |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C5   | The staging buffer's state assertions were   | minor     | Twelve assertions in a bind module   | fixed  | staging and top benches  |
|      | taken out of its RTL (run r07), because a    |           | of the benches                       |        | on the RTL, sign-off's   |
|      | partition started from random state in the   |           | (tb/wde_stage_checks.sv), armed only |        | faults check with 12     |
|      | top's gate simulation fired them before its  |           | after their reset has been low at    |        | planted faults, 12       |
|      | reset arrived. The one-port rule of each     |           | two edges in a row.                  |        | caught (r11)             |
|      | bank was then seen only through corrupted    |           |                                      |        |                          |
|      | data.                                        |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C6   | The top's static IR drop was 7.07% on VDD    | serious   | M8 straps of 2.0 um every 6.25 um on | fixed  | sign-off's ir check at   |
|      | against its 2.5% share, at the staging       |           | each rail, M9 as bundles of four 2.0 |        | the top (r11: 1.61% on   |
|      | buffer's centre. Its 1.6 um M8 straps ran    |           | um straps under each bump, and M7    |        | VDD and 1.39% on VSS),   |
|      | only every 25 um on each rail and carried up |           | every 2.7 um over the staging        |        | ``make check-ir`` (r11:  |
|      | to 9.5 mA beside each bump.                  |           | buffer.                              |        | 1.96% with the staging   |
|      |                                              |           |                                      |        | buffer)                  |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C7   | The staging buffer's hold buffers on its     | minor     | In part. Release 1.1 gives hold      | open   | ``make hold-breakdown``  |
|      | ``wr_`` port registers are budget and derate |           | repair delay cells, which cut the    |        | (runs r13 and r14), cell |
|      | pessimism: the same ends hold by 18.5 ps and |           | staging buffer's hold buffers from   |        | breakdown (run r19)      |
|      | more before repair in the flat timing (run   |           | 2,991 to 1,675 (693 on ``wr_``) and  |        |                          |
|      | r14). The lane register that launches the    |           | a lane's from 1,159 to 179 (133 on   |        |                          |
|      | shortest path sees the clock before the      |           | ``in_data``). The minimum budgets    |        |                          |
|      | staging buffer's mean, and the 5% derates    |           | stay: the final clock plan was built |        |                          |
|      | add about 19 ps at FF to every such check,   |           | once, and build C of run r14 left a  |        |                          |
|      | because the budget's reference and the       |           | lane's shortest arrival only 9.4 ps  |        |                          |
|      | capturing register share no clock path in    |           | above its budget. Release 2.0 keeps  |        |                          |
|      | the timer. The lanes' ``in_data`` registers  |           | the staging buffer's 1,676; a lane   |        |                          |
|      | are the same case.                           |           | now has 254 and the top 1,298, 3,990 |        |                          |
|      |                                              |           | over all copies (run r19).           |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C8   | Chunk lengths that overstate a tile's data   | minor     | Release 1.3 held a tile's last step, | fixed  | lane bench run           |
|      | pass the header checks. The lanes skip the   |           | by a spare flop and three spare      |        | test=overstate, top      |
|      | unused words and could fill the tile's       |           | gates of the lane (run r18). Release |        | bench run                |
|      | buffer before its last beat was forwarded,   |           | 2.0 holds the tile's last row in the |        | test=bad_header (eleven  |
|      | so an abort that cut such a tile sent it     |           | merger until all N words of the tile |        | aborts round an          |
|      | before me_abort with undefined weights, or   |           | are written, so no tile completes    |        | overstated tile's last   |
|      | dropped it, and the abort's count of         |           | before its last beat is forwarded.   |        | beat). Both fail on the  |
|      | sts_tile_done ended below zero.              |           | An abort that cuts the tile drops    |        | RTL of release 1.2 (run  |
|      |                                              |           | it, and the count ends at zero (run  |        | r18) and pass on the RTL |
|      |                                              |           | r19).                                |        | and the final netlists   |
|      |                                              |           |                                      |        | of release 2.0 (run      |
|      |                                              |           |                                      |        | r19).                    |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C9   | The core-side count of dropped scores        | minor     | Release 1.3. While 129 or more wait, | fixed  | top bench run            |
|      | waiting to cross to the fabric has 8 bits. A |           | one crossing carries 129, and DROPS  |        | test=queue, 1,200 drops  |
|      | run of about 300 dropped scores at one       |           | adds one with the event and 128 a    |        | at one message every     |
|      | message every four cycles saturated it, and  |           | fab_clk cycle later. The count stays |        | four cycles with fab_clk |
|      | further drops were not counted until it      |           | below 180 with fab_clk from 100 to   |        | at 400 and at 100 MHz,   |
|      | fell.                                        |           | 400 MHz. The batch flag crosses by   |        | DROPS compared exactly.  |
|      |                                              |           | scheme qualified: it holds from the  |        | It fails on the RTL of   |
|      |                                              |           | send until the request falls, and    |        | release 1.2 (run r18).   |
|      |                                              |           | the fabric's register takes it only  |        | Sign-off's crossings     |
|      |                                              |           | with the drop event, which follows   |        | check at the top.        |
|      |                                              |           | from the request's synchronizer.     |        |                          |
|      |                                              |           | Release 1.3 built it from two spare  |        |                          |
|      |                                              |           | flops and 30 spare gates of the top  |        |                          |
|      |                                              |           | (run r18), and release 2.0 has the   |        |                          |
|      |                                              |           | same logic in the RTL (run r19).     |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C10  | A fault found after the base layers are      | minor     | In part. Islands of spare cells lie  | open   | ``make check-spares``    |
|      | frozen needs gates or flops where no spare   |           | in the base layers of every level,   |        | (runs r17 and r19),      |
|      | lies in reach of its logic. The top's 2 um   |           | laid again on release 2.0's          |        | which gives the distance |
|      | east strip, which holds the matrix-engine    |           | placement. An island holds 18 gates  |        | from every cell to the   |
|      | port buffers, has no island, and its 542     |           | in a partition and 28 at the top,    |        | nearest spare of each    |
|      | cells lie up to 213.5 um from a spare gate.  |           | and two scan flops, which are kept   |        | kind, and the Ladysmith- |
|      | Of the top's 40 islands, 27 have no flop in  |           | only where a register of their clock |        | WDE Integration Notes,   |
|      | release 2.0, most of them in the corridors,  |           | lies within 20 um. In a lane every   |        | section 9.               |
|      | and a cell of the top lies up to 348.8 um    |           | cell lies within 22.0 um of a spare  |        |                          |
|      | from a spare flop (250.7 um leaving the port |           | gate of each kind and 40.3 um of a   |        |                          |
|      | buffers aside). A fix there needs new cells  |           | spare flop, and in the staging       |        |                          |
|      | in the base layers or wires of that length.  |           | buffer within 21.0 and 42.1 um. At   |        |                          |
|      |                                              |           | the top every cell but those of the  |        |                          |
|      |                                              |           | east strip lies within 40 um of a    |        |                          |
|      |                                              |           | spare gate of each kind. A trial for |        |                          |
|      |                                              |           | release 2.0 put five gate islands in |        |                          |
|      |                                              |           | the east strip and fed the corridor  |        |                          |
|      |                                              |           | islands' flops through clock         |        |                          |
|      |                                              |           | buffers: every top cell came within  |        |                          |
|      |                                              |           | 33 um of a spare gate and all 80     |        |                          |
|      |                                              |           | flops were kept, but the top lost    |        |                          |
|      |                                              |           | 16.5 ps of setup slack in the        |        |                          |
|      |                                              |           | layout's report, the port budgets'   |        |                          |
|      |                                              |           | clock reference moved by 3.5 ps and  |        |                          |
|      |                                              |           | spare flops were clocked up to 290   |        |                          |
|      |                                              |           | ps late, so it was not taken (run    |        |                          |
|      |                                              |           | r19).                                |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C11  | A stream whose chunk length overstates its   | minor     | Release 2.0. In its last step a      | fixed  | lane bench runs          |
|      | data carries a word into the lane's next     |           | stream drops the look-ahead word     |        | test=overstate_next,     |
|      | tile, whose weights are then wrong with no   |           | whenever it was requested, judged by |        | overstate_one,           |
|      | error, unless a flush comes between. At two  |           | the request counts, and drops one    |        | overstate_two and        |
|      | words over or more the look-ahead word stays |           | not yet arrived when it arrives      |        | overstate_late, top      |
|      | in the stream's buffer, and at one word over |           | (Ladysmith-WDE Specification,        |        | bench run test=gaps      |
|      | a stream that first takes a bit of its last  |           | section 4.4).                        |        | (overstated tiles in     |
|      | data word in the tile's last step keeps that |           |                                      |        | every lane, each         |
|      | word.                                        |           |                                      |        | followed by exact ones). |
|      |                                              |           |                                      |        | Each fails on the RTL of |
|      |                                              |           |                                      |        | release 1.3 and passes   |
|      |                                              |           |                                      |        | in run r19.              |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C12  | Words that no stream reads kept their FIFO   | minor     | Release 2.0. From a tile's last step | fixed  | lane bench runs          |
|      | credits until the next tile's prefix was     |           | the release point passes its unread  |        | test=unread (132 unread  |
|      | read. More than about 110 unread words in    |           | words as they are written, and the   |        | words) and               |
|      | one lane left too few credits for the tile's |           | last row, not the last step, waits   |        | test=overstate_max (264  |
|      | own last words, and release 1.3's hold of    |           | for all N words. Any number of       |        | unread words, no flush), |
|      | the last step then waited for them until a   |           | unread words, up to the 294 that the |        | top bench runs           |
|      | flush. Release 1.2 finished such a tile and  |           | checks admit in a lane, passes       |        | test=errors and          |
|      | stopped at the next one, with 0 of 128       |           | through the FIFO (Ladysmith-WDE      |        | test=core_reset (an      |
|      | credits.                                     |           | Specification, section 4.4).         |        | abort and a core reset   |
|      |                                              |           |                                      |        | amid unread words). Each |
|      |                                              |           |                                      |        | fails on the RTL of      |
|      |                                              |           |                                      |        | release 1.3 and passes   |
|      |                                              |           |                                      |        | in run r19.              |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| R1   | The specification counted a stream's unread  | serious   | Section 4.1 evaluates the request    | fixed  | lane bench runs          |
|      | words as W − D − 1 and dropped only the      |           | rule up to step steps − 1, and       |        | test=overstate_one and   |
|      | words that a stream holds in the tile's last |           | section 4.4 calls every word never   |        | overstate_two, whose     |
|      | step. The look-ahead word is requested in    |           | requested an unread word and drops a |        | cases hold streams of    |
|      | the last step when the stream first takes a  |           | requested word that arrives after    |        | both kinds; the drop on  |
|      | bit of word D − 1 in one of the last two     |           | the last step. The RTL judges the    |        | arrival is reached       |
|      | steps, or not at all when it does so in the  |           | pair of words by the request counts  |        | (sign-off coverage of    |
|      | last step. In the first case the word        |           | and drops a late word on arrival.    |        | the lane, 100% of lines  |
|      | arrives after the drop and starts the next   |           |                                      |        | and branches, and its    |
|      | tile, in the second the unread count is one  |           |                                      |        | mutants caught by        |
|      | higher.                                      |           |                                      |        | test=overstate_max, run  |
|      |                                              |           |                                      |        | r19).                    |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| R2   | For an overstated stream the condition for   | serious   | Sections 4.2 and 4.4 state the gate: | fixed  | lane bench runs          |
|      | the next tile's early reads, the last word   |           | no request of the tile left unread,  |        | test=overstate_two and   |
|      | of the tile read, never held, and the text   |           | and either every word of the tile    |        | overstate_next (short    |
|      | that replaced it could hold in mid-tile. A   |           | requested or the tile's last step    |        | tails, fed as fast as    |
|      | next-tile word read then would be decoded as |           | taken. The RTL has had this gate     |        | the credits allow, exact |
|      | the tile's data, or take the slot of a word  |           | since release 1.0.                   |        | tiles behind with no     |
|      | that the tile still needs, and the lane      |           |                                      |        | flush), run r19.         |
|      | would stop.                                  |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| R3   | The specification did not say how in_credit  | serious   | Section 9.2 and the interface's      | fixed  | top bench run            |
|      | pulses in flight at a flush are counted.     |           | table of events that meet state that |        | test=errors: 46 aborts   |
|      | After an overstated tile's last step a lane  |           | the top holds each count at 128 for  |        | whose flush reaches the  |
|      | returns a train of credits, and a flush in   |           | the 8 cycles after the flush pulse,  |        | lanes from 6 cycles      |
|      | the train could leave the top's count above  |           | which covers the pulses in flight.   |        | before to 16 cycles      |
|      | the lane's free places, so a later burst     |           | The RTL has done so since release    |        | after the start of a     |
|      | would overwrite unread FIFO words.           |           | 1.0.                                 |        | credit train, with the   |
|      |                                              |           |                                      |        | next expert's bursts     |
|      |                                              |           |                                      |        | counted while its lanes  |
|      |                                              |           |                                      |        | are stalled. Seen to     |
|      |                                              |           |                                      |        | fail with the hold cut   |
|      |                                              |           |                                      |        | to one cycle (run r19).  |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| R4   | The specification did not say where a lane   | serious   | Section 5.3 states that a flush      | fixed  | top bench run            |
|      | writes after a flush if it had already       |           | returns every lane's write position  |        | test=errors: the same    |
|      | written all rows of the cut tile while       |           | to the first row of the dropped      |        | aborts with me_ready     |
|      | another lane waited for its tail. Three      |           | buffer. The RTL has done so since    |        | held low, lanes 0 to 2   |
|      | lanes left in the other buffer would         |           | release 1.0.                         |        | done with the cut tile   |
|      | overwrite a full buffer that waits for       |           |                                      |        | and lane 3 in its unread |
|      | me_ready.                                    |           |                                      |        | words; the full buffer   |
|      |                                              |           |                                      |        | and the next expert are  |
|      |                                              |           |                                      |        | compared exactly. Seen   |
|      |                                              |           |                                      |        | to fail with the reset   |
|      |                                              |           |                                      |        | of the write position    |
|      |                                              |           |                                      |        | removed (run r19).       |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| R5   | Section 4.4 said that unread words hold only | minor     | Section 4.4 gives this cost. It      | fixed  | lane bench run           |
|      | the places that they are written into.       |           | costs rate and never deadlocks,      |        | test=overstate_max (264  |
|      | Before the tile's last step the lane cannot  |           | because every requested word comes   |        | unread words, last row,  |
|      | know them, so up to 128 of them keep their   |           | before the unread ones.              |        | credits and the next     |
|      | places until then and stop the bursts of all |           |                                      |        | tiles checked), top      |
|      | four lanes.                                  |           |                                      |        | bench run test=gaps, run |
|      |                                              |           |                                      |        | r19.                     |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| R6   | The bound of c + steps + 136 cycles for the  | minor     | Section 4.4 gives the bound with its | fixed  | every overstated lane    |
|      | last row left out the tile before's last     |           | terms, c + steps + 271 cycles.       |        | bench run checks it; the |
|      | steps and the read latency.                  |           |                                      |        | largest figure was 256   |
|      |                                              |           |                                      |        | cycles (run r19).        |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| R7   | Sections 3.4 and 4.1 did not give the order  | minor     | Section 4.1 places them after the    | fixed  | the reference model's    |
|      | or the content of the unread words.          |           | requests, stream 0's first and each  |        | tests and every          |
|      |                                              |           | stream's in increasing index, and    |        | overstated case, whose   |
|      |                                              |           | section 3.4 states that they are     |        | unread words are random  |
|      |                                              |           | never decoded. The model fills them  |        | (run r19).               |
|      |                                              |           | at random.                           |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| R8   | The admitted ranges were misstated: the      | editorial | Sections 3.1 and 4.4 corrected.      | fixed  | top bench run test=gaps  |
|      | checks bound W_j, so len_j up to 6,784 bits  |           |                                      |        | holds a tile at 6,784    |
|      | passes, and N is at least 148, not 136.      |           |                                      |        | bits in every stream of  |
|      |                                              |           |                                      |        | every lane (run r19).    |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| R9   | Statements left stale by the change: the     | editorial | Sections 4.4, 5.1, 5.2 and 9.2 and   | fixed  | none, a text change.     |
|      | lane pauses only for data, the reason for    |           | the interface, section 9.1,          |        |                          |
|      | the N check, the signed abort count, arrival |           | corrected.                           |        |                          |
|      | against write.                               |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| D1   | The derivative's die came out at 2.67 to 1.  | serious   | The lanes grow in height too, with   | fixed  | sign-off's aspect goal   |
|      | The hard staging buffer fixes the die at     |           | cores of 69.444 × 138.240 um (1,286  |        | at wde8_top (2.394), the |
|      | 193.05 um high and the lane cores at 126.36  |           | sites by 512 rows) at 56%. The die   |        | CI floorplan check of    |
|      | um between the corridors, so an 8-stream     |           | is 490.590 × 204.930 um (2.394 to    |        | the derivative and its   |
|      | lane of about 9,580 um2 of core at 56% is    |           | 1), with the staging buffer at the   |        | self-test, the flat      |
|      | about 75.8 um wide and the die about 515 um  |           | south end of the east column and its |        | timing of lane 0's write |
|      | wide (run r02 measured 2.67 to 1), against   |           | ``wr_`` pins on the south corridor's |        | bus (``wr_`` 494.5 of    |
|      | the aspect goal of 2.3 to 2.5.               |           | band (Ladysmith-WDE Specification,   |        | 650 ps at SS) (run r20)  |
|      |                                              |           | section 12.4).                       |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| D2   | ROWS followed STREAMS in the released        | serious   | ROWS is 252 at every stream count in | fixed  | the lane and top benches |
|      | sources. The lane, the header checks, the    |           | the lane, the header checks, the     |        | at 8 streams against the |
|      | reference model, the bench package and       |           | reference model, the bench package   |        | model, sign-off's rate   |
|      | specification sections 3.1 and 6 set 256     |           | and the specification (sections 3.1  |        | goal of 32.0 at wde8_top |
|      | rows at 8 streams. Such a lane decodes 256   |           | and 6). At 6 streams nothing         |        | (32.0), release 2.0's    |
|      | rows into a staging buffer that sends 252    |           | changes, and release 2.0's           |        | base digest equal to run |
|      | and grants at row 248, so every tile loses   |           | synthesized netlists are byte-       |        | r19's (run r20)          |
|      | rows 252 to 255 and a fill takes 256 cycles  |           | identical after the change.          |        |                          |
|      | against a send of 252 (at most 31.5 weights  |           |                                      |        |                          |
|      | a cycle). A top built the same way rejects   |           |                                      |        |                          |
|      | the word count of every 252-row tile.        |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| D3   | The 8-stream stream loop was not shown to    | serious   | A placed trial of wde8_lane at its   | fixed  | the placed trial (run    |
|      | close. The only placed 8-stream lane (run    |           | 56% outline came before the outline  |        | r20), wde8_lane's sign-  |
|      | r02, at 65%) missed setup by 34 ps on        |           | was fixed. Its worst setup slack at  |        | off (setup +34.4 ps at   |
|      | g_stream[6].u_stream.pointer. At 6 streams   |           | SS is +59.5 ps with an ideal clock   |        | SS, run r20)             |
|      | the worst path already runs through the step |           | and with scan flops, clock gates,    |        |                          |
|      | enable into the pointer, and at 8 streams    |           | derates and 30 ps of uncertainty in, |        |                          |
|      | that enable drives eight loops.              |           | on the loop from                     |        |                          |
|      |                                              |           | g_stream[6].u_stream.pointer[6] to   |        |                          |
|      |                                              |           | pointer[5] (run r20), so no RTL      |        |                          |
|      |                                              |           | change was needed for timing. After  |        |                          |
|      |                                              |           | the change of row D5 it is +57.8 ps. |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| D4   | The hard staging buffer's IR drop at the     | minor     | A second sign-off configuration runs | fixed  | the staging buffer's     |
|      | full rate was not shown. It was signed off   |           | the staging buffer's layout and RTL  |        | sign-off at 8 streams    |
|      | with its banks busy in 75% of cycles, and at |           | with its testbench at 8 streams, and |        | and the IR split check   |
|      | 8 streams they are busy in every cycle,      |           | wde8_top counts that run. Its drop   |        | at the derivative's      |
|      | which gives about 0.44% (est.) against its   |           | is 0.372% on VSS (0.344% at 6        |        | workload (top and        |
|      | 0.5% share.                                  |           | streams), because the SRAMs' power   |        | partition 1.960% on VSS, |
|      |                                              |           | is a fixed estimate (Ladysmith-WDE   |        | run r20)                 |
|      |                                              |           | Specification, section 12.6).        |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| D5   | One row a cycle across a tile boundary was   | minor     | The bench found the read one short:  | fixed  | lane bench test=boundary |
|      | not shown at 8 streams. The next tile's      |           | with every stream's second word as   |        | at 8 streams, which      |
|      | plane words 4 and 5 rank behind the eight    |           | late as the format admits, one cycle |        | allows no lost cycle     |
|      | streams' second words among its early reads, |           | was lost at every tile boundary      |        | (1,512 rows in 1,512     |
|      | so step 8 has one read to spare, and every   |           | (1,512 rows in 1,517 cycles). From 7 |        | cycles, and the failing  |
|      | stream's second word placed late would stall |           | streams on, the prefix reads take    |        | line on the RTL before   |
|      | a step.                                      |           | the plane words that steps 0 to      |        | the change), and the top |
|      |                                              |           | STREAMS need ahead of the second     |        | bench's workload rate of |
|      |                                              |           | words (Ladysmith-WDE Specification,  |        | 32.0 (run r20)           |
|      |                                              |           | section 4.2).                        |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| E1   | Sign-off's mutants left seven survivors in   | minor     | No RTL change. Each survivor was     | fixed  | make prove-mutants and   |
|      | the derivative, five in wde8_lane and two in |           | worked through its unit. Six are     |        | its self-test, in CI     |
|      | wde8_top, and run r20 called one of them     |           | proved by induction proofs that      |        | (run r21); lane bench    |
|      | equivalent without a proof. No bench run     |           | compare the unit with a copy         |        | test=flush and sign-     |
|      | made up to run r21 showed an output that any |           | carrying the survivor's term, under  |        | off's mutants at         |
|      | of them changes.                             |           | assumptions that cite the            |        | wde8_lane and wde_lane   |
|      |                                              |           | specification (lane 8, 26, 28 and    |        | (run r22)                |
|      |                                              |           | 99, top 2 and 91). Lane 95 is killed |        |                          |
|      |                                              |           | by the lane bench's flush run, whose |        |                          |
|      |                                              |           | last replay now runs on through      |        |                          |
|      |                                              |           | tiles that load the read port past   |        |                          |
|      |                                              |           | one word a step at their end (case   |        |                          |
|      |                                              |           | lane_port_load): there the release   |        |                          |
|      |                                              |           | point leaves a tile 6 to 8 cycles    |        |                          |
|      |                                              |           | after the prefix has moved two tiles |        |                          |
|      |                                              |           | on, and the mutant's tile base is    |        |                          |
|      |                                              |           | then wrong. The proof of lane 95     |        |                          |
|      |                                              |           | assumed that this never happens and  |        |                          |
|      |                                              |           | is withdrawn.                        |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| E2   | The least room to a partition budget in run  | minor     | The routed top's closure trims each  | fixed  | flat timing at SS and FF |
|      | r20's flat timing was 1.7 ps, on lane 2's    |           | branch by the size of its buffers    |        | in both modes: least     |
|      | scan_out at FF, and 4.7 ps on lane 1's       |           | until the pin lies within 1.5 ps of  |        | room 13.9 ps (lane 2     |
|      | core_rst_n. The clock branches, built of     |           | its target (Ladysmith-WDE            |        | scan_out, FF) (run r21)  |
|      | whole buffers, left lane 2 13 ps before its  |           | Specification, section 12.7). The    |        |                          |
|      | target and lanes 0 and 1 16 and 22 ps after  |           | branches of run r21 land within 1.5  |        |                          |
|      | theirs.                                      |           | ps.                                  |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| E3   | Row C10 at the derivative's top. Its east    | minor     | Five islands of ten rows stand in    | fixed  | make check-spares, which |
|      | strip had no island and 25 of its 42 islands |           | the east strip. Every island keeps   |        | holds wde8_top to 40 um  |
|      | no flop, so a top cell lay up to 216.8 um    |           | its flops, which hang on a buffer in |        | and 60 um, and its self- |
|      | from a spare gate and 364.8 um from a spare  |           | the island fed by a tap buffer of    |        | test (run r21)           |
|      | flop (run r20).                              |           | the tree, with repeaters every 100   |        |                          |
|      |                                              |           | um. Every top cell lies within 32.1  |        |                          |
|      |                                              |           | um of a spare gate of each kind and  |        |                          |
|      |                                              |           | 31.0 um of a spare flop, and spares  |        |                          |
|      |                                              |           | take 0.18% of the core. The top's    |        |                          |
|      |                                              |           | spares and their 156 feed buffers    |        |                          |
|      |                                              |           | draw 0.75 mW, and the spare flops    |        |                          |
|      |                                              |           | see the clock up to 124 ps from the  |        |                          |
|      |                                              |           | registers' mean.                     |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| F1   | A retire or a CMD.abort that reached the     | serious   | The read engine drops an expert's    | fixed  | top bench test=abort_    |
|      | read engine while the expert's last beat was |           | completion when the abort reached    |        | window, inside           |
|      | in the dispatcher's input register, or in    |           | its slot in either of those cycles,  |        | test=order, at 6 and 8   |
|      | the cycle after, aborted the expert and let  |           | so the expert stays aborted and gets |        | streams: a retire and a  |
|      | it complete too. The completion cleared the  |           | its notice, and a later trigger      |        | CMD write swept across   |
|      | slot before the notice was taken, so no      |           | finds it complete. An expert is in   |        | A's last beats with B    |
|      | me_abort followed, ABORTS stayed, and yet    |           | flight until the read engine records |        | selected; it fails on    |
|      | ERR.abort_request was set and the next       |           | its completion, 2 cycles after its   |        | the RTL of run r22 and   |
|      | expert B was discarded and fetched again.    |           | last beat is accepted (Ladysmith-WDE |        | passes (run r23)         |
|      |                                              |           | Interface, sections 7 and 8).        |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| F2   | With me_ready low behind full buffers, the   | serious   | The top counts each notice from its  | fixed  | top bench                |
|      | seventh abort notice (the eighth behind one  |           | ctl_abort until its me_abort and     |        | test=abort_notices,      |
|      | full buffer) overwrote the head of the       |           | lets four wait. The queue holds at   |        | inside test=registers,   |
|      | staging buffer's queue of tags and notices:  |           | most four tags (Ladysmith-WDE        |        | at 6 and 8 streams: 7    |
|      | me_abort pulsed at once, before the full     |           | Specification, section 5.3). A       |        | and 10 aborts behind one |
|      | tiles, notices repeated, and the full tiles  |           | further abort holds before its       |        | and two full buffers; in |
|      | were never sent.                             |           | notice until a me_abort has been     |        | the second bench the     |
|      |                                              |           | sent, with no fetch in between       |        | staging buffer's queue   |
|      |                                              |           | (section 9.2). The staging buffer is |        | check fires there too.   |
|      |                                              |           | unchanged.                           |        | Both fail on the RTL of  |
|      |                                              |           |                                      |        | run r22 and pass (run    |
|      |                                              |           |                                      |        | r23)                     |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
