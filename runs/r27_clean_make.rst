Run 27: one uninterrupted make signoff in an empty build folder, with early fast-corner views
==============================================================================================

Run 26 was restarted several times and its top stages from the tree on ran
in a second make, and its flat timing found hold -10.7 ps at FF on 17 paths
from the partitions' ``cost_data`` registers into the fusion, which the
top's sign-off met by 2.25 ps on the partition's views. Run 27 mends the
views at the cause and builds both levels in one ``make signoff`` from an
empty build folder, with no change to the checkout while it ran.

Cause and change
----------------

``write_timing_model`` keeps one clock-to-output arc for each output, taken
from the late path of the max analysis (larger pin capacitances and slews),
and the top reads the same arc for its hold checks. On run 26's partition,
timed at FF without derates, the late path of ``cost_data[4]`` reached the
port 222.7 ps after the clock pin and the early path 213.9 ps, so the top
read that path's hold 8.8 ps too well, plus the table's own error.

===========  ==========================================================================
Commit       Change
===========  ==========================================================================
``e040072``  flow/lib/early_outputs.tcl shifts each clock-to-output delay table of
             the fast-corner model by the early-minus-late arrival at the output's
             driver, timed without derates as the model is written. The top's
             partition views (flow/pdaf_engine/abstract.tcl, BC) and the hand-off
             views (flow/lib/views.tcl, FF) call it; the slow and typical models keep
             the late arcs, which setup reads. On run 26's partition ECO database it
             edits all 433 arcs, largest shift 11.5 ps.
===========  ==========================================================================

Before the run, two probes on run 26's databases (scratch folders, not in
the flow): ``unset_timing_derate`` ahead of ``write_timing_model`` left the
model unchanged (OpenSTA's model writer sets the derates aside while it
works); and the
partition's flow extraction and ``signoff``'s FF extraction gave the same
arrival at ``cost_data[4]`` (213.9 ps early, no derates), so the extraction
was not the cause.

Sequence
--------

``make -j2 signoff SIGNOFF_RECORD=--record`` at ``e040072`` in a new worktree
whose ``build/`` linked to an empty folder, started 04:41 and ended 08:49
(flat timing's error exit, below), followed by ``make -j2 views``. Nothing
in the checkout changed while it ran. CI at ``e040072`` in a clean clone
with an empty home folder passed in 567 s beside it.

Partition
---------

The partition's inputs are those of run 26, and its stages repeat run 26's
results: the same slacks at the ECO's setup pass, the same sign-off figures
and a picture equal byte for byte. Stage times: tree 122 s, global route 164 s, detailed route
1,687 s, ECO setup pass 2,514 s, hold pass 2,365 s.

Whole sign-off run (the ``make signoff`` step, ``--record``)::

   SIGNOFF PASS pdaf_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=29191 die_area_um2=20622 core_area_um2=19994 cell_area_um2=4655.3 wire_length_um=2.552e+05 power_mw=38.53 period_ns=1 setup_slack_ns=0.004854 hold_slack_ns=0.002735 timed_endpoints=22222 exceptions=5 excepted_endpoints=112 max_delays_ns=2

Setup +4.9 ps at SS (``chain_in[9]`` to ``chain_word[9]``), hold +2.7 ps at
FF (``rst_n`` to ``core_reset_n``), clock slew 43.1 ps at TT, IR drop 0.46%
VDD and 0.34% VSS, 38.53 mW.

Picture: runs/images/pdaf_corr_routed_r27.png (after the ECO).

Top
---

The fast view's new arcs reach the top from its tree step on. Stage times:
tree 439 s, global route 642 s (setup -55.9 ps at ``u_corr0/scan_en``, the
path of run 26, which no sign-off mode times at the functional clock; 124
hold buffers for the 10 ps margin, hold +10.0 ps after), detailed route
2,364 s, final report 325 s.

Routed ECO:

- setup pass, 2,736 s: with ``scan_en`` held at 0, setup met at SS before
  repair. The balance put one RVT BUFx2 ahead of ``clock_top_root``::

     ECO balance: top registers 472.2 ps, partitions 497.4 ps at SS (499.4, 502.2, 495.3, 492.7), offset -25.2 ps
     ECO balance: clock_delay_eco_0 kept as BUFx2_ASAP7_75t_R, offset -25.2 to +1.8 ps

  15 drivers of partition input pins upsized (8 still over 280 ps), no
  partition output pin buffered; routed from scratch with 0 violations.
- hold pass, 2,202 s: hold +0.42 ps before repair; 16 delay cells for the
  5 ps margin and two memory delay cells (``g_row_buffer[0]``'s two
  memories, 44.3 and 44.5 to 37.3 and 37.6 ps ahead); five memories from
  34.7 to 35.6 ps start late and are left alone. Routed clean, hold +4.84
  ps after.
- Vt trim: no hold miss, nothing swapped. Check pass: setup met at SS, and
  the balance read +1.4 ps on the routed result (partitions 493.4 to 502.6
  ps at SS).

Whole sign-off run (the ``make signoff`` step, ``--record``)::

   PASS  mutants      2 of 2 items passed, 654 s
   PASS  drc          3 of 3 items passed, 1468 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_pair_cycles=8192 synth_cells=49862 die_area_um2=1.5438e+05 core_area_um2=1.3857e+05 cell_area_um2=9110.6 wire_length_um=3.2087e+05 power_mw=246.1 period_ns=1 setup_slack_ns=0.048112 hold_slack_ns=0.004836 timed_endpoints=52142 exceptions=7 excepted_endpoints=460 max_delays_ns=2
   SIGNOFF PASS pdaf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants check catches 26 of 30 over all modules (86.7%, bar 85%) and 15
of 20 in the control draw (75%, bar 70%), the survivors of run 26.

=================  ==============================  ==============================
Figure             Run 26                          Run 27
=================  ==============================  ==============================
Cells, synthesis   49,862                          49,862
Setup at SS        +44.0 ps                        +48.1 ps, ``scan_in[38]`` to ``u_corr3/scan_in[1]``
Hold at FF         +2.3 ps, ``u_corr3/cost_data``  +4.8 ps, ``u_aligner/short_q[253]`` to ``short_q[225]``
Cost port hold     +2.3 ps                         +7.3 ps, ``u_corr3/cost_data[13]`` to
                                                   ``u_fusion/beat_q[205]``
IR drop            1.12% VDD, 1.06% VSS            1.12% VDD, 1.06% VSS
Clock slew at TT   36.4 ps                         38.0 ps
Power              246.09 mW                       246.10 mW
Verdict            PASS, 29 passed                 PASS, 29 passed
=================  ==============================  ==============================

The scan shift simulation of both levels passed (``make signoff`` step
``scan-shift``, 174 s).

Picture: runs/images/pdaf_engine_routed_r27.png (after the ECO). Its pins
and partition placements equal run 26's (the final DEFs' PINS sections and
partition components compared equal).

Flat timing
-----------

The ``make signoff`` step ``flat-timing`` (scripts/flat_timing.sh and
scripts/targets.py on the two sign-off runs' netlists and parasitics).
Between registers: setup met at SS and FF in both modes; hold met, worst
+2.4 ps at FF (``u_corr3/cost_data[13]`` into ``u_fusion/beat_q[205]``, +7.3
ps in the top's sign-off on the views, so the views still read it 4.9 ps
better) and +10.6 ps at SS. Functional-mode setup at SS -29.7 ps on 6
endpoints, top scan inputs into the partitions' first scan flops (run 26:
-34.4 ps). Targets, 13 passed and 2 failed::

   PASS clock_skew/slow: 93.3 ps between late clock arrivals at 30516 flops of both levels (limit 100)
   PASS insertion_delay/slow: 541.7 ps from the clk port to bus_west[251]$_DFF_P_/CLK (limit 595)
   PASS partition_latency/slow: 9.2 ps between mean flop arrivals (u_corr0 499.3, u_corr1 502.3, u_corr2 496.0, u_corr3 493.0; limit 15)
   FAIL boundary_skew/slow: worst -47.3 ps from bus_west[220]$_DFF_P_/CLK to u_corr0/bus_out[220]$_DFF_P_/CLK through u_corr0/bus_in[220]; 443 of 877 top-partition flop pairs over 20 ps
   PASS memory_lead/fast: 0 of 28 memories (top 12, u_corr0 4, u_corr1 4, u_corr2 4, u_corr3 4) outside a lead of 30 to 50 ps over the mean early arrival of their registers; leads +34.7 to +43.1 ps
   PASS clock_skew/fast: 88.7 ps between late clock arrivals at 30516 flops of both levels (limit 100)
   PASS insertion_delay/fast: 338.8 ps from the clk port to bus_west[251]$_DFF_P_/CLK (limit 595)
   PASS partition_latency/fast: 9.1 ps between mean flop arrivals (u_corr0 303.4, u_corr1 306.3, u_corr2 300.1, u_corr3 297.2; limit 15)
   FAIL boundary_skew/fast: worst -37.0 ps from bus_west[220]$_DFF_P_/CLK to u_corr0/bus_out[220]$_DFF_P_/CLK through u_corr0/bus_in[220]; 167 of 877 top-partition flop pairs over 20 ps

At SS the ``bus_in`` pairs capture 2.1 to 47.3 ps early, the ``chain_in``
pairs up to 38.5 ps early and the ``cost_data`` pairs up to 29.4 ps late.

=====================  ===============================  ===============================
Target                 Run 26                           Run 27
=====================  ===============================  ===============================
Clock skew             93.1 ps SS, 87.5 ps FF           93.3 ps SS, 88.7 ps FF (met)
Boundary skew          -49.0 ps SS, 496 of 877 over     -47.3 ps SS, 443 of 877 over
Partition latency      6.8 ps SS, 6.1 ps FF             9.2 ps SS, 9.1 ps FF (met)
Memory taps at FF      28 of 28, +34.7 to +43.9 ps      28 of 28, +34.7 to +43.1 ps (met)
Insertion delay        540.2 ps SS                      541.7 ps SS (met)
Flat hold              -10.7 ps FF on 17 endpoints      +2.4 ps FF, +10.6 ps SS (met)
Scan input setup       -34.4 ps on 6                    -29.7 ps on 6
=====================  ===============================  ===============================

Bus latency (6 stages), SLVT share (partition 18.9%, top 20.1%), hold
buffer area (6.90% and 3.62%) and the partition's utilization (54.7%)
passed. The two misses stand in signoff/pending. ``make signoff`` exited
with an error for the flat-timing step alone (signoff-pdaf_corr,
signoff-pdaf_engine and scan-shift exit 0).

Hand-off views: ``make views`` at ``e040072`` wrote both levels' views from
these databases into build/views/. The FF models take the early arrival:
the partition's 433 clock-to-output arcs (largest shift 11.5 ps) and the
engine's 409 (largest shift 15.4 ps). The clock latency budget table gives
the partition's mean register 267.6 ps from its clock pin at SS and 158.7
ps at FF, as in run 26.
