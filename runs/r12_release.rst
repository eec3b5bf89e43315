.. ============================================================================
.. r12_release.rst   Release 1.0 from a clean checkout
.. ============================================================================

r12: Release 1.0 from a clean checkout
======================================

Release 1.0 is commit 908cb0d. A fresh clone of that commit, with an empty build folder,
ran ``make signoff``, which rebuilt every level from synthesis to GDS, ran the whole
sign-off of each level and then the project's own checks, and then ``signoff run
signoff/NAME.toml --release`` for each level. The clone's layouts came out identical,
byte for byte, to those of run r11, since every step runs at a fixed thread count.

::

    SIGNOFF PASS wde_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wde_stage: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS wde_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    9 passed, 0 failed
    make signoff exit 0 after 2661 s

The lock check is not applicable in a clone, which has no copy of the locked limits
beside it; the limits themselves are the committed ones, which the lock check of run r11
compared and passed. The record check compared every figure with ``runs/signoff.csv``
and passed at every level.

The following table gives the verdicts of the release runs, with the release bars, at
which an open item fails and only the design's own bench counts for coverage.

==========  =================  ===========  ===========  ========
Level       Verdict            Setup, SS    Hold, FF     Time
==========  =================  ===========  ===========  ========
wde_lane    SIGNOFF PASS       +34.5 ps     +6.7 ps      441 s
wde_stage   SIGNOFF PASS       +15.2 ps     +17.1 ps     356 s
wde_top     SIGNOFF PASS       +72.7 ps     +9.2 ps      1,272 s
==========  =================  ===========  ===========  ========

The hand-off views were built in the same clone (``make handoff``, 30 s) and checked
(``make check-handoff``): each LEF against its routed database, and each Liberty model
against its level's own timing on 120 boundary paths, within 10 ps. The largest
difference is 9.6 ps, on the staging buffer's me_data clock-to-output at the slow
corner, where the model reads 597.5 ps against the layout's 607.1 ps. The model is
therefore up to 9.6 ps optimistic there, against 72.7 ps of setup slack at the top.
The check's self-test caught all ten planted faults.

Open at release
---------------

No sign-off item is open and ``signoff/pending`` is empty. The weaknesses that stay
open are those of the Ladysmith-WDE Design Review (rows C7 to C9): about 3,000 hold
buffers on the staging buffer's ``wr_`` port registers, chunk lengths that overstate a
tile's data and pass the header checks, and the saturating count of dropped scores.
Power and IR-drop figures rest on the SRAMs' typical-only models and the
specification's macro power estimates, and are estimates.
