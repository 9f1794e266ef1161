Run 21: both levels from a clean checkout, whose partition ECO failed on hold
=============================================================================

``make -j2 -k signoff`` from a fresh clone into an empty build folder, at 8
threads per stage, started at commit 9dda96f (a first start at 57a5a8c was
stopped in global placement to take the scan input change in). Two changes
went in before the run and three while it ran, after the partition's ECO
stopped (below); the clone was brought to each new commit, and every stage
before the ECO was kept, since its inputs' content did not change.

Changes
-------

Scan inputs (commit 9dda96f)
   Flat timing of release 1.1 missed functional-mode setup by -135.7 ps on
   six top ``scan_in`` pins into the partitions' first scan flops. The
   partition's scan stitch connected each ``scan_in`` pin straight to the
   first flop's SI, so its hold repair put its HB4 delay cells on the port
   net itself. At the top that net is a long route from a BUFx2 input buffer
   (an edge of up to 214 ps), and the first HB4 then took 368 to 403 ps, where
   the partition's own sign-off, with a BUFx4 at the pin, gives it 105 ps.
   The stitch now puts a BUFx4 of its own at each ``scan_in`` pin, as it
   already did at each ``scan_out`` pin (``SCAN_IN_BUFFER``, both levels).

Top memory taps (commit 57a5a8c)
   ``MEMORY_CLOCK_SETTLE`` is on at the top, as run 20 tried it. On the
   partition it stays off.

Routed ECO, placement (commit f761e18)
   New and resized cells are legalised with one free site on either side
   (``ECO_PAD_SITES``), and the log counts those that still touch a cell on
   their row.

Routed ECO, DRT-1231 (commit e95e3be)
   A pass that the router stops with DRT-1231 writes the nets of the pins that
   it names and fails; ``flow/make/eco_pass.sh`` runs the pass again in a fresh
   session (at most three), which routes those nets from scratch.

Make order (commit 39fa2df)
   The top's GDS key reads the partition's ECO stamp, but did not wait for
   it: from an empty build folder ``make signoff`` failed that key
   (``stamp.sh: missing input build/pdaf_corr/stamps/eco``) and skipped the
   top's GDS, ECO and sign-off. Run 18 had avoided it by building
   ``signoff-pdaf_corr pdaf_engine-gds`` first.

Partition
---------

The scan stitch put its buffers in (``scan_in_buffered_0`` to ``_6``), so
the placement and every later stage differ from run 18. Stage times: global
place 154 s, tree 128 s, global route 221 s, detailed route 1,860 s (the top's
route ran beside it).

The tree, by the flow's estimate at FF (run 18: 33.2 to 37.5 ps)::

   Memory clock: u_window_acc/g_memory\[0\].u_sram/u_macro at 138.0 ps at FF, 39.7 ps ahead of its 520 flops
   Memory clock: u_window_acc/g_memory\[1\].u_sram/u_macro at 140.1 ps at FF, 37.8 ps ahead of its 520 flops
   Memory clock: u_window_acc/g_memory\[2\].u_sram/u_macro at 138.3 ps at FF, 38.2 ps ahead of its 520 flops
   Memory clock: u_window_acc/g_memory\[3\].u_sram/u_macro at 133.9 ps at FF, 44.4 ps ahead of its 520 flops

Global route, after the hold fix (141 delay cells; run 18: 156): worst setup
+6.7 ps (run 18: +11.1), worst hold -10.8 ps, on ``load`` and
``core_reset_n`` as in run 18, which the routed ECO repairs.

The routed database missed setup at SS, which run 18's did not::

   ECO before (slow): worst setup -17.3, 31 endpoints below 0

mostly ``bus_out`` registers. The setup pass resized and buffered 64 cells.
Its detailed route then stopped in its third iteration::

   [INFO DRT-0199]   Number of violations = 419.
   [INFO DRT-0199]   Number of violations = 306.
   [ERROR DRT-1231] Pin u_window_acc/g_buffer\[1\].buffer\[9\]$_DFF_P_/SI does not have access point
   ECO: DRT-1231 on net7142, wires destroyed and routing again
   [INFO DRT-0199]   Number of violations = 8693.
   [INFO DRT-0199]   Number of violations = 1175.

The second try, in the same session, started from 8,693 violations where
the first had started from 419; it was stopped by hand. Run 20's two failed
ECOs had taken the same turn: the top's first try reached 166 violations
before DRT-1231, and its second started from 13,695 and stayed at 166 for
60 iterations; the partition's ended at 284. Of the top's 166, 128 were M1 or
M2 spacing between a signal or clock net and a supply rail, 65 of the 166
named a clock gate net of ``u_fusion`` (47 of its result FIFO), and all lay
within 124 um of the south edge (run 20's ``6_eco_slow_drc.rpt``).

With the cells padded, the setup pass logged::

   ECO: 64 cells legalised with 1 free sites each side, 0 touching a neighbour

and stopped on the same pin in the same iteration, so the neighbours of new
cells are not the cause; the router's pin access had found an access point
for every pin (``#stdCellPinNoAp = 0``). The cause inside the router was not
found. The fresh sessions of ``flow/make/eco_pass.sh``, each repeating the
same repair::

   eco_pass: session 1 stopped on DRT-1231, 1 nets in eco_slow_reroute.txt to route from scratch
   eco_pass: session 2 stopped on DRT-1231, 1 nets in eco_slow_reroute.txt to route from scratch
   ECO: 128 nets changed, 223 beside them and 2 named by an earlier DRT-1231, 225 wires destroyed
   [INFO DRT-0199]   Number of violations = 429.
   [INFO DRT-0199]   Number of violations = 308.
   [INFO DRT-0199]   Number of violations = 302.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after (slow): worst setup met, 0 endpoints below 0
   ECO: slow corner repaired, 31 targeted endpoints met, 0 routing violations

Session 2 stopped on a second pin, ``g_tap[4].u_even_lane/long_difference[6]``
SI (``net5804``). Both pins are the SI of an SDFHx1 whose only driver is an
HB4xp67 hold cell beside it, on a net that the ECO did not change; the
nets routed from scratch in the next session routed clean. Each session took
about 20 minutes, so the pass took 60 where run 18's took 10.

The hold pass at FF then started from::

   ECO before (fast): worst hold -9.52, 10 endpoints below 0

``load`` and ``core_reset_n`` as in run 18, and eight ``bus_out`` registers
of the bus station by up to 1.6 ps, whose setup at SS kept only -2.6 to
+3.1 ps, so that delay cells could not go on their inputs. The pass gave six
register leaves a driver of their own beside their parent buffer, and
downsized 22 HB4 delay cells on those registers' inputs to return the setup
that the earlier clock costs. By its estimate every register then met hold
with 11 ps or more::

   ECO: leaf clkbuf_leaf_78_clk_regs of 6 hold misses sits 21.8 ps of wire behind clkbuf_3_0_0_clk_regs
   ECO:   bus_out[49]$_DFF_P_/D: hold -1.6 -> 11.6 ps at FF, setup at SS 0.5 -> about 31.4 ps
   ECO:   delay cell hold7617 from HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R
   ECO: 29 cells legalised with 1 free sites each side, 0 touching a neighbour

It routed clean in one session (349, 152, 142, 0 violations), and the
extracted database failed::

   ECO after (fast): worst hold -16.25, 23 endpoints below 0
   ECO     -16.25 ps  core_reset_n$_DFF_P_/D
   ECO     -12.88 ps  bus_out[49]$_DFF_P_/D
   Error: eco.tcl, 722 ECO failed at the fast corner: targeted misses left at load$_DFF_P_/D, core_reset_n$_DFF_P_/D, bus_out[49]$_DFF_P_/D, ...; 23 endpoints below 0

Cause, from ``report_checks -path_delay min`` at FF on the databases before
and after the pass (``bus_out[49]``, each with its own extracted
parasitics):

=============================  ==========  ==========  ========
                               before      after       change
=============================  ==========  ==========  ========
capture clock at the register  205.7 ps    187.2 ps    -18.5
library hold time              -4.9 ps     +4.4 ps     +9.3
data arrival                   207.2 ps    186.9 ps    -20.3
hold slack                     -1.6 ps     -12.6 ps    -11.0
=============================  ==========  ==========  ========

The new driver sits beside the parent buffer, so the long wire to the leaf
is still there, now on a new net (``eco_leaf_net_1``). The pass judges the
split with the routed parasitics that it read at the start, which hold
nothing for the new net, and it downsized delay cells against the gain that
it measured (``hold7617``: 36.4 ps on the rising edge before, 14.1 ps on the
falling edge after). That the timer saw too little wire on the new net is
read from the script and the two reports above; it was not shown by a run
with estimated parasitics. After routing the clock came 18.5
ps earlier, the data 20.3 ps earlier, and the register's hold time grew by
9.3 ps on the falling data edge. Run 18's pass, with one leaf and two
registers, kept enough margin to pass. The fix is to give the new net and
the edited parent net estimated parasitics before the split is judged; it
was not made in this run.

The partition's ECO therefore wrote no database, and ``make`` skipped its
sign-off, the top's GDS, ECO and sign-off, the scan shift simulation and
flat timing, and ended::

   make: *** [Makefile:12: build/pdaf_corr/stamps/eco] Error 2
   make: Target 'signoff' not remade because of errors.

The effect of the scan input buffers on flat timing, and the top's memory
taps on flat timing, were therefore not measured.

Top
---

The settle step put all twelve top memories 36.3 to 43.4 ps ahead at FF by
the flow's estimate (run 18: 29.0 to 45.0; run 20: 36.0 to 43.0)::

   Memory clock: u_aligner/g_row_buffer\[4\].u_long/u_macro at 239.2 ps at FF, 43.4 ps ahead of its 138 flops, from clknet_3_1_1_clock_top_regs
   Memory clock: u_window_stats/u_memory/u_macro at 233.8 ps at FF, 36.3 ps ahead of its 147 flops, from clknet_3_5_1_clock_top_regs

Global route, after the hold fix (4 delay cells): worst setup +42.0 ps, worst
hold +10.0 ps. Detailed route: 2,691 s, 13,873 violations in the first
iteration, 12 in the fourth, 0 in the fifth.

The top's ECO did not run (above). Pictures of both routed levels before
their ECO: runs/images/pdaf_corr_routed_r21.png and
runs/images/pdaf_engine_routed_r21.png (the partitions drawn as their
abstracts).

Next
----

- Estimated parasitics on the nets that the leaf split creates or edits,
  before the split is judged, so that the hold pass sees the wire that
  stays.
- The bus station's ``bus_out`` registers of this placement have a window of
  a few ps between setup at SS and hold at FF; their clock band (the
  partition's port registers around its published latency) is still open.
- The cause inside the router of DRT-1231 on pins of nets that the ECO did
  not change; the restart in a fresh session costs about 20 minutes per pin.
