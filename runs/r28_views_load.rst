Run 28: views written without the output load, built from an empty build folder in two makes
=============================================================================================

Run 27 met flat hold across both levels, but the top's sign-off still read
the worst partition-to-top hold path at FF 4.9 ps better on the partition's
views than flat timing did (+7.3 against +2.4 ps, ``u_corr3/cost_data[13]``
into ``u_fusion/beat_q[205]``), so the top's hold repair did not see these
paths as flat timing does. Run 28 mends the views at that cause and builds
both levels again in one ``make signoff`` from an empty build folder.

Cause and change
----------------

``write_timing_model`` sets the output loads aside and builds each
clock-to-output table as the arrival at the port plus the driver's delay
into the load of the table's index, less the driver's delay into the
block's own wire. The timer keeps each net's reduced model from the first
arrival asked for, and both view scripts ask for arrivals before they write
the model (the mean register arrivals in flow/pdaf_engine/abstract.tcl, the
block timing in flow/lib/views.tcl). The arrival therefore still held the
5 fF of the SDC's ``set_load``, and each arc counted that load twice. On
run 27's partition ECO database at FF, without derates, the model read
``cost_data[13]`` at 241.6 ps for 5.1 fF against the path's 234.6 ps; read
without ``set_load``, it read 234.8 ps.

===========  ==========================================================================
Commit       Change
===========  ==========================================================================
``d1d4a1b``  The top's partition views (flow/pdaf_engine/abstract.tcl) and the
             hand-off views (flow/lib/views.tcl) read the constraints without
             ``set_load``, as they already did without ``set_driving_cell``.
``0137b42``  The top's ECO setup pass upsizes the buffers that drive a pin over
             300 ps at SS (``ECO_SLEW_LIMIT``, flow/pdaf_engine/eco_level.tcl)
             before it routes, against a design limit set for that step alone.
===========  ==========================================================================

Before the run, the BC view written this way from run 27's partition ECO
database was read with run 27's routed top in ``signoff``'s FF timing setup
(a scratch probe, not in the flow): the three worst partition-to-top hold
paths read +1.2, +1.3 and +1.6 ps, against flat timing's +2.4, +2.6 and
+3.3 ps on the same paths, so the view now reads them 1.2 to 1.7 ps worse
than flat timing instead of 4.9 ps better. The partition's clock latencies
in the views were unchanged (158.6 ps at BC, 267.5 ps at WC).

Sequence
--------

``make -j2 signoff SIGNOFF_RECORD=--record`` at ``d1d4a1b`` in a new
worktree whose ``build/`` linked to an empty folder, started 09:28. CI at
``d1d4a1b`` in a clean clone with an empty home folder passed in 551 s
beside it. The partition's stages, its whole sign-off run and the top's
stages up to its final report and GDS ran; the top's ECO setup pass then
failed after its routing (12:16), with 15 pins over the 320 ps slew limit
at SS::

   u_aligner/above_hold[168]$_DFF_P_/SE  320.00  325.70   -5.70 (VIOLATED)
   ...
   u_aligner/above_hold[182]$_DFF_P_/SE  320.00  322.52   -2.52 (VIOLATED)
   Error: eco.tcl, 600 ECO failed at the slow corner: 15 slew or load misses

On the top's routed database before the ECO, the same pins read 315.3 ps
at most (``net8581``, 39 loads of the BUFx5 ``place8582``): routing every
net again from scratch took them over the limit. Commit ``0137b42`` upsizes
such drivers ahead of the routing (above). A second ``make -j2 signoff
SIGNOFF_RECORD=--record`` at ``0137b42`` in the same worktree and build
folder (12:40) found every stage's inputs unchanged up to the top's ECO,
ran the partition's whole sign-off run again and built the top from its ECO
setup pass on, followed by ``make -j2 views``. Nothing in the checkout
changed while either make ran. The figures below are therefore those of one
build folder and two makes; one uninterrupted ``make signoff`` at
``0137b42`` has not been run.

Partition
---------

The partition's inputs are those of run 27, and its final ECO DEF equals
run 27's byte for byte, so its picture is runs/images/pdaf_corr_routed_r27.png.
Stage times: tree 97 s, global route 184 s, detailed route 1,798 s, ECO
setup pass 2,512 s, hold pass 2,082 s. Both makes' whole sign-off runs
gave::

   SIGNOFF PASS pdaf_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=29191 die_area_um2=20622 core_area_um2=19994 cell_area_um2=4655.3 wire_length_um=2.552e+05 power_mw=38.53 period_ns=1 setup_slack_ns=0.004854 hold_slack_ns=0.002735 timed_endpoints=22222 exceptions=5 excepted_endpoints=112 max_delays_ns=2

Setup +4.9 ps at SS, hold +2.7 ps at FF, as in run 27.

Top
---

The new views reach the top from its placement on. Stage times: tree
501 s (2,983 hold buffers), global route 498 s (setup -19.7 ps at
``u_corr0/scan_en``, the path that no sign-off mode times at the functional
clock; 138 hold buffers for the 10 ps margin, hold +10.0 ps after),
detailed route 2,260 s, final report 310 s.

Routed ECO:

- first setup pass (first make), 2,547 s: failed on slew, above.
- setup pass (second make), 2,832 s: with ``scan_en`` held at 0, setup met
  at SS before repair (+48.2 ps). 172 pins read over 300 ps at SS, and ten
  buffers were upsized one size a round, in four rounds: ``place8582``, the
  driver of the SE pins above, from BUFx5 to BUFx8, and nine drivers of
  partition input pins. 137 pins stayed over 300 ps, partition ring pins
  with no limit of their own among them. The balance put one SLVT BUFx2 ahead of ``clock_top_root``::

     ECO balance: top registers 477.7 ps, partitions 489.5 ps at SS (489.4, 490.9, 488.6, 488.9), offset -11.8 ps
     ECO balance: clock_delay_eco_0 kept as BUFx2_ASAP7_75t_SL, offset -11.8 to +1.6 ps

  13 drivers of partition input pins upsized (6 still over 280 ps), no
  partition output pin buffered; routed from scratch with 0 violations,
  setup +54.4 ps at SS and no slew miss after.
- hold pass, 2,265 s: hold -1.45 ps before repair
  (``u_aligner/valid_q[0][13]`` scan input); 42 delay cells for the 5 ps
  margin, no memory delay cell; three memories lead by more than 4 ps less
  than 40 ps (``g_row_buffer[0]``'s two at 32.4 and 31.2 ps,
  ``g_row_buffer[2]``'s long one at 34.7 ps), all inside the 30 to 50 ps
  window; a late start is left alone. Routed clean, hold +3.55 ps after.
- Vt trim: no hold miss, nothing swapped. Check pass: setup met at SS, and
  the balance read +1.4 ps on the routed result (partitions 489.3 to 491.6
  ps at SS).

Whole sign-off run (the second make's ``make signoff`` step, ``--record``)::

   PASS  mutants      2 of 2 items passed, 611 s
   PASS  drc          3 of 3 items passed, 1348 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_pair_cycles=8192 synth_cells=49862 die_area_um2=1.5438e+05 core_area_um2=1.3857e+05 cell_area_um2=9093.4 wire_length_um=3.2225e+05 power_mw=246.13 period_ns=1 setup_slack_ns=0.056687 hold_slack_ns=0.003548 timed_endpoints=52142 exceptions=7 excepted_endpoints=460 max_delays_ns=2
   SIGNOFF PASS pdaf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants check catches 26 of 30 over all modules (86.7%, bar 85%) and 15
of 20 in the control draw (75%, bar 70%), the survivors of run 27.

==================  ===================================================  ===================================================
Figure              Run 27                                               Run 28
==================  ===================================================  ===================================================
Cells, routed       58,686 standard cells                                58,509 standard cells
Setup at SS         +48.1 ps, ``scan_in[38]`` to ``u_corr3/scan_in[1]``  +56.7 ps, ``scan_in[25]`` to ``u_corr1/scan_in[2]``
Hold at FF          +4.8 ps, ``u_aligner/short_q[253]``                  +3.5 ps, ``u_fusion/g_port[3].long_fifo[256]``
Cost port hold, FF  +7.3 ps on the views, flat +2.4 ps                   +5.0 ps on the views, flat +6.4 ps
IR drop             1.12% VDD, 1.06% VSS                                 1.17% VDD, 1.06% VSS
Clock slew at TT    38.0 ps                                              53.3 ps at ``u_fusion/beat_q[105]``
Power               246.10 mW                                            246.13 mW
Verdict             PASS, 29 passed                                      PASS, 29 passed
==================  ===================================================  ===================================================

The run 28 hold path at FF ends at ``g_port[2].four4[85]``. The cost port
path is ``u_corr0/cost_data[8]`` into ``u_fusion/beat_q[8]``, and its figure on the views was read with ``signoff``'s FF timing
setup in a scratch session (report_checks through the partitions'
``cost_data`` pins); the views now read these paths 1.4 ps worse than flat
timing does.

The scan shift simulation of both levels passed (``make signoff`` step
``scan-shift``, 180 s).

Picture: runs/images/pdaf_engine_routed_r28.png (after the ECO).

Flat timing
-----------

The ``make signoff`` step ``flat-timing`` (scripts/flat_timing.sh and
scripts/targets.py on the two sign-off runs' netlists and parasitics).
Between registers: setup met at SS and FF in both modes; hold met, worst
+3.5 ps at FF and +1.4 ps at SS (``u_corr1/u_cost_port/cost_data[30]``
into ``u_fusion/beat_q[94]``); between the levels hold is +6.4 ps at FF
(``u_corr0/cost_data[8]`` into ``u_fusion/beat_q[8]``). Functional-mode
setup at SS -5.0 ps on 4 endpoints, top scan inputs into the partitions'
first scan flops (worst ``scan_in[25]`` into
``u_corr1/u_ring_node/cfg_working[9]``; run 27: -29.7 ps on 6). Targets,
13 passed and 2 failed::

   PASS clock_skew/slow: 94.9 ps between late clock arrivals at 30516 flops of both levels (limit 100)
   PASS insertion_delay/slow: 535.5 ps from the clk port to bus_west[259]$_DFF_P_/CLK (limit 595)
   PASS partition_latency/slow: 2.2 ps between mean flop arrivals (u_corr0 489.3, u_corr1 491.2, u_corr2 489.0, u_corr3 490.7; limit 15)
   FAIL boundary_skew/slow: worst -51.5 ps from bus_west[220]$_DFF_P_/CLK to u_corr0/bus_out[220]$_DFF_P_/CLK through u_corr0/bus_in[220]; 323 of 877 top-partition flop pairs over 20 ps
   PASS memory_lead/fast: 0 of 28 memories (top 12, u_corr0 4, u_corr1 4, u_corr2 4, u_corr3 4) outside a lead of 30 to 50 ps over the mean early arrival of their registers; leads +31.2 to +43.1 ps
   PASS clock_skew/fast: 88.6 ps between late clock arrivals at 30516 flops of both levels (limit 100)
   PASS insertion_delay/fast: 335.5 ps from the clk port to bus_west[259]$_DFF_P_/CLK (limit 595)
   PASS partition_latency/fast: 3.1 ps between mean flop arrivals (u_corr0 295.5, u_corr1 297.5, u_corr2 294.3, u_corr3 295.9; limit 15)
   FAIL boundary_skew/fast: worst -42.1 ps from bus_west[220]$_DFF_P_/CLK to u_corr0/bus_out[220]$_DFF_P_/CLK through u_corr0/bus_in[220]; 261 of 877 top-partition flop pairs over 20 ps

At SS the ``bus_in`` pairs capture 10.4 to 51.5 ps early, the ``chain_in``
pairs up to 43.2 ps early and the ``cost_data`` pairs from 28.3 ps early
to 16.3 ps late.

=====================  ===============================  ===============================
Target                 Run 27                           Run 28
=====================  ===============================  ===============================
Clock skew             93.3 ps SS, 88.7 ps FF           94.9 ps SS, 88.6 ps FF (met)
Boundary skew          -47.3 ps SS, 443 of 877 over     -51.5 ps SS, 323 of 877 over
Partition latency      9.2 ps SS, 9.1 ps FF             2.2 ps SS, 3.1 ps FF (met)
Memory taps at FF      28 of 28, +34.7 to +43.1 ps      28 of 28, +31.2 to +43.1 ps (met)
Insertion delay        541.7 ps SS                      535.5 ps SS (met)
Flat hold              +2.4 ps FF, +10.6 ps SS          +3.5 ps FF, +1.4 ps SS (met)
Scan input setup       -29.7 ps on 6                    -5.0 ps on 4
=====================  ===============================  ===============================

Boundary skew is worse than in runs 26 (-49.0 ps) and 27 at SS, with
fewer pairs over: the top's ``bus_west`` registers, the latest of the top's
tree (535.5 ps at SS), launch into ``u_corr0``'s ``bus_in`` up to 51.5 ps
after its ``bus_out`` registers capture. ``u_corr0``'s mean register
arrives at 489.3 ps at SS against 499.3 ps in run 27, and the top's latest
register at 535.5 ps against 541.7 ps; why the top's tree leaves the
``bus_west`` registers in its late tail was not analysed in this run.

Bus latency (6 stages), SLVT share (partition 18.9%, top 20.2%), hold
buffer area (6.90% and 3.52%) and the partition's utilization (54.7%)
passed. The two misses stand in signoff/pending. The second ``make
signoff`` exited with an error for the flat-timing step alone
(signoff-pdaf_corr, signoff-pdaf_engine and scan-shift exit 0).

Hand-off views: ``make views`` after the second make, at ``0137b42``, wrote
both levels' views from these databases into build/views/, reading the
constraints without ``set_load``. The FF models take the early arrival: the
partition's 433 clock-to-output arcs (largest shift 11.5 ps) and the
engine's 409 (largest shift 15.3 ps). The clock latency budget table gives
the partition's mean register 267.6 ps from its clock pin at SS and 158.7
ps at FF, as in run 27.
