Run 30: clock slew repair that keeps the tree balanced
======================================================

Run 29's clock path slew repair sized drivers up and moved buffers after the
top's clock balance step, and nothing balanced the tree again. The top's
gated branch of ``u_fusion/g_port[3]`` came out about 60 ps early, so the
top's sign-off failed on port skew (75.5 ps at SS against 50 ps) and flat
skew over all core flops reached 141.4 ps at SS. Three memories of each
partition hung on long wires from one leaf net, which kept the partition's
last clock slew misses (86.1 ps) and routed them 5 to 14 ps later than the
tree step's estimate, so they led their flops by less than 30 ps at FF. The
top's scan shift simulation did not build, because the repair had sized
clock gates up to ICGx5, of which the simulation had no model.

Run 30 is one ``make -j2 signoff SIGNOFF_RECORD=--record`` from an empty
build folder at commit ``04504e7`` (21:57 to 01:11), followed by ``make
-j2 views``. Nothing in the flow's inputs changed while it ran: the top's
clock balance change of ``04504e7`` was in the checkout before the top's
tree step started (22:31), and was committed unchanged after it.

Changes
-------

=============  ==========================================================================
Commit         Change
=============  ==========================================================================
``601fc60``    Flow comments state the present behaviour without run history (no
               code change).
``d5aa3d2``    Models of ICGx2 to ICGx5 for the scan shift simulation.
``7bf76f9``    The clock slew repair records every register clock pin's arrival at
               SS and afterwards delays each branch that it left more than 4 ps early
               against its clock's median shift (``CLOCK_SLEW_SKEW_TOLERANCE``), by
               BUFx2 delay cells ahead of the branch's driving cell in the threshold
               voltage that comes nearest. The top repairs before its clock balance.
               The repair after the memory taps runs before the SDC is read again.
               Each memory's buffer is driven by a feed buffer at the tap. The
               partition's tree step aims its memories 45 ps ahead.
``04504e7``    The top's clock balance swaps the leaf buffer of late boundary
               registers for its SLVT twin.
=============  ==========================================================================

Before ``04504e7``, a version that moved late boundary registers to a new
buffer on the net above their leaf's parent was tried on run 29's placement
(tree step alone, scratch folder). Each new buffer loaded that net and
delayed the boundary registers below it, and only one of 46 moves lowered
the boundary registers' summed excess over 20 ps, so it was dropped.

Partition
---------

Stage times: tree 154 s, global route 136 s, detailed route 1,381 s, ECO
setup pass 1,790 s, hold pass 1,758 s. The tree step's first repair sized
eight drivers up and moved the root buffer 32.9 um, and the balance after it
found six branches 4.4 to 5.0 ps early, which no delay cell brought nearer::

   Clock balance after the slew repair: 472 of 4790 register pins more than 4.0 ps from their clock's median shift, offsets -5.2 to +3.9 ps

The feeds of three memories hang on ``clknet_1_1__leaf_clk`` and that of
``g_memory[1]`` on ``delaynet_10_clk``, and the memories led their flops
by 43.3 to 46.1 ps at FF by the estimate. After routing, the ECO's hold
pass measured::

   Memory lead: u_window_acc/g_memory\[0\].u_sram/u_macro 36.3 ps ahead of 520 registers
   Memory lead: u_window_acc/g_memory\[1\].u_sram/u_macro 44.4 ps ahead of 520 registers
   Memory lead: u_window_acc/g_memory\[2\].u_sram/u_macro 40.2 ps ahead of 520 registers
   Memory lead: u_window_acc/g_memory\[3\].u_sram/u_macro 40.0 ps ahead of 520 registers
   Memory lead: u_window_acc/g_memory\[1\].u_sram/u_macro delay cell ..., 44.4 to 35.9 ps ahead

The ECO's setup pass started at -5.38 ps (``chain_word[9]``) and met
setup. The mean register lies 257.5 ps from the ``clk`` pin at SS and
152.2 ps at FF (the abstract step, within the 260 ps budget). Sign-off::

   figures: ... power_mw=38.552 period_ns=1 setup_slack_ns=0.006138 hold_slack_ns=0.001701 ...
   SIGNOFF PASS pdaf_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock slew check passes all six items, with the worst pin at 59.0 ps at
SS (``clkbuf_leaf_51_u_window_acc/work_clk/A``), 51.2 ps at TT and 48.9 ps
at FF.

Top
---

Stage times: tree 1,066 s, global route 657 s (setup -11.1 ps at
``u_corr0/scan_en``), detailed route 1,772 s, ECO setup pass 2,082 s, hold
pass 2,001 s. The repair ahead of the balance left the register pins
within -18.1 to +14.5 ps of their clock's median shift, with the gated
``g_port[3]`` branch 3.9 ps late behind three delay cells. The balance::

   Clock balance: 45 of 45 leaf buffers swapped to SLVT for late boundary registers
   Clock balance balanced, slow: top registers 481.0 to 550.0, mean 511.7 ps; boundary -16.3 to 40.1 ps from the partitions, 407 pairs past 20 ps

The swaps moved the latest leaves' registers 4 to 6 ps earlier. The twelve
memories lay 36.6 to 42.8 ps ahead at FF by the estimate; after routing two
were late (below). Sign-off::

   figures: ... power_mw=247.32 period_ns=1 setup_slack_ns=0.045854 hold_slack_ns=0.005089 ...
   SIGNOFF PASS pdaf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Port skew, which failed in run 29's flow, passes. The clock slew check::

   clock-slew: pdaf_engine:electrical:slew/func/SS: 11 pins over; worst clkbuf_leaf_273_clock_top_regs/A 64.1 ps (at most 60 ps)
   clock-slew: pdaf_engine:electrical:slew/func/TT: 5 pins over; worst clkbuf_leaf_273_clock_top_regs/A 62.0 ps (at most 60 ps)
   clock-slew: pdaf_engine:electrical:slew/func/FF: 9 pins over; worst clkbuf_leaf_273_clock_top_regs/A 64.1 ps (at most 60 ps)

The shift mode gives the same. All eleven pins are leaf buffer inputs, on
``clock_slew_repeater_6`` (a copy of a tree buffer, BUFx24) and
``clkbuf_6_19__f_clock_top_regs`` (BUFx24), which the tree step's estimate
read under 55 ps. Six of them are leaf buffers that the balance swapped to
SLVT between the repair's passes.

Flat timing and scan
--------------------

The scan shift simulation passes at both levels. Flat timing meets 11 of
its 15 target checks::

   FAIL clock_skew/slow: 121.5 ps between late clock arrivals at 30516 flops of both levels (limit 100); earliest u_corr2/u_window_acc/tail[25]$_SDFF_PN0_/CLK 423.0, latest u_aligner/right_q[74]$_SDFF_PN0_/CLK 544.5
   PASS clock_skew/fast: 91.9 ps ...
   FAIL boundary_skew/slow: worst -68.4 ps from bus_west[220]$_DFF_P_/CLK to u_corr0/bus_out[220]$_DFF_P_/CLK through u_corr0/bus_in[220]; 539 of 877 top-partition flop pairs over 20 ps
   FAIL boundary_skew/fast: worst -57.5 ps ...; 423 of 877 top-partition flop pairs over 20 ps
   FAIL memory_lead/fast: 2 of 28 memories ... outside a lead of 30 to 50 ps ...; leads +23.0 to +41.9 ps

Late arrivals at SS by level, from the flat session's clock arrivals:

==============  ======  ========  ========  ========
Level           Flops   Earliest  Mean      Latest
==============  ======  ========  ========  ========
Top             11,596  450.6 ps  485.3 ps  544.5 ps
``u_corr0``     4,730   430.8 ps  484.9 ps  528.2 ps
``u_corr2``     4,730   423.0 ps  477.1 ps  520.5 ps
==============  ======  ========  ========  ========

The means meet, and the skew comes from the spread of each tree: the
partition's flops span 97 ps and the top's 94 ps, and the earliest
partition flop and the latest top flop lie 121.5 ps apart. Of ``u_corr0``'s
300 earliest flops most are ungated (``left_line``, ``right_plus_short``,
the window accumulator's ``head``, ``middle`` and ``tail``), and of its 300
latest 290 sit behind clock gates (the lanes' ``line_sum_short`` and
``line_sum_long``, the cost port's ``staged_data``, the window buffers) and
10 are the cost port's beat and word counters.

Boundary skew has one cause on every bus pair. The top's 272 ``bus_west``
registers that launch into ``u_corr0``'s ``bus_in`` arrive at 502.4 to
540.3 ps (mean 522.0 ps), 37 ps after the top's mean register, and
``u_corr0``'s ``bus_out`` registers that capture them at 471.4 to 488.7 ps,
around the partition's mean. The top's registers that capture the
partitions' ``bus_out`` lie 19 ps after the top's mean on average. The
balance step measures the boundary against the partition's mean register
and estimates 40.1 ps for the latest pair at SS, and routing adds the rest.
The SLVT leaf buffers took about 5 ps off the latest leaves, which is short
of the 37 ps by which the bus registers trail.

Functional-mode setup over port paths is -21.1 ps at SS on 5 top scan
inputs (``scan_in[28]`` into ``u_corr1/u_cost_port/cost_data[51]``), paths
that carry data only in shift mode, where they meet. The late memories are
the top's: ``u_window_stats/u_memory`` leads by 23.0 ps (40.2 ps at the tree
step, on ``delaynet_6_clk``) and ``u_aligner/g_row_buffer[4].u_above`` by
29.7 ps (36.6 ps); the ECO leaves a late memory alone. All sixteen partition
memories lead by 34.3 to 40.4 ps.

Before and after
----------------

==============================  ==================================  ==================================
Item                            Flow of ``7ca3874``                 Run 30
==============================  ==================================  ==================================
Partition sign-off              PASS, setup +3.5, hold +3.9 ps      PASS, setup +6.1, hold +1.7 ps
Top sign-off                    FAIL, port skew 75.5 ps at SS       PASS, setup +45.9, hold +5.1 ps
Scan shift simulation           top does not build                  both levels pass
Skew over all core flops        141.4 ps SS, 108.3 ps FF            121.5 ps SS, 91.9 ps FF
Memory clock taps               12 of 28 outside 30 to 50 ps        2 of 28 outside (top)
Boundary skew                   -50.8 ps SS, -47.5 ps FF            -68.4 ps SS, -57.5 ps FF
Setup over port paths (func)    -21.6 ps on 3 endpoints             -21.1 ps on 5 endpoints
Clock pins over 60 ps           partition 3, top 15 at SS           partition 0, top 11 at SS
Flat hold                       met                                 met (+11.8 ps SS, +5.3 ps FF)
==============================  ==================================  ==================================

The first column gives the figures of the flow of commit ``7ca3874`` built
to sign-off from an empty build folder outside the runs recorded here; run
29 itself reached the top's detailed route only.

Pictures: runs/images/pdaf_corr_routed_r30.png and
runs/images/pdaf_engine_routed_r30.png, each after its routed ECO.

Not met or not run
------------------

- Skew over all core flops at SS (121.5 ps against 100 ps), boundary skew
  (-68.4 ps at SS, worse than run 26's -49.0 ps), functional-mode setup over
  port paths (-21.1 ps, worse than run 28's -5.0 ps), two of the top's
  memory taps, and the top's clock path slew (11, 5 and 9 pins at SS, TT
  and FF). These are in the README's status and in signoff/pending.
- The balance after the repair is judged on the placement estimate at SS.
  Branches that the repair makes late (a repeater or a copy adds a stage)
  are reported, not mended; at the top they reach +14.5 ps.
- The top's tree step aims its memories 40 ps ahead, and its routed
  memories lost up to 17 ps against the estimate.
