Run 32: the clock mends laid out, with the hand-off views
=========================================================

Run 31's top failed its port skew at FF by 0.3 ps, ``make views`` stopped on
13 top clock buffers that drove no load, and flat timing missed skew over
all core flops at SS and two of the top's memory taps. Commits ``cb3b019``
and ``8253341`` changed the clock steps for these; run 32 lays them out.

Run 32 is one ``make -j2 signoff SIGNOFF_RECORD=--record`` from an empty
build folder in a clean clone of ``8253341`` (23:17 to 03:20), with nothing
in the checkout changing while it ran. ``make -j2 views`` followed in the
same checkout (03:24 to 03:30). The top's sign-off then failed only on the
pending row for its port skew, which it reported unused; commit ``47776df``
removed that row, with the rows of the flat items that run 32 meets, and
``make -j2 signoff`` ran again in the same checkout at ``47776df`` (below).
The flow inputs of the two commits are equal: no layout stage ran again.

Changes
-------

=============  ==========================================================================
Commit         Change
=============  ==========================================================================
``cb3b019``    The clock slew repair removes a driver that its copies leave without
               a load, with its output net (``clock_remove_unloaded``). A register
               clock pin on a net of the tree's own buffers moves to the nearest
               leaf net below it before the repair (``clock_branch_sinks``).
``8253341``    The top's clock balance removes the slew repair's delay cells above
               its latest registers while that brings them nearer the top's mean at
               SS and FF. The top's memories aim 45 ps ahead of their flops. The
               top's routed ECO adds balance stages only while the top's mean
               register is more than 20 ps ahead of the partitions'.
``47776df``    signoff/pending: the rows of the top's port skew, skew over all core
               flops and the memory taps out; boundary skew and port-path setup
               with run 32's figures. runs/signoff.csv with run 32's figures.
=============  ==========================================================================

Partition
---------

Stage times: tree 211 s, global route 157 s, detailed route 1,587 s, ECO
setup pass 2,530 s, hold pass 33 s. The tree step moved 5 register clock
pins off the tree's own nets, among them ``u_window_acc/tail[25]``, run 31's
earliest flop of both levels::

   Clock branch sinks: u_window_acc/tail[25]$_SDFF_PN0_/CLK moved from clknet_4_15__leaf_clk_regs to clknet_leaf_110_clk_regs (1.6 um)
   Clock branch sinks: 5 register clock pins moved from tree nets to a leaf below

Sign-off::

   figures: synth_cells=29191 ... cell_area_um2=4654.5 wire_length_um=2.5522e+05 power_mw=38.542 period_ns=1 setup_slack_ns=0.003164 hold_slack_ns=0.003552 ...
   SIGNOFF PASS pdaf_corr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable in the clone, which has no locked limits
beside it; ``signoff run signoff/pdaf_corr.toml --only lock`` in the
working checkout on this run's build passed (2 of 2 items).

Top
---

Stage times: tree 1,848 s, global route 565 s, detailed route 2,408 s, ECO
setup pass 2,360 s, hold pass 2,366 s. The tree step::

   Clock slew: clkbuf_6_21__f_clock_top_regs removed, it drove no load      (13 such lines)
   Clock balance: 2 repair delay cells removed above late top registers, top registers up to 37.2 ps after their mean and 42.0 ps before it
   Clock balance: 48 of 48 leaf buffers swapped to SLVT for late boundary registers
   Clock balance balanced, slow: top registers 477.4 to 540.2, mean 505.5 ps; boundary -25.2 to 31.5 ps from the partitions, 240 pairs past 20 ps
   Clock slew: 0 pins over 48 ps after repair

On the routed and extracted block, the ECO's setup pass found nine leaf
buffer inputs over 57 ps, all on the net of ``clock_slew_repeater_34``, and
gave them a copy of that driver; it added no balance stage::

   ECO clock slew: 9 clock pins over 57.0 ps at SS
   ECO clock slew:   clkbuf_leaf_273_clock_top_regs/A                             64.0 ps
   Clock slew: copy eco_clock_slew_0/Y from clock_slew_repeater_34/Y to 9 buffers, worst was 64.0 ps
   ECO balance: top registers 466.0 ps, partitions 479.0 ps at SS (479.9, 479.8, 477.5, 478.8), offset -13.1 ps
   ECO check: 0 clock pins over the SDC's clock path limit of 60 ps

The hold pass put delay cells ahead of three memories that led by more than
44 ps (``g_row_buffer[1].u_above``, ``g_row_buffer[3].u_above`` and the mask
line memory, 45.0 to 46.2 ps to 33.6 to 34.9 ps) and 19 hold delay cells.

Sign-off, first at ``8253341``::

   figures: ... power_mw=247.34 period_ns=1 setup_slack_ns=0.054071 hold_slack_ns=0.005211 ...
   FAIL  clocks       16 of 17 items passed, 528 s
           fail pending/port_skew/func/FF/clk: nothing fails under the pending row pdaf_engine:clocks:port_skew/func/FF/clk: remove the row
   SIGNOFF FAIL pdaf_engine (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Port skew is 34.9 ps at SS, 34.9 ps at TT and 35.2 ps at FF
(``bus_west[179]``, 0 of 669 port registers over). The second ``make -j2
signoff`` at ``47776df`` is recorded below.

Clock slew, flat timing and scan
--------------------------------

The scan shift simulation passes at both levels. The clock slew check
passes all twelve items::

   pdaf_corr:electrical:slew/func/SS pass, worst clkbuf_leaf_51_u_window_acc/work_clk/A 59.9 ps (at most 60 ps), 7218 clock pins
   pdaf_corr:electrical:slew/func/TT pass, worst memory_clock_buffer_2/A 48.5 ps (at most 60 ps), 7218 clock pins
   pdaf_corr:electrical:slew/func/FF pass, worst memory_clock_buffer_2/A 45.4 ps (at most 60 ps), 7218 clock pins
   pdaf_engine:electrical:slew/func/SS pass, worst u_aligner/u_mask_line/memory_lead_delay_212776/Y 57.6 ps (at most 60 ps), 15125 clock pins
   pdaf_engine:electrical:slew/func/TT pass, worst clkbuf_leaf_782_clock_top_regs/A 53.8 ps (at most 60 ps), 15125 clock pins
   pdaf_engine:electrical:slew/func/FF pass, worst clkbuf_leaf_782_clock_top_regs/A 54.6 ps (at most 60 ps), 15125 clock pins

The shift mode gives the same figures. Flat timing meets 13 of its 15
target checks::

   PASS clock_skew/slow: 91.6 ps between late clock arrivals at 30516 flops of both levels (limit 100); earliest u_aligner/above_hold[296]$_DFF_P_/CLK 434.9, latest u_corr0/g_tap[0].u_even_lane/line_sum_short[0]$_DFF_P_/CLK 526.5
   FAIL boundary_skew/slow: worst -39.7 ps from u_corr1/u_cost_port/cost_data[0]$_DFF_P_/CLK to u_fusion/beat_q[64]$_DFF_P_/CLK through u_corr1/cost_data[0]; 309 of 877 top-partition flop pairs over 20 ps
   PASS memory_lead/fast: 0 of 28 memories (top 12, u_corr0 4, u_corr1 4, u_corr2 4, u_corr3 4) outside a lead of 30 to 50 ps over the mean early arrival of their registers; leads +33.6 to +43.3 ps
   PASS clock_skew/fast: 69.0 ps between late clock arrivals at 30516 flops of both levels (limit 100); ...
   FAIL boundary_skew/fast: worst +34.9 ps from u_corr3/bus_out[215]$_DFF_P_/CLK to bus_out[215]$_DFF_P_/CLK through u_corr3/bus_out[215]; 309 of 877 top-partition flop pairs over 20 ps

Late arrivals at SS by level and group, from the flat session's clock
arrivals:

===============================  ======  ========  ========  ========
Flops                            Count   Earliest  Mean      Latest
===============================  ======  ========  ========  ========
Top                              11,596  434.9 ps  466.3 ps  515.0 ps
``u_corr0``                      4,730   449.4 ps  481.5 ps  526.5 ps
``u_corr2``                      4,730   445.1 ps  477.3 ps  522.2 ps
Top ``bus_west``                 272     478.6 ps  490.2 ps  504.6 ps
Top ``u_fusion/beat_q``          249     455.0 ps  482.8 ps  515.0 ps
``u_corr1`` cost port registers  64      492.8 ps  493.8 ps  494.8 ps
===============================  ======  ========  ========  ========

Functional-mode setup over port paths is -30.0 ps at SS on 5 endpoints
(worst ``scan_in[17]`` into ``u_corr0/u_ring_node/u_ring_node_sync/meta``).
That path takes 526 ps from the port to the SI pin: 251 ps in two HB4 hold
cells inside the partition and 198 ps in the partition's scan input buffer
behind a 156 ps edge from the top's input buffer, into a flop clocked
50.6 ps ahead of the reference register. Flat hold is met (+11.9 ps at SS,
+5.2 ps at FF); setup between registers is met (+144.3 ps).

Views
-----

``make -j2 views`` wrote every view of both levels into build/views/::

   clock_budget: engine FF: 0 unannotated and 0 partially annotated drivers, 1095 open (58 s)
   clock_budget: engine SS: 0 unannotated and 0 partially annotated drivers, 1095 open (63 s)
   views: written into build/views

Sign-off at ``47776df``
-----------------------

``make -j2 signoff`` in the same clone at ``47776df`` (03:32 to 04:15) ran
no layout stage and gave the same figures, compared with runs/signoff.csv::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pdaf_corr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=247.34 period_ns=1 setup_slack_ns=0.054071 hold_slack_ns=0.005211 ...
   SIGNOFF PASS pdaf_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The scan shift simulation and the clock slew check passed again, and flat
timing gave the same figures (13 of 15 target checks; boundary skew
missed), so ``make signoff`` exits with an error on the step
``flat-timing``. ``signoff run --only lock`` in the working checkout on this
build passed at both levels (2 of 2 items each).

Before and after
----------------

==============================  ==================================  ==================================
Item                            Run 31                              Run 32
==============================  ==================================  ==================================
Top clock pins over 60 ps       none (worst 51.9 ps SS)             none (worst 57.6 ps SS)
Partition sign-off              PASS, setup +6.1, hold +1.7 ps      PASS, setup +3.2, hold +3.6 ps
Top sign-off                    FAIL, port skew 50.3 ps at FF       PASS (47776df), setup +54.1, hold +5.2 ps
Top port skew                   50.3 ps at FF                       35.2 ps at FF
Scan shift simulation           both levels pass                    both levels pass
Skew over all core flops        116.9 ps SS, 84.5 ps FF             91.6 ps SS, 69.0 ps FF
Memory clock taps               2 of 28 outside (top)               0 of 28 outside (+33.6 to +43.3 ps)
Boundary skew                   -66.1 ps SS, -56.3 ps FF            -39.7 ps SS, +34.9 ps FF
Setup over port paths (func)    -34.4 ps on 7 endpoints             -30.0 ps on 5 endpoints
Flat hold                       met (+6.1 ps SS, +5.0 ps FF)        met (+11.9 ps SS, +5.2 ps FF)
Hand-off views                  stopped on the top's clock budget   written
==============================  ==================================  ==================================

Pictures: runs/images/pdaf_corr_routed_r32.png and
runs/images/pdaf_engine_routed_r32.png, each after its routed ECO.

Not met or not run
------------------

- Boundary skew: -39.7 ps at SS and +34.9 ps at FF against the 20 ps
  target, within the -49.0 ps bar; 309 of 877 pairs over 20 ps.
- Functional-mode setup over port paths: -30.0 ps at SS on 5 endpoints,
  worse than the -5.0 ps bar.
- The stage keys hold the checkout's absolute path for some settings (the
  final report's hook script), so a checkout at another path does not
  reuse an earlier build folder's stages; the second ``make signoff`` ran
  in the same clone for that reason.
