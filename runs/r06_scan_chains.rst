Run 6: scan chain count
=======================

Stitching the placed partition into five ``clk`` chains and one ``ring_clk``
chain, as first planned, stopped in the stitch script::

   Scan stitch: 4642 flops on clk in 5 chains need 929 per chain, more than 800

The specification's scan rule allows at most 800 flops a chain, one clock
domain each, so the chain count follows from the flop count. The partition
got a sixth ``clk`` chain (``scan_in``/``scan_out`` 7 bits) and the top fifteen
``clk`` chains of its own and one on ``ring_clk`` (44 top scan ports with the
28 partition chains). The stitch after global placement of the full flow
(commit fa3b69d) then gave::

   Scan stitch: 4642 flops on clk, 59 on ring_clk, 5 synchronizer first stages
   Scan stitch: chain  0 on clk       774 flops,   1733 um
   ...
   Scan stitch: chain  6 on ring_clk   59 flops,    129 um
   Scan stitch: 11583 flops on clk, 138 on ring_clk, 9 synchronizer first stages
   Scan stitch: chain 15 ends on u_ring_reset_sync/rst_sync_n$_DFF_P_ instead of a synchronizer first stage
   Scan stitch: chain  0 on clk       773 flops,   2235 um
   ...

The longest chain holds 774 flops in the partition and 773 at the top. On
copies of earlier placements the scan shift simulation (Verilator on cell
models from the kit's Liberty) flushed every chain of both levels, and failed
when one SI was tied low or the chain list was one flop short. It has not yet
run on the routed netlists.
