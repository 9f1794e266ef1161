Run 20: memory clock taps settled one at a time, and top pin repeaters with stronger drivers (not completed)
============================================================================================================

Two changes were tried through ``make -j2 -k signoff`` at 8 threads: the
memory clock taps settled one memory at a time after the tree
(``MEMORY_CLOCK_SETTLE``, flow/lib/post_cts.tcl), for the one memory tap
that release 1.1 misses (u_long of row buffer 4, 29.4 ps at FF against 30
to 50 ps), and the top's pin repeaters with every weaker buffer that drives
a repeated net upsized to BUFx4 (``ECO_PIN_REPEATER_DRIVER``), for the
functional-mode scan input miss. Neither reached sign-off. Both are off by
default at the commit that records this run, so ``make`` gives release
1.1's databases again.

Cause of the memory tap miss
----------------------------

The tap step tries up to four tap nets for all memories at once, keeps the
best try of each and restores those nets together. The memories share
talkers and tap nets, so the restored set is one that no try measured. The
top's tree of run 18, from its log::

   Memory clock: u_aligner/g_row_buffer\[4\].u_long/u_macro try 0 from clknet_5_6_0_clock_top_regs, 39.6 ps ahead
   Memory clock: u_aligner/g_row_buffer\[4\].u_long/u_macro try 3 from clknet_5_6_0_clock_top_regs, 31.7 ps ahead
   Memory clock: u_aligner/g_row_buffer\[4\].u_long/u_macro at 256.2 ps at FF, 29.0 ps ahead of its 138 flops

The delay rounds that follow only delay early memories, so a late one
stays late.

The fix: after the restore each memory is settled in turn, with the
parasitics estimated after each edit. A late memory loses one of its own
delay cells or moves to a tap that starts it early; an early one gets delay
cells while each brings it nearer 40 ps; an edit that leaves it further
off is taken back.

Partition
---------

The partition's tree with the settle step put its four memories 36.9 to
43.3 ps ahead at FF by the flow's estimate (release 1.1: 33.2 to 37.5). Its
routed ECO then failed::

   ECO before (fast): worst hold -25.49, 45 endpoints below 0
   ECO: 186 delay cells, 0 endpoints still under 5 ps before routing
   ECO: DRT-1231 on u_window_acc/_00328_, wires destroyed and routing again
   Error: eco.tcl, 662 ECO failed at the fast corner: 284 routing violations; targeted misses left at core_reset_n$_DFF_P_/D; 1 endpoints below 0

The cause of the larger hold misses after routing was not looked into. The
partition keeps the released delay rounds (``MEMORY_CLOCK_SETTLE`` unset),
and its run 18 results were put back into the build folder. The stage keys
were written again for the new flow files without running the stages, since
the partition's code path is the released one line for line; that was
reasoned from the code, not shown by a rebuild. ``signoff run
signoff/pdaf_corr.toml`` on those databases: SIGNOFF PASS, 29 passed, setup
+20.4 ps, hold +0.8 ps, the same as release 1.1.

Top
---

The top's tree with the settle step (from commit 14b97ea), from the log::

   Memory clock: u_aligner/g_row_buffer\[4\].u_long/u_macro from clknet_5_6_0_clock_top_regs to clknet_3_1_1_clock_top_regs, 31.9 to 49.7 ps ahead
   Memory clock: u_aligner/g_row_buffer\[4\].u_long/u_macro delay cell memory_clock_delay_6_memory_clock_buffer_9, 49.7 to 39.7 ps ahead

All twelve top memories came out 36.0 to 43.0 ps ahead at FF by the flow's
estimate (run 18: 29.0 to 45.0 ps). An earlier try of the same step, which
took back a move that started a memory early, left this memory at 31.9 ps.
The clock balance figures of the tree equal run 16's (top registers 498.5 to
645.9 ps at SS). Global route: worst setup +34.5 ps, hold +10.0 ps after
repair. Detailed routing took 34 minutes.

The top's ECO then put 125 repeaters on 97 partition input nets and upsized
26 buffers that drive such nets (18 top input buffers from BUFx2 and eight
placement buffers). Its first detailed route ran 64 iterations and stopped
at 166 violations (M1 spacing 50, M2 spacing 95, the rest on M3, M4 and V4),
after a DRT-1231 retry on ``u_fusion/g_port[0].long_fifo``::

   ECO after (slow): worst setup met, 0 endpoints below 0
   Error: eco.tcl, 662 ECO failed at the slow corner: 166 routing violations

Where the violations lie was not looked into; run 19, with the same
repeaters and no upsizing, routed clean. No routed picture was drawn for
this run, since the ECO wrote no final database. The top's memory taps were
therefore not measured by flat timing, and the memory tap miss stays open
with its release 1.1 figure. The next run is the settle step at the top
with the ECO as released (no repeaters).
