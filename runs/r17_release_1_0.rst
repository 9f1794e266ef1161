Run 17: release 1.0, make signoff from a clean checkout
======================================================

Release 1.0 is commit ``92fc280``. The checkout was cleaned to that commit
(``git clean -xdf``, with only the uncommitted ``build/`` link to the
folder of built stages kept; see the README, Use), and ``make -j2 signoff`` was run. Every flow stage found
its inputs unchanged by content and was not run again: the databases are
those of run 16 (the partition's ECO from ``b5d89b6``, the top's tree and
routing from ``f7ddf77`` and its ECO from ``4b3c966``, whose flow files equal
the release commit's). The steps and their exit codes, from
``build/signoff_logs``::

   [21:42:10] scan-shift: started
   [21:50:54] scan-shift: exit 0
   [21:55:41] signoff-pdaf_corr: exit 0
   SIGNOFF PASS pdaf_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdaf_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   targets: 10 passed, 5 failed
   make: *** [Makefile:83: signoff] Error 1

Both levels are SIGNOFF PASS. ``make signoff`` fails because the project's
own flat-timing targets miss five of fifteen items; those misses stand in
signoff/pending and in the README.

Sign-off figures
----------------

======================  ===================  ===================
Figure                  pdaf_corr            pdaf_engine
======================  ===================  ===================
setup, worst            +20.4 ps (SS)        +7.6 ps
hold, worst             +0.8 ps (FF)         +5.3 ps
clock pin slew, TT      33.7 ps              39.0 ps
port skew               34.9 ps              41.9 ps
power                   37.6 mW              242.3 mW
static IR drop          0.53%                1.06%
placed cells            33,539               58,388
utilization             54.2%                71.9%
======================  ===================  ===================

``signoff run --release`` (with its own ``--out``) passed on the partition
at the same commit: ``SIGNOFF PASS pdaf_corr: 29 passed``, and on the top,
started after the whole run on the same databases: ``SIGNOFF PASS
pdaf_engine: 30 passed``.

Flat timing and targets
-----------------------

From ``scripts/flat_timing.sh`` and ``scripts/targets.py`` on the two sign-off
runs' netlists and parasitics::

   FAIL clock_skew/slow: 158.0 ps between late clock arrivals at 30495 flops of both levels (limit 100)
   PASS insertion_delay/slow: 574.4 ps from the clk port to u_corr0/u_cost_port/staged_data[55]$_SDFF_PP0_/CLK (limit 595)
   PASS partition_latency/slow: 6.8 ps between mean flop arrivals (u_corr0 528.0, u_corr1 521.2, u_corr2 524.6, u_corr3 526.4; limit 15)
   FAIL boundary_skew/slow: worst -73.3 ps from u_corr3/bus_out[5]$_DFF_P_/CLK to bus_out[5]$_DFF_P_/CLK through u_corr3/bus_out[5]; 653 of 877 top-partition flop pairs over 20 ps
   FAIL memory_lead/fast: 1 of 28 memories (top 12, u_corr0 4, u_corr1 4, u_corr2 4, u_corr3 4) outside a lead of 30 to 50 ps over the mean early arrival of their registers; leads +29.4 to +46.9 ps
   FAIL clock_skew/fast: 126.4 ps between late clock arrivals at 30495 flops of both levels (limit 100)
   PASS insertion_delay/fast: 355.2 ps from the clk port to u_corr0/bus_out[5]$_DFF_P_/CLK (limit 595)
   PASS partition_latency/fast: 5.9 ps between mean flop arrivals (u_corr0 321.7, u_corr1 315.8, u_corr2 317.5, u_corr3 319.0; limit 15)
   FAIL boundary_skew/fast: worst -59.2 ps from u_corr3/bus_out[5]$_DFF_P_/CLK to bus_out[5]$_DFF_P_/CLK through u_corr3/bus_out[5]; 602 of 877 top-partition flop pairs over 20 ps
   PASS bus_latency: 6 register stages from bus_in to bus_out (limit 7, architecture 6)
   PASS slvt_share/top: 21.9%;  PASS slvt_share/partition: 19.3%
   PASS hold_buffer_area/top: 3.47%;  PASS hold_buffer_area/partition: 6.34%
   PASS utilization/partition: 54.2%

Flat timing between registers: setup at SS +111.5 ps, hold +7.5 ps at SS
and +5.3 ps at FF, in both modes. Over all paths, flat setup at SS in the
functional mode reads -135.7 ps on 6 endpoints, all top scan inputs
(``scan_in[17]`` to ``scan_in[41]``) into the first scan flops of the
partitions, for the cause given in run 16's record; the shift mode meets
them. Flat hold over all paths across the boundary is +82.5 ps at SS.

Views
-----

``make views`` wrote every view of both levels from the run 16 databases
into build/views (GDS, LEF, Liberty at SS, TT and FF each in a session of its
own, netlist, SPEF, the SDC of both modes) and the clock latency budget
table. The engine's registers, flat from its ``clk`` pin: earliest, mean and
latest 356.1, 465.2 and 565.3 ps at SS, 197.3, 282.5 and 351.2 ps at FF
(the budget script's measure, which differs from the targets script's late
arrivals above).

Not done at this release: the five flat-timing misses above, the
functional-mode scan input paths, and the open items that the README lists.
