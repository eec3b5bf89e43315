.. ============================================================================
.. r08_flat_timing.rst   Flat timing across the levels diagnosed
.. ============================================================================

r08: Flat timing across the levels diagnosed
============================================

Run r07 left flat timing failing in every group by 360 to 470 ps, while each level
passed alone. The worst path of each group was read first, with its launch and capture
clock arrivals, from ``make flat-timing`` on the netlists and parasitics of r05, r06 and
r07.

Every failing path started or ended at a port of the top, and every one was timed from
an ideal clock edge. The worst setup path of the top's group is lane 0's scan output:

::

    Startpoint: u_lane0/word_data[9]$_DFF_P_
    Endpoint: scan_out[3] (output port clocked by core_clk)
      577.7 ^ u_lane0/word_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     1003.7   data arrival time
     1000.0 1000.0   clock core_clk (rise edge)
        0.0 1000.0   clock network delay (propagated)
     -400.0  570.0   output external delay
     -433.7   slack (VIOLATED)

The launching register sees the clock 577.7 ps after the port, and the output budget is
counted from 0 ps. The hold misses had the same form: ``axi_rdata[152]`` enters at 0 ps
against a capturing register at 587.4 ps. The budgets in the top's constraints count
from the registers' mean clock arrival, but the constraints add that reference only
when they are told that the tree is built. The flat script read them without that flag,
so the clock at the partitions' and the top's registers was compared with an ideal edge
at the ports. The arrivals themselves agree: lane 0's register above sees the clock at
577.7 ps and the top's dispatcher register at 587.4 ps, because the partitions' views
carry their internal clock latency (min and max clock tree path arcs), which the top's
tree builder balances against.

The script now marks the tree built before it reads the constraints, as the layout
flow and sign-off do, and derates the partitions' SRAMs by 10%, as their own
constraints and sign-off do. It also reports each group's clock arrival and insertion
delay, the launch and capture arrival of each group's worst path, every partition
pin's flat arrival or required time against the budget in that partition's own
constraints, and the worst path and skew through each budget row.

The following table gives the worst slack of each group in ps on the same netlists,
before and after the fix.

=========  ================  ================  ================  ================
Group      SS setup, before  SS setup, after   FF hold, before   FF hold, after
=========  ================  ================  ================  ================
u_lane0    +42.1             +42.1             -195.6            +7.5
u_lane1    +42.1             +42.1             -229.8            +7.5
u_lane2    +42.1             +42.1             -226.8            +7.5
u_lane3    +42.1             +42.1             -232.9            +7.5
u_stage    +146.7            +131.2            -220.8            +16.6
top        -433.7            +82.3             -264.3            +1.8
=========  ================  ================  ================  ================

After the fix every group passes at SS and FF in func and shift mode. The top's own slack agrees
in sign with the flat slack on every boundary path (+82.0 ps against +82.3 ps at SS).

The following table gives the core_clk arrival at FF in ps, from the port.

=========  =========  ========  =============  =========
Group      Registers  Mean      Clock pin      Insertion
=========  =========  ========  =============  =========
u_lane0    5,792      283.7     127.2          156.4
u_lane1    5,792      288.6     127.2          161.4
u_lane2    5,792      274.6     118.5          156.1
u_lane3    5,792      292.2     130.3          161.9
u_stage    2,528      280.5     93.3           187.2
top        2,452      295.0     0              295.0
=========  =========  ========  =============  =========

The partitions' means lie within 20.4 ps of the top's. The new budget report then
showed what the fix alone could not. The partitions' minimum budgets of 0 ps were far
below what the built top delivers (44.8 ps at the staging buffer's ``wr_`` pins at FF),
and the budgets of the ``me_`` and scan pins, which come from the top's ports, were
broken. The staging buffer's ``me_`` inputs see 501.6 ps at SS against a budget of
400 ps, and its outputs need 668.5 ps against 400 ps. That budget took the top's own
port budget without the top's port buffers and wires. Run r09 takes both up.
