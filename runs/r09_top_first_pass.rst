Run 9: top to GDS, its whole sign-off run, and flat timing
==========================================================

The top was placed on the placed partition's views and built its tree,
routing and GDS on the views of run 7's finished partition (commit fa3b69d for
the flow, the views written one corner per session without the clock port's
driving cell). The tree builder took the four partition clock pins on its
macro tree with the insertion delay of the views. The twelve top memories
were hung on taps of the register tree, and came out 21 to 39 ps ahead of
their flops at FF for the row buffers of pairs 0 to 2 and the statistics
memory, and 7 to 11 ps behind for pairs 3 and 4 and the mask line memory.
Hold repair inserted 4,156 buffers after the tree and 366 at global route.
Global routing had no overflow (M2 10%, M3 7%, M4 9%), and detailed routing
ended with no violation after 66 minutes on 8 threads.

The whole sign-off run (``signoff run signoff/pdaf_engine.toml``), with the
partition's run at its figures, gave::

   OPEN  size         fail cells: 47428 cells (at most 42000) [open: ...]
   FAIL  electrical   fail slew/func/SS: 157 pins over; worst u_window_stats/u_noise_weight/scaled_slice2[10]$_DFF_P_/SE 0.6185 ns (at most 0.32)
                      fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[10], scan_out[5], ...
   FAIL  slack        fail hold/func/FF: -0.002726 ns (at least 0), scan_in[7] to u_fusion/u_result_fifo/g_entry[2].word[19]$_DFF_P_/SI; 4 of 25624 endpoints miss
   FAIL  clocks       fail slew/func/TT: 88.564 ps (at most 60), u_fusion/beat_q[69]$_DFF_P_/CLK; 5 of 11721 pins over
   FAIL  rtl          fail registers: 80 of 11758 registers' next states differ from the RTL: u_aligner.chain_left[30], ...
                      note: 123 registers of the RTL have no partner: u_aligner.right_q[1][27], ...

The verdict was FAIL on rtl, slack, clocks, electrical and levels (the
partition's own run of the same layout says FAIL), with size open; drc passed
on 337 of the die's 1,682 windows with the memories as black boxes, and took
58 of the run's 60 minutes. Setup was met at every corner in both modes, on
the partitions' views (+50.3 ps). Lock,
placement, design, structure, bench, equiv, coverage, grid, parasitics,
corners, crossings (after the top's entries were listed), gatesim, macros,
power and mutants passed. The first attempt of the run crashed in the timing
sessions, because the partition's typical view was still the one written
before the scan ports were widened (``pdaf_corr_TC.lib lacks scan_in[6]``);
the top's flow builds only the slow and fast views, so the typical one is now
a prerequisite of the sign-off target.

The rtl check compares the final netlist with the RTL register by register;
synthesis merged 123 equal registers of the aligner under other names, and
every difference comes through them. Equivalence with the synthesized
netlist passes. Synthesis must keep their names, or they must be listed as
retimed. The top's static IR check passed with the supplies ideal over its
26 M9 pin shapes, not at bump positions.

The scan enable reaches 157 SE pins of the top with up to 0.62 ns of slew: the
flow leaves ``scan_en`` free and no stage rebuffers it, so it needs a planned
buffer tree, as the placed run already showed. The scan outputs lack their
buffers for the same reason as in run 7.

Flat timing (``scripts/flat_timing.sh``, both netlists of the sign-off runs,
the partition's SPEF read for each copy) and the targets
(``scripts/targets.py``):

=====================================  ========  ========  =========
Figure                                 SS        FF        Target
=====================================  ========  ========  =========
Setup WNS, func and shift              0.0 ps    0.0 ps    0
Hold WNS, register to register        -38.8 ps  -38.8 ps  0
Skew over all clk flops, both levels   182.3 ps  136.6 ps  100 ps
Insertion delay                        645.9 ps  407.8 ps  595 ps
Partition latency matching             21.9 ps   10.9 ps   15 ps
Boundary registers against partition   104.2 ps  77.1 ps   20 ps
=====================================  ========  ========  =========

Of the 133 register-to-register hold misses at FF, 128 cross a partition
boundary, the worst from ``u_corr3``'s bus station into the top's east bus
registers, which are clocked 71 ps later at FF. With the port paths counted
the flat hold WNS is -43.8 ps (402 endpoints); their budgets count from the
mean of both levels' registers there, earlier than the top's own mean, so they
read worse than in the top's own run.

SLVT is 20.9% of the top's cells and 20.5% of the partition's, hold buffers
4.2% and 6.7% of the cell area, the routed partition fills 49.6% of its core,
and the bus passes 6 register stages from ``bus_in`` to ``bus_out``.

Diagnosis. The partition's own tree reaches its registers at about 306 ps at
SS, four delay buffers of it only balancing the clock gates' estimate, and the
top's trunk adds about 200 ps before the partition pins, so the top registers
end up to 646 ps from the pin. The top's cost port receivers are clocked about
100 ps after the partition's cost registers, and the bus input registers up
to 54 ps before the partition's stations. Both need the tree built to the
plan: a partition tree without the balancing delay, a trunk that reaches the
four partition pins and the boundary registers from one point, and memory taps
chosen after the trunk.

.. image:: images/pdaf_engine_routed.png
   :width: 600
