Run r22: the last surviving mutant of the derivative's lane killed
=================================================================

Run r21 left one survivor of sign-off's mutants in ``wde8_lane`` open: lane 95, at
``rtl/lane/wde_lane_prefix.sv:192``, where the move condition of the prefix unit is
inverted for the update of ``tile_base`` alone. Run r22 kills it with a bench case. No
RTL, layout or flow file changed, and release 3.0's design and flow remain those of
commit 745b981.

What the mutant does
--------------------

``tile_base`` holds the base of the even tiles in its low half and of the odd tiles in
its high half. The unit writes the half of tile p + 1 when the prefix moves from tile p
to p + 1. The mutant writes ``base + word_count`` into the half of tile p + 1 in every
cycle but the move, so the base of tile p - 1, which shares that half, is lost one cycle
after the prefix arrives at tile p. Two readers take that half: the release point's jump
out of tile r into r + 1, and the next position of the step register at tile r's last
step. The second is always done before the first step of tile r + 1 and so before the
prefix can move to r + 2. The mutant therefore differs only where the release point is
still in tile r at least two cycles after the prefix has moved to tile r + 2, a case that
the release point's jump condition admits (prefix two tiles ahead) but that no bench run
of run r21 reached.

Why the earlier searches missed it
----------------------------------

Both the jump out of tile r and the move to r + 2 wait for every early word of tile r + 1,
so the release point is late only where it still has places of tile r to pass when those
early words are in. A queue read takes the port ahead of any early read, and the last
stream is last in the read priority, so its word can wait at the port while words after
it in the sequence are read, as long as every cycle has another queue word eligible. Each
consumer whose words pass it also holds back its own early words of the next tile, so the
backlog must grow faster than those early words: the other consumers must ask for more
than one word a step for tens of cycles. The tiles of run r21's searches asked for at most
about one word a step in their heavy tails, and their streams crossed word boundaries in
the same steps, so the port had free cycles between the bursts and the last stream's word
was read within a few cycles.

The case
--------

``lane_port_load`` (``model/cases.py``, written at 6 and 8 streams by ``make cases``) has
seven tiles: trained tiles 0, 2, 4 and 6 and loaded tiles 1, 3 and 5 in lane 0's group.
A loaded tile uses six exponent values for its light places (3 to 4 bits) and the other
values in turn for its heavy places, which get 8 to 10 bits, most as escapes. Every stream
but the last is heavy from step 170, 185 or 190 to the end; stream j also takes
round(2 j) escapes from step 40, so that the streams cross their word boundaries at
different steps. The last stream stays light, and a few escapes from step 20 are chosen so
that its last symbol crosses into its last word, which it asks for about 40 steps before
the end and needs only in the last step. From the heavy step on, the requests come to
1.06 words a step at 8 streams and 0.79 at 6 streams. The tiles come from the encoder of
the reference model, whose tests decode them; the model test ``test_port_load_tiles``
checks that the loaded tiles are larger than their neighbours and that the last stream's
last symbol straddles, and was seen to fail with tile 2 named as loaded.

The three loaded tiles were chosen from two searches over the first heavy step, the number
of light values and the stagger, run on the RTL with a monitor of the release point and
the prefix bound to the lane outside the repository, and with the mutated prefix unit:
11 of 150 and then 7 of 105 tiles made the mutant fail while the RTL passed. At 6 streams
200 tiles were tried with the same generator, and none made the mutant fail: the release
point always left the tile in the cycle of the move or before.

The bench
---------

The lane bench's test=flush now appends ``lane_port_load`` to ``lane_stream``. The flush
and the reset still fall in the stream tiles, at the same words as before, and the last
replay runs on through the loaded tiles with the bench's usual checks of every row and
every credit. The bench keeps 12 runs, the sign-off's bound. The case is also in the
6-stream bench, where it passes.

Results
-------

In test=flush at 8 streams (seeds 1 and 2 equal), the monitor measured the cycle in which
the release point left each tile against the prefix's move to two tiles past it:

===============  =================================================
Tile             Release point leaves the tile
===============  =================================================
trained tiles    in the cycle of the move, or 1 cycle before it
loaded tile 1    8 cycles after the move
loaded tile 3    7 cycles after the move
loaded tile 5    6 cycles after the move
===============  =================================================

The RTL passes. The mutant jumps to a wrong place after loaded tile 1, and the bench
fails from output word 2142 on (wrong rows; in the earlier trial with the case alone it
also returned credits for words never sent).

Sign-off's checks of the lane bench with the new case:

- ``make check-wde8_lane`` (lock, design, bench, coverage, mutants): PASS; mutants 27 of
  30 caught (90%, at least 85) and 19 of 20 in control (95%, at least 70; 18 of 20 in
  run r21). Mutant 95 is caught by test=flush. The survivors are 8, 26, 28 and 99, all
  proved in ``formal/``.
- ``make check-wde_lane``: PASS; mutants 27 of 30 and 17 of 20. Its survivor 96, the
  same term at 6 streams, stays.
- ``signoff run signoff/wde8_lane.toml --release`` in the main build with the new bench:
  SIGNOFF PASS, 29 checks passed, the lock and the record compared; the figures equal
  run r21's (excerpt ``r22_release_wde8_lane.txt``).
- ``make model-test``: 299 passed. ``make prove-mutants`` and its self-test: the six
  remaining proofs pass and their self-tests fail as they must.

The proof ``lane_prefix_base`` is withdrawn from ``formal/``: it held only under the rule
that the release point leaves tile r at most one cycle after the prefix moves to tile
r + 2, and this case breaks that rule by up to 8 cycles. The specification (section 4.2)
now says that the release point can leave a tile after the prefix has moved two tiles on,
and that the base of the tile after the release point's is held until the prefix moves
three tiles on. Design review row E1 is fixed.

The same monitor also checked, in test=flush, test=stream and test=stall with the new
case, four of the assumptions that the remaining proofs rest on: decode on the prefix tile
or the tile before it, the prefix tile's word count fixed once its bank is loaded, the
last stream taking no bit of its second word of the prefix tile before its second early
read, and chunk lengths fixed within a tile. None was broken. This is a check in
simulation, not a proof.

Release runs from a fresh clone
-------------------------------

Release 3.0 is commit 0bc425b: the design and flow of commit 745b981 with this bench. A
fresh clone of it at a checkout beside the locked limits, on a newly installed machine
(no build of earlier sessions left), with an empty build folder and an empty HOME, ran:

- ``make signoff-wde8 SIGNOFF_ARGS=--release``: 2,606 s, exit 0. SIGNOFF PASS at
  ``wde8_lane`` (29 checks), the staging buffer at eight streams (30) and ``wde8_top``
  (30), with the lock and the record compared; own checks 10 of 10. Mutants: lane 27 of
  30 and 19 of 20 (mutant 95 caught by test=flush), top 29 of 30 and 19 of 20. The
  survivors are lane 8, 26, 28, 99 and top 2, 91, each one of the six proofs of
  ``formal/`` (excerpt ``r22_make_signoff_wde8.txt``).
- ``make wde8-digest``: every line equals run r21's (``r22_wde8_digest.txt``), so the
  layouts, the lane's LEF and its three Liberty views are those of release 3.0's layout
  run, rebuilt on another machine.
- ``make signoff`` of release 2.0, whose lane bench now also runs the case at six
  streams: 2,692 s, exit 0. SIGNOFF PASS at ``wde_lane``, ``wde_stage`` and ``wde_top``
  with the lock and the record compared, own checks 10 of 10; lane mutants 27 of 30 and
  17 of 20, survivors 8, 27, 30, 96, 100 and 108, as in run r21's and the checks above
  (``r22_make_signoff_release_2_0.txt``). ``make base-digest`` equals run r19's in every
  line (``r22_base_digest.txt``).
- CI (``.ci/run``) on a fresh clone of commit 0bc425b, in a bare environment with an
  empty HOME: passed in 1,302 s, with the mutant proofs and both products' checks. It ran
  alone on the machine after the runs above.

What failed or went unchecked
-----------------------------

- At 6 streams no tile that the generator could make loaded the port past one word a
  step, and release 2.0's survivor 96 of the same term stays, neither killed nor proved.
  It is not a target of release 3.0.
- The bench checks the case's rows and credits only. It does not itself show that the
  release point trails the prefix; sign-off's mutant run shows it, and a later change of
  the read port, the queues or the encoder could keep the case passing without reaching
  that state. The leads above come from the monitor outside the repository.
- The six proofs still rest on assumptions about the lane's other units that are not
  proved (run r21's record lists them).
