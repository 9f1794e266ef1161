Run 19: repeaters on the top's partition input nets, second try (outside the release)
=====================================================================================

The top's routed ECO of run 18 was run again, by hand in a scratch folder,
with the repeater step on and the settings that ``make
PDAF_ENGINE_PIN_REPEATERS=1`` gives at release 1.1: a BUFx4
every 110 um at most, the path's first leg horizontal where both corners
cross no block, the last repeater 4 um outside the partition, and every
repeater at least 5 um (in x and in y) from a cell that drives a clock net.
The ECO's three passes ran on 6 threads, not the flow's pinned 8, since
release 1.1's runs shared the machine, so ``make`` at 8 threads need not
repeat it exactly. Its database was judged by ``signoff run
signoff/pdaf_engine.toml -D top_variant=eco_try --only timing,clocks`` (a
partial run, not a sign-off) and by ``scripts/flat_timing.sh`` and
``scripts/targets.py`` on that output with the partition of run 18.

The step put 124 repeaters on 96 nets (71 nets with one, 22 with two, 3 with
three). The ECO's passes all met their checks::

   ECO after (slow): worst setup met, 0 endpoints below 0
   ECO after (fast): worst hold met, 0 endpoints below 0
   ECO check: 0 items left to the level's own steps

The partial sign-off passed its 8 checks (electrical, parasitics, corners,
slack, exceptions, clocks, constrained, sdc): top setup +6.0 ps (release
1.1: +7.6 ps), hold +5.2 ps (+5.3 ps).

Flat timing, against release 1.1 (run 18):

==========================================  ===============  ================
Figure                                      run 18           run 19
==========================================  ===============  ================
functional-mode setup at SS, all paths      -135.7 ps, 6     -24.3 ps, 2
boundary hold at FF, all paths              +6.9 ps          +39.0 ps
skew at SS / FF                             158.0 / 126.4    161.2 / 127.6 ps
boundary skew at SS                         -73.3 ps, 653    -78.0 ps, 676
insertion delay at SS                       574.4 ps         577.6 ps
partition latency matching at SS / FF       6.8 / 5.9 ps     6.8 / 4.8 ps
memory taps                                 one at 29.4 ps   one at 29.4 ps
==========================================  ===============  ================

The worst path left, ``scan_in[18]`` into the scan input of
``u_corr0/g_tap[2].u_odd_lane/short_difference[12]``::

   input2796/Y (BUFx2_ASAP7_75t_R)           20.0 fF  126.1 ps edge   71.8 ps
   eco_pin_repeater_68/Y (BUFx4_ASAP7_75t_L) 16.7 fF   58.2 ps edge  113.4 ps
   eco_pin_repeater_69/Y (BUFx4_ASAP7_75t_L)  1.2 fF   16.9 ps edge   62.7 ps
   u_corr0/hold7556/Y (HB4xp67_ASAP7_75t_R)                          110.8 ps
   u_corr0/hold4568/Y (HB4xp67_ASAP7_75t_R)                          118.9 ps
   slack -24.3 ps; launch clock 508.0 ps (the top's reference), capture 432.4 ps

The other, -3.0 ps, runs from ``scan_in[41]`` into
``u_corr3/u_cost_port/cost_data[25]``.

What limits it: the top's BUFx2 input buffer still drives the first 110 um,
the partition's own hold repair puts two HB4 delay cells (230 ps at SS) on
its scan input, and the scan input's budget counts from the top's reference
edge, 75.6 ps after the partition flop's clock. The repeaters also moved the
clock arrivals by about 3 ps (skew +3.2 ps, boundary skew -4.7 ps), so the
router still touched clock wires near the new cells. The release keeps the
ECO without repeaters; the next step is a stronger first stage (upsizing the
input buffer when its segment is long) and judging the step on flat timing
of both clock and port targets at once.

The routed top of this run (drawn by flow/lib/layout_image.py at 1000 x
500; the repeaters are too small to see at this size):

.. image:: images/pdaf_engine_routed_r19.png
