.. ============================================================================
.. r01_first_synthesis.rst   First synthesis of every level
.. ============================================================================

r01: First synthesis of every level
===================================

Every level was synthesized at full size against the SS Liberty (LVT and RVT,
registers mapped to the flop that the layout swaps for a scan flop, clock gates
kept and inferred, register policy ``keep``). The lane was synthesized at each
legal stream count, because the specification sets ``STREAMS`` from this count.

The following table gives the counts against the plan.

============  =======  ==========  =========  ======  ===========================
Level         STREAMS  Cells       Plan       Flops   Slack at the estimate (ps)
============  =======  ==========  =========  ======  ===========================
wde_lane      8        28,398      22,000     6,794   +12
wde_lane      7        26,323      22,000     6,326   +15
wde_lane      6        23,446      22,000     5,790   +20
wde_stage     (6)      8,636       20,000     2,512   +44
wde_top       (6)      7,982       12,000     2,570   +3 (8,530 after the top's RTL fixes)
============  =======  ==========  =========  ======  ===========================

Six streams come nearest the planned 22,000 cells a lane, so the lane's default
is 6 and tiles are 252 rows. The rate goal becomes 24 weights a cycle.

About 5,000 of the lane's cells at 8 streams are inverters behind the kit's
QN-only flops, which the scan flops share. The staging buffer is well under its
plan, because its crossbar is a column of 4:1 selects for each bank and its
banks hold the data. The top's 12,000 was planned with the register block and
queue larger than built. No logic is added to reach a planned size. Each
partition outline follows from its own count.

The worst lane path at every stream count is the stream's bit-pointer loop
(pointer register, window select, limit compares, length, pointer add), 25
cells deep. No SLVT cell is used at any level.
