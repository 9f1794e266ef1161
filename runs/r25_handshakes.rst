Run 25: both levels rebuilt on the mended ring handshakes
=========================================================

The handshakes between ``clk`` and ``ring_clk`` acted on requests that a reset
of the other side had withdrawn or was about to withdraw, and on requests that
stood before a reset of their own side. Directed runs of the new reset bench
(tb/pdaf_engine_handshake_tb.sv) showed each case on the RTL of commit
``217c26a``:

===========================  ==========================================================  ==================
Run                          Input                                                       Sub-cases missed
===========================  ==========================================================  ==================
``ring_reset_commit``        ring reset meets the frame start that takes a commit        5 of 19
``both_resets_commit``       both resets, ``rst_n`` released first, commit pending       8 of 10
``power_up`` (4 seeds)       random start, ``rst_n`` released first, no commit           4 of 4 runs
``status_clear``             STATUS clear 0 to 20 cycles before a core reset or both     37 of 42
``status_clear_queued``      a second, queued clear before a short core reset            39 of 41
``core_reset_commit``        core reset 20 to 50 cycles after the loading frame start    31 of 31
===========================  ==========================================================  ==================

The RTL (commits ``21f6c7c``, ``b410d1a`` and ``b915ae7``) now works as
follows. The core takes a ring request only while a ``clk``-domain copy of the
node's ring reset shows the ring up, and at the top also a copy of the
``ring_rst_n`` pin, which falls at least three ``ring_clk`` cycles before the
nodes' reset acts, so no load is decided within the crossing bound of a ring
reset reaching the staged registers. A request is taken only after the core
has seen it low since leaving reset. Each node holds a core reset mark until
its ring side has shown it, a pending commit returns to its request when the
mark arrives, clears gathered before the mark are dropped, and the commit
state machine waits four ``ring_clk`` cycles after the acknowledge falls
before it ends the pending state. Every handshake synchronizer runs through
resets. All nine runs of the reset bench pass on this RTL, as do the engine's
11 and the partition's 12 bench runs and the four-state power-up run.

The first launch of this run, at ``bae5ad9``, took the partition's own
``ring_rst_n`` pin into a ``clk`` synchronizer. That pin carries a 6 ns input
budget against the 2 ns bound on ``ring_clk`` to ``clk`` paths, so it was
stopped at synthesis and the partition uses its registered ring reset
instead, which still leads the node's reset by one ``ring_clk`` cycle. Two
further launches were stopped before detailed routing for the RTL changes of
``b410d1a`` and ``b915ae7``.

Partition
---------

``make -j2 -k signoff`` at ``b915ae7``: synthesis 28,813 cells (28,713 in
run 24), global route setup +6.99 ps, hold -6.70 ps before the ECO (``load``
and ``core_reset_n``, the two edge registers behind ``cfg_load`` and
``rst_n``), detailed route 1,483 s with 0 violations.

The ECO's setup pass found setup met and only slew misses that
``repair_design`` left as they were, so it changed no net. Its detailed route
of the unchanged block then stood at 286 spacing violations on M1 and M2
through two iterations (log ``6_eco_slow_route.log``)::

   [INFO DRT-0199]   Number of violations = 286.
   Viol/Layer          M1     M2
   Metal Spacing       97    189

The pass was stopped. Commit ``293ffc6`` passes the database through when the
repair changes no net, and routes every signal net from scratch in every
session of a pass (before, only after a first session had stopped on
DRT-1231, which happened in nearly every pass of runs 22b to 24). With it the
setup pass took 36 s and the hold pass 2,201 s (routed from scratch, 0
violations, beside the top's detailed route)::

   ECO before (fast): worst hold -9.85, 2 endpoints below 0
   ECO: hold miss at core_reset_n$_DFF_P_/D takes BUFx2_ASAP7_75t_SL, setup at SS keeps 42.9 ps
   ECO: hold miss at load$_DFF_P_/D left alone, setup at SS keeps 10.0 ps
   ECO after (fast): worst hold -0.11, 1 endpoints below 0

The partition's sign-off on that database failed on slack (hold -0.15 ps at
FF on ``core_reset_n``) and on the record (120 excepted endpoints against 108,
from the new synchronizers); all 27 other checks passed, crossings included.
Commit ``fac76d0`` adds a trim step after the hold pass, which swaps an SLVT
buffer on a path that still misses hold for its RVT twin (same footprint, no
routing) where the setup figure at SS allows::

   ECO trim: eco_hold_17989 at core_reset_n$_DFF_P_/D (hold -0.15 ps) from BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_R
   ECO trim after (fast): 1 cells swapped, 0 endpoints below 0

Picture: runs/images/pdaf_corr_routed_r25.png (after the ECO).

The ECO was run again from its start with the trim (``make pdaf_corr-eco``
at ``fac76d0``): setup pass 39 s (passed through), hold pass as before, trim
as above, check pass setup met at SS. Whole sign-off run, ``signoff run
signoff/pdaf_corr.toml --record`` (the design's figures moved with the RTL,
so the record was written, not compared)::

   PASS  crossings    8 of 8 items passed, 71 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 397 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=28813 die_area_um2=20622 core_area_um2=19994 cell_area_um2=4639.9 wire_length_um=2.5754e+05 power_mw=38.503 period_ns=1 setup_slack_ns=0.009537 hold_slack_ns=0.002614 timed_endpoints=22266 exceptions=5 excepted_endpoints=120 max_delays_ns=2
   SIGNOFF PASS pdaf_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================  ==============================  ==============================
Figure             Run 24 (``e73003a``)            Run 25
=================  ==============================  ==============================
Cells, synthesis   28,713                          28,813
Setup at SS        +3.3 ps                         +9.5 ps, ``bus_in[1]`` to ``bus_out[1]``
Hold at FF         +5.2 ps                         +2.6 ps, ``cfg_load`` to ``load``
Clock slew at TT   49.3 ps                         57.3 ps (limit 60)
IR drop            0.44% VDD, 0.37% VSS            0.36% VDD, 0.37% VSS
Power              38.41 mW                        38.50 mW
=================  ==============================  ==============================

The trim step was seen to fail once: on the database before the hold pass
(two misses of -9.85 and -8.91 ps, no SLVT buffer on either path) it swapped
nothing and stopped with "ECO trim: 2 hold misses left at FF".

Top
---

Stage times at ``b915ae7``: synthesis 93 s (49,094 cells against 49,890 in
run 24), global placement 388 s, tree 352 s, global route 352 s (setup
+50.35 ps, hold +10.00 ps, no overflow), detailed route 1,949 s beside the
partition's ECO, 0 violations, final report 308 s.

Routed ECO at ``293ffc6`` (setup and hold passes each routed from scratch),
on the partition's views before its trim:

- setup pass, 2,723 s: before repair ``u_corr0/scan_in[5]`` missed by
  2.59 ps at SS. The pass buffered the four ``scan_out[3]`` pins (edges
  205.5, 175.5, 271.6 and 117.5 ps), upsized 12 partition-pin drivers (6
  still over 280 ps) and routed clean; lowest setup slack after it
  ``scan_out[41]`` +29.6 ps, ``scan_out[20]`` +38.6 ps.
- hold pass, 2,402 s: hold met at FF before repair, 16 delay cells for the
  5 ps margin, routed clean, hold met after.
- check pass: setup met at SS.

The partition's ECO was then run again with the trim, so the top's views
for sign-off (``make pdaf_engine-abstract-signoff``) were written again from
the trimmed partition, and its GDS merge read the trimmed partition. The
top's own ECO ran on the views before the trim, which differ only in the
``rst_n`` pin's arcs. A whole ``make signoff`` from a clean checkout runs the
top's ECO on the trimmed views.

Whole sign-off run, ``signoff run signoff/pdaf_engine.toml --record`` (26 min;
a first start inside ``make signoff`` on the old views was stopped)::

   PASS  crossings    10 of 10 items passed, 145 s
   PASS  slack        36 of 36 items passed, 128 s
   OPEN  mutants      1 of 2 items passed, 657 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_pair_cycles=8192 synth_cells=49094 die_area_um2=1.5438e+05 core_area_um2=1.3857e+05 cell_area_um2=9001.3 wire_length_um=3.1712e+05 power_mw=245.86 period_ns=1 setup_slack_ns=0.028948 hold_slack_ns=0.004594 timed_endpoints=52142 exceptions=7 excepted_endpoints=460 max_delays_ns=2
   SIGNOFF OPEN pdaf_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The mutants check draws 25 of 30 caught over all modules (85% needed). The
new survivor holds ``u_corr0``'s core reset mark acknowledge at 1, which
ends that partition's mark 32 cycles after a core reset. In a partition the
mark holds back only clears of ``window_lost``, which a core reset zeroes
and no legal input sets again within the mark's 40 ns or more, so no test at
the ports can see it. The other four survivors are those of run 4. The miss
stands in signoff/pending, so the top's verdict is OPEN, not PASS.

=================  ==============================  ==============================
Figure             Run 24 (``e73003a``)            Run 25
=================  ==============================  ==============================
Setup at SS        +10.2 ps                        +28.9 ps, ``u_corr3/scan_out[4]`` to ``scan_out[41]``
Hold at FF         +5.0 ps                         +4.6 ps, inside the aligner
IR drop            1.06% VDD, 1.06% VSS            1.39% VDD, 1.06% VSS
Clock slew at TT   41.5 ps                         36.8 ps
Power              245.71 mW                       245.86 mW
Verdict            PASS, 30 passed                 OPEN on mutants, 28 passed
=================  ==============================  ==============================

The scan shift simulation of both levels passed (``make signoff`` step
``scan-shift``, exit 0, on the trimmed partition).

Picture: runs/images/pdaf_engine_routed_r25.png (after the ECO).

Flat timing
-----------

scripts/flat_timing.sh and scripts/targets.py on the two sign-off runs'
netlists and parasitics (the step ``flat-timing`` that ``make signoff``
started read the top's sign-off folder while the new run rewrote it, so it
was stopped and run again by hand). Flat timing itself: between registers
met at SS and FF in both modes, hold met everywhere; functional-mode setup
at SS -50.7 ps on 12 endpoints, top scan inputs into the partitions' first
scan flops (run 24: -43.1 ps on 7). Targets, 8 passed and 7 failed:

=====================  ===============================  ===============================
Target                 Run 24                           Run 25
=====================  ===============================  ===============================
Clock skew             162.2 ps SS, 125.3 ps FF         136.4 ps SS, 112.2 ps FF
Boundary skew          -49.5 ps SS, 356 of 877 over     +61.2 ps SS, 525 of 877 over
Partition latency      7.2 ps SS, 3.9 ps FF             17.8 ps SS, 15.2 ps FF (limit 15)
Memory taps at FF      28 of 28 in 30 to 50 ps          24 of 28, g_memory[0] of each partition at +51.7 ps
Insertion delay        550.5 ps SS                      558.6 ps SS
=====================  ===============================  ===============================

Bus latency, SLVT share, hold buffer area and the partition's utilization
passed. Each miss stands in signoff/pending with these figures.
