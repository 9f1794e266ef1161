Run 18: every stage rebuilt from an empty build folder, release 1.1
===================================================================

The folder of built stages was empty at the start of this run, so ``make``
rebuilt both levels from synthesis. Two inputs had changed since release 1.0:
the partition SDC now states the clock latency budget that the routed
partition measured (285 ps at SS, the mean of 283.2 ps rounded up to 5 ps,
with the table of earliest, mean and latest arrivals of its registers and
memories at SS and FF), and the partition's abstract step now also fails on
a budget more than 20 ps above its tree. Neither changes a timing command:
the budget is read only by the abstract step. The ECO script gained a hook
for a level's own steps (none is on in this run), and the top's repeater
step below.

Commands: ``make -j2 signoff-pdaf_corr pdaf_engine-gds``, then ``make -j2 -k
signoff`` and ``make -j2 views``, with the thread count pinned at 8 per
stage. On this machine the whole chain took about 2 h 15 min (partition
route 22 min, top route 30 min, top ECO 18 min, top sign-off 42 min).

Reproduction
------------

Every figure of both levels equals run 16's, to the last digit that sign-off
prints, so the stages repeat exactly at a fixed thread count:

======================  ===================  ===================
Figure                  pdaf_corr            pdaf_engine
======================  ===================  ===================
setup, worst            +20.4 ps (SS)        +7.6 ps
hold, worst             +0.8 ps (FF)         +5.3 ps
placed cells            33,539               58,388
cell area               4,562.8 um2          9,083.4 um2
power                   37.6 mW              242.3 mW
verdict                 SIGNOFF PASS, 29     SIGNOFF PASS, 30
======================  ===================  ===================

The partition's ECO again gave the leaf ``clkbuf_leaf_70_clk_regs`` its own
driver (hold at ``core_reset_n`` and ``load`` -15.6 and -15.7 ps to +17.3 ps
by the flow's estimate) with 196 delay cells; the top's ECO again added 28
delay cells. The partition's abstract read 283.0 ps at SS and 167.6 ps at FF
to the mean register, within the new budget.

The budget check was seen to fail on bad inputs, on the rebuilt partition
(``LATENCY_BUDGET`` set for the abstract step)::

   budget 320: Error: abstract.tcl, 87 the partition's clock latency budget (320 ps) lies more than 20 ps above its tree (283.0 ps)
   budget 270: Error: abstract.tcl, 87 the partition's clock latency exceeds its budget

``make -j2 -k signoff`` ended (``build/signoff_logs``)::

   SIGNOFF PASS pdaf_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdaf_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   targets: 10 passed, 5 failed
   signoff-pdaf_corr: 0
   signoff-pdaf_engine: 0
   scan-shift: 0
   flat-timing: 1

``signoff run --release`` (each with its own ``--out``) then passed on the
same databases: ``SIGNOFF PASS pdaf_corr: 29 passed`` and ``SIGNOFF PASS
pdaf_engine: 30 passed``.

Flat timing gives run 17's figures again: skew 158.0 ps at SS and 126.4 ps
at FF (limit 100), boundary skew -73.3 ps at SS (653 of 877 pairs over
20 ps), one memory tap at +29.4 ps, the partitions' mean arrivals within
6.8 ps, insertion 574.4 ps, and functional-mode setup -135.7 ps on six top
scan inputs into the partitions' first scan flops. The routed pictures of
run 16 stand for this run, since the databases are the same.

Top pin repeaters, first try (failed)
-------------------------------------

The top's ECO got a step (flow/pdaf_engine/eco_pin_buffers.tcl) that puts
repeaters on top nets into partition input pins whose edge at SS is over
100 ps: a BUFx4 every 60 um along a Manhattan path from the driver, the last
2 um outside the partition beside the pin. On the routed top it put 169
repeaters on 96 nets (scan inputs, ``rst_n``, ``ring_rst_n``, ``cfg_load``,
``cost_ready``, ``chain_in``, ``ring_in`` and ``u_corr0``'s ``bus_in``). The
slow pass then failed its own check after routing::

   ECO after (slow): worst setup -5.27, 2 endpoints below 0
   ECO      -5.27 ps  u_corr3/scan_in[2]
   ECO      -0.79 ps  scan_out[26]

Two causes, read from the paths on the failed database and its extraction:

- The partition's timing view gives ``scan_in`` a setup time of 11.6 ps
  whether its edge is 344 ps or 14.5 ps, so the top's view sees only the
  repeaters' cost. On ``scan_in[39]`` to ``u_corr3/scan_in[2]`` the four
  repeaters took about 50 ps each at SS, and the path lost 105 ps of slack
  where the wire alone had cost 114 ps. The gain is inside the partition,
  where the slow edge slows the first delay cell, and only flat timing sees
  it.
- The last repeater of each net sat 0.3 um from the trunk buffer at the
  partition's clock pin (``clock_trunk_u_corr1`` and the others, one row
  below each partition), and the router moved the trunk's wires there:
  ``clock_trunk_west_net`` grew from 15.9 to 22.9 fF and ``u_corr1``'s clock
  pin came 14 ps later, which took ``scan_out[26]`` from -0.8 to -15.0 ps in
  this session's view.

The step is now off by default (``PDAF_ENGINE_PIN_REPEATERS`` = 1 turns it
on), so release 1.1 has the top's ECO of release 1.0.
