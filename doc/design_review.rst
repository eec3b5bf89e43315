===========================
Ladysmith-WDE Design Review
===========================

The plan was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets, and it was reviewed a second time
in the same way. Each fault found is listed in the following table with its failing
case, its severity, the fix now in the design and the test or run that covers it. Rows 1
to 13 come from the first review and rows S1 to S6 from the second. Bench runs are named
by their test argument, in the top-level testbench (top bench) or in the testbench of
the lane or the staging buffer, and the layout runs by the check that they feed.

+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| No.  | Failing case                                 | Severity  | Fix                                  | Covered by           |
+======+==============================================+===========+======================================+======================+
| 1    | Refill order depended on arrival times.      | serious   | Fill levels count words requested,   | top bench runs       |
|      | Stream 5 asks for word A at step n and       |           | and each request takes its place in  | test=gaps and        |
|      | stream 2 for word B a step later. A late     |           | the sequence, in decode-step order   | test=workload, lane  |
|      | beat empties the FIFO, and when A arrives a  |           | with a fixed priority within a step, | bench runs           |
|      | fixed-priority arbiter gives it to stream 2, |           | when it is raised. Each consumer     | test=stream and      |
|      | so every later word of the lane goes to the  |           | reads its words by that place from   | test=stall           |
|      | wrong stream without an error.               |           | its own queue, and the encoder       |                      |
|      |                                              |           | computes the same order.             |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 2    | Padding after an expert's last tile was      | serious   | A last-tile flag in H0. After that   | top bench runs       |
|      | parsed as a header. A one-tile expert of 184 |           | tile the dispatcher drops the beats  | test=padding and     |
|      | beats scored as 3 pages is read as 192       |           | already read without an error and    | test=bad_header      |
|      | beats, beat 184 gives slots 0, 0, 0, 0, and  |           | returns their credits, and no burst  |                      |
|      | the abort that follows loses the real tile.  |           | is issued past the one that holds    |                      |
|      |                                              |           | the tile's final beat.               |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 3    | The router link could block for good. With   | serious   | A registered two-entry skid buffer   | top bench run        |
|      | eight entries resident or fetching, a score  |           | drives rt_ready. Every message is    | test=queue,          |
|      | for a ninth expert held rt_ready low, and    |           | accepted, a score that cannot be     | sign-off's setup     |
|      | the retire that would free an entry waited   |           | placed is dropped and counted, and a | check of the ``rt_`` |
|      | behind it. rt_ready computed from the        |           | retire is always taken.              | ports at SS          |
|      | message also left about 70 ps against about  |           |                                      |                      |
|      | 200 ps needed at SS.                         |           |                                      |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 4    | An error response or a bad header stopped    | serious   | An abort sequence: issue stops,      | top bench runs       |
|      | all later reads. Lane 2 holds 70 words with  |           | bursts in flight are drained, lanes  | test=errors and      |
|      | 48 in flight, the first burst returns        |           | and the partly written buffer are    | test=bad_header,     |
|      | SLVERR, and the 118 words are discarded      |           | flushed, credits return to 128, and  | lane bench run       |
|      | without credits, so the count stays at 10,   |           | me_abort names the expert.           | test=flush, stage    |
|      | below the 16 a burst needs. The partly       |           |                                      | bench run test=abort |
|      | written buffer is never sent or freed, and   |           |                                      |                      |
|      | the matrix engine is not told.               |           |                                      |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 5    | A reset of one domain left the crossings and | serious   | Every crossing is a four-phase       | top bench runs       |
|      | the AXI port out of step. A core reset alone |           | handshake that either reset can only | test=core_reset,     |
|      | repeated the last command, a fabric reset    |           | lower, so an event or command can be | test=fab_reset and   |
|      | alone invented one, a core reset with 128    |           | lost but never created or repeated.  | test=reset_min       |
|      | beats in flight took a stale beat as a       |           | A command in core reset gets ERROR,  |                      |
|      | header, and credits were lost if the top     |           | the AXI and router handshakes fall   |                      |
|      | left reset before the lanes.                 |           | with core_rst_n, the NoC side is     |                      |
|      |                                              |           | reset with it, all levels leave      |                      |
|      |                                              |           | reset at the same edge, and a reset  |                      |
|      |                                              |           | lasts at least 40 ns.                |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 6    | A handshaken buffer flip could not sustain   | serious   | The flip is scheduled. A send is     | top bench runs       |
|      | 32 weights a cycle. With each bank busy in   |           | ROWS beats that never pause, and     | test=workload (rate  |
|      | each cycle, offer, request, release and      |           | buf_go is loaded at read row ROWS −  | at least 4 ×         |
|      | permission left about 12 idle cycles in 512, |           | 4, so the next tile's first write    | STREAMS) and         |
|      | about 31.3 weights a cycle.                  |           | lands in the cycle after the last    | test=gaps, stage     |
|      |                                              |           | read.                                | bench runs test=fill |
|      |                                              |           |                                      | and test=ready       |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 7    | Tile boundaries left a bubble of about 12    | minor     | The next tile's header and the words | top bench run        |
|      | steps, the pops for the next tile's header   |           | of its steps 0 to 6 are read early   | test=workload, lane  |
|      | and first words after the current tile's     |           | by FIFO address, the plane buffer    | bench run            |
|      | last word.                                   |           | holds 6 words, and the streams join  | test=stream          |
|      |                                              |           | the next chunk at the current        |                      |
|      |                                              |           | chunk's end.                         |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 8    | With 6 or 7 streams, 2,048 = 6 × 341 + 2     | minor     | Each stream counts its own weights.  | reference model      |
|      | leaves a partial last step in which lockstep |           | With the tile of S3 every stream has | tests at 6, 7 and 8  |
|      | streams would read past their chunks.        |           | the same count at 6, 7 and 8         | streams              |
|      |                                              |           | streams, so no step is partial.      |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 9    | The corridors were too narrow. At first      | serious   | Corridors of 30 um (546 wires at     | the top's global     |
|      | count the south corridor carried 580 wires   |           | half), the write sideband trimmed,   | route with no        |
|      | beside the staging buffer and the north 520  |           | lanes of 59 × 120 um and a die of    | overflow, the CI     |
|      | beside the west strip, against 437 in 24 um  |           | 452 × 188 um. The busiest points now | floorplan check      |
|      | at half the M4 and M6 tracks.                |           | count 556 and 545 wires, so the      |                      |
|      |                                              |           | global route decides.                |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 10   | The staging buffer's write pins faced lane   | serious   | The ``wr_``, buf_go, clock, reset    | the top's global     |
|      | 3. Pins over 88 um of the west edge met the  |           | and scan pins lie on the west edge   | route, the CI        |
|      | corridor over only 24 um, and the rest faced |           | within the south corridor's band,    | floorplan check of   |
|      | a 6 um channel, with macros blocking M4 at   |           | behind a strip of standard cells     | pin sides            |
|      | the edge.                                    |           | with no macro.                       |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 11   | Point-fed bumps broke the IR-drop split. 48  | serious   | Bumps every 50 um on each rail as 16 | sign-off's ir check  |
|      | mW of SRAM in the staging buffer's 0.0258    |           | um squares on the M9 straps (an      | at each level        |
|      | mm2 is about 1.9 W/mm2, and the kit's        |           | integration assumption), and the     |                      |
|      | recorded case at 1.6 W/mm2 with one bump at  |           | split moved to 2.5% for the top and  |                      |
|      | 50 um read 2.7%.                             |           | 0.5% for each partition.             |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 12   | The FIFO's cover of NoC latency was          | minor     | The cover is derived from the        | top bench runs       |
|      | overstated at 180 cycles, since a burst      |           | credits, the credit loop and the     | test=workload and    |
|      | needs 16 free words and the credit loop and  |           | read latency, about 200 cycles at 6  | test=long_latency    |
|      | read latency take cycles of their own.       |           | streams (est.). The NoC model uses   |                      |
|      |                                              |           | 100, and the rate above the cover is |                      |
|      |                                              |           | stated.                              |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| 13   | M8 could not meet the partitions' M6 pins,   | minor     | Top-level M7 straps cross the        | sign-off's grid and  |
|      | since both are horizontal and a via stack    |           | partitions' M6 pins.                 | ir checks at the top |
|      | forms only where a strap lies exactly over a |           |                                      |                      |
|      | pin.                                         |           |                                      |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| S1   | The refill order of an expert's first tile   | serious   | The refill order is defined per      | top bench run        |
|      | depended on the expert before it. Tails of   |           | tile, with counters that start at    | test=order, lane     |
|      | 90 and 10 bits after one expert and 10 and   |           | zero and ignore the previous tile.   | bench run test=flush |
|      | 90 after another change which stream asks    |           | Buffers of 3 words a stream and 6    |                      |
|      | first, and the stored tile matches only one  |           | for the plane hold the words of both |                      |
|      | order.                                       |           | tiles at a boundary.                 |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| S2   | Aborting one expert destroyed the last tile  | serious   | Before the flush, all tiles          | top bench run        |
|      | of the expert before it. Its tile was still  |           | forwarded completely are written,    | test=errors, stage   |
|      | being written when the next expert's first   |           | and only the aborted expert's words  | bench runs           |
|      | beat returned an error, and the flush        |           | and rows are dropped. Full buffers   | test=flush and       |
|      | dropped it.                                  |           | are kept.                            | test=abort           |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| S3   | With 6 or 7 streams the rate could not be    | serious,  | A tile of 252 rows for 6 or 7        | reference model      |
|      | met by any implementation. A 256-row tile    | at 6 or 7 | streams, since 2,016 weights divide  | tests at 6, 7 and 8  |
|      | takes 342 steps at 6 streams, 23.95 weights  | streams   | by 6, 7 and 8. The fix is in use,    | streams, top bench   |
|      | a cycle against 24, and 293 at 7, 27.96      | only      | because the design is built with 6   | run test=workload    |
|      | against 28.                                  |           | streams and 252 rows.                | (rate at least 24),  |
|      |                                              |           |                                      | stage bench run      |
|      |                                              |           |                                      | test=fill            |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| S4   | Resident experts used up the eight entries.  | serious   | Residency is one bit per expert      | top bench run        |
|      | With eight experts fetched and in use,       |           | outside the entries, and an entry is | test=queue           |
|      | scores for the next eight were all dropped,  |           | freed when its fetch completes.      |                      |
|      | and nothing was fetched once they were       |           |                                      |                      |
|      | retired.                                     |           |                                      |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| S5   | An expert that failed was fetched again      | serious   | Every abort removes the expert's     | top bench run        |
|      | without end, since after the abort it was    |           | entry, and the expert is fetched     | test=errors          |
|      | still the best pending entry.                |           | again only after a new score.        |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
| S6   | The expert number, flush and abort had no    | serious   | A ``ctl_`` port group on the staging | top bench run        |
|      | path into the staging buffer, which fills    |           | buffer carries one tag per tile in   | test=errors, stage   |
|      | the full height of the core, so a tile sent  |           | tile order, the flush, and abort     | bench run            |
|      | after the next expert's fetch began would    |           | notices that queue behind the full   | test=abort, the      |
|      | carry the wrong expert.                      |           | tiles. Its pins and budgets are in   | top's global route   |
|      |                                              |           | the Ladysmith-WDE Bus Plan.          |                      |
+------+----------------------------------------------+-----------+--------------------------------------+----------------------+
