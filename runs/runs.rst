.. ============================================================================
.. runs.rst   Table of implementation runs
.. ============================================================================

Runs
====

Each run that decided something has a record in this folder (``rNN_*.rst``) and,
for a sign-off run, an excerpt of its report (``rNN_signoff_*.txt``). Slack is at
SS for setup and FF for hold; overflow counts global-route edges over the physical
track supply; DRC counts the router's markers after detailed routing. The pictures
are written by ``flow/picture.tcl`` from the final DEF, and those of the spare islands
(``*_spares.png``) by ``flow/spare_picture.py`` from the final GDS and DEF; both are
reduced to 900 pixels with ImageMagick.

The following table lists the runs.

====  =========  =========================  ===========  ========  =========  ========  =====  ==============
Run   Level      Stage reached              WNS (ps)     TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
====  =========  =========================  ===========  ========  =========  ========  =====  ==============
r01   all        synthesis                  +20 (lane)   0         n/a        n/a       n/a    cells 4,118
r02   wde_lane   placement (8 streams)      -34          -88       n/a        n/a       n/a    9,053 die
r02   wde_stage  placement                  +73          0         n/a        n/a       n/a    23,066 die
r02   wde_top    placement                  +42          0         n/a        n/a       n/a    92,953 die
r03   wde_lane   placement (6 streams)      +41          0         n/a        n/a       n/a    7,380 core
r04   wde_lane   sign-off (grid, ir fail)   +34.4        0         +7.0       0         0      8,529 die
r05   wde_lane   sign-off PASS              +46.4        0         +7.5       0         0      8,529 die
r06   wde_stage  sign-off PASS              +7.6         0         +16.6      0         0      23,397 die
r07   wde_top    sign-off (power, ir open)  +82.0        0         +11.8      0         0      90,549 die
r08   all        flat timing (diagnosis)    +82.3        0         +1.8       n/a       n/a    r05-r07 layouts
r09   wde_stage  sign-off (clocks fail)     +3.1         0         +3.9       0         0      23,397 die
r10   wde_top    power and ir (grid)        n/a          n/a       n/a        0         0      90,549 die
r11   wde_lane   sign-off PASS              +34.5        0         +6.7       0         0      8,529 die
r11   wde_stage  sign-off PASS              +15.2        0         +17.1      0         0      23,397 die
r11   wde_top    sign-off PASS              +72.7        0         +9.2       0         0      90,549 die
r11   all        flat timing PASS           +32.9        0         +6.8       n/a       n/a    all levels
r12   all        release 1.0, clean clone   +15.2        0         +6.7       0         0      all levels
r13   all        hold and power breakdown   n/a          n/a       n/a        n/a       n/a    r11 layouts
r14   wde_lane   sign-off PASS              +36.1        0         +9.4       0         0      8,529 die
r14   wde_stage  sign-off PASS              +35.4        0         +16.1      0         0      23,397 die
r14   wde_top    sign-off PASS              +95.5        0         +7.6       0         0      90,549 die
r14   all        flat timing PASS           +32.0        0         +6.5       n/a       n/a    all levels
r15   all        release 1.1, clean clone   +35.4        0         +7.6       0         0      all levels
r16   all        release 1.1, clean clone   +35.4        0         +7.6       0         0      all levels
r17   wde_lane   sign-off PASS, spares      +30.1        0         +9.0       0         0      8,529 die
r17   wde_stage  sign-off PASS, spares      +31.1        0         +18.7      0         0      23,397 die
r17   wde_top    sign-off PASS, spares      +53.9        0         +9.3       0         0      90,549 die
r17   all        flat timing PASS           +28.4        0         +9.0       n/a       n/a    all levels
r18   wde_lane   sign-off PASS, metal ECO   +30.1        0         +9.1       0         0      8,529 die
r18   wde_stage  sign-off PASS, unchanged   +31.1        0         +18.7      0         0      23,397 die
r18   wde_top    sign-off PASS, metal ECO   +53.9        0         +9.2       0         0      90,549 die
r18   all        flat timing PASS           +28.3        0         +9.1       n/a       n/a    all levels
r19   wde_lane   sign-off PASS, new base    +44.2        0         +8.6       0         0      8,529 die
r19   wde_stage  sign-off PASS, unchanged   +31.1        0         +18.7      0         0      23,397 die
r19   wde_top    sign-off (electrical)      +74.7        0         +9.3       0         0      90,549 die
r19   wde_top    sign-off PASS, new base    +72.5        0         +9.3       0         0      90,549 die
r19   all        flat timing PASS           +41.7        0         +8.7       n/a       n/a    all levels
r20   wde8_lane  placed trial               +59.5        0         n/a        0         n/a    10,053 die
r20   wde8_lane  sign-off PASS, first       +34.4        0         +7.8       0         0      10,053 die
r20   wde_stage  sign-off PASS, 8 streams   +31.1        0         +18.7      0         0      23,397 die
r20   wde8_top   sign-off PASS, first       +58.2        0         +6.5       0         0      100,537 die
r20   wde8 all   flat timing PASS           +31.2        0         +7.3       n/a       n/a    all levels
r21   wde8_lane  sign-off PASS, release     +34.4        0         +7.8       0         0      10,053 die
r21   wde_stage  sign-off PASS, release     +31.1        0         +18.7      0         0      23,397 die
r21   wde8_top   sign-off PASS, release     +63.5        0         +7.4       0         0      100,537 die
r21   wde8 all   flat timing PASS           +31.2        0         +7.6       n/a       n/a    all levels
r22   wde8_lane  sign-off PASS, new bench   +34.4        0         +7.8       0         0      10,053 die
r22   wde8_lane  sign-off PASS, release     +34.4        0         +7.8       0         0      10,053 die
r22   wde_stage  sign-off PASS, release     +31.1        0         +18.7      0         0      23,397 die
r22   wde8_top   sign-off PASS, release     +63.5        0         +7.4       0         0      100,537 die
r23   wde_top    sign-off (slack, first)    +56.1        0         +2.6       0         0      90,549 die
r23   wde_top    sign-off, record           +52.3        0         +9.9       0         0      90,549 die
r23   wde all    flat timing PASS           +41.7        0         +8.7       n/a       n/a    all levels
r23   wde8_top   sign-off PASS, record      +50.5        0         +8.7       0         0      100,537 die
r23   wde8 all   flat timing PASS           +31.2        0         +7.8       n/a       n/a    all levels
r23   wde8_lane  sign-off PASS, release     +34.4        0         +7.8       0         0      10,053 die
r23   wde_stage  sign-off PASS, release     +31.1        0         +18.7      0         0      23,397 die
r23   wde8_top   sign-off PASS, release     +50.5        0         +8.7       0         0      100,537 die
r24   both tops  RTL simulation, latency    n/a          n/a       n/a        n/a       n/a    80 data sets
r25   both tops  RTL simulation, latency    n/a          n/a       n/a        n/a       n/a    1,000 data sets
====  =========  =========================  ===========  ========  =========  ========  =====  ==============

The synthesis area of r01 is the lane's cell area at six streams. Slack and hold of
r04 to r07, r09 and r11 are the sign-off command's; those of r08 and of the flat row
of r11 are ``make flat-timing``'s, for the top's group in r08 and for the worst group in
r11, at SS (setup) and FF (hold). The r09 row
is the staging buffer's whole run before its tree's skew bound was cut; its other
builds are described in its record. Router DRC of r11 counts the router's markers of
the final routes, and the sign-off DRC passed at every level. The r12 row gives the worst level's slack and
hold of the release runs (the staging buffer's setup, the lane's hold). Run r13 built
nothing: it broke the hold buffers and power of release 1.0 down by class. The r14 rows
are the last build (G) of release 1.1, whose record describes builds A to G of the top;
its flat row gives the worst group at SS (setup, the lanes) and FF (hold, the top). The
r15 row gives the worst level's slack and hold of release 1.1's release runs (the
staging buffer's setup, the top's hold). Run r16 repeated r15 from a clean clone of the
commit with the corrected hand-off check, whose check then passed; its layouts and
figures equal r15's, and it re-measured the bus report and traced the registers' power. The r17 rows are release 1.2,
whose islands of spare cells were laid into every level; its flat row gives the worst
group at SS (setup) and FF (hold), both the lanes. The r18 rows are release 1.3, the
metal-only change of rows C8 and C9 on release 1.2's base; the staging buffer is that
base unchanged. Its top row is the whole run that passed all but the record check
before the new crossing's endpoints were recorded. The release runs of a fresh clone of commit b439342 gave
the same figures at every level, each with SIGNOFF PASS (record ``r18_metal_eco.rst``). The r19 rows are release 2.0, a
new layout of every level from sources that fold release 1.3's patches and fix rows C11
and C12; the staging buffer's layout equals release 1.2's. Its first top row is the
whole run that failed only the electrical check, on 49 scan-enable pins, before the
closure stage strengthened the long enable repeaters; its flat row gives the worst group
at SS (setup, lane 0) and FF (hold, the lanes) (record ``r19_release_2_0.rst``). The r20
rows are the derivative wde8 at eight streams: the lane's placed trial (ideal clock),
the first whole sign-off run of each of its levels, the staging buffer being release
2.0's with its testbench at eight streams, and its flat timing, whose row gives the
worst group at SS (setup, the lanes) and FF (hold, the top) (record
``r20_wde8_first_layout.rst``). The r21 rows are release 3.0, the derivative closed: the release runs
of a fresh clone at each level (the staging buffer at eight streams) and its flat timing,
whose row gives the worst group at SS and FF (record ``r21_release_3_0.rst``). The r22
rows are the lane's release run in the main build with the lane bench that kills the last
surviving mutant, on release 3.0's unchanged layout, then the release runs of a fresh clone
of commit 0bc425b on a newly installed machine, whose layouts equal run r21's (record
``r22_mutant_lane95.rst``). The r23 rows are the abort repair of releases 2.1 and 3.1: the
first new wde_top's slack run, whose hold of 2.6 ps led to the pad at partition outputs,
the recorded runs of the final tops in the main build, their flat timing (the worst group
at SS and FF, the lanes), and the release runs of a fresh clone of the derivative
(record ``r23_abort_repair.rst``). The r24 row is the NoC read latency up to which
the full rate holds, simulated on 80 data sets of the sustained workload's size at each
stream count (record ``r24_latency_sets.rst``). The r25 row is the same latency on 1,000 data
sets at each stream count, with traces of the lost cycles and data sets with more
outliers that show the lane's read port stall at 8 streams (record
``r25_latency_sets.rst``).
