.. ============================================================================
.. r11_signoff_all_levels.rst   Every level signed off, own checks passing
.. ============================================================================

r11: Every level signed off, own checks passing
===============================================

The last builds of runs r09 and r10 were signed off one level at a time, with
``--record``, and the project's own checks then ran (``make own-checks``). Excerpts of
the three reports are in ``r11_signoff_wde_lane.txt``, ``r11_signoff_wde_stage.txt``
and ``r11_signoff_wde_top.txt``.

::

    SIGNOFF PASS wde_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wde_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS wde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first whole run of the top failed DRC on the 1.0 um M7 straps over the staging
buffer (M7.W.2, r10); the top was rebuilt with 0.544 um straps and passed. The
following table gives the main figures of each level.

=========================  ===========  ===========  ===========
Figure                     wde_lane     wde_stage    wde_top
=========================  ===========  ===========  ===========
Setup slack, SS            +34.5 ps     +15.2 ps     +72.7 ps
Hold slack, FF             +6.7 ps      +17.1 ps     +9.2 ps
Clock latency              250.6 ps     336.7 ps     535.9 ps
Port register skew         13.7 ps      49.1 ps      25.0 ps
Static IR drop (worst)     0.304%       0.373%       1.614%
Power (TT, workload)       21.4 mW      100.7 mW     191.8 mW (all)
Synthesis cells            23,406       8,636        9,244
Placed cells               26,174       14,717       15,842
Die                        8,529 um2    23,397 um2   90,549 um2
=========================  ===========  ===========  ===========

The top's aspect ratio is 2.43 (goal 2.3 to 2.5) and every level meets its die area
goal. The top's figures count each partition by its own run, and its power includes
the SRAM macros' estimates, so power and IR drop are estimates.

Own checks
----------

``make own-checks`` passed all 9 checks, and ``make own-checks-selftest`` saw each of
its 6 checks fail on its planted fault.

- SLVT: 0% at every level.
- IR split: the following table gives the drop in %, read from the three reports.

  ======  =====  =====  =====  =====
  Rail    Top    Lane   Stage  Sum
  ======  =====  =====  =====  =====
  VDD     1.614  0.226  0.350  1.964
  VSS     1.388  0.304  0.373  1.761
  ======  =====  =====  =====  =====

  The sum is the top's drop plus the worse partition's, against the specification's 3%.
- Scan shift through all 24 chains, at every level; four-state outputs known after
  reset.
- Flat timing at SS and FF, in func and shift mode: PASS. The worst groups are the
  lanes at SS (+32.9 ps setup) and at FF (+6.8 ps hold); the top's own group reads
  +74.3 ps and +9.3 ps, agreeing in sign with its own sign-off (+72.7 and +9.2 ps).
  Every partition pin holds its budget, with at least 14.0 ps to spare on the minimum
  delays (lane 3's scan_in at FF) (bus plan, section 4.4).
- Fixed latencies on the flat netlist (``make latency-flat``): 3 cycles read side and 3
  cycles write side on each of u_lane0 to u_lane3, over every word of the workload;
  the same on the RTL.

The following table gives the core_clk arrival at the registers in ps from the port, and
each partition's insertion delay from its clock pin, in the flat timing.

=========  ========  ===========  ========  ===========
Group      Mean, SS  Insertion    Mean, FF  Insertion
=========  ========  ===========  ========  ===========
u_lane0    526.9     213.1        278.1     115.4
u_lane1    526.9     213.5        278.1     115.8
u_lane2    536.2     212.3        288.6     114.8
u_lane3    537.0     212.5        290.6     114.8
u_stage    538.2     313.2        297.5     174.5
top        535.9     535.9        285.7     285.7
=========  ========  ===========  ========  ===========

The worst paths through each partition's budget rows show the skew between the
partition's port registers and the top's registers that talk to them. At SS it lies
between −102 and −55 ps on setup paths and between +58 and +90 ps on hold paths; about
53 ps of each comes from the 5% derates on the 530 ps trees (late launch and early
capture, or the reverse), and the rest is the spread of the registers about their
means.

Not checked
-----------

The flat timing reports endpoints without a check: two in each lane, the write clock
pins of the two FIFO macros, which are clock inputs of the macro model, and 28 at the
top, the unread AHB-Lite inputs that the top's sign-off lists (ahb_htrans[0] and
ahb_hwdata[31:5]).

The SRAM macros are timed by their typical-only models with a 10% derate, and their
power is the specification's estimate on top of their Liberty's, so those figures are
estimates. The own checks read the reports of these runs and the layouts of the build
folder; the release run repeats everything from a clean checkout.
