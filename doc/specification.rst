===========================
Ladysmith-WDE Specification
===========================

1. Design
=========

Ladysmith-WDE is the expert-weight decompression front-end of one matrix engine in an
on-device mixture-of-experts inference chip. It reads the compressed BF16 tiles of
routed experts from LPDDR over an AXI4 read port, decodes them in four decoder lanes and
writes the weights into a double-buffered staging buffer, which the matrix engine reads.
A router link tells the block which experts to fetch, by score, and a 32-bit AHB-Lite
slave holds its registers. The block sustains 4 × STREAMS weights a cycle, which is 24
weights or 48 GB/s at 1.0 GHz with release 2.0's value of 6 streams. The derivative wde8
builds the same block with 8 streams a lane and sustains 32 weights or 64 GB/s (section
12). It is built in ASAP7, and the chip carries two instances, one for each matrix
engine.

Figures marked (est.) are plan estimates, which trial synthesis and the layout runs
replace. Figures that rest on the typical-only SRAM models are marked the same way.

1.1 Levels
----------

The design has three levels, listed in the following table with the plan's cell count
and the counts measured in synthesis and in the signed-off layouts (run r14). Module and
instance names are fixed.

==============  =========  ==================  ==================  ===========  ===========  ======================
Level           Module     Instances           Cells, plan (est.)  Cells,       Cells,       Macros
                                                                   synthesis    placed
==============  =========  ==================  ==================  ===========  ===========  ======================
Top             wde_top    1                   12,000              9,244        14,011       none
Decoder lane    wde_lane   u_lane0 to u_lane3  22,000 each         23,406 each  25,161 each  2 × fakeregfile_128x64
Staging buffer  wde_stage  u_stage             20,000              8,636        13,331       16 × fakeram_256x64
All levels                                     120,000             111,504      127,986      24
==============  =========  ==================  ==================  ===========  ===========  ======================

The lane was planned at 22,000 cells with eight streams. Eight streams synthesized to
28,398 cells and six to 23,446 in the first synthesis (run r01), the nearest to the plan,
so the lane has six streams (see below). Its placed count adds 179 hold buffers, 1,027
repeaters, 274 port buffers and 354 clock buffers to the logic.

The staging buffer was planned at 20,000 cells, but its data is held in the sixteen SRAM
macros and its crossbar is a column of 4:1 selects for each bank, so it synthesizes to
8,636 cells. 1,675 of its placed cells are hold buffers, 693 of them on the ``wr_`` port
registers, whose minimum input delay, derived from the built top, is 0 ps (Ladysmith-WDE
Bus Plan, section 4.3).

The top was planned at 12,000 cells with a larger register block and prefetch queue than
were built. It synthesized to 7,982 cells in r01, to 8,530 after the top's RTL fixes, and
to 9,244 with the check of the word counts against the chunk lengths (section 5.1). Its
placed count is larger by the buffers of its switching ports (the 512-bit R and me_data
buses among them), the repeaters of the corridor buses and 996 hold buffers, most on
the AXI4 read data, whose minimum input delay is the specification's 0 ps.

The lanes and the staging buffer are hardened partitions. SRAMs, clock gates and
synchronizers are used only through the wrappers wde_fifo_ram, wde_bank_ram,
wde_clock_gate and wde_sync.

The lane parameter STREAMS (6, 7 or 8) sets the lane's size and rate. It was chosen by
the first synthesis of the lane at the slow corner, whose cell counts are given in the
following table, as the value that comes nearest the plan's 22,000 cells.

=======  ==========
STREAMS  Lane cells
=======  ==========
6        23,446
7        26,323
8        28,398
=======  ==========

STREAMS is therefore 6 in release 2.0. It is set by its default value in the lane, never
by an override at the instance, and the top's stream count matches it. The staging
buffer's ROWS is 252 at every stream count (section 6). The derivative's lane, wde8_lane,
is a module of its own whose default is 8 (section 12).

1.2 Data flow
-------------

The router scores the experts that it wants. The prefetch queue in the top keeps eight
pending experts sorted by score and passes the best one to the read engine, which reads
the expert's extent in bursts of 1 KB. The chunk dispatcher splits each 512-bit beat
into four 128-bit words, one for each lane, and drops padding. Each lane decodes one
8-column group of each row of a tile and writes one 128-bit word of eight weights a row
into the staging buffer. A full tile is sent to the matrix engine as one row of 32
weights a cycle.

2. Clocks and modes
===================

The block has two clocks, given in the following table. Both enter on ports of the same
name in both modes.

========  =========  ==========  =================  ================  ==========================
Clock     Mode func  Mode shift  Setup uncertainty  Hold uncertainty  Logic
========  =========  ==========  =================  ================  ==========================
core_clk  1.000 ns   10.0 ns     30 ps              8 ps              all but the register block
fab_clk   2.500 ns   10.0 ns     75 ps              8 ps              AHB-Lite register block
========  =========  ==========  =================  ================  ==========================

fab_clk is asynchronous to core_clk. Mode func holds scan_en at 0 and mode shift holds
it at 1, and there is no other mode. Setup is met at SS, 0.63 V, 100 C with 5% OCV, and
hold at SS and at FF.

The registers are scan flops with synchronous resets, because the kit's scan flops have
no asynchronous reset. The clock gates are kit ICGs whose SE pins are driven by scan_en.
Scan uses the 24 chains of the following table, and no chain crosses a level or a clock
domain.

=========================  =============
scan_in and scan_out bits  Chains of
=========================  =============
0 to 3                     u_lane0
4 to 7                     u_lane1
8 to 11                    u_lane2
12 to 15                   u_lane3
16 to 19                   u_stage
20 to 22                   top, core_clk
23                         top, fab_clk
=========================  =============

3. Data format
==============

3.1 Tile
--------

A tile holds ROWS rows of 32 BF16 weights and fills one staging buffer. ROWS is 252 at
every stream count (section 6), so a tile holds 8,064 weights, 15.75 KB decoded. A
weight is {sign, exponent[7:0], mantissa[6:0]}. The exponent is Huffman coded, and the
raw byte {sign, mantissa[6:0]} travels in a byte plane.

The lane whose column slot is s decodes columns 8s to 8s + 7 of each row. Within the
lane, weight i = 8r + c is the weight of row r and column 8s + c, for i = 0 to 8 × ROWS
− 1. Stream j decodes the weights with i mod STREAMS = j in increasing order, so step n
of the tile decodes weights n × STREAMS to n × STREAMS + STREAMS − 1, one for each
stream. At 6 streams four steps decode three rows, and at 8 streams each step decodes
one row.

The quantities that follow from STREAMS are given in the following table. Wmax is the
largest chunk of one stream in words, at 20 bits a symbol.

=================================  ==========  ==========  ===========
Quantity                           6 streams   7 streams   8 streams
                                   (wde_lane)              (wde8_lane)
=================================  ==========  ==========  ===========
ROWS                               252         252         252
Weights per lane and tile          2,016       2,016       2,016
Steps per tile                     336         288         252
Plane words per lane and tile, PW  126         126         126
Wmax = ceil(20 × steps / 128)      53          45          40
Words of a lane per tile, N        148 to 448  151 to 445  146 to 450
=================================  ==========  ==========  ===========

3.2 Canonical code
------------------

Each lane of each tile has its own canonical Huffman code over 33 symbols with the
canonical indices 0 to 32. The index esc_index is the escape, and each other index i
stands for the exponent table[i]. Codes are 1 to 12 bits long. With count[L] the number
of codes of length L, the code of index i is defined as follows.

::

   base[1]       = 0
   base[L]       = count[1] + ... + count[L-1]
   first_code[1] = 0
   first_code[L] = (first_code[L-1] + count[L-1]) << 1
   code(i)       = first_code[L] + (i - base[L]), L bits, for base[L] <= i < base[L] + count[L]

Indices are assigned by increasing code length, and in any order within one length,
since the table gives the value of each index. The escape always has a code, and a code
table always holds at least two codes. The table entry of the escape and of each unused
index (at or above the total count) is 0. An escape code is followed by the raw 8-bit
exponent, most significant bit first, so one symbol takes at most 20 bits.

A decoder takes the next 12 bits of the stream as the window w, with the first bit as
bit 11. With limit[L] = (first_code[L] + count[L]) << (12 − L), the code length is the
smallest L with w < limit[L], and the index is base[L] + (w >> (12 − L)) −
first_code[L]. A window at or above limit[12] is an invalid code (section 9.3).

3.3 Header
----------

Each lane's words in a tile begin with four header words, laid out as in the following
table. Bits that are not listed are zero.

====  =============================  ==========================================================
Word  Bits                           Field
====  =============================  ==========================================================
H0    6L − 1 to 6L − 6, L = 1 to 12  count[L]
H0    77 to 72                       esc_index, 0 to 32
H0    87 to 80                       table[32]
H0    103 to 88                      N, words of this lane in this tile, header included
H0    105 to 104                     column slot s
H0    106                            last-tile flag, equal in all four lanes of a tile
H1    16j + 15 to 16j                len_j, chunk length of stream j in bits, 0 for j ≥ STREAMS
H2    8i + 7 to 8i                   table[i], i = 0 to 15
H3    8(i − 16) + 7 to 8(i − 16)     table[i], i = 16 to 31
====  =============================  ==========================================================

3.4 Chunk and plane words
-------------------------

Stream j's chunk is the bit string b0, b1, ... of its symbols in decode order, each code
most significant bit first, len_j bits long. Each symbol takes 1 to 20 bits, so len_j
lies between steps and 20 × steps. Chunk word m of the stream holds bit b(128m + k) at
word bit k, and the bits beyond len_j in its last word are zero. Where len_j overstates
the bits that the symbols take, the bits between are never decoded (section 4.4), and
their value has no effect. The stream has W_j =
ceil(len_j / 128) chunk words. Plane word m, for m = 0 to PW − 1, holds the raw byte of
weight 16m + b at bits 8b + 7 to 8b. A lane's word count is N = 4 + PW + W_0 + ... +
W_(STREAMS−1).

3.5 Memory layout
-----------------

Beat n of a tile is 512 bits and carries word n of lane k (instance u_lanek) at bits
128k + 127 to 128k, for n = 0 to L − 1, where L is the largest N of the four lanes. A
lane with fewer words is padded to L with words that the dispatcher drops, and the
encoder writes them as zero. The lane's position k and its column slot are independent,
and the four slots of a tile must be a permutation of 0 to 3. Tiles follow each other
without a gap.

An expert is a run of tiles of which the last carries the last-tile flag. Its extent is
padded to whole 4 KB pages of 64 beats. The read engine stops short of most of this
padding (section 5.1), and the beats after the last tile that it does read are not read
as tiles. A beat among them with an error response aborts the expert like any other
(section 9): all of the expert's tiles are sent, then me_abort, ERR.read_error is set,
and the expert is not resident.

3.6 Output words
----------------

A lane's output word for row r holds its weights 8r to 8r + 7, weight i at bits 16(i mod
8) + 15 to 16(i mod 8). Beat r of a tile at the matrix engine holds row r, with column c
at me_data bits 16c + 15 to 16c.

4. Refill order
===============

A lane's words after its header are its streams' chunk words and its plane words, in the
order in which the lane's refill logic asks for them. The order depends on the tile's
data alone, never on when words arrive or on the tile before, so the encoder can compute
it and the dispatcher writes each lane's words into its FIFO in arrival order.

4.1 Encoder rule
----------------

The consumers are P (the byte plane) and S0 to S(STREAMS − 1), in that priority. For
each tile the encoder keeps reqP and req_j, the plane and chunk words requested so far,
starting at zero. cj(n) is the number of bits that stream j's first n symbols of the
tile take, escape bits included, and it stays at the stream's total after its last
symbol. bytes(n) = min(n × STREAMS, 8 × ROWS) is the number of plane bytes that the
first n steps take.

For n = 0, 1, 2 and so on, with the counts after n steps (before step n is decoded),
each consumer in priority order raises at most one request, as given in the following
table.

========  =========================================  =====================================
Consumer  Condition                                  Request
========  =========================================  =====================================
P         reqP < PW and 16 × reqP − bytes(n) < 48    next plane word, reqP + 1
Sj        req_j < W_j and 128 × req_j − cj(n) < 128  stream j's next chunk word, req_j + 1
========  =========================================  =====================================

The steps end when all consumers have asked for all their words, which happens by step n
= steps per tile at the latest, because a stream takes at most 20 bits and the plane 8
bytes in one step. The lane's sequence for the tile is H0, H1, H2 and H3, followed by
the requests in the order raised. The next tile's sequence follows at once.

The rule is evaluated for n = 0 to steps − 1 only. With exact chunk lengths every word
has been requested by then, because each chunk word holds bits that a step takes and the
plane's last request comes at step 326 at 6 streams and at step 245 at 8. With chunk
lengths that overstate the data (section 4.4), the chunk words that the rule has not
requested by then are the tile's unread words. They follow the requests, stream 0's first and each stream's in
increasing index, so N still counts every word.

For example, a tile at 6 streams begins H0 to H3, then P and S0 to S5 for step 0, P and
S0 to S5 for step 1, and P alone at steps 2, 3, 4 and 6. From step 7 on, P asks at three
steps in every eight, and a stream asks once it has taken more than 128 × (req_j − 1)
bits.

4.2 Refill hardware
-------------------

The lane produces the same sequence without holding it in one queue. Each request takes
its place in the sequence when it is raised, the requests of one step taking the next
places in priority order, and a word's place in the sequence is its FIFO address. Each
word is then read by address when its consumer can take it, so the consumers are served
independently. The parts are given in the following table.

+----------------+-------------------------------------------------------------------------+
| Part           | Function                                                                |
+================+=========================================================================+
| Request logic  | evaluates the rule of section 4.1 before each step, from each stream's  |
|                | word index and bit pointer and from the plane's counts, and registers   |
|                | the step's request mask                                                 |
+----------------+-------------------------------------------------------------------------+
| Consumer       | one queue of FIFO addresses for each consumer, 4 entries for the plane  |
| queues         | and 2 for each stream. A step waits while a queue that it must load is  |
|                | full.                                                                   |
+----------------+-------------------------------------------------------------------------+
| Read port      | one FIFO read a cycle. A queue head is read once its word is in the     |
|                | FIFO and its consumer has room, the lowest consumer in priority order   |
|                | first. Early reads take the cycles that the queues leave free.          |
+----------------+-------------------------------------------------------------------------+
| Early reads    | the header and the words of steps 0 to 6, read by address as soon as    |
|                | they are in the FIFO, while the previous tile still decodes             |
+----------------+-------------------------------------------------------------------------+
| Release point  | advances over the read places in sequence order, and over a tile's      |
|                | unread words as they are written (section 4.4). in_credit pulses once   |
|                | for each place that it passes, at most once a cycle.                    |
+----------------+-------------------------------------------------------------------------+
| Buffers        | 3 words for each stream and 6 words for the plane                       |
+----------------+-------------------------------------------------------------------------+

The words of steps 0 to 6 need no decoded data to place. No stream can ask for a third
word before step 7, because a step takes at most 20 bits, and the plane's first requests
depend on the step count alone. At 6 streams they are 22 words: H0 to H3, P and S0 to S5
of steps 0 and 1, and P of steps 2, 3, 4 and 6. At 8 streams they are 26 words: H0 to
H3, P and S0 to S7 of steps 0 and 1, and P of steps 2 to 5. They are read header first,
then each stream's first word, the early plane words, each stream's second word and the
rest of the plane. The early plane words are the first two at 6 streams, and from 7
streams on those that steps 0 to STREAMS need (five at 8 streams). Where every stream
holds two words up to a tile's last step, the next tile's second words can be read only
after that step, and at 8 streams they would otherwise keep plane word 4 from step 8 for
a cycle (Ladysmith-WDE Design Review, row D5). A consumer takes its early words of a tile only after it has no request
of the previous tile left unread, and either it has requested every word of the previous
tile or the previous tile's last step has been taken. The tile's request counts start
past the early words.

Because words are read out of sequence order, a credit returns only when its word and
every word before it in the sequence have been read. The release point jumps over a
tile's early words once all of them have been read. It can still be passing a tile's
places when the prefix reads have moved two tiles on: where a tile's last steps ask for
more words than the port serves, the last stream's last word waits at the port while
later places are read, and the release point passes them only after the next tile's
early words have been read. In the lane testbench's case lane_port_load at 8 streams it
leaves such a tile 6 to 8 cycles after the prefix's move (run r22). The base of the
tile after the release point's is therefore held until the prefix moves three tiles on. A stream word leaves its buffer in
the step that takes its last bit. A plane word stays until its second row has been
merged, at the end of the second cycle after the step that completes that row. A stream
that reaches the end of its chunk drops the rest of that word and starts the next tile
at bit 0 of its first chunk word. In a tile's last step a stream drops every word of the
tile that it holds or has requested (section 4.4).

The buffer sizes follow from the request rule, so that no queue head waits for room in
normal operation:

- A stream asks only while fewer than 128 of its requested bits are untaken, so right
  after a request fewer than 256 are, which lie in at most two words. These are all that
  the stream holds or awaits of the current tile. The third slot takes the next tile's
  first word, which is read only after the stream's last word of the current tile, so no
  request of the current tile finds the buffer full. The next tile's second word waits
  for a slot that the current tile's last step frees. It is not needed before the next
  tile's step 6, since steps 0 to 5 take at most 120 bits.
- The plane asks only while fewer than 48 requested bytes are untaken, so right after a
  request fewer than 64 are, which lie in at most four words. In the two cycles before
  the merger releases a word, at most 12 more bytes are taken at 6 streams, so at most
  one word that the rule counts as taken is still held. Requests of the current tile
  therefore need at most five slots. At 6 streams the tile's last plane request comes at
  step 326, ten steps before its end, and in its last steps the tile holds at most two
  of its own words. The next tile's early plane words take the other slots, ahead of its
  steps 0, 2 and 5, which need its first, second and third plane words.

A stalled lane neither takes bits nor raises requests, and a late word only lowers what
a buffer holds, so the bounds hold through stalls and gaps in the read data. The
reference model, serving every word at once, finds the same bounds of two stream words
and four plane words requested and untaken. These bounds show that the buffers never
hold back a read. That the reads keep pace with the steps at the full rate is not
derived here. It rests on the lane testbench's stream run, which checks 0.75 output
words a cycle over six tiles fed as fast as the credits allow, and on the sustained
workload's rate (section 8). The plane figures above are given at 6 streams. At 8
streams a step takes 8 bytes, and the tile's last plane request comes at step 245, seven
steps before its end. There the reads at a tile boundary rest on the derivative's lane
and top testbenches, and within a tile the reads do not always keep pace: a stream's
word can wait at the read port until the stream has run out of bits (section 12.3).

4.3 Why the order is per tile
-----------------------------

Experts are fetched in score order, so any expert can follow any other, and a reset or a
flush can come before any tile. If the counters carried the previous tile's leftover
bits, the order of an expert's first tile would depend on the expert decoded before it.
For example, if a stream asked for a word whenever it held 128 bits or fewer, tails of
90 and 10 bits in streams 0 and 1 after one expert would make stream 1 ask first with
3-bit codes, while tails of 10 and 90 bits after another expert would make stream 0 ask
first. The stored tile matches only one of the two, and in the other case the streams
receive each other's words and decode wrong weights without an error. The counters
therefore start at zero for each tile, and the buffers of section 4.2 have room for the
words of both tiles at a boundary.

4.4 Chunk lengths that overstate the data
-----------------------------------------

The header checks of section 5.1 bound each W_j to ceil(steps / 128) to Wmax words and
tie N to the chunk lengths, but they cannot see how many bits stream j's symbols take.
A chunk length may therefore state more words than the symbols touch, in any stream and
in every stream of a lane at once, up to Wmax words (53 at 6 streams, so 50 words over a
stream whose symbols take 3 words, and 40 at 8 streams). The lane decodes such a tile
with the weights of its symbols. For every chunk layout that the checks admit:

- the tile's weights are those of its symbols, as the reference model decodes them;
- the tile takes exactly its N words, and the tiles after it decode correctly with no
  flush between;
- the lane never waits for a flush, and the tile's last row and credits meet the bounds
  given below.

Overstated chunk lengths are not an error. They set no ERR bit, and sts_code_error
does not pulse for them, because a stream never reaches the end of its chunk. They differ
from exact ones only in the words that the lane reads and in the timing at the tile's
end.

Let stream j's symbols take bits of its first D_j chunk words, with D_j < W_j. The request
rule of section 4.1 asks for word m + 1 once the stream has taken a bit of word m, so by
step steps − 1 it has usually asked for word D_j, the look-ahead word, but for no later
word. Whether the look-ahead word is asked for depends on the step in which the stream
first takes a bit of word D_j − 1. If that is one of the last two steps, the request
comes in the last step itself, or not at all. The words that are never requested are
the unread words, and they take the last places of the tile (section 4.1). The lane
treats the tile's end as follows.

- **Stream at the tile's end.** In its last step a stream holds or awaits at most two
  words of the tile: its current word, and the word after it if that has been requested,
  in the last step or before. The last step drops both, so a look-ahead word never starts
  the next tile. A dropped word that has not yet arrived in the stream's buffer, because
  it is still in the FIFO, in the stream's queue or not yet written, is dropped when it
  arrives.
- **Early reads of the next tile.** A stream takes its early words of the next tile only
  when no request of the tile is left unread and either it has requested all W_j words
  or the tile's last step has been taken (section 4.2). An overstated stream never
  requests all its words, so its early reads wait for the last step, and the dropped
  look-ahead word always arrives before them.
- **Release point.** The lane knows the tile's last request only at its last step. From
  then on, the release point passes each unread word as soon as it has been written into
  the FIFO, and its credit returns, so any number of unread words passes through the 128
  places. Unread words that arrive before the last step keep their places until then, up
  to all 128 of them. No burst can be issued while a lane has fewer than 16 free places,
  so this stalls the reads for all four lanes until the last step. It costs rate and
  never deadlocks, because every requested word comes before the unread words in the
  sequence.
- **Last row.** The tile's last row waits in the merger until every one of the tile's N
  words has been written into the FIFO, so no tile is complete at the staging buffer
  before its last word has reached the lane (section 9.2). The other rows leave as
  usual, and the wait holds the steps of the next tile behind the row.

The bounds are the following, at the lane's pins, for a tile whose first row has been
granted by buf_go, with the tile's last word at in_valid in cycle c.

- If the tile's last step has been taken by cycle c + 1, its last row is at out_valid,
  with out_last, in cycle c + 4. The word is in the input register in cycle c + 1 and
  written into the FIFO at the end of that cycle, and the registered flag that all N
  words are written releases the row in cycle c + 3.
- In every case the last row is at out_valid by cycle c + steps + 271, which is c + 607
  at 6 streams and c + 523 at 8. From cycle c + 2 all words of the tile and of the tile
  before are in the FIFO, and at most 128 of them are not yet read. The tile before has
  at most 10 steps left, because the tile's early words were read after the tile
  before's last plane request, at step 326 (at 8 streams 7 steps, after the request at
  step 245). Each cycle until the tile's last step either takes a step, issues a read or
  receives one, so the last step comes by c + 2 + 10 + steps + 2 × 128, and the row
  reaches out_valid 3 cycles later.
- Every credit of the tile's N words has been sent by 256 cycles after its last row
  leaves. By then every requested word of the tile has been read, and the release point
  passes the at most 128 remaining places, one a cycle, while the credit counter sends
  one credit a cycle.

Each unread word also takes a beat of the tile's extent. An encoder should state chunk
lengths exactly, and the reference model does so unless it is told otherwise. The model
fills the unread words with random data, which the lane never decodes.

5. Units and pipeline
=====================

5.1 Top
-------

**Prefetch queue.** Router messages enter a registered two-entry skid buffer, so
rt_ready is a register output that does not depend on the message of the same cycle.
Every message is accepted. A message scores an expert (number, score, base page and
length in pages) or retires it, in the format of the Ladysmith-WDE Interface, section 3.
The queue has eight entries, each pending or fetching. Residency is kept outside the
entries as one bit for each of the 64 expert numbers. It is set when the expert's fetch
completes, that is when the read engine records the completion, 2 cycles after the last
beat of its last burst is accepted with OKAY after a well-formed last tile. A retire
clears it. An entry is freed when its fetch completes, or when its abort starts, within
8 core cycles of the trigger, so resident experts take no entry.

Messages take effect in arrival order, as given in the following table. Entries and
scores are ranked by score and then by the lower expert number.

+----------------------+------------------------+----------------------------------------------+
| Message              | Expert                 | Effect                                       |
+======================+========================+==============================================+
| score                | pending                | score, base page and length replaced         |
+----------------------+------------------------+----------------------------------------------+
| score                | fetching or resident   | ignored                                      |
+----------------------+------------------------+----------------------------------------------+
| score                | being aborted          | ignored until the abort frees the entry,     |
|                      |                        | then inserted as pending and fetched after   |
|                      |                        | the abort                                    |
+----------------------+------------------------+----------------------------------------------+
| score                | unknown, an entry free | inserted as pending                          |
+----------------------+------------------------+----------------------------------------------+
| score                | unknown, no entry free | replaces the lowest-ranked pending entry if  |
|                      |                        | it ranks above it, and that expert is        |
|                      |                        | dropped, otherwise the new score is dropped  |
+----------------------+------------------------+----------------------------------------------+
| score with length 0  | any                    | ignored                                      |
+----------------------+------------------------+----------------------------------------------+
| retire               | pending                | entry removed                                |
+----------------------+------------------------+----------------------------------------------+
| retire               | fetching               | entry removed and the fetch aborted (section |
|                      |                        | 9)                                           |
+----------------------+------------------------+----------------------------------------------+
| retire               | resident               | residency bit cleared                        |
+----------------------+------------------------+----------------------------------------------+
| retire               | unknown                | no effect                                    |
+----------------------+------------------------+----------------------------------------------+
| op 00 or 11          | any                    | ignored                                      |
+----------------------+------------------------+----------------------------------------------+

Each drop sets ERR.score_dropped and counts in DROPS. The queue carries out one
operation at a time, in this priority: events from the read engine (completion, abort,
return to pending), then fetch selection, then the next message. Each operation is
followed by two cycles in which the ranking settles. Fetch selection takes place when
CTRL.enable is 1 and the read engine is ready for a new expert (the previous expert's
last burst issued, a free slot and no abort in progress). The highest-ranked pending
entry then becomes fetching. Because an aborted expert's entry is removed, an expert
that fails is fetched again only after the router scores it again.

**Read engine and credits.** The read engine reads each fetched expert in AXI4 INCR
bursts of 16 beats of 64 bytes, in address order and with ID 0, so the beats return in
order. Burst b of an expert starts at byte address base_page × 4096 + 1024 × b. The next
expert's bursts follow the previous expert's last burst, and up to four experts can be
in flight.

An extent of p pages holds 4p bursts, and the end of its last page is padding. When the
dispatcher sees the last tile's header, it finds from the word counts the burst m that
holds the tile's final beat, and the read engine issues no burst of the expert beyond
burst m. Bursts already issued are read in full, and their beats after the last tile
are dropped with their credits. An extent is therefore read as bursts 0 to m at least
and as all 4p bursts at most, in address order. This keeps the AXI port and the credits
free of padding that nothing uses, which the sustained rate needs.

A burst is issued only if each lane has 16 free FIFO words beyond all reads in flight.
Each lane has a credit counter that starts at 128, loses 16 for each burst issued and
gains one for each in_credit pulse (a word released by the lane, section 4.2) and for
each pad word that the dispatcher drops for that lane. The credits leave room for all
beats in flight, so axi_rready is high whenever the core is out of reset, and the lanes'
input ports have no backpressure.

**Chunk dispatcher.** The dispatcher registers each accepted R beat, splits it into four
words and sends word n of lane k to lane k through its output register. At a tile's
first beat it reads N, the slot and the last-tile flag from each lane's H0 and checks
that:

- the four slots form a permutation of 0 to 3,
- the four last-tile flags are equal,
- 4 + PW + STREAMS ≤ N ≤ 4 + PW + STREAMS × Wmax in each lane, which is 4 + 126 + 6 =
  136 ≤ N ≤ 4 + 126 + 6 × 53 = 448 at 6 streams and 4 + 126 + 8 = 138 ≤ N ≤ 4 + 126 +
  8 × 40 = 450 at 8.

At the tile's second beat it reads each lane's H1 and checks that:

- each stream's chunk of W_j = ceil(len_j / 128) words has ceil(steps / 128) ≤ W_j ≤
  Wmax, which is 257 ≤ len_j ≤ 6,784 bits at 6 streams and 129 ≤ len_j ≤ 5,120 bits at
  8,
- N = 4 + PW + W_0 + ... + W_(STREAMS−1) in each lane.

A lane places each tile in its word sequence by N and requests words by the chunk
lengths, so the check keeps every request of a tile within its N words. Together the
checks admit the word counts of section 3.1 (146 to 450 at 8 streams, since each chunk
then has at least 2 words). A failed check of H0 or H1 is a bad header.

The tile is L = max N beats long. Beat n goes to lane k if n < N_k and is dropped
otherwise, which returns a credit. After the tile with the last-tile flag, the remaining
beats of the bursts already issued are dropped, with a credit for each lane. An extent
that ends inside a tile, or before a tile with the last-tile flag, is a bad header too.
With a tile's first beat the dispatcher sends the tile's tag, the expert number and the
tile's number within the expert counted from 0, to the staging buffer. A beat with an
error response (section 9.1) is not forwarded, and beats that arrive with no burst
outstanding are dropped.

**Register block and crossings.** The AHB-Lite slave runs on fab_clk and answers from
its registers without waiting on the core. CTRL.enable crosses to the core, and the
core's status crosses back, through two-flop synchronizers. The CMD command and each
kind of core event (tile sent, abort, dropped score, each error kind) cross by a
four-phase handshake of request and acknowledge. A reset of either domain only lowers a
request or an acknowledge, neither of which is an event, so a reset can lose an event
or a command but never create or repeat one. Events wait in a core-side count for each
kind and cross one at a time. The counts and the registers are specified in the
Ladysmith-WDE Interface, section 7. No data bus crosses between the clocks.

5.2 Decoder lane
----------------

Data flows north to south through the lane, in the stages of the following table.

+----------------------+--------------------------------------------------------------------+
| Stage                | Function                                                           |
+======================+====================================================================+
| Input register       | registers in_valid and in_data at the lane's north edge            |
+----------------------+--------------------------------------------------------------------+
| FIFO                 | 128 words of 128 bits in two fakeregfile_128x64 macros (low and    |
|                      | high 64 bits), one write and one read a cycle                      |
+----------------------+--------------------------------------------------------------------+
| Refill logic         | request masks per step, a queue of FIFO addresses for each         |
|                      | consumer, early reads and one read a cycle (section 4.2)           |
+----------------------+--------------------------------------------------------------------+
| Codebook registers   | double-buffered, so the next tile's header loads while the current |
|                      | tile decodes, with the limits and base indices computed at load    |
+----------------------+--------------------------------------------------------------------+
| Stream and plane     | 3 words per stream, 6 words for the plane                          |
| buffers              |                                                                    |
+----------------------+--------------------------------------------------------------------+
| Streams              | STREAMS streams in lockstep, one exponent each a cycle             |
+----------------------+--------------------------------------------------------------------+
| Symbol stages        | index add, then table read                                         |
+----------------------+--------------------------------------------------------------------+
| Plane merger         | joins each exponent with its raw byte and packs rows of eight      |
|                      | weights                                                            |
+----------------------+--------------------------------------------------------------------+
| Output register      | out_valid, out_data, out_slot and out_last at the south edge       |
+----------------------+--------------------------------------------------------------------+

Each stream's bit-pointer update is a loop of one cycle. The stream keeps its bit window
aligned at bit 0 of its buffer and compares the 12-bit window with the twelve limits.
The resulting one-hot length, plus 8 after an escape, shifts the buffer and updates its
fill level. The index add and the table read follow in two later stages, off the loop.
The lane stalls only when a stream lacks the bits for its next symbol, and while a
tile's last row waits in the merger until every word of the tile has been written into
the FIFO. The second stall matters only for chunk lengths that overstate the data
(section 4.4). Each stream counts its weights in the tile and holds in the last step
once it has none left.

The merger emits at most 0.75 words a cycle at 6 streams (0.875 at 7 and one at 8),
each with the tile's column slot, and out_last marks the tile's last row. A lane writes
the first word of a tile only after a buf_go pulse has granted it the buffer, and it
keeps up to two grants. Once a tile has started, the lane pauses only when it lacks
data, or when its last row waits for the tile's last words (section 4.4), since the
staging buffer applies no backpressure. The lane sends one in_credit
pulse for each FIFO place that its release point passes (section 4.2). A ctl_flush
pulse returns the lane to its reset state with an empty FIFO. The timing of buf_go and
ctl_flush at the lane's pins is given in the Ladysmith-WDE Interface, section 9.

5.3 Staging buffer
------------------

The staging buffer holds eight banks of 256 words of 128 bits, each a wde_bank_ram of
two fakeram_256x64 macros (low and high 64 bits). Banks 0 to 3 form buffer 0 and banks 4
to 7 form buffer 1, so reads and writes never meet in one single-port macro. A tile of
252 rows leaves rows 252 to 255 of each bank unused.

**Write path.** Lane k's word passes through the staging input register and the 4-by-8
crossbar to bank 4b + s, where b is the lane's current buffer and s its wr_slot, then
through the bank register to the macros, at the row that the staging buffer counts for
the lane. The staging buffer keeps each lane's row count and buffer parity itself. A
buffer is full when all four lanes have written their last row, and sts_tile_done pulses
once for each full buffer.

**Send.** A full buffer is sent as ROWS beats on consecutive cycles, and a send never
pauses once it has started, so it ends at a known cycle. me_ready is registered at the
port. A send can start from the cycle in which the buffer's last row is in the staging
input register, and it starts in the first such cycle in which the registered me_ready
is 1, the tile's tag is at the head of the tag queue, and the previous send has ended or
is in its last read. The timing at the ``me_`` pins is given in the Ladysmith-WDE
Interface, section 5.

At 6 streams the lanes fill a buffer in 336 cycles and a send takes 252, so at the full
rate the port is idle for 84 cycles between tiles. Sends then follow each other without
an idle cycle only when both buffers are full, which happens after the matrix engine has
held me_ready low. At 8 streams both take 252 cycles, and at the full rate the sends
follow each other with no idle cycle (section 12.3).

**Scheduled flip and buf_go.** At 8 streams each bank is busy in each cycle at the full
rate, with 252 writes and 252 reads per buffer in each pair of tiles, so the flip is
scheduled instead of handshaken, and 6 streams use the same schedule. buf_go for a
buffer is loaded at the edge at which the bank register takes read row ROWS − 4 (row
248) of that buffer's send. The last row is read 4 edges later, and the next tile's
first word needs 5 edges to reach the macros (lane input register, lane output register,
staging input register, bank register, macro write), so it is written in the cycle after
the last read. Each pipeline station on the write bus or on buf_go adds one edge and
moves buf_go one row earlier. After a reset and after a flush, each empty buffer is
granted once.

At 6 streams a send that starts as soon as its buffer is full grants that buffer again
about 80 cycles before the lanes finish the tile that they are writing into the other
buffer. A matrix engine that delays a send by less than that costs no rate. Only a
longer delay, or a lane that runs dry, costs rate. At 8 streams there is no such margin
(section 12.3).

**Tags and abort notices.** Tags arrive on the ``ctl_tag_`` ports in tile order, one
with each tile's first beat, and wait in a queue of eight entries. The queue never holds
more than four tags: one for each buffer, and two for tiles whose first beat has been
forwarded while the lanes wait for a buffer. A third such tile cannot start, because a
tile has more words in each lane (N ≥ 136) than the lane's FIFO holds, and its words
stay in the FIFO until the lane has written the tile before it. The top keeps the other
four places for abort notices (section 9.2). The tag at the head
labels the next tile to be sent, and me_expert and me_tile carry it through the send.
ctl_flush drops the partly written buffer, its row counts and the tags of tiles not yet
full, and keeps the full buffers that wait for me_ready. Every lane's write position
returns to the first row of the buffer to be filled next, which is the dropped buffer,
also for a lane that had already written all its rows of the cut tile. Its timing at the
pins is given in the Ladysmith-WDE Interface, section 9. ctl_abort enters an abort notice behind the
tags of the full buffers. When the notice reaches the head and no send is in progress,
the staging buffer pulses me_abort with me_abort_expert, without waiting for me_ready.
me_abort and me_valid are never high in the same cycle.

6. Tile size
============

STREAMS sets the rate at 4 × STREAMS weights a cycle. The plan allowed trial synthesis
to set it to 6 or 7, and the first synthesis set it to 6 (section 1.1). A tile must then
still divide evenly among the streams. With 256 rows a lane decodes 2,048 weights a
tile, and streams without a weight hold in the last step, which costs rate as the
following table shows.

=======  ====  ===================  =====  ===================  ==============
STREAMS  ROWS  Weights per lane     Steps  Weights a cycle      Of 4 × STREAMS
=======  ====  ===================  =====  ===================  ==============
6        256   2,048 = 6 × 341 + 2  342    8,192 / 342 = 23.95  0.998
7        256   2,048 = 7 × 292 + 4  293    8,192 / 293 = 27.96  0.9985
6        252   2,016 = 6 × 336      336    8,064 / 336 = 24.00  1.0
7        252   2,016 = 7 × 288      288    8,064 / 288 = 28.00  1.0
8        252   2,016 = 8 × 252      252    8,064 / 252 = 32.00  1.0
=======  ====  ===================  =====  ===================  ==============

The partial last step of a 256-row tile cannot be recovered by any implementation, and
the rate limit is a minimum of 4 × STREAMS. ROWS is therefore 252 at every stream count,
since 2,016 divides by 6, 7 and 8. At 8 streams 256 rows would also divide evenly, but
one tile size keeps the staging buffer, which depends on ROWS alone, and the tile that
the matrix engine sees the same in release 2.0 and in the derivative. The plane word
count, the dispatcher's limits on N, the staging buffer's row counts, the send length
and the row at which buf_go is loaded all follow ROWS. wde_top is built with 6 streams
and wde8_top with 8, both with 252 rows, and the reference model supports 6, 7 and 8
streams.

7. Fixed latencies
==================

Two latencies are fixed, because the matrix engine's buffer flip and the NoC read
credits count on them. Each is counted in core_clk edges from edge 0, named below, to
the edge at which the macro writes the word. Each must be 6 or less and equal on all
four lane instances. The stages are given in the following table.

+--------+------------------------------------------+------------------------------------------+
| Edge   | Read side                                | Write side                               |
+========+==========================================+==========================================+
| 0      | R beat accepted (axi_rvalid and          | word loaded into the lane's output       |
|        | axi_rready high) and loaded into the     | register                                 |
|        | top's R input register                   |                                          |
+--------+------------------------------------------+------------------------------------------+
| 1      | dispatcher output register               | staging input register                   |
+--------+------------------------------------------+------------------------------------------+
| 2      | lane input register                      | bank register                            |
+--------+------------------------------------------+------------------------------------------+
| 3      | FIFO macro write                         | bank macro write                         |
+--------+------------------------------------------+------------------------------------------+

Both latencies are 3 cycles against the limit of 6. The spare cycles are kept for
pipeline stations that the layout may need on the corridor buses. A station is added to
every lane's copy of a bus alike, so the latencies stay equal, and buf_go moves as
section 5.3 states. The latency bench measures both latencies on each lane instance, on
the RTL and on the flat netlist, and its results are given in the Ladysmith-WDE Bus
Plan, section 5.

8. Sustained rate and read latency
==================================

The sustained rate is measured as the weights written into the staging buffer from its
first write to its last in the sustained workload, over the cycles spanned, and it must
be at least 4 × STREAMS, 24 weights a cycle in wde_top and 32 in wde8_top. The lanes emit
at most this rate, so tile boundaries and buffer flips must cost no cycle. The figures
below are those of wde_top, and section 12.3 gives the derivative's.

At the sustained workload's mean of 11.3 bits a weight (its 24 tiles take 4,275 beats),
a tile takes about B = 178 beats for 336 cycles of decoding. Its longest lane then holds
4 header words, 126 plane words and about 48 chunk words. The AXI port runs at about 53%
of its peak, and the longest lane releases about r = 178 / 336 = 0.53 words a cycle.
These figures depend on the data and are estimates for any other workload.

The FIFO's 128 words cover a NoC read latency of T cycles, from an accepted AR to its
first beat, while the words that a lane has reserved last until a new burst arrives.
When a burst is issued its 16 credits are the newest, about 0.53 × 8 ≈ 4 credits are on
their way back through the credit loop of about 8 cycles (est.), and the other 108 words
are in the FIFO or in flight ahead of it. The lane takes 108 / 0.53 ≈ 204 cycles to use
them, and the burst's first word reaches the FIFO T + 3 cycles after the burst is
issued. The full rate therefore holds up to

::

   T = (128 - 16) / 0.53 - 8 - 3 ≈ 200 cycles (est.)

The estimate is high. Run r25 simulated 1,000 data sets of the sustained workload's
size with test=long_latency and the NoC model's latency set: 24 tiles of 4,269 to 4,288
beats each, 200 with the workload's eight experts and 800 with six experts of four
tiles. Every data set keeps 24.0 weights a cycle at T = 160 and 165, as do the 400 run at
T = 30, 60, 100, 140 and 150, and 3 of the 400 run at T = 169 lose cycles. The first lost
cycle moves with the data and comes within 4 cycles of the highest latency that every
data set held, so the full rate is claimed 5 cycles below that latency, up to T = 160.
The testbench's NoC model uses T = 100, which leaves 60 cycles of margin. The
testbench's data set gives 23.97 weights a cycle at T = 175, 23.90 at 180 and 23.00 at
200 (run r23).

Above the claimed latency the credits set the rate. A burst's credits return about T +
26 cycles after it is issued (T, 15 more beats, 3 cycles of read latency and about 8 of
credit loop), and between 112 and 128 words of credit circulate in each lane. A lane
then receives between 112 / (T + 26) and 128 / (T + 26) words a cycle, and the rate in
weights a cycle is that figure times 32 × ROWS / B, but no more than 4 × STREAMS. At T =
200 and B = 178 the rate is 22.4 to 24 weights a cycle (est.). The long-latency run of
the testbench checks that the measured rate is at least the lower figure for its
workload's B, and that all tiles are correct.

9. Errors and abort
===================

9.1 Triggers
------------

An expert's fetch is aborted by any of the events of the following table, each of which
sets the ERR bit given.

+--------------------------------------------------------------+------------------+
| Trigger                                                      | ERR bit          |
+==============================================================+==================+
| error response: axi_rresp other than OKAY, axi_rid other     | read_error       |
| than 0, or axi_rlast on any beat but the 16th of a burst or  |                  |
| missing there                                                |                  |
+--------------------------------------------------------------+------------------+
| bad header in one of the expert's tiles: a failed check of   | bad_header       |
| H0, or an extent that ends inside a tile or before its last  |                  |
| tile (section 5.1)                                           |                  |
+--------------------------------------------------------------+------------------+
| word count of a lane that disagrees with its chunk lengths,  | bad_header       |
| or a chunk length out of range, in H1 (section 5.1). The     |                  |
| fetch is aborted 4 cycles after the tile's second beat is    |                  |
| accepted, and no beat after the tile's fourth reaches a lane.|                  |
+--------------------------------------------------------------+------------------+
| retire of the expert while it is fetching                    | abort_request    |
+--------------------------------------------------------------+------------------+
| write of 1 to CMD.abort, which aborts the oldest expert in   | abort_request    |
| flight                                                       |                  |
+--------------------------------------------------------------+------------------+

9.2 Abort sequence
------------------

#. The read engine issues no further burst. An AR can still rise up to 2 cycles after
   the beat that triggers the abort is accepted. Such a burst is read in full and counts
   as in flight for the bound below. Beats of experts fetched before the aborted one are
   forwarded as usual. Beats of the aborted expert and of any expert fetched
   after it are discarded with axi_rready high, and those later experts return to pending
   with their scores.
#. When no burst is in flight, the top waits until every tile that was forwarded
   completely has been written into the staging buffer, which it counts by
   sts_tile_done. If both buffers are full, this waits for the matrix engine. Each of
   these tiles has passed the checks of section 5.1, so its lanes need no word beyond
   its N and finish it from the words already forwarded.
#. ctl_flush is pulsed to the four lanes and the staging buffer. The lanes drop the
   aborted expert's words, the staging buffer drops its partly written buffer and the
   tags of tiles not yet full, and the credit counters return to 128. They are held at
   128 for the 8 cycles that follow, which covers every in_credit pulse that the lanes
   sent before the flush reached them.
#. After 8 more cycles, ctl_abort is pulsed with the expert number, and ABORTS counts
   one. The staging buffer pulses me_abort after the full tiles ahead of the notice have
   been sent. The top counts each notice from its ctl_abort until its me_abort and lets
   at most four wait. With four waiting, the sequence holds here until a me_abort has
   been sent, and the abort is in progress until then. The expert's entry was freed when
   the abort started, within 8 core cycles of the trigger, so a later score inserts the
   expert as pending, and it is fetched after the abort.

Earlier experts lose no tile, and full buffers that wait for me_ready are kept. Tiles of
the aborted expert that were forwarded completely before the trigger are still sent, so
the matrix engine sees the expert's first tiles followed by me_abort. Error responses on
discarded beats are ignored. A trigger for an earlier expert during the drain aborts
that expert too, and each aborted expert gets its own me_abort, oldest first. A fetch
selected during an abort returns to pending at once, and new fetches start only after
the abort has ended.

The sequence takes a bounded time. me_abort is pulsed at most 20 core cycles after the
last beat in flight at the trigger is accepted, or at most 12 cycles after the me_last
of the last full tile ahead of the notice, whichever is later. With no beat in flight at
the trigger, the 20 cycles count from the trigger. The bound holds for the first
me_abort of a sequence, and each further one follows the one before within 3 cycles,
unless it held for room. A notice that held for room in step 4 is sent at most 8 cycles
after the me_abort that made the room.

Chunk lengths that overstate a tile's data pass the checks, and the streams then finish
the tile without reading its unused words (section 4.4). The tile's last row still
waits in the lane until every word of the tile has been written into its FIFO, so the
staging buffer's full buffer never holds the tile before its last beat has been
forwarded. An abort that cuts such a tile therefore finds it incomplete in every lane.
The tile is not counted in step 2 and sends no sts_tile_done, the flush drops it, and
the matrix engine never receives it. The count of step 2 ends at exactly zero and never
falls below it. The top still takes a negative count as drained, a guard from release
1.2, in which such a cut left the count below zero. Without an abort, an overstated tile costs exactly its N words: the tiles
after it decode correctly with no flush between, and no ERR bit is set.

9.3 Code errors
---------------

An invalid code, or a stream that would read past the end of its chunk, is a code error.
A code error does not abort the fetch. An invalid code consumes 12 bits, and the lane
finishes the tile with undefined weights from the error on. It takes exactly the tile's
N words, so the following tiles decode correctly. sts_code_error pulses once for each
step in which any stream of the lane has a code error, and ERR.code_error (bit 3) is
set.

10. Resets
==========

10.1 Reset structure
--------------------

Each clock domain has its own active-low reset port, core_rst_n and fab_rst_n, which is
asynchronous at the port. Each port is sampled by a two-flop wde_sync in its own domain
and by a second one in the other domain. The synchronized core reset passes two pipeline
registers to each partition's core_rst_n pin, which is a synchronous input there, and
the top's core registers take it from the same stage. Either reset holds both ends of
every handshake between the clocks in reset. A reset only lowers a request or an
acknowledge, so it can lose a command or an event in transfer but never create or
repeat one. Events that the core raises while the fabric is in reset are discarded.

No port accepts a transfer while the logic behind it is in reset. rt_ready, axi_arvalid
and axi_rready are gated by the core_rst_n port itself, so they fall in the cycle in
which it is asserted. The AHB-Lite bus must be idle, with ahb_hready high, while
fab_rst_n is low, and a transfer that starts after fab_rst_n is released is held with
wait states until the register block leaves reset. The NoC's side of the AXI port is
reset with core_rst_n, as the Ladysmith-WDE Integration Notes, section 2, require, so no
beat of a read issued before a core reset arrives after it.

10.2 Reset of one domain
------------------------

The following table gives what a reset of one domain alone does to each port and
register. A reset of both domains does both.

+------------------------+------------------------------------+------------------------------------+
| Port or register       | core_rst_n alone                   | fab_rst_n alone                    |
+========================+====================================+====================================+
| rt_ready               | low from the cycle of assertion    | unchanged                          |
|                        | until the core leaves reset, 5 or  |                                    |
|                        | 6 core cycles after release.       |                                    |
|                        | Messages in the skid buffer are    |                                    |
|                        | lost.                              |                                    |
+------------------------+------------------------------------+------------------------------------+
| axi_arvalid,           | low from the cycle of assertion.   | unchanged, and a fetch in progress |
| axi_rready             | axi_rready rises 5 or 6 core       | completes                          |
|                        | cycles after release.              |                                    |
+------------------------+------------------------------------+------------------------------------+
| me_valid, me_last,     | low within 6 core cycles of        | unchanged                          |
| me_abort               | assertion. A send in progress ends |                                    |
|                        | without me_last.                   |                                    |
+------------------------+------------------------------------+------------------------------------+
| ahb_hreadyout,         | unchanged, but a CMD write gets    | the bus is idle while fab_rst_n is |
| ahb_hresp, ahb_hrdata  | ERROR while STATUS.core_ready is 0 | low. A transfer that starts after  |
|                        |                                    | release is held with wait states   |
|                        |                                    | until the register block leaves    |
|                        |                                    | reset, at most 3 fab_clk cycles    |
|                        |                                    | after release, and then completes. |
+------------------------+------------------------------------+------------------------------------+
| irq                    | unchanged                          | 0                                  |
+------------------------+------------------------------------+------------------------------------+
| CTRL, IRQ_EN           | kept                               | 0, so no new fetch starts once the |
|                        |                                    | core sees CTRL.enable at 0         |
+------------------------+------------------------------------+------------------------------------+
| ERR, TILES, ABORTS,    | kept, but events not yet crossed   | 0. Events not yet crossed, and     |
| DROPS                  | are lost                           | events raised during the reset,    |
|                        |                                    | are lost.                          |
+------------------------+------------------------------------+------------------------------------+
| STATUS                 | core_ready and fetch_active read 0 | follows the core again within 5    |
|                        | until the core leaves reset        | fab_clk cycles                     |
+------------------------+------------------------------------+------------------------------------+
| CMD handshake          | cleared, and a pending command is  | cleared, and a pending command is  |
|                        | not carried out                    | not carried out                    |
+------------------------+------------------------------------+------------------------------------+
| Prefetch queue,        | empty, no expert resident          | unchanged                          |
| residency              |                                    |                                    |
+------------------------+------------------------------------+------------------------------------+
| Read engine, credits,  | idle, credits at 128               | unchanged                          |
| dispatcher             |                                    |                                    |
+------------------------+------------------------------------+------------------------------------+
| Lanes                  | reset, FIFOs empty                 | unchanged                          |
+------------------------+------------------------------------+------------------------------------+
| Staging buffer         | both buffers empty and granted     | unchanged                          |
|                        | once, tag queue empty              |                                    |
+------------------------+------------------------------------+------------------------------------+

After a core reset the router must score its experts again, and the matrix engine must
discard a tile that ended without me_last. A message offered in the first cycle after
core_rst_n is released waits until rt_ready rises. An AHB-Lite transfer in the first
cycle after fab_rst_n is released is held with wait states and then completes.

10.3 Minimum reset length
-------------------------

Each reset must be asserted for at least 40 ns (16 fab_clk or 40 core_clk cycles),
measured at its port. The length must cover the terms of the following table.

+----------------------------------------------------------------+----------+--------+
| Term                                                           | Cycles   | ns     |
+================================================================+==========+========+
| capture of the asynchronous edge by the slower clock that      | 2 fab    | 5.0    |
| samples it, two fab_clk edges                                  |          |        |
+----------------------------------------------------------------+----------+--------+
| two-flop synchronizer into the other domain, worst phase       | 3 fab    | 7.5    |
+----------------------------------------------------------------+----------+--------+
| core reset pipeline, two registers and the first edge in the   | 3 core   | 3.0    |
| partitions                                                     |          |        |
+----------------------------------------------------------------+----------+--------+
| a handshake raised just before the reset took hold reaches a   | 8 fab    | 20.0   |
| register in reset at both ends: request and acknowledge, each  |          |        |
| a source register and three synchronizer edges                 |          |        |
+----------------------------------------------------------------+----------+--------+
| sum                                                            |          | 35.5   |
+----------------------------------------------------------------+----------+--------+

The terms overlap in time, so the sum is an upper bound, and 40 ns leaves 4.5 ns of
margin. A shorter pulse has undefined results. The testbench applies each reset at this
length, alone and together, from a random state and in each cycle of a transfer between
the clocks.

11. Floorplan and clocking
==========================

The sizes below are those of wde_top's layout at RTL freeze (runs r05 to r07); the plan's
estimates are given beside them. The outline is fixed at RTL freeze. The derivative's
outline is given in section 12.4.

11.1 Outline
------------

The die is landscape at 2.4 to 1, with the lanes in a row between two corridors and the
staging buffer at the east end, as the following figure shows.

::

                 north: rt_, ahb_, irq, fab_clk, fab_rst_n (over the west strip)
     +--------+--------------------------------------------+------------+
     |        | north corridor: read buses, ctl_, sts_     |            |
     | west   +--------+--------+--------+--------+        | wde_stage  |
     | strip  | lane 0 | lane 1 | lane 2 | lane 3 |        | 16 macros  |  me_
     | axi_   | FIFO macros at each lane's north edge      | 8 banks    |  (east)
     |        +--------+--------+--------+--------+        |            |
     |        | south corridor: write buses, buf_go, clock | wr_ pins   |
     +--------+--------------------------------------------+------------+
                   south: core_clk and core_rst_n (centre), scan_

A partition's core area is its synthesized cell area, plus the growth of each flop to
the scan flop that replaces it, plus its macro area, over the utilization of 56%. The
following table gives the derivation (synthesis of r01 at six streams, layout of r05 to
r07).

+----------------+------------+------------+------------+-------------------+------------------+
| Partition      | Cells      | Scan growth| Macros     | Core (W x H)      | Plan (est.)      |
|                | (um2)      | (um2)      | (um2)      | (um)              | (um)             |
+================+============+============+============+===================+==================+
| wde_lane       | 3,556.0    | 422.1      | 561.8      | 64.206 x 126.360  | 59 x 120         |
+----------------+------------+------------+------------+-------------------+------------------+
| wde_stage      | 1,307.3    | 183.1      | 11,235.8   | 121.986 x 186.300 | 140 x 184        |
+----------------+------------+------------+------------+-------------------+------------------+

Each partition adds a ring of 1.08 um around its core, so a lane is 66.366 x 128.520 um
and the staging buffer 124.146 x 188.460 um. The die is 469.044 x 193.050 um
(90,549 um2, 2.43 to 1): a west strip of 40 um, four lanes with channels of 6 um, the
staging buffer, and a strip of 2 um of rows east of it for the buffers of the ``me_``
ports, which the sign-off rule of a buffer at every switching port requires. The
corridors are 30.1 um high. The staging buffer holds far fewer cells than planned
(8,636 against 20,000), so it is narrower than the plan, and the lanes are taller and
narrower than planned to keep the die at 2.4 to 1.

The west strip is lightly filled, at about 22% (est.) with the top's cells less the
corridor repeaters, which leaves room for the 512-bit R path, the AXI pin field and the
ends of the corridors. The corridor height of 30 um is derived from the wire counts in
the Ladysmith-WDE Bus Plan, section 3.

11.2 Partitions
---------------

In each lane the two FIFO macros sit in the north corners, mirrored so that their pins
face the middle, where the input register and the FIFO's read side are placed. The
``in_``, ``ctl_`` and ``sts_`` pins lie on the north edge between the macros, and the
``out_``, buf_go, clock, reset and scan pins on the south edge, all on M5.

The staging buffer has a standard-cell strip about 39 um wide along its west edge for
the input registers, the crossbar, the tag queue and the control. East of it are four
tiers of two banks, 42 um high each. Each bank is a mirrored macro pair whose pins face
a 14 um channel, 47.4 um wide in all. The crossbar reaches the banks through the
channels and over the macros on M5 and M6, since the macros block M1 to M4. The ``wr_``,
buf_go, clock, reset, scan, ``ctl_`` and ``sts_`` pins lie on the west edge within the
south corridor's band (the ``ctl_`` and ``sts_`` pins at y = 30.2 to 31.7 um of the top),
and the ``me_`` pins on the east edge.

Every level carries islands of spare gates and scan flops on a regular grid over its
rows, so that a fault found after the base layers are frozen can be fixed in the metal
layers alone. They are described in the Ladysmith-WDE Integration Notes, section 9.

11.3 Routing
------------

Partitions route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power. The top
routes horizontal buses on M4 and M6 in the corridors only, since the partitions own M1
to M6 inside their outlines and the top's M7 runs vertically. The lanes hold no
feedthrough, so lane 0's write bus and lane 3's read bus pass the other lanes in the
corridors, on M2 as well as M4 and M6 where the router found room. Each bus segment
between registers is repeated in the corridor; the longest are lane 0's write bus at
314 um and the staging buffer's tag and abort wires at up to 493 um (run r11). The Ladysmith-WDE Bus Plan gives each long bus with its
stations, layers and repeaters.

11.4 Power grid and IR drop
---------------------------

Each partition has M1 rails and M5 and M6 straps, with its supply pins on M6. The top
adds M7 straps across the partitions' M6 pins, because M6 and M8 are both horizontal and
would meet only where a strap lies exactly over a pin, and an M8 and M9 mesh over the
die. M7 runs every 10.8 um on each rail, and every 2.7 um over the staging buffer, which
draws more than half of the block's power. M8 straps of 2.0 um run every 6.25 um on each
rail, and M9 runs as bundles of four 2.0 um straps under each bump. The supplies are fed
at the chip's bumps, taken as one VDD and one VSS bump every 50 um on each rail, each a
16 um square over an M9 bundle. This is an integration assumption (Ladysmith-WDE
Integration Notes, section 5). The grid was derived from trials of the drop (run r10),
and the static drop of the top is 1.61% on VDD and 1.39% on VSS (run r11).

The static IR-drop limit of 3% per rail is shared as 2.5% for the top and 0.5% for each
partition, because the drops of the levels add along the path from a bump to a cell. The
partitions take the small share since their grids carry current only from their M6 pins
to nearby cells. The staging buffer's macros draw 48 mW at the full rate (3.0 mW each,
est.) in 0.0258 mm2, about 1.9 W/mm2, which is why the supply must be fed from bumps
spread over the die. A lane's macros draw 5 mW (2.5 mW each, est.).

11.5 Clocking
-------------

core_clk enters at the centre of the south edge. The top's tree is built for the top's
own registers alone, and each partition's clock pin (each lane's at the centre of its
south edge, the staging buffer's on its west edge within the south corridor's band) is
fed from the root of that tree through a branch of its own, whose delay is set against
the partition's insertion delay, so that the port registers of all levels see nearly
the same mean clock arrival, from which all port budgets count. The partitions' timing
views therefore give their clock tree paths as the mean arrival at their registers, not
the earliest and latest. The means of all levels lie within 44.2 ps of each other at SS
(top 436.2 ps, lanes 424.5 to 465.0 ps, staging buffer 420.8 ps) and 27.3 ps at FF in
release 2.1 (run r23), and every port budget holds in the flat timing with at least
14.4 ps of room (lane 0's core_rst_n at FF). fab_clk enters at the north edge over the west strip and reaches only the
register block.

12. Derivative wde8
===================

12.1 Levels
-----------

The derivative wde8 is the block of sections 1 to 11 built with 8 streams a lane, so it
sustains 32 weights a cycle, 64 GB/s at 1.0 GHz. It has a lane and a top of its own and
reuses release 2.0's hardened staging buffer, whose RTL, netlist, layout and views are
unchanged. Release 2.0's three levels are built beside it as before. The levels are
listed in the following table with the plan's cell counts, the synthesis of the lane
and the top at RTL freeze as sign-off counts it (run r20, the staging buffer's from
section 1.1) and the cell cap of each level's sign-off limits.

==============  =========  ==================  ==================  ===========  ======  ======================
Level           Module     Instances           Cells, plan (est.)  Cells,       Cell    Macros
                                                                   synthesis    cap
==============  =========  ==================  ==================  ===========  ======  ======================
Top             wde8_top   1                   10,000              9,357        24,000  none
Decoder lane    wde8_lane  u_lane0 to u_lane3  29,000 each         28,617 each  44,000  2 × fakeregfile_128x64
Staging buffer  wde_stage  u_stage             20,000              8,636        40,000  16 × fakeram_256x64
==============  =========  ==================  ==================  ===========  ======  ======================

The caps of the lane and the top are twice the statement of work's estimates of 22,000
and 12,000 cells. The lane's first synthesis gave 28,787 cells, 6,803 of them registers,
and the early plane reads of section 4.2 took it to 28,617.

12.2 Configuration
------------------

wde8_lane is wde_lane with a STREAMS default of 8, and wde8_top is wde_top with a stream
count of 8, built on wde8_lane. Neither level takes a parameter override at an instance.
ROWS is 252, so a lane decodes 2,016 weights a tile in 252 steps of one row, and the
quantities are those of the 8-stream column of section 3.1. The header checks take the
8-stream ranges of section 5.1, and the dispatcher and the read credits follow STREAMS.
The refill rule, the FIFO of 128 words, the stream and plane buffers, the fixed
latencies of section 7 and the tiles seen at the ``me_`` port are those of release 2.0.

The ports, prefixes, edges, clocks, modes, resets and their minimum length, I/O budgets,
24 scan chains (section 2) and register map of wde8_top are those of wde_top, as the
Ladysmith-WDE Interface gives them, so a chip takes either product on the same pins.
wde8_lane has the ports of wde_lane, and the Ladysmith-WDE Interface, section 9.3, gives
the figures at its pins that change.

12.3 Rate and buffer flip
-------------------------

At the full rate each lane of wde8_top emits one row a cycle, so a tile of 8,064 weights
takes 252 cycles, which is 32.0 weights a cycle. The lanes fill a buffer in 252 cycles
and a send takes 252, so every bank of the staging buffer is busy in every cycle, and the
scheduled flip of section 5.3 has no spare cycle. buf_go is loaded at read row 248 of a
send, the next tile's first row is written in the cycle after the send's last read, and
the lanes must finish the other buffer in time for its send to follow me_last without a
gap. A lane never emits more than one row a cycle, so a cycle lost to a tile boundary, a
header, a late grant, a lane that runs dry or a matrix engine that holds me_ready low is
not made up later.

Sign-off holds wde8_top to the limit of section 8 by its goals of a
bench_weights_per_cycle of at least 32 with bench_streams_per_lane equal to 8, and a
sustained_rate of at least 1.0. The reads at a tile boundary are not derived at 8 streams
(section 4.2). They rest on a lane testbench run at 8 streams whose tiles place every
stream's second word as late as the format admits and which allows no lost cycle
(Ladysmith-WDE Design Review, row D5), and on the top testbench's sustained workload.
That run lost one cycle at every tile boundary until the early plane words of section
4.2 were read ahead of the second words at 8 streams (run r20).

At a mean of about 11.3 bits a weight a tile takes about 180 beats (est.) for 252 cycles
of decoding, so the AXI port runs at about 71% of its peak, and the longest lane
releases about r = 0.71 words a cycle. By the derivation of section 8 the full rate holds
up to a NoC read latency of

::

   T = (128 - 16) / 0.71 - 8 - 3 ≈ 147 cycles (est.)

On 1,000 data sets of the same kind at 8 streams (4,290 to 4,312 beats, run r25), every
data set keeps 32.0 weights a cycle at T = 30, 90 and 95, as do the 400 run at T = 60
and 80. At T = 100 one of the 1,000 loses a cycle, and at T = 104 one of 400. In both,
the four lanes wait in the same cycle at step 10 of a tile for a plane word that has not
yet reached their FIFOs, which is the credit limit of section 8. By the rule of section 8
the full rate is claimed up to T = 90. That is below the testbench's own NoC latency of
100 cycles, at which the testbench's data set keeps 32.0 and one data set in 1,000 does
not. The testbench's data set keeps 32.0 up to T = 115 and gives 31.99 at 120, 31.64 at
130, 30.46 at 140 and 27.75 at 160 (run r23).

At 8 streams a lane can also lose cycles at any NoC latency, because one read a cycle
does not always keep every stream fed. At the full rate the plane takes every other
read, and the cycles between go to the lowest consumer first (section 4.2). A stream's
next word can therefore wait behind the plane and lower-numbered streams until the
stream has used the bits that it holds, and the lane then waits (section 5.2). The other
lanes hold for as many cycles early in a later tile, and the rate loses them. None of
the 1,000 data sets above lost a cycle in this way. With five times the workload's
share of outliers (6%, 4,450 to 4,470 beats), 2 of 100 data sets lose a cycle at T = 30
(run r25). In one of them, stream 7 of lane 1 raises its request together with the
plane, and the port reads the plane in every other cycle and streams 0, 1, 3, 2, 4 and 6
in the cycles between. Stream 7's word is read 15 cycles after the request and reaches
the stream in the cycle in which the stream has run out of bits, so the lane waits one
cycle. No data set lost a cycle in this way with 3% outliers at 8 streams, nor with 6%
at 6 streams (100 data sets each, T = 30). The full rate at 8 streams is therefore
claimed for data like the workload's, and data with more outliers can lose cycles
at any NoC latency.

12.4 Floorplan
--------------

The derivative keeps the arrangement of section 11.1: the west strip, four lanes in a row
between two corridors of 30 um, channels of 6 um where at most 12 um are allowed, and the
staging buffer at the east end. An 8-stream lane needs about 9,600 um2 of core. At
release 2.0's lane height it would be about 75.8 um wide and the die about 515 x 193 um,
2.67 to 1 as run r02 measured, outside the top's aspect goal of 2.3 to 2.5. The
lanes therefore grow in height as well as width.

The lane's outline follows the rule of section 11.1, as the following table gives
(synthesis and floorplan of run r20).

+----------------+------------+------------+------------+-------------------+-------------------+
| Partition      | Cells      | Scan growth| Macros     | Core (W x H)      | Die (W x H)       |
|                | (um2)      | (um2)      | (um2)      | (um)              | (um)              |
+================+============+============+============+===================+===================+
| wde8_lane      | 4,316.7    | 495.9      | 561.8      | 69.444 x 138.240  | 71.604 x 140.400  |
+----------------+------------+------------+------------+-------------------+-------------------+

The sum of 5,374.5 um2 over 0.56 is 9,597.3 um2. The core is 512 rows (138.240 um) high,
the height that gives the die its aspect, and 1,286 sites (69.444 um) wide, the
narrowest that holds that area, so the lane is at 55.98% at its outline. The die adds
the ring of 1.08 um of section 11.1. The outline is fixed at the derivative's RTL freeze,
and the macros and pins are placed as in section 11.2.

A placed trial of wde8_lane at this outline met setup at SS with 59.5 ps to spare, with
an ideal clock and with the scan flops, clock gates, derates and 30 ps of uncertainty in
(run r20). Its worst path is the stream loop, from g_stream[6].u_stream.pointer[6] to
pointer[5], so the lane needs no RTL change for timing. Run r02 had missed setup by
34 ps on the same loop at 65%. With the early plane reads of section 4.2 the placed
lane met setup with 57.8 ps to spare. The outline above was kept, where the rule now
gives 1,284 sites.

In wde8_top the staging buffer (124.146 x 188.460 um) sits at the south end of the east
column, with its ``wr_``, buf_go, clock, reset and scan pins on its west edge within the
south corridor's band, as in section 11.2. The strip above it belongs to the top, and
the east strip of 2 um for the ``me_`` port buffers is kept. The die is 490.590 x
204.930 um, 2.394 to 1, within the aspect goal of 2.3 to 2.5, and the strip above the
staging buffer is 12.1 um high. The power grid, the clock plan and the routing layers
are those of section 11, with the bumps placed again every 50 um on the new die.

12.4.1 RTL freeze
~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at run r20, with the outlines in the following table.
The utilization is the layout's own report at the floorplan, with the top's partitions
counted as macros. A later RTL change needs a reason from a report, a review or a
failing test.

===========  ==================  ==================  ===========  ===========
Level        Core (um)           Die (um)            Die (um2)    Utilization
===========  ==================  ==================  ===========  ===========
wde8_lane    69.444 x 138.240    71.604 x 140.400    10,053       56.35%
wde8_top     486.270 x 200.610   490.590 x 204.930   100,537      66.99%
===========  ==================  ==================  ===========  ===========

12.5 Write bus and buf_go
-------------------------

The staging buffer is hardened with buf_go loaded at read row ROWS − 4 = 248, which
counts the 5 edges of section 5.3 with no station on the write bus or on buf_go. A
station would move the grant row, which is a change to the staging buffer. Each lane's
write bus and buf_go in wde8_top therefore have no station and must close in one cycle
within the staging buffer's ``wr_`` and buf_go budgets (Ladysmith-WDE Bus Plan, section
4), and the write latency stays 3 cycles on every lane (section 7). The longest of these
wires is lane 0's write bus, up to 314 um in release 2.0 (run r11), which the wider
lanes lengthen by about 20 um (est.). It is checked by the flat timing of wde8_top. The
read bus may take stations, the same number on every lane, within the read latency limit
of 6 cycles.

12.6 IR drop
------------

The staging buffer was signed off at release 2.0's rate, at which its banks are busy in
75% of cycles. In wde8_top they are busy in every cycle, which was estimated to raise
its static drop to about 0.44% against its 0.5% share. A second sign-off configuration
of the staging buffer runs its layout and RTL with the testbench built for eight
streams, and wde8_top counts that run. The project's IR split check measures the
staging buffer's drop in that run, and the top's drop added to the larger partition
drop of each rail, at the derivative's workload. The SRAM macros' power is the
specification's fixed estimate, which does not follow their activity, so the drop rose
less than estimated. The results are given in the following table, and release 2.0's
in the Ladysmith-WDE Integration Notes, section 5.3.

=================================  =====  =================  =================  ====
Level                              Share  VDD                VSS                Run
=================================  =====  =================  =================  ====
wde_stage at 32 weights a cycle    0.5%   0.352%             0.372%             r20
wde8_top and larger partition      3%     1.802%             1.960%             r21
=================================  =====  =================  =================  ====

12.7 Port budgets
-----------------

The derivative's port budgets are those of release 2.0. The constraints of wde8_lane and
wde8_top are written from release 2.0's lane and top constraints by the derivation
script, and differ from them only in the names in their banner and error message and in
a note that they are generated. No clock, uncertainty, derate, driver, load, delay or
exception differs. The staging buffer keeps release 2.0's constraints. Every delay counts from the mean clock arrival at the registers of the level
whose constraints give it, and holds in both modes.

The partition port budgets are given in the following table, in ps, in the form of the
Ladysmith-WDE Bus Plan, section 4.1, which derives them.

+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| Partition | Ports                                | Input max | Input min | Output    | Output    |
|           |                                      |           |           | max       | min       |
+===========+======================================+===========+===========+===========+===========+
| wde8_lane | in_valid, in_data                    | 600       | 10        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde8_lane | in_credit                            |           |           | 600       | −20       |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde8_lane | out_valid, out_data, out_slot,       |           |           | 650       | 0         |
|           | out_last                             |           |           |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde8_lane | buf_go                               | 650       | 25        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde8_lane | ctl_flush                            | 600       | 35        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde8_lane | sts_code_error                       |           |           | 600       | 0         |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde8_lane | core_rst_n                           | 400       | 10        |           |           |
+-----------+--------------------------------------+-----------+-----------+-----------+-----------+
| wde8_lane | scan_in, scan_out                    | 650       | −20       | 650       | −15       |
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

The budgets of wde8_top's ports are given in the following table. Every minimum delay
is 0 ps, each input is driven by a BUFx2_ASAP7_75t_R cell, and core_rst_n and fab_rst_n
have no clocked budget, as in wde_top.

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

The minimum partition budgets were derived from release 2.0's built tops and were not
derived again from wde8_top. The flat timing of wde8_top (run r23, sign-off's netlists
and extraction) holds every pin of every instance to them at SS and FF in both modes.
The following table gives the rows with the least room, in ps, with the worst instance.

==========================  =====  ======  =====  =====  ========  ======
Row                         Bound  Budget  Flat   Room   Instance  Corner
==========================  =====  ======  =====  =====  ========  ======
lane scan_in                min    −20     −14.4  5.6    u_lane2   SS
lane in_credit              min    −20     −10.0  10.0   u_lane1   FF
stage me_ready              min    −40     −28.7  11.3   u_stage   SS
lane scan_out               min    −15     4.2    19.2   u_lane2   FF
lane ctl_flush              min    35      56.3   21.3   u_lane0   FF
stage core_rst_n            min    65      87.1   22.1   u_stage   FF
lane core_rst_n             min    10      36.1   26.1   u_lane1   FF
lane in_valid, in_data      min    10      39.3   29.3   u_lane0   FF
==========================  =====  ======  =====  =====  ========  ======

Every row shown is in mode func, and mode shift gives the same rows. Run r20's layout
kept 1.7 ps on lane 2's scan_out and 4.7 ps on lane 1's core_rst_n, because the clock
branches, built of whole buffers, left lane 2 13 ps before its target and lane 1 22 ps
after it. Trimmed by buffer size, the branches now land within 1.5 ps of their targets in
the layout's own timing, and every pin keeps at least 5.6 ps of room. The staging
buffer's ``wr_``, ``ctl_`` and buf_go pins keep 193.0, 59.7 and 223.4 ps to their
maximum budgets at SS.
