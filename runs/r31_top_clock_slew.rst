Run 31: the top's clock path slew with margin at the tree and a routed repair
==============================================================================

Run 30's top failed the project's clock slew check on 11 leaf buffer
inputs at SS (worst ``clkbuf_leaf_273_clock_top_regs/A`` 64.1 ps against
60 ps), 5 at TT and 9 at FF, in both modes. All were on two BUFx24 nets that
the tree step's placement estimate read under its 55 ps target, so routing
made them up to 9 ps slower than the estimate.

Run 31 is one ``make -j2 signoff SIGNOFF_RECORD=--record`` from an empty
build folder (14:33 to 18:55). It started from commit ``fb6d910``; the
top's tree setting of ``5a92130`` was in the checkout before any stage
started, and the top's ECO script of ``728e45a`` before the top's ECO took
its key at 16:42 (the partition's stages do not read either file). Its
inputs are those of ``728e45a``. ``make -j2 views`` followed and stopped
(below).

Changes
-------

=============  ==========================================================================
Commit         Change
=============  ==========================================================================
``5a92130``    The top's tree step keeps its clock pins 12 ps under the SDC's clock
               path limit (``CLOCK_SLEW_MARGIN``, 48 ps); the partition keeps 5 ps.
``728e45a``    The top's routed ECO, in its slow pass, takes clock pins over 57 ps at
               SS on the extracted block: drivers one size up a round, and leaf
               buffer inputs on a largest-size buffer's net to a copy of that driver
               halfway toward them. The constraints are read again after the edit.
=============  ==========================================================================

Before ``728e45a`` was committed, the ECO step ran in a scratch session on
this run's routed partition with its target lowered to 32 ps, to exercise
the driver copies: 21 copies, and the placement legalised.

Partition
---------

The partition's inputs equal run 30's, and its figures are the same::

   SIGNOFF PASS pdaf_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +6.1 ps at SS, hold +1.7 ps at FF, 38.55 mW. Stage times: ECO setup
pass 2,218 s, hold pass 2,537 s.

Top
---

Stage times: tree 1,323 s, global route 532 s, detailed route 2,585 s, ECO
setup pass 3,028 s, hold pass 2,549 s. The tree step's first repair, at
48 ps::

   Clock slew: 14 pins over 48 ps after repair
   Clock balance after the slew repair: 6690 of 11739 register pins more than 4.0 ps from their clock's median shift, offsets -15.5 to +15.6 ps
   Clock balance: 38 of 38 leaf buffers swapped to SLVT for late boundary registers
   Clock balance balanced, slow: top registers 477.9 to 549.2, mean 507.5 ps; boundary -19.4 to 38.1 ps from the partitions, 335 pairs past 20 ps

The repair after the memory taps left no pin over 48 ps. On the routed and
extracted block the ECO found one pin over 57 ps::

   ECO clock slew: 1 clock pins over 57.0 ps at SS
   ECO clock slew:   clkbuf_leaf_782_clock_top_regs/A                             58.9 ps
   Clock slew: copy eco_clock_slew_0/Y from clkbuf_6_9__f_clock_top_regs/Y to 1 buffers, worst was 58.9 ps
   ECO check: 0 clock pins over the SDC's clock path limit of 60 ps

Sign-off::

   figures: ... power_mw=247.39 period_ns=1 setup_slack_ns=0.052678 hold_slack_ns=0.005036 ...
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/FF/clk: 0.050305 ns (at most 0.05), bus_west[244]$_DFF_P_/CLK at 0.3219, mean 0.2716; 12 of 669 port registers over
   SIGNOFF FAIL pdaf_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Port skew reads 49.8 ps at SS and 49.6 ps at TT, within the limit, and
50.3 ps at FF. The latest port registers are the ``bus_west`` registers
that also set the boundary skew. The item now stands in signoff/pending; a
run of ``signoff run signoff/pdaf_engine.toml --only clocks`` with that row
reported ``OPEN clocks`` on this run's layout.

The clock slew check::

   pdaf_engine:electrical:slew/func/SS pass, worst clkbuf_leaf_25_u_fusion/g_port[0].fifo_clk/A 51.9 ps (at most 60 ps), 15105 clock pins
   pdaf_engine:electrical:slew/func/TT pass, worst clkbuf_leaf_271_clock_top_regs/A 48.9 ps (at most 60 ps), 15105 clock pins
   pdaf_engine:electrical:slew/func/FF pass, worst clkbuf_leaf_271_clock_top_regs/A 50.1 ps (at most 60 ps), 15105 clock pins

The shift mode gives the same, and the partition's six items pass as in
run 30 (worst 59.0 ps at SS).

Flat timing and scan
--------------------

The scan shift simulation passes at both levels. Flat timing meets 11 of
its 15 target checks::

   FAIL clock_skew/slow: 116.9 ps between late clock arrivals at 30516 flops of both levels (limit 100); earliest u_corr2/u_window_acc/tail[25]$_SDFF_PN0_/CLK 424.1, latest u_aligner/right_q[61]$_SDFF_PN0_/CLK 541.0
   FAIL boundary_skew/slow: worst -66.1 ps from bus_west[220]$_DFF_P_/CLK to u_corr0/bus_out[220]$_DFF_P_/CLK through u_corr0/bus_in[220]; 476 of 877 top-partition flop pairs over 20 ps
   FAIL memory_lead/fast: 2 of 28 memories ... outside a lead of 30 to 50 ps ...; leads +28.4 to +44.0 ps
   PASS clock_skew/fast: 84.5 ps ...
   FAIL boundary_skew/fast: worst -56.3 ps ...; 407 of 877 top-partition flop pairs over 20 ps

Late arrivals at SS by level, from the flat session's clock arrivals:

==============  ======  ========  ========  ========
Level           Flops   Earliest  Mean      Latest
==============  ======  ========  ========  ========
Top             11,596  453.6 ps  481.3 ps  541.0 ps
``u_corr0``     4,730   429.5 ps  483.6 ps  526.9 ps
``u_corr2``     4,730   424.1 ps  478.2 ps  521.6 ps
==============  ======  ========  ========  ========

The top's 272 ``bus_west`` registers arrive at 502.8 to 536.4 ps (mean
518.8 ps), 37 ps after the top's mean register. Functional-mode setup over
port paths is -34.4 ps at SS on 7 top scan inputs (worst ``scan_in[18]``
into ``u_corr0/u_ring_node/cfg_working[9]``), paths that carry data only in
shift mode, where they meet. The late memories are the top's:
``u_aligner/g_row_buffer[2].u_long`` leads by 28.4 ps (35.8 ps at the tree
step) and ``u_window_stats/u_memory`` by 29.9 ps (43.7 ps). Flat hold is
met (+6.1 ps at SS, +5.0 ps at FF).

Views
-----

``make -j2 views`` wrote the partition's clock budgets and stopped on the
top's::

   clock_budget: engine FF: 13 unannotated and 0 partially annotated drivers, 1095 open (66 s)
   Error: clock_budget.tcl, 115 13 unannotated and 0 partially annotated drivers, more than 8

The 13 drivers are tree buffers with no load (``clkbuf_0_u_fusion/beat_clk``,
``clkbuf_2_1_0_clock_top_regs``, ``clkbuf_6_21__f_clock_top_regs`` and
others): the clock slew repair moved every load of each to copies of it
and left the buffer on its input net. No hand-off view of run 31 was
written.

Before and after
----------------

==============================  ==================================  ==================================
Item                            Run 30                              Run 31
==============================  ==================================  ==================================
Top clock pins over 60 ps       11 SS, 5 TT, 9 FF (64.1 ps)         none (worst 51.9 ps SS)
Partition sign-off              PASS, setup +6.1, hold +1.7 ps      PASS, the same
Top sign-off                    PASS, setup +45.9, hold +5.1 ps     FAIL, port skew 50.3 ps at FF
Scan shift simulation           both levels pass                    both levels pass
Skew over all core flops        121.5 ps SS, 91.9 ps FF             116.9 ps SS, 84.5 ps FF
Memory clock taps               2 of 28 outside (top)               2 of 28 outside (top)
Boundary skew                   -68.4 ps SS, -57.5 ps FF            -66.1 ps SS, -56.3 ps FF
Setup over port paths (func)    -21.1 ps on 5 endpoints             -34.4 ps on 7 endpoints
Flat hold                       met (+11.8 ps SS, +5.3 ps FF)       met (+6.1 ps SS, +5.0 ps FF)
Hand-off views                  written                             stopped on the top's clock budget
==============================  ==================================  ==================================

Pictures: runs/images/pdaf_corr_routed_r31.png and
runs/images/pdaf_engine_routed_r31.png, each after its routed ECO.

Not met or not run
------------------

- The top's port skew at FF (50.3 ps against 50 ps), in signoff/pending.
- The hand-off views: the top's clock budget stops on 13 tree buffers that
  the clock slew repair left without loads.
- Skew over all core flops at SS, boundary skew, functional-mode setup
  over port paths and two of the top's memory taps, as in run 30, in the
  README's status and in signoff/pending.
- The routed ECO's clock slew step was exercised on the partition's
  database in a scratch session and on this run's top, where it made one
  copy; its repeater-free rule leaves register, memory and clock gate pins
  to the tree step.
