Run 8: partition with the first pass's fixes, and a routed ECO that was stopped
==============================================================================

ECO on the routed database. ``flow/lib/eco.tcl`` was run on the database of
run 7 (commit b4c77c1). It found the five scan outputs that sign-off named and
buffered them, resized one cell for the staging gate path (which stayed at
-37 ps on its own extraction) and inserted 6 hold buffers. Its detailed route
then routed every net again, with the old wires still in place::

   Completing 30% with 426447 violations.

The incremental global route of the session gave every net a guide, not only
the 35 nets whose pins changed, so the router started from scratch over the
existing wiring. The run was stopped. The ECO stage stays in the flow
(``make pdaf_corr-eco``), but it has not yet produced a database; the next
attempt keeps the flow's own guides and gives the router only the changed
nets.

Second pass. The partition was built again from synthesis at commit b4c77c1,
with the scan output buffers in the stitch, the 600 ps ``cost_ready`` budget
and the crossing entries, in 96 minutes on 8 threads (62 in detailed routing,
which again ended with the same two M4 spacing markers at memory pins). Its
whole sign-off run gave:

=================  ======================  ============================================
Check              Run 7                   Run 8
=================  ======================  ============================================
setup, SS          -47.1 ps (staging gate) +14.6 ps
hold, FF           -18.2 ps, 118 endpoints -25.0 ps, 57 endpoints (scan inputs to SI)
clock pin slew     92.0 ps, 1 pin          76.0 ps, 1 pin (limit 60 ps at TT)
port buffers       5 scan outputs          passed
crossings          27 unlisted             passed
routing            2 M4 spacing markers    the same 2 markers, at the same places
=================  ======================  ============================================

The verdict was FAIL on routing, slack (hold), clocks and record; everything
else passed, with 4,429 um2 of cells and 37.2 mW. The memory taps came out as in run 7 (18.6, 43.9, 18.1 and 42.7 ps ahead of
their flops at FF), so two memories are still outside the planned 30 to 50 ps.
The remaining hold misses are on paths from the scan inputs, which repair at
15 ps of margin on estimated parasitics left short on the extracted ones.
