.. ============================================================================
.. r04_first_lane_signoff.rst   First whole sign-off of the lane
.. ============================================================================

r04: First whole sign-off of the lane
=====================================

The lane was taken from its six-stream netlist to GDS (clock tree, routing
and the ECO stage at the slow and fast corners) and signed off whole. Every
check passed but three:

::

    FAIL  grid   fail pins: 8 supply pins are on no net of their kind (global_connect
                 ties cells that were added late): clock_macro_buffer_0/VDD, ...
    ERROR ir     the current of clock_macro_buffer_0, ... cannot be counted, since
                 their supply pins are on no supply net
    ERROR record runs/signoff.csv has no row for wde_lane

The macro clock buffers are inserted after the power grid, and nothing
connected their supply pins. The ECO stage of every level now runs
``global_connect`` before the final database is written, and the project's
placed-database check (``scripts/check_placed.tcl``) found the same eight pins
open before the fix and none after it.

With the pins connected, the IR check ran and read 0.77% of static drop on
each rail at the FIFO macro ``u_fifo.u_ram.u_high`` against the partition's
0.5% share. The core grid's M5 straps, at a pitch of 5.4 um, crossed each
8.36 um macro with one or two straps, which carried the macro's 2.5 mW into
its M4 supply bars. The lane's macro grid now adds M5 straps at a pitch of
1.08 um over the macros, joined to the core's M6 straps.

The following table gives the figures before and after.

=====================  ==========  ==========
Figure                 r04         r05
=====================  ==========  ==========
Static drop, VDD       0.77%       0.29%
Setup slack (SS)       +34.4 ps    +46.4 ps
Hold slack (FF)        +7.0 ps     +7.5 ps
Grid                   fail        pass
=====================  ==========  ==========

The same strap change in the staging buffer took M5 tracks that its crossbar
uses over the banks: its slew check then failed on 28 pins and its drop rose to
0.54%, so the staging buffer keeps the core pitch (its drop was within its
share already).
