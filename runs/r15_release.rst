.. ============================================================================
.. r15_release.rst   Release 1.1 from a clean checkout
.. ============================================================================

r15: Release 1.1 from a clean checkout
======================================

Release 1.1 is commit c0f9b53. A fresh clone of that commit, with an empty build folder,
ran ``make signoff``, which rebuilt every level from synthesis to GDS, ran the whole
sign-off of each level and then the project's own checks, in 2,529 s, and then
``signoff run signoff/NAME.toml --release`` for each level. The clone's layouts came out
identical, byte for byte, to those of run r14 (build G), since every step runs at a
fixed thread count.

::

    SIGNOFF PASS wde_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wde_stage: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS wde_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    9 passed, 0 failed
    make signoff exit 0 after 2529 s

The lock check is not applicable in a clone, which has no copy of the locked limits
beside it; the limits themselves are the committed ones, which the lock check of run
r14 compared and passed. The record check compared every figure with
``runs/signoff.csv`` and passed at every level. The own checks passed all nine: scan
shift through all 24 chains, four-state outputs after reset, the SLVT share (0%), the
IR split (1.964% VDD, 1.759% VSS against 3%), flat timing at SS and FF in both modes,
and the fixed latencies on the RTL and on the flat netlist (3 and 3 cycles on each
lane).

The following table gives the verdicts of the release runs, with the release bars, at
which an open item fails and only the design's own bench counts for coverage.

==========  =================  ===========  ===========
Level       Verdict            Setup, SS    Hold, FF
==========  =================  ===========  ===========
wde_lane    SIGNOFF PASS       +36.1 ps     +9.4 ps
wde_stage   SIGNOFF PASS       +35.4 ps     +16.1 ps
wde_top     SIGNOFF PASS       +95.5 ps     +7.6 ps
==========  =================  ===========  ===========

Hand-off views
--------------

``make handoff`` built the hand-off views in the same clone, and ``make check-handoff``
FAILED: of the 120 boundary paths that it compares between each Liberty model and its
level's own timing, two differ by more than its 10 ps, both on the staging buffer's
me_data clock-to-output at the slow corner: me_data[353] late, model 603.9 ps against
the layout's 615.1 ps (11.2 ps), and me_data[467] early, 430.9 ps against 441.7 ps
(10.8 ps). In release 1.0 the same arc differed by 9.6 ps. The model is optimistic by
up to 11.2 ps there, against 95.5 ps of setup slack at the top and 12.8 ps of room to
the me\_ outputs' minimum budget in the flat timing, which times the layout itself. The
cause was not found in this release; the check and its tolerance stand unchanged, and
the miss is listed in the README.

CI
--

``.ci/run`` (``make ci``) passed on a clean clone of commit 60a9274 (the release with its
documents) with an empty HOME, in 960 s, beside the release run.

Open at release
---------------

No sign-off item is open and ``signoff/pending`` is empty. Open are the hand-off check
above and the weaknesses of the Ladysmith-WDE Design Review (rows C7 to C9): about 1,200
hold buffers that serve only budget and derate pessimism on the lanes' in_data and the
staging buffer's wr\_ inputs, chunk lengths that overstate a tile's data and pass the
header checks, and the saturating count of dropped scores. Power and IR-drop figures
rest on the SRAMs' typical-only models and the specification's macro power estimates,
and are estimates.
