Run 24: both levels from an empty build folder, with the ECO's full reroute after DRT-1231
==========================================================================================

``make -j2 -k signoff`` at commit e73003a in the checkout, with ``build/``
an empty folder on a new build machine (run 23's build folder was lost with
the old one), 8 threads per stage, the two levels side by side where the
stage order allows. The flow inputs equal run 23's (commit ea9925f) but for
the routed ECO's second session (commit e73003a): after a session that
stops on DRT-1231, it routes every signal net from scratch on its
global-route guides.

Partition
---------

Stage times: synthesis 107 s, global placement 318 s, tree 165 s, global
route 324 s, detailed route 2,467 s (the top's placement shared the
machine), final report 187 s. Global route after the hold fix: setup
+10.06 ps, hold +1.23 ps, no overflow, as in run 22b.

Routed ECO. The setup pass found setup met and passed the database through
(43 s). The hold pass::

   ECO before (fast): worst hold -2.2, 2 endpoints below 0
   ECO: hold miss at load$_DFF_P_/D takes BUFx2_ASAP7_75t_SL, setup at SS keeps 38.7 ps
   ECO: hold miss at core_reset_n$_DFF_P_/D takes BUFx2_ASAP7_75t_SL, setup at SS keeps 36.3 ps
   ECO hold pass 1: 12 delay cells

Its first session stopped on DRT-1231 on ``net6170`` after 1,777 s, as in
run 22b. The second session routed all 33,638 signal nets from scratch::

   ECO: every signal net routed from scratch, 33553 more nets
   ECO: 24 nets changed, 72 beside them and 1 named by an earlier DRT-1231, 33638 wires destroyed
   ECO after (fast): worst hold met, 0 endpoints below 0
   ECO: fast corner repaired, 2 targeted endpoints met, 0 routing violations

It took 4,619 s, beside the top's detailed route (in run 22b the third
session, on the named nets, took about 1,400 s). The check pass read setup
met at SS.

Whole sign-off run (``make signoff`` step ``signoff-pdaf_corr``)::

   PASS  record       15 of 15 items passed, 0 s
   figures: synth_cells=28713 die_area_um2=20622 core_area_um2=19994 cell_area_um2=4603.5 wire_length_um=2.5576e+05 power_mw=38.407 period_ns=1 setup_slack_ns=0.003262 hold_slack_ns=0.005203 timed_endpoints=22210 exceptions=5 excepted_endpoints=108 max_delays_ns=2
   SIGNOFF PASS pdaf_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures agree with run 22b's record within its tolerances (setup
+3.3 ps against +4.6, hold +5.2 ps against +5.4, wire length 255,760 um
against 256,405), so the record was not written again.

Worst paths of the partition's sign-off (its timing reports, functional
mode; shift mode gives the same hold paths):

- setup at SS, +3.3 ps: ``u_cost_port/cost_data[36]$_DFF_P_`` to the port
  ``cost_data[36]`` (FF: +144.7 ps)
- hold at FF, +5.5 ps in the report: ``bus_in[161]`` to
  ``bus_out[161]$_DFF_P_``; at SS, +26.9 ps:
  ``u_cost_port/staged_data[30]`` to ``u_window_acc/g_buffer[2].buffer[30]``

Picture: runs/images/pdaf_corr_routed_r24.png (after the ECO).

Top
---

Stage times: synthesis 156 s, global placement 521 s, tree 451 s, global
route 1,406 s and detailed route 4,415 s (both beside the partition's ECO,
16 threads on 15 cores), final report 515 s. The balance step's log, the
global-route figures (setup +32.06 ps, hold +10.00 ps, no overflow) and the
routed result equal run 23's; detailed route ended with 0 violations.

Routed ECO, setup pass. Before repair ``scan_out[19]`` missed by 30.28 ps
at SS (run 23: 28.43 ps, on the partition's database of run 22b; the views
now come from run 24's partition ECO, routed from scratch). The pass
buffered the four ``scan_out[3]`` pins (edges 277.0, 218.9, 206.3 and
125.5 ps), upsized 18 partition-pin drivers (7 pins stay over 280 ps) and
legalised 24 cells. Its first session stopped on DRT-1231 on
``u_fusion/g_port[1].long_fifo[124]`` after 2,523 s, as in run 23. The
second session routed all 58,953 signal nets from scratch, 0 violations,
in 4,749 s (1 h 9 min of detailed routing)::

   ECO after (slow): worst setup met, 0 endpoints below 0
   ECO: slow corner repaired, 1 targeted endpoints met, 0 routing violations

Lowest setup slacks of the routed and extracted result at SS
(``eco_setup_slack.txt``): ``scan_out[20]`` +8.7 ps, ``u_corr1/scan_en``
+56.3 ps, ``scan_out[19]`` +58.0 ps.

Routed ECO, hold pass: hold met at FF before repair; 20 delay cells put in
for the 5 ps margin, 40 nets changed.
Its detailed route needed one session (2,879 s for the pass), 0 violations;
hold met at FF after it. Check pass, final report and GDS followed
(09:14).

The scan shift simulation of both levels passed (``make signoff`` step
``scan-shift``: exit 0).

Picture: runs/images/pdaf_engine_routed_r24.png (the routed top after its
ECO, the partitions drawn as their abstracts).

Top sign-off
------------

Whole sign-off run (``make signoff`` step ``signoff-pdaf_engine``, 56 min
beside a second run of the same configuration that was stopped once the
first had compared the record)::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_pair_cycles=8192 synth_cells=49890 die_area_um2=1.5438e+05 core_area_um2=1.3857e+05 cell_area_um2=9104.1 wire_length_um=3.219e+05 power_mw=245.71 period_ns=1 setup_slack_ns=0.010168 hold_slack_ns=0.004983 timed_endpoints=52070 exceptions=7 excepted_endpoints=440 max_delays_ns=2
   SIGNOFF PASS pdaf_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures agree with the record of release 1.1 within its tolerances, so
the record was not written again. The ir check: 1.06% on VDD (7.44 mV at
``clkbuf_leaf_769_clock_top_regs``) and 1.06% on VSS (7.42 mV at
``u_window_stats/u_memory/u_macro``), against 2%, each partition copy
counted at its own run's 38.41 mW.

Worst paths of the top's sign-off (its timing reports; shift mode gives the
same hold paths):

- setup at SS, +10.2 ps: ``u_corr0`` (its ``scan_out[4]`` arc, through the
  partition's view) to the port ``scan_out[20]``; at FF +243.6 ps
- hold at FF, +5.0 ps: ``u_fusion/g_port[2].long_fifo[24]`` to
  ``u_fusion/g_port[2].long_cost1[24]``; at SS, +12.4 ps:
  ``u_fusion/tail_column[3]`` to ``u_fusion/u_result_fifo/g_entry[6].word[51]``

Flat timing
-----------

``make signoff`` step ``flat-timing`` (scripts/flat_timing.sh and
scripts/targets.py on both levels' sign-off netlists and parasitics, 7 min)
ended with exit 1, ``targets: 11 passed, 4 failed``::

   FAIL clock_skew/slow: 162.2 ps between late clock arrivals at 30495 flops of both levels (limit 100); earliest u_fusion/g_port[0].long_fifo[326]$_DFF_P_/CLK 388.3, latest u_corr2/u_cost_port/staged_data[53]$_SDFF_PP0_/CLK 550.5
   PASS insertion_delay/slow: 550.5 ps (limit 595)
   PASS partition_latency/slow: 7.2 ps between mean flop arrivals (u_corr0 507.8, u_corr1 505.5, u_corr2 512.7, u_corr3 510.9; limit 15)
   FAIL boundary_skew/slow: worst -49.5 ps from u_corr2/u_cost_port/cost_data[11]$_DFF_P_/CLK to u_fusion/beat_q[139]$_DFF_P_/CLK through u_corr2/cost_data[11]; 356 of 877 top-partition flop pairs over 20 ps
   PASS memory_lead/fast: 0 of 28 memories outside a lead of 30 to 50 ps; leads +35.8 to +47.0 ps
   FAIL clock_skew/fast: 125.3 ps (limit 100)
   PASS partition_latency/fast: 3.9 ps
   FAIL boundary_skew/fast: worst -49.7 ps, 324 of 877 pairs over 20 ps
   PASS bus_latency, slvt_share (partition 19.2%, top 21.9%), hold_buffer_area (partition 6.50%, top 3.53%), utilization/partition 54.5%

At FF the boundary pairs by port: ``bus_in`` -23.3 to +19.6 ps,
``bus_out`` -24.3 to +7.2, ``chain_in`` -25.9 to +8.4, ``cost_data``
-49.7 to -14.4 (256 pairs, all captured early at the fusion),
``rst_n`` +18.0 to +22.0 ps.

Flat setup and hold between registers: no violating endpoint in either mode
at SS or FF. Over all paths, functional mode at SS: -43.1 ps on 7
endpoints, from top scan inputs (``scan_in[21]``, ``scan_in[39]`` to
``[42]`` and others) into the partitions' first scan flops
(``u_corr0/u_cost_port/cost_data[45]``, ``u_corr3/u_cost_port/cost_data[0]``
and others); release 1.1 gave -135.7 ps on 6. Port-path hold at FF
+6.3 ps. The memory taps target, missed by one memory at release 1.1, is
met, and its pending row is removed.
