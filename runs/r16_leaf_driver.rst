Run 16: a driver of its own for the partition's south port leaf, and the top's tree rebuilt
===========================================================================================

Both levels were taken on from their routed databases: the partition's
routed ECO ran again on run 12's routed partition, and the top was built
again from its clock tree (on run 13's placement) with the clock-balance,
far-sinks and ECO changes that run 15 called for. The flow is that of commit
``b5d89b6`` for the partition's ECO; the top's tree and routing ran from
``f7ddf77`` and its ECO from ``4b3c966``, which only leaves the partition
pin step below switched off.

Partition hold: the cause
-------------------------

Runs 12 and 14 left hold at FF at -14.8 ps on ``rst_n`` to
``core_reset_n`` and ``cfg_load`` to ``load``. Both registers sit at the
south edge on ``clkbuf_leaf_70_clk_regs``, the far end of
``clknet_3_2_0_clk_regs``, whose BUFx12 at (68.7, 42.9) um drives twelve
leaves over a span of 55 x 40 um, four of them at the east edge. The run 12
capture path at FF, from sign-off's report::

   38.1319    15.6617   21.3520  158.9716 ^ clkbuf_3_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
              88.2126   28.3285  187.3001 ^ clkbuf_leaf_70_clk_regs/A (BUFx12_ASAP7_75t_L)
    6.3769    11.7912   27.0774  214.3775 ^ clkbuf_leaf_70_clk_regs/Y (BUFx12_ASAP7_75t_L)

The wire to the leaf adds 28.3 ps (an Elmore delay of 27.2 ps from the
extracted RC: 1,578 ohm to the leaf, under the load of the far leaves) and
leaves an 88 ps edge, which makes the leaf itself take 27 ps instead of
about 16. The wire delay is the same at both corners, while the rest of the
tree scales with the cells, so the two registers are clocked late at FF and
early at SS against the mean. Their setup at SS kept 21.5 and 19.1 ps, so
the combined window of the two checks was 5 to 7 ps. A clock shift moves hold
at FF and setup at SS by about the same amount, and an HB delay cell costs
about three times more at SS than it gives at FF (HB4xp67: 34 ps at FF,
105 ps at SS), which is why the delay-cell pass (runs 12 and 14) and the
band pass (run 14) could not close them.

The fix, in the routed ECO (``flow/lib/eco.tcl``, ``split_far_leaves``)
--------------------------------------------------------------------------

Where the hold pass leaves an endpoint alone for its setup, and its leaf
buffer sits more than 15 ps (``ECO_LEAF_WIRE``) of wire behind its parent,
the leaf gets a driver of its own: a copy of the parent buffer beside the
parent, driven by the parent's input. Its registers are then clocked
earlier at both corners, and the setup that this costs at SS comes back by
downsizing the delay cells on their input paths, which give back about 2.5
times (``ECO_DELAY_CELL_RATIO``) at SS what they take at FF. The split is
kept only where each register keeps 10 ps of hold by the flow's estimate and
10 ps of setup by that ratio; the ECO's check pass then measures setup at SS
on the routed result. Before the run the same edit was timed on run 12's
sign-off parasitics (the new net without wire): hold at FF -14.8 to +36 ps
with the clone alone, setup at SS 21.5 to -28 ps, and 23.0 and 43.2 ps with
the two HB4 cells downsized.

From the ECO's hold pass (flow extraction)::

   ECO: leaf clkbuf_leaf_70_clk_regs of 2 hold misses sits 28.3 ps of wire behind clkbuf_3_2_0_clk_regs
   ECO:   load$_DFF_P_/D: hold -15.7 -> 17.3 ps at FF, setup at SS 15.0 -> about 11.2 ps
   ECO:   core_reset_n$_DFF_P_/D: hold -15.6 -> 17.3 ps at FF, setup at SS 15.7 -> about 12.4 ps
   ECO:   delay cell hold4504 from HB4xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_R
   ECO:   delay cell hold4503 from HB4xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_R
   ECO: clkbuf_leaf_70_clk_regs driven by eco_leaf_driver_0 beside clkbuf_3_2_0_clk_regs
   ECO after (fast): worst hold met, 0 endpoints below 0
   ECO before (slow): worst setup met, 0 endpoints below 0

The flow's estimate of 17.3 ps was optimistic: sign-off reads +0.8 ps on
``core_reset_n``, since the new clock net had no wire in the estimate.

Partition results
-----------------

Whole sign-off run of the partition (``make signoff-pdaf_corr``):

================  ====================  ====================  ======
Figure            Runs 12 and 14        Run 16                Limit
================  ====================  ====================  ======
setup, SS         +19.1 ps              +20.4 ps              0
hold, FF          -14.8 ps, 2 ends      +0.8 ps               0
hold, SS          --                    +21.8 ps              0
clock pin slew    33.7 ps               33.7 ps               60 ps
port skew         --                    34.9 ps               50 ps
power             37.6 mW               37.6 mW               --
IR drop           0.53%                 0.53%                 1%
verdict           OPEN (slack)          FAIL (stale row)      --
================  ====================  ====================  ======

28 checks pass. The only failure is the pending row ``pdaf_corr:slack``,
under which nothing failed any more; the row is removed, so the next whole
run judges the partition with no pending row. The flat timing of run 15
showed how much room the top's side has on these two ports: the top's
``cfg_load`` and reset distribution reaches the four partitions' registers
with hold slack of 89.7 ps or more at FF and setup slack of 238 ps or more
at SS.

Top: the tree rebuilt
---------------------

The clock balance now centres each delay buffer on its group and uses a
BUFx4 for a group of more than four registers; far-sinks moved 7 register
clock pins to nearer leaves, gave one a leaf of its own and removed the
repeater left without loads::

   Far sinks: 7 register clock pins moved to a nearer leaf of their level, 1 given a leaf buffer of their own, 1 buffers removed
   Clock balance balanced, slow: top registers 498.5 to 645.9, mean 524.4 ps; boundary -19.8 to 109.6 ps from the partitions, 9 pairs past 20 ps

Global route: worst setup +39.7 ps and hold +10.0 ps after repair. The
clocks check of sign-off on the routed top before its ECO
(``--only clocks -D top_variant=base``) passes: worst clock pin slew at TT
39.0 ps (77.5 ps on 11 pins in run 15), port skew 41.9 ps. The pending row
``pdaf_engine:clocks`` is removed.

The top's ECO found no setup or slew miss at SS and one hold miss at FF
(-0.46 ps, ``u_fusion/g_port[0].long_cost1[13]``), and added 28 delay cells. Its hold pass routed clean and met hold on the flow's extraction.

Top results
-----------

Whole sign-off run of the top after its ECO, run as part of release 1.0
(run 17), on the partition's run 16 views:

==================  ===========================  ===========================  ======
Figure              Run 15                       Run 16                       Limit
==================  ===========================  ===========================  ======
setup, SS           +12.2 ps                     +7.6 ps                      0
hold, FF            +0.3 ps                      +5.3 ps                      0
clock pin slew, TT  77.5 ps, 11 pins             39.0 ps                      60 ps
static IR drop      1.03% VDD, 1.06% VSS         1.06%                        2%
power               242.3 mW                     242.3 mW                     --
verdict             FAIL (two stale rows)        PASS                         --
==================  ===========================  ===========================  ======

The levels check passes, since the partition's run of the same layout is
PASS. Flat timing is in run 17's record.

A step that upsizes top drivers of partition input pins whose edge is slower
than 100 ps was tried on run 15's routed top before this run: in four sizes
it took the worst pin (``u_corr0/scan_in[1]``, 452 ps by the top's sign-off
view) only to 336 ps, since these are long wires that need repeaters. It
stays in ``flow/lib/eco.tcl`` but is switched off (``ECO_PIN_SLEW_MASTERS``
unset). The slow edges are what make the flat timing's functional-mode
scan input paths fail (below).

Correction to run 15's record
-----------------------------

Run 15's record put the flat setup miss over all paths (-105.9 ps on 8
endpoints) on the ring-clock reset crossings and three scan inputs. The
report lists the crossings first but they meet by 1,218 ps; the failing
paths are top scan inputs (``scan_in[17]`` to ``scan_in[41]``) into the
partitions' first scan flops in the functional mode. The worst,
``scan_in[20]`` to ``u_corr0/u_cost_port/cost_data[25]``: the top's input
buffer, a BUFx2, drives 33.3 fF to the partition pin with a 209 ps edge, and
the partition's first HB4xp67 then takes 368 ps where its own sign-off,
which assumes a BUFx4 at the pin, gives it about 105 ps.
