.. ============================================================================
.. r06_stage_signoff.rst   Staging buffer signed off
.. ============================================================================

r06: Staging buffer signed off
==============================

The staging buffer's first whole run failed LVS: ``fail wells: 606 n-wells reach no
tap (fill every row)``, all in the 14 um channels between facing bank macros. The
pin strips of those channels are partial placement blockages, which the filler
step does not fill, so a cell placed in a channel had empty stretches on both
sides that cut its n-well off the row's taps. The route stage now removes the
blockages, which have served placement, before the fill. A denser M5 strap set
over the banks, tried at the same time for the drop, took tracks that the crossbar
uses (28 slew misses, 0.54% of drop) and was dropped.

The rebuilt staging buffer signed off whole in both modes: ``SIGNOFF PASS
wde_stage: 27 passed`` (excerpt in ``r06_signoff_wde_stage.txt``).

The following table gives the figures before and after the fix.

=============================  ==============  ==============
Figure                         First run       r06
=============================  ==============  ==============
LVS wells                      606 untied      pass
Setup slack, func SS           not kept        +7.6 ps
Hold slack, FF                 not kept        +16.6 ps
Static drop                    pass            0.42%
Power (workload, TT)           n/a             100.9 mW (estimate)
Placed cells                   15,575          15,575
Mutants caught                 n/a             29 of 30, 18 of 20 (control)
=============================  ==============  ==============

About 3,760 of the placed cells are hold buffers on the ``wr_`` input paths, whose
minimum input delay is 0 ps. A realistic minimum (the lane's output register and
port buffer, about 40 ps) would remove most of them; that is a change of the
partition budget and is left open.
