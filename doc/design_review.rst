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
on those spares (run r18). Rows C11 and C12 were found by the bench of release 1.3. An
open row has no fix in the design, or a fix in part, and its Fix column gives the
reason.

Bench runs are named by their test argument, in the top-level testbench (top bench) or
in the testbench of the lane or the staging buffer, and the layout runs by the check
that they feed. Every bench run, sign-off check and own check that the table names
passed in run r11, the final sign-off of every level, or in the later run that its row
names, and the reference model's tests pass. The CI floorplan check runs on every
landing and was not run again for r11. The bench tests of rows C11 and C12 are listed misses:
they fail, as those rows state, and stay out of the sign-off runs.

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
|      | against 28.                                  |           | streams and 252 rows.                |        | stage bench run          |
|      |                                              |           |                                      |        | test=fill                |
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
|      | ``wr_`` port registers are budget and derate |           | repair delay cells, which cut the    |        | (runs r13 and r14)       |
|      | pessimism: the same ends hold by 18.5 ps and |           | staging buffer's hold buffers from   |        |                          |
|      | more before repair in the flat timing (run   |           | 2,991 to 1,675 (693 on ``wr_``) and  |        |                          |
|      | r14). The lane register that launches the    |           | a lane's from 1,159 to 179 (133 on   |        |                          |
|      | shortest path sees the clock before the      |           | ``in_data``). The minimum budgets    |        |                          |
|      | staging buffer's mean, and the 5% derates    |           | stay: the final clock plan was built |        |                          |
|      | add about 19 ps at FF to every such check,   |           | once, and build C of run r14 left a  |        |                          |
|      | because the budget's reference and the       |           | lane's shortest arrival only 9.4 ps  |        |                          |
|      | capturing register share no clock path in    |           | above its budget.                    |        |                          |
|      | the timer. The lanes' ``in_data`` registers  |           |                                      |        |                          |
|      | are the same case.                           |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C8   | Chunk lengths that overstate a tile's data   | minor     | Release 1.3. A lane holds a tile's   | fixed  | lane bench run           |
|      | pass the header checks. The lanes skip the   |           | last step until the prefix has moved |        | test=overstate, top      |
|      | unused words and could fill the tile's       |           | past the tile and the write position |        | bench run                |
|      | buffer before its last beat was forwarded,   |           | has reached the next tile's base, so |        | test=bad_header (eleven  |
|      | so an abort that cut such a tile sent it     |           | no tile completes before its last    |        | aborts round an          |
|      | before me_abort with undefined weights, or   |           | beat is forwarded. An abort that     |        | overstated tile's last   |
|      | dropped it, and the abort's signed count of  |           | cuts the tile drops it, and the      |        | beat). Both fail on the  |
|      | sts_tile_done ended below zero.              |           | count ends at zero. The fix is a     |        | RTL of release 1.2 (run  |
|      |                                              |           | spare flop and three spare gates of  |        | r18).                    |
|      |                                              |           | the lane (run r18).                  |        |                          |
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
|      |                                              |           | from the request's synchronizer. The |        |                          |
|      |                                              |           | fix is two spare flops and 30 spare  |        |                          |
|      |                                              |           | gates of the top (run r18).          |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C10  | A fault found after the base layers are      | minor     | In part. Release 1.2 lays islands of | open   | ``make check-spares``    |
|      | frozen needs gates or flops where no spare   |           | spare cells into the base layers of  |        | (run r17), which gives   |
|      | lies in reach of its logic. The top's 2 um   |           | every level, so that a change of the |        | the distance from every  |
|      | east strip, which holds the matrix-engine    |           | metal layers alone can use the       |        | cell to the nearest      |
|      | port buffers, has no island, and its 542     |           | spares within reach of its logic. An |        | spare of each kind, and  |
|      | cells lie up to 213.5 um from a spare gate.  |           | island holds 18 gates in a partition |        | the Ladysmith-WDE        |
|      | Of the top's 40 islands, 26 have no flop,    |           | and 28 at the top, and two scan      |        | Integration Notes,       |
|      | most of them in the corridors, and a cell of |           | flops, which are kept only where a   |        | section 9. C8 used 4     |
|      | the top lies up to 379.5 um from a spare     |           | register of their clock lies within  |        | spares of the lane's     |
|      | flop (271.0 um leaving the port buffers      |           | 20 um. In a lane every cell lies     |        | island 01_04, and C9 32  |
|      | aside). A fix there needs new cells in the   |           | within 21.9 um of a spare gate of    |        | spares of the top's      |
|      | base layers or wires of that length.         |           | each kind and 40.2 um of a spare     |        | islands 00_04 and 01_04  |
|      |                                              |           | flop, and in the staging buffer      |        | (run r18).               |
|      |                                              |           | within 21.0 and 42.1 um. At the top  |        |                          |
|      |                                              |           | every cell but those of the east     |        |                          |
|      |                                              |           | strip lies within 40 um of a spare   |        |                          |
|      |                                              |           | gate of each kind. No island fits    |        |                          |
|      |                                              |           | the east strip, and a longer clock   |        |                          |
|      |                                              |           | wire to a spare flop broke           |        |                          |
|      |                                              |           | sign-off's slew limit.               |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C11  | A stream whose chunk length overstates its   | minor     | None. It lies in each stream's word  | open   | lane bench               |
|      | data by two words or more reads one word     |           | buffer, and a fix there takes more   |        | test=overstate_next,     |
|      | past its data ahead. The tile's last step    |           | logic than the lane's spares near    |        | which fails in both      |
|      | drops the look-ahead word only when it is    |           | the streams carry. Releases 1.2 and  |        | releases; a listed miss, |
|      | the chunk's last, so the word stays in the   |           | 1.3 behave alike. An encoder must    |        | kept out of the sign-off |
|      | stream's buffer and starts the lane's next   |           | state chunk lengths exactly          |        | runs and run by make     |
|      | tile, whose weights are then wrong with no   |           | (Ladysmith-WDE Specification,        |        | listed-misses (run r18)  |
|      | error, unless a flush comes between (as      |           | section 9.2).                        |        |                          |
|      | after an abort).                             |           |                                      |        |                          |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
| C12  | Words that no stream reads keep their FIFO   | minor     | None. The header checks admit up to  | open   | lane bench test=unread   |
|      | credits until the next tile's prefix is      |           | 53 words over a stream at six        |        | (132 unread words, then  |
|      | read. A tile whose chunk lengths overstate   |           | streams. A scratch case with 114     |        | a flush and more tiles), |
|      | its data by more than about 110 words in one |           | unread words ended in both releases. |        | which fails on release   |
|      | lane leaves too few credits for its own last |           | An encoder must state chunk lengths  |        | 1.3, where the tile's    |
|      | words, and release 1.3's hold of the last    |           | exactly (Ladysmith-WDE               |        | last row never leaves,   |
|      | step then waits for them for ever, until a   |           | Specification, section 9.2).         |        | and passes on the RTL of |
|      | flush, as in an abort. Release 1.2 finished  |           |                                      |        | release 1.2; a listed    |
|      | such a tile and stopped at the next one,     |           |                                      |        | miss, kept out of the    |
|      | with 0 of 128 credits.                       |           |                                      |        | sign-off runs and run by |
|      |                                              |           |                                      |        | make listed-misses (run  |
|      |                                              |           |                                      |        | r18)                     |
+------+----------------------------------------------+-----------+--------------------------------------+--------+--------------------------+
