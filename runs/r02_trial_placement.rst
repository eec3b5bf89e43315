.. ============================================================================
.. r02_trial_placement.rst   First placement of every level
.. ============================================================================

r02: First placement of every level
===================================

The first layout flow placed each level from a trial netlist of the RTL as it
stood, with the lane still at 8 streams. Scan flops were swapped in after the
floorplan and stitched by location after a first global placement, and the
placement was then repeated with timing and repaired. Slack is at SS with the
SDC's derates and uncertainty, after placement estimates of the wires and with
ideal clocks.

The following table gives the figures of each level.

=========  =============  ==============  ===========  ================  ===========
Level      Cells          Die (um)        Util. (fp)   Util. (placed)    WNS / TNS
=========  =============  ==============  ===========  ================  ===========
wde_lane   26.9k          74.2 x 122.0    56.4%        65.0%             -34 / -88 ps
wde_stage  8.6k           126.7 x 182.0   56.5%        58.1%             +73 / 0 ps
wde_top    7.5k (own)     498.2 x 186.6   n/a          67.6% (all)       +42 / 0 ps
=========  =============  ==============  ===========  ================  ===========

Every failing lane path was the stream's bit-pointer loop
(``g_stream[6].u_stream.pointer[*]`` back to ``pointer[4]``).

Two faults of the floorplan rule followed from this run. The outline was sized
before the scan swap, so the lane rose from 56% at the floorplan to 65% once
the flops became scan flops. The die came out at 2.67:1 against the
specification's 2.4:1, because the 8-stream lane needed a 72 um core. Both were
fixed in r05: the outline counts each flop at its scan flop's area, and the
lanes were made taller and narrower.

Not run: clock tree, routing and sign-off on these netlists.
