.. ============================================================================
.. r05_lane_signoff.rst   Lane signed off
.. ============================================================================

r05: Lane signed off
====================

With the supply pins of late cells connected and the denser M5 straps over the
FIFO macros (r04), the lane was rebuilt from its netlist and signed off whole in
both modes: ``SIGNOFF PASS wde_lane: 27 passed`` (excerpt in
``r05_signoff_wde_lane.txt``). The figures were recorded in ``runs/signoff.csv``.

The following table gives the main figures.

=============================  ==============
Figure                         Value
=============================  ==============
Setup slack, func SS           +46.4 ps
Hold slack, FF                 +7.5 ps
Setup slack, shift SS          +9046 ps
Clock latency / skew           316 ps / 28.6 ps
Clock slew at registers (TT)   24.7 ps
Static drop                    0.29% (2.04 mV)
Power (workload, TT)           21.6 mW (16.4 mW of it the FIFO macros' estimate)
Utilization (placed)           61.0% (56.4% at the floorplan)
Placed cells                   27,017
Router markers, DRC            0, 0
Mutants caught                 26 of 30, 17 of 20 (control)
Coverage                       100% of lines and branches
=============================  ==============

The power and the drop rest on the specification's 2.5 mW for each FIFO macro,
which has a typical view only, so both are estimates. The placed cells include
1,819 hold buffers, mostly on the FIFO macros' inputs, which need about 50 ps of
hold at every corner.
