.. ============================================================================
.. r16_release.rst   Release 1.1 with the hand-off check corrected
.. ============================================================================

r16: Release 1.1 with the hand-off check corrected
==================================================

Run r15 left the hand-off check failing on two staging-buffer paths, me_data[353] late
and me_data[467] early at SS, with the model 11.2 and 10.8 ps faster than the layout.
The cause was the check, not the model. A model's output tables are indexed by the
whole capacitance of the driven net, and their first index is the capacitance that the
model gives the output pin (3.09 fF on me_data[353]). A timer adds that capacitance to
the parent's load, as the top's timing shows on the same arc::

    Cap    Slew   Delay    Time   Description
   4.08   38.77  614.99  742.85 ^ u_stage/me_data[353] (wde_stage)

    Net net3680
     Pin capacitance: 3.447-3.593

The check read the tables at the SDC's load alone (3 fF), below their first index, so
the table was extrapolated down to the unloaded delay. At 3 fF plus the pin's 3.09 fF
the model gives 585.8 ps, or 615.1 ps under the 5% derate, which equals the layout's
615.1 ps. The check now adds each output pin's own capacitance (its rise or fall value,
for the cell_rise or cell_fall table) to the load, and its self-test gained an eleventh
fault, a model whose worst late port has lost its capacitance, which must stop the
comparison. The tolerance (10 ps) and every other part of the check are unchanged.

Release record
--------------

Release 1.1 is commit bf7c398, the design and flow of commit c0f9b53 (runs r13 to r15)
with the corrected check. A fresh clone of bf7c398, with an empty build folder, ran
``make signoff`` (2,475 s), ``make check-handoff``, ``make check-handoff-selftest``, the
bus report and then ``signoff run signoff/NAME.toml --release`` for each level. The
layouts, netlists and parasitics came out identical, byte for byte, to those of runs r14
and r15, and every sign-off figure equalled r15's apart from the simulator's run time.

::

    SIGNOFF PASS wde_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wde_stage: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS wde_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    9 passed, 0 failed
    check_handoff: 120 paths compared, tolerance 10 ps, PASS
    check_handoff: self-test PASS

The lock check is not applicable in a clone, which has no copy of the locked limits
beside it. The own checks passed all nine, with the same figures as in run r15. The
largest differences of the hand-off check are given in the following table, against
run r15's reading of the same paths.

==========  =======  ===============  =====  ========  =========  ==========  ==========
Level       Corner   Port             Kind   Model     Layout     r16 diff    r15 diff
==========  =======  ===============  =====  ========  =========  ==========  ==========
wde_top     slow     me_data[353]     late   771.6 ps  770.8 ps   +0.8 ps     0.0 ps
wde_stage   slow     me_data[467]     early  441.1 ps  441.7 ps   -0.6 ps     -10.8 ps
wde_stage   slow     me_data[353]     late   615.1 ps  615.1 ps   0.0 ps      -11.2 ps
wde_stage   slow     sts_tile_done    early  468.1 ps  468.7 ps   -0.6 ps     -1.6 ps
wde_top     slow     axi_araddr[7]    early  500.9 ps  501.5 ps   -0.6 ps     -1.3 ps
==========  =======  ===============  =====  ========  =========  ==========  ==========

The release runs with the release bars gave the verdicts of the following table.

==========  =================  ===========  ===========
Level       Verdict            Setup, SS    Hold, FF
==========  =================  ===========  ===========
wde_lane    SIGNOFF PASS       +36.1 ps     +9.4 ps
wde_stage   SIGNOFF PASS       +35.4 ps     +16.1 ps
wde_top     SIGNOFF PASS       +95.5 ps     +7.6 ps
==========  =================  ===========  ===========

The eleventh fault of the self-test came in commit 2001b66, after the clone. In the same
clone, checked out at that commit, ``make check-handoff-selftest`` caught all eleven
faults and passed. The report excerpts are in ``r16_check_handoff.txt`` and
``r16_release_NAME.txt``.

Bus report
----------

``make bus-report`` measured the routed top of the clone, and its outputs equalled,
file by file, those of the same report on run r15's clone. The Ladysmith-WDE Bus Plan,
sections 1 to 3 and 5, now gives these figures in place of run r11's. No gcell of the
top's final global route is over its free tracks (three in run r11), the busiest
corridor cut holds 30.5% of its tracks, and the clock wires to the partitions are 42 to
186 um long (233 to 301 um in run r11), since each partition hangs on a branch of its
own. ``make bus-report-self-test`` passed.

Register power
--------------

The registers drew 0.14 mW more in release 1.1 (the Ladysmith-WDE README, section
Release 1.1). Compared register by register between the sign-off power reports of runs
r11 and r14, the whole rise is switching power of the registers' output nets, and their
internal power is unchanged (lane +0.018 mW a copy, staging buffer +0.040 mW, top
+0.023 mW switching, +0.001 mW internal). The extracted capacitance of the registers'
output nets grew as the following table gives, 4.99 pF over all copies.

==========  ===========  ===========  =====================================
Level       r11          r14          Rise on registers with a new scan
                                      successor
==========  ===========  ===========  =====================================
wde_lane    4.09 pF      5.07 pF      954 of 981 fF
wde_stage   4.04 pF      4.49 pF      475 of 452 fF
wde_top     3.91 pF      4.52 pF      575 of 618 fF
==========  ===========  ===========  =====================================

The rise sits on the registers whose scan successor changed when release 1.1
re-stitched each chain leaf by leaf after the clock tree (97% over all copies). The
scan input hangs on the register's functional output, so the chain's wire toggles with
the data in the workload, and the leaf order made some chain steps longer than the
placement order had. Registers that drove a hold buffer in release 1.0 carry 0.009 mW
of it. The re-stitch removed most of the 3,841 scan hold buffers, which saved
more than this. Ordering the registers within each leaf by distance was not tried.

CI
--

``.ci/run`` (``make ci``) passed on a clean clone of commit 50b13de with an empty HOME,
in 951 s. The path held only the system's folders, whose Python refuses pip (PEP 668),
so the entry now takes pytest from the system's packages there. Its first attempt, on
commit 4138e07, stopped at that install in under a second.

Open at release
---------------

No sign-off item is open, ``signoff/pending`` is empty, and the hand-off check passes.
Open are the weaknesses of the Ladysmith-WDE Design Review (rows C7 to C9): about 1,200
hold buffers that serve only budget and derate pessimism on the lanes' in_data and the
staging buffer's wr\_ inputs, chunk lengths that overstate a tile's data and pass the
header checks, and the saturating count of dropped scores. The partitions' mean clock
arrivals spread about 40 ps around the top's at SS. Power and IR-drop figures rest on
the SRAMs' typical-only models and the specification's macro power estimates, and are
estimates.
