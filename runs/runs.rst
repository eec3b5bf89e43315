.. ============================================================================
.. runs.rst   Table of implementation runs
.. ============================================================================

Runs
====

Each run that decided something has a record in this folder (``rNN_*.rst``) and,
for a sign-off run, an excerpt of its report (``rNN_signoff_*.txt``). Slack is at
SS for setup and FF for hold; overflow counts global-route edges over the physical
track supply; DRC counts the router's markers after detailed routing. The pictures
are written by ``flow/picture.tcl`` from the final DEF and reduced to 900 pixels
with ImageMagick.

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
====  =========  =========================  ===========  ========  =========  ========  =====  ==============

The synthesis area of r01 is the lane's cell area at six streams. Slack and hold of
r04 to r07 are the sign-off command's.
