Run 7: partition to GDS and its first whole sign-off run
========================================================

The partition ran from synthesis to GDS at commit fa3b69d in 90 minutes on 8
threads, 69 of them in detailed routing (17 iterations to 2 violations, then
47 more that did not remove them). Global routing had no overflow (M2 26%, M3
30%, M4 27% of the resources). The tree was built with the memory clock pins
held back and then hung on taps through a buffer each::

   Memory clock: ...g_memory[0]... at 142.2 ps at FF, 20.0 ps ahead of its 520 flops, from clk_regs
   Memory clock: ...g_memory[1]... at 117.6 ps at FF, 44.7 ps ahead of its 520 flops, from clknet_leaf_2_clk
   Memory clock: ...g_memory[2]... at 150.8 ps at FF, 18.4 ps ahead of its 520 flops, from delaynet_1_clk
   Memory clock: ...g_memory[3]... at 135.7 ps at FF, 33.7 ps ahead of its 520 flops, from clknet_leaf_4_clk

Two of the four memories are less than the planned 30 ps ahead. Hold repair
after the tree inserted 2,950 buffers and delay cells (1,353 on the trial tree
without the chains, 4,542 before the HB delay cells were freed), most of them
on scan paths from one flop's QN to the next SI.

The whole sign-off run (``signoff run signoff/pdaf_corr.toml``) said::

   SIGNOFF FAIL pdaf_corr (not signed off): 22 passed; failed: crossings, routing, slack, clocks, electrical, record
   fail unlisted/func: 27 crossings with no [[crossing]] entry
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[5], scan_out[6]
   fail setup/func/SS: -0.047143 ns (at least 0), cost_ready to u_cost_port/u_staging_gate/u_icg/ENA; 7 of 10500 endpoints miss
   fail hold/func/FF: -0.018189 ns (at least 0), rst_n to core_reset_n$_DFF_P_/D; 118 of 10500 endpoints miss, by 0.9028 ns in all
   fail slew/func/TT: 91.964 ps (at most 60), chain_word[51]$_DFF_P_/CLK; 1 of 4701 pins over
   fail rules/Metal_Spacing/M4: 2 ... u_window_acc/read_data[768] at 34.312 134.856 um, ... read_data[256] at 87.660 134.856 um

Everything else passed: lock, placement, size, structure, design, bench,
coverage (98.8% of lines, 99.3% of branches), grid, equiv, rtl, macros,
parasitics, corners, mutants, lvs, exceptions, constrained, gatesim, sdc,
power (37.5 mW), ir (0.38% static drop) and drc (no marker beyond the stock
blocks' rules). The record check needs a committed row of figures.

Diagnosis and fixes:

- Crossings: every one is in the ring node's hand-overs. They are listed in
  the partition's sign-off configuration by scheme, with reasons.
- Port buffers: the stitch drove each ``scan_out`` from the last flop's QN net,
  which also feeds logic. The stitch now places a buffer at each scan output,
  and the ECO inserts one on this database.
- Setup at the staging clock gate: ``cost_ready`` reaches the gate's enable in
  120 ps, but the gate is clocked 120 ps ahead of the reference register,
  because the tree builder started the register tree with four delay buffers
  to meet the gates' estimated insertion. The port budget leaves only 300 ps
  inside, so ``cost_ready`` now keeps 400 ps (plan, Partition port budgets).
- Hold at the reset and bus ports: the port registers on late branches of the
  tree need more than the 40 ps of minimum delay, and the flow's repair stopped
  at 15 ps of margin measured against the estimated parasitics. The ECO
  repairs hold on the extracted parasitics.
- Clock slew: one flop at the end of a long leaf wire; the ECO repairs the
  clock nets.
- M4 spacing at two memory pins: the ECO routes both nets again.

Figures of the run: 32,580 placed cells (4,451 um2 of cells), utilization
49.6% of the 122 x 183 um outline, 262 mm of wire and 310,546 vias. The mean
register clock arrival from the ``clk`` pin is 306 ps at SS, 222 ps at TT and
175 ps at FF, with 91 ps of skew (sign-off's figure).

.. image:: images/pdaf_corr_routed.png
   :width: 400
