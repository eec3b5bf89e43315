.. ============================================================================
.. r24_latency_sets.rst   NoC read latency over many workload data sets
.. ============================================================================

r24: NoC read latency over data sets of the sustained workload
==============================================================

Run r23 measured the NoC read latency up to which the full rate holds on one data set,
the testbench's sustained workload, and the documents gave 170 cycles at 6 streams and
115 at 8. Other data sets of the same size lose cycles below both figures. Run r24
measures the rate on 80 data sets at each stream count, on the RTL and testbench of
commit 6728d87 (releases 2.1 and 3.1), and the documents now give the latency that every
data set held, rounded down to 5 cycles. No RTL, testbench, case or layout changed.

Data sets
---------

Each data set was written with the workload generator's own functions
(``model/cases.py``: ``trained``, ``make_experts``, ``layout.place``,
``expect_from_decoder`` and ``write_top``) into the workload folder of a copy of the
checkout, so that the testbench reads it in place of the committed case. The sets are
not committed. Each has 24 tiles of trained weights and two shapes were used, with k =
0 to 39 in each:

=====  ==================================  ==============================  ==========
Shape  Experts and tiles                   Tile seed (expert e, tile t)     Slot seed
=====  ==================================  ==============================  ==========
A      the workload's eight: 3, 4, 2, 3,   1000 + 5000k + 16e + t          10 + k
       3, 4, 2 and 3 tiles
B      experts 5, 17, 42, 8, 33 and 60,    101000 + 5000k + 16e + t        10 + k
       four tiles each
=====  ==================================  ==============================  ==========

Shape A keeps the workload's scores and memory order, and set A0 is the committed
workload (its files differ only in the title line). Shape B places its experts in the
memory order 3, 0, 1, 4, 2, 5. The 80 sets take 4,269 to 4,284 beats at 6 streams and
4,293 to 4,309 at 8 (the committed workload 4,275 and 4,300).

Every run is the top testbench's ``+test=long_latency +latency=T``, which checks every
tile against the model and fails when the rate is below the credit bound, which is the
full rate at these latencies. ``+test=workload`` (T = 100, full-rate check) was also run
on sets 0 to 15 of both shapes. The simulator ran 576 runs, two threads each, seven at
a time.

Results
-------

The following table gives the data sets that kept the full rate, of those run.

=====  ===========  ===========  ===========  ===========
T      6 str., A    6 str., B    8 str., A    8 str., B
=====  ===========  ===========  ===========  ===========
100    n/r          n/r          40 / 40      40 / 40
101    n/r          n/r          16 / 16      n/r
102    n/r          n/r          16 / 16      n/r
103    n/r          n/r          16 / 16      n/r
104    n/r          n/r          40 / 40      40 / 40
105    n/r          n/r          15 / 16      16 / 16
110    n/r          n/r          14 / 16      n/r
115    n/r          n/r          13 / 16      n/r
160    16 / 16      n/r          n/r          n/r
165    40 / 40      40 / 40      n/r          n/r
167    16 / 16      n/r          n/r          n/r
168    16 / 16      n/r          n/r          n/r
169    40 / 40      40 / 40      n/r          n/r
170    14 / 16      16 / 16      n/r          n/r
=====  ===========  ===========  ===========  ===========

(n/r: not run.) The sets below the full rate, from the testbench's lines::

   6 streams, T = 170, set A10   FIGURE weights_per_cycle_latency170 23.997
   6 streams, T = 170, set A14   FIGURE weights_per_cycle_latency170 23.997
   8 streams, T = 105, set A2    FIGURE weights_per_cycle_latency105 31.994
   8 streams, T = 110, set A2    FIGURE weights_per_cycle_latency110 31.983
   8 streams, T = 110, set A8    FIGURE weights_per_cycle_latency110 31.994
   8 streams, T = 115, set A1    FIGURE weights_per_cycle_latency115 31.994
   8 streams, T = 115, set A2    FIGURE weights_per_cycle_latency115 31.912
   8 streams, T = 115, set A8    FIGURE weights_per_cycle_latency115 31.983

Every run checked every tile without a mismatch, and ``+test=workload`` gave 24.000 and
32.000 on all 32 sets of each stream count.

The total beats do not order the losses: set A7 at 8 streams, whose lane 0 carries the
most words of all 16 sets A0 to A15 (4,294), holds at 115, and set A2 loses at 105. The
loss depends on where a lane's longest tiles fall against the expert switches, and it
was not traced tile by tile.

Figures in the documents
------------------------

=====================================================  =============  ===============
NoC read latency up to which the full rate holds       6 streams      8 streams
=====================================================  =============  ===============
Before (run r23, one data set)                         170 cycles     115 cycles
Every data set held (run r24)                          169 cycles     104 cycles
Claimed, rounded down to 5 cycles (run r24)            165 cycles     100 cycles
Margin over the testbench's T = 100                    65 cycles      none (4 cycles
                                                                      measured)
=====================================================  =============  ===============

The figures are given in the Ladysmith-WDE Specification, sections 8 and 12.3, the
Integration Notes, sections 4.5 and 12.4, and the README's table.

Not checked
-----------

- Only these two shapes of 24 tiles were run. Workloads with longer tiles or an expert
  switch at every tile were not measured, and at 8 streams they can lose cycles at the
  testbench's T = 100.
- Each set was run only at the latencies of its column, and a set that held at two of
  them is taken to hold between them.
- The 8-stream claim has no margin over the testbench's own NoC latency.
