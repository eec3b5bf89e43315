.. ============================================================================
.. r10_top_power_grid.rst   Top power grid for the static IR drop
.. ============================================================================

r10: Top power grid for the static IR drop
==========================================

With the changed locked limits the top's power and ir checks ran for the first time, on
the routed top of run r07 (``signoff run signoff/wde_top.toml --only power,ir``):

::

    PASS  power   note: each wde_lane counts with the 21.62 mW of its own run
                  note: each wde_stage counts with the 100.9 mW of its own run
    FAIL  ir      drop/VDD: 7.0653 % (at most 2.5), 49.5 mV at u_stage (399.801, 96.081)
                  drop/VSS: 6.8887 % (at most 2.5), 48.2 mV at u_stage (399.801, 95.697)

The block draws 193.1 mW, of which the staging buffer takes 100.9 mW on 23,397 um2
(4.3 W/mm2), against 21.6 mW for each lane. Sign-off counts each SRAM macro with its
Liberty power plus the specification's estimate (3.0 mW a 256x64 macro, 2.5 mW a
128x64 macro), so 93 mW of the staging buffer's power is macro power, an estimate. The
worst point is the staging buffer's centre, where the solver draws the partition's
current. The segment currents of the run showed the largest currents, up to 9.5 mA,
in the 1.6 um M8 straps beside each bump, which ran only every 25 um on each rail.

The grid was then tried on the top's floorplan database, with the partitions' powers of
their own runs and the same layer resistances and bump feed points as sign-off, in 30 s
a trial. The following table gives each trial's drop at the staging buffer's centre on
VDD.

====================================================================  ========
Grid                                                                  VDD drop
====================================================================  ========
r07: M7 0.544 um every 10.8 um, M8 1.6 um every 25 um, M9 1.6 um      7.06%
M8 2.0 um (the layer's maximum width) every 12.5 um                   5.08%
and M9 as bundles of four 2.0 um straps under each pad                4.34%
and M7 every 5.4 um over the whole die                                3.05%
M8 every 12.5 um, M9 bundles, M7 1.0 um every 2.7 um over the stage   2.51%
M8 every 6.25 um, M9 1.6 um, M7 1.0 um every 2.7 um over the stage    1.57%
M8 every 6.25 um, M9 bundles, M7 1.0 um every 2.7 um over the stage   1.35%
same, with M7 0.544 um every 2.7 um over the stage                    1.62%
====================================================================  ========

The M8 pitch is the cause. M8 carries the current across from the M9 straps, which are
50 um apart for each rail, and at 25 um it had too few straps near each bump. M7 over
the staging buffer comes next, since that partition takes its current through the M6-M7
vias into its own M6 pins. M7 over the lanes and in the corridors stays at 10.8 um,
where the top routes its vertical signals. The bump pitch (50 um on each rail) and size
(16 um) are unchanged. Bumps every 25 um along the straps gained only 0.15%.

The grid of the second-last row went into the top's floorplan first, and the top's
sign-off DRC then found its 1.0 um M7 straps over M7's maximum width (M7.W.2, 78
markers): M7 takes only the widths of its width table, 0.544 um at most. The straps
over the staging buffer are now 0.544 um every 2.7 um (last row). ``make bumps`` writes the
bump feed points of the new M9 bundles into the top's sign-off file. With the 1.0 um
straps the top's ir read 1.342% on VDD and 1.195% on VSS; with the final 0.544 um
straps the whole sign-off run of the top (run r11) reads:

::

    PASS  ir      drop/VDD: 1.6144 % (at most 2.5), 11.3 mV at u_stage (399.801, 96.081)
                  drop/VSS: 1.3879 % (at most 2.5), 9.71 mV at u_stage (399.801, 95.697)

The worst point is still the staging buffer's centre, at (399.801, 96.081) um. The
following table gives the figures before and after, with the staging buffer's own drop
of its run, which adds to the top's.

=========================  ==================  ==================
Figure                     r07 grid            final grid (r11)
=========================  ==================  ==================
Top, VDD                   7.07%               1.61%
Top, VSS                   6.89%               1.39%
Top + staging buffer, VDD  7.45%               1.96%
Top power (all levels)     193.1 mW            191.8 mW
=========================  ==================  ==================

The split against the specification's 3% per rail is checked by ``make check-ir`` on
the reports of the whole sign-off runs (run r11).
