.. ============================================================================
.. r25_latency_sets.rst   NoC read latency over 1,000 workload data sets
.. ============================================================================

r25: NoC read latency over 1,000 data sets, and the read port at 8 streams
==========================================================================

Run r24 gave the NoC read latency up to which the full rate holds from 80 data sets at
each stream count: 165 cycles at 6 streams and 100 at 8. Run r25 measures the rate on
1,000 data sets at each stream count, on the RTL and testbench of commit 6728d87
(releases 2.1 and 3.1), traces the lost cycles, and runs data sets with more outliers to
see whether the FIFO's single read port can leave a stream without its next word. No
RTL, testbench, case or layout changed.

Data sets
---------

Each data set was written with the workload generator's own functions
(``model/cases.py``: ``trained``, ``make_experts``, ``layout.place``,
``expect_from_decoder`` and ``write_top``) into the workload folder of a copy of the
checkout, so that the testbench reads it in place of the committed case. The sets are
not committed. Each has 24 tiles of trained weights with exact chunk lengths:

=====  ==================================  ==============================  ==========  ========
Set    Experts and tiles                   Tile seed (expert e, tile t)     Slot seed   k
=====  ==================================  ==============================  ==========  ========
A      the workload's eight: 3, 4, 2, 3,   1000 + 5000k + 16e + t          10 + k      0 to 199
       3, 4, 2 and 3 tiles
B      experts 5, 17, 42, 8, 33 and 60,    101000 + 5000k + 16e + t        10 + k      0 to 799
       four tiles each
H3     as B, outlier share 3%              as B                            10 + k      0 to 99
H6     as B, outlier share 6%              as B                            10 + k      0 to 99
=====  ==================================  ==============================  ==========  ========

Sets A and B are those of run r24 with k extended; they use the trained profile's own
outlier share of 1.2% (``model/weights.py``, ``trained_tile``). Set A keeps the
workload's scores and memory order, and set A0 is the committed workload (its files
differ only in the title line). Sets B, H3 and H6 place their experts in the memory
order 3, 0, 1, 4, 2, 5. H3 and H6 pass ``outlier_rate`` to ``trained_tile`` and are
otherwise set B's first 100. The sets take these beats:

==========  ====================  ====================
Sets        6 streams             8 streams
==========  ====================  ====================
A and B     4,269 to 4,288        4,290 to 4,312
H3          n/r                   4,332 to 4,359
H6          4,414 to 4,434        4,450 to 4,470
==========  ====================  ====================

Every run is the top testbench's ``+test=long_latency +latency=T``, which checks every
tile against the model and fails when the rate is below the credit bound, which is the
full rate at these latencies. The simulator ran 9,900 runs, one thread each, 14 at a
time, and every run printed its rate.

Results
-------

The following table gives the data sets that kept the full rate, of those run (n/r:
not run).

=====  ============  ============  ============  ============  ============  ============
T      6 str., A     6 str., B     6 str., H6    8 str., A     8 str., B     8 str., H3/H6
=====  ============  ============  ============  ============  ============  ============
30     200 / 200     200 / 200     100 / 100     200 / 200     800 / 800     100 / 100,
                                                                             98 / 100
60     200 / 200     200 / 200     n/r           200 / 200     200 / 200     n/r
80     n/r           n/r           n/r           200 / 200     200 / 200     n/r
90     n/r           n/r           n/r           200 / 200     800 / 800     n/r
95     n/r           n/r           n/r           200 / 200     800 / 800     n/r
100    200 / 200     200 / 200     n/r           200 / 200     799 / 800     n/r
104    n/r           n/r           n/r           200 / 200     199 / 200     n/r
140    200 / 200     200 / 200     n/r           n/r           n/r           n/r
150    200 / 200     200 / 200     n/r           n/r           n/r           n/r
160    200 / 200     800 / 800     n/r           n/r           n/r           n/r
165    200 / 200     800 / 800     n/r           n/r           n/r           n/r
169    198 / 200     199 / 200     n/r           n/r           n/r           n/r
=====  ============  ============  ============  ============  ============  ============

The sets below the full rate, from the testbench's lines::

   6 streams, T = 169, set A171   FIGURE weights_per_cycle_latency169 23.997
   6 streams, T = 169, set A188   FIGURE weights_per_cycle_latency169 23.991
   6 streams, T = 169, set B154   FIGURE weights_per_cycle_latency169 23.997
   8 streams, T = 100, set B795   FIGURE weights_per_cycle_latency100 31.994
   8 streams, T = 104, set B89    FIGURE weights_per_cycle_latency104 31.994
   8 streams, T = 30,  set H6-55  FIGURE weights_per_cycle_latency30 31.994
   8 streams, T = 30,  set H6-79  FIGURE weights_per_cycle_latency30 31.994

No run found a data mismatch.

Traces
------

The four 8-stream runs below the full rate were run again with a monitor bound into
the lane's decode control, FIFO read port and streams, which printed each cycle's
step or wait condition, the read port's eligible and granted consumers, and each
stream's ready and arriving word. The monitor is not committed. Cycles are counted from
the first clock edge of the run.

- Set B795 at T = 100 and set B89 at T = 104: the four lanes wait in the same cycle
  (3,247 and 1,235) at step 10 of a tile with the plane's word not ready. In the cycles
  before, each lane's plane queue holds its request but is not eligible though the plane
  has room, and the port reads nothing, so the word has not reached the FIFOs. Both
  sets keep the full rate at every lower latency run (B795 at T = 30, 90 and 95, B89 at
  T = 30 to 100), so this is the credit limit of the Ladysmith-WDE Specification,
  section 8.
- Set H6-55 at T = 30: in lane 1, stream 7 and the plane raise requests at cycle 1,480.
  From cycle 1,482 the port grants the plane in every other cycle (1,482 to 1,494) and
  streams 0, 1, 3, 2, 4 and 6 in the cycles between, each of which became eligible after
  stream 7 did, and it grants stream 7 at cycle 1,495. The word reaches the stream at
  1,496, the cycle in which the stream lacks the bits for its next symbol, and lane 1
  waits that cycle at step 93. Lanes 0, 2 and 3 hold for one cycle at step 2 of a later
  tile (cycle 1,909).
- Set H6-79 at T = 30: lane 2 waits one cycle at step 88 with stream 7 not ready (cycle
  2,247), and the other three lanes hold for one cycle at step 2 of a later tile.

Figures in the documents
------------------------

=====================================================  =============  ===============
NoC read latency up to which the full rate holds       6 streams      8 streams
=====================================================  =============  ===============
Before (run r24, 80 data sets)                         165 cycles     100 cycles
Highest latency run that every data set held           165 cycles     95 cycles
(1,000 data sets, run r25)                             (169: 3 of     (100: 1 of
                                                       400 lose)      1,000 loses)
Claimed, 5 cycles below it (run r25)                   160 cycles     90 cycles
Margin over the testbench's T = 100                    60 cycles      none (10 cycles
                                                                      below)
=====================================================  =============  ===============

The first lost cycle comes within 5 cycles of the highest latency that every data set
held at both stream counts, so the claim keeps 5 cycles below it. The figures and the
read port's stall at 8 streams are given in the Ladysmith-WDE Specification, sections
4.2, 8 and 12.3, the Integration Notes, sections 4.5 and 12.4, and the README's table.

Not checked
-----------

- The read port's stall was not seen on data like the workload's. That it happens at a
  given rate on other data was not measured beyond the 100 sets of H3 and H6 each, and
  its rate at the workload's outlier share is known only to be low enough that none of
  1,000 sets showed it.
- Each set was run only at the latencies of its column, and a set that held at two of
  them is taken to hold between them. The latencies between 95 and 100 at 8 streams and
  between 165 and 169 at 6 were not run.
- Only these shapes of 24 tiles were run. Workloads with longer tiles or an expert
  switch at every tile were not measured.
- The 8-stream claim is below the testbench's own NoC latency, at which one data set in
  1,000 loses a cycle.
