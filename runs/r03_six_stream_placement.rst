.. ============================================================================
.. r03_six_stream_placement.rst   Lane placement at six streams
.. ============================================================================

r03: Lane placement at six streams
==================================

After ``STREAMS`` was set to 6 (r01), the lane was placed again in a clean clone
of the repository, as CI does it, to time the CI steps and see the loop at six
streams.

The following table compares the lane with r02.

==================  ===========  ===========
Figure              r02 (8)      r03 (6)
==================  ===========  ===========
Cells (synthesis)   28,398       23,446
Util. floorplan     56.4%        56.5%
Util. placed        65.0%        63.5%
Setup WNS at SS     -34 ps       +41 ps
==================  ===========  ===========

The worst path is still a stream pointer (``u_control.decode_tile[0]`` to
``g_stream[5].u_stream.pointer[3]``, 905.6 ps arrival against 946.6 ps
required), now through the step-enable fan-out rather than the window compare.

The CI steps after synthesis took 2 min 52 s together (placement, the placed
database check, equivalence of the placed netlist with the RTL, early sign-off
of the three levels and the placement check with its self-test). Equivalence
answered EQUIVALENT with ``scan_en`` held at 0, and early sign-off passed sdc,
constrained, exceptions and taps on every level.
