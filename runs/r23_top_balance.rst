Run 23: the top's clock balance centred on the partitions, and the output pin buffers of its ECO
================================================================================================

One build at 8 threads per stage, in a clone of run 22b's build folder
pulled to commit ea9925f. The partition's stages were kept, since their
inputs' content did not change; its whole sign-off run gave
``SIGNOFF PASS pdaf_corr: 28 passed`` (record compared) twice. The top's
tree, global route, detailed route and final report ran at commit e07f5c2's
flow inputs (ea9925f changes only the top's ECO), and its routed ECO at
ea9925f. The ECO did not finish: the build machine was stopped in its
setup pass's third session, and the build folder was lost with it. Run 24
rebuilt everything from an empty build folder.

Changes
-------

Top clock balance (commit e07f5c2)
   The root delay stages ahead of the top's tree now centre the top's mean
   register on the partitions' mean register, the reference from which the
   port budgets of both levels count (the error is the sum over SS and FF of
   the distance between the two means). Each stage tries a BUFx2 of each
   threshold voltage (SL, R, L) and keeps the best while the error drops.
   The old rule kept a stage only while it brought more top and partition
   register pairs within 20 ps; on run 22b's placement it kept none, with
   the means 20.6 ps apart at SS and 22.7 ps at FF, and the top's
   ``scan_out[19]`` missed by 19 ps.

Top ECO, partition pin drivers (commit e07f5c2)
   The top's ECO upsizes BUF and INV drivers of partition input pins whose
   edge at SS is over 280 ps (``ECO_PIN_SLEW_MASTERS = pdaf_corr``,
   ``ECO_PIN_SLEW = 280``), for the three inverters that run 22b's ECO left
   over the view's 320 ps limit.

Top ECO, partition output pins (commit ea9925f)
   flow/pdaf_engine/eco_pin_outputs.tcl puts a BUFx4 SLVT 3 um outside the
   partition beside each partition output pin whose edge at SS is over
   110 ps on a path with under 200 ps of setup slack, when the pin's net
   reaches a top cell; it keeps 2 um from the clock trunk and stops with an
   error when no free point lies within 12 um. flow/pdaf_engine/eco_level.tcl
   carries it and the pin repeaters (when those are on) into the ECO.

Top tree and routing
--------------------

Tree step, 291 s. The balance step's log::

   before: top mean -20.6 ps at SS, -22.7 ps at FF from the partitions
   stage 1: SL -4.1/-13.7, R +8.6/-10.1, L +0.7/-12.4 ps (SS/FF): BUFx2 L kept
   stage 2: rejected
   14 of 15 leaf delays kept
   balanced, slow: top registers 471.2 to 575.2 ps, mean 526.3 ps; boundary -11.9 to +30.7 ps, 317 pairs past 20 ps
   balanced, fast: top mean 273.1 ps; boundary -34.6 to +16.3 ps, 135 pairs past 20 ps

With the old rule's count, 56 pairs were past 20 ps at SS (run 22b). The
centring moves the top's mean register onto the partitions' and spreads the
pairs more widely about it: a trade-off against the boundary-skew target,
which flat timing still misses (signoff/pending).

Global route, 760 s, after the hold fix: setup +32.06 ps (run 22b: +17.5),
hold +10.0 ps, 309 hold buffers, no overflow. Detailed route 2,378 s,
0 violations; final report 265 s.

Routed top before its ECO
-------------------------

``scan_out[19]`` missed by 28.43 ps at SS. Its reference register was
clocked 21.1 ps later than in run 22b (1,475.7 against 1,454.6 ps), as the
balance step intended, but the arc from the partition's ``clk`` to
``u_corr0/scan_out[3]`` took 662.2 ps with 11.6 fF on the pin and a
209.5 ps edge (run 22b: 641.1 ps at 8.6 fF). Cause: in the partition's
final netlist its ``scan_out[3]`` port is driven by a hold cell that the
partition's hold repair put at the port::

   hold7828 HB4xp67_ASAP7_75t_R (.A(scan_out_3), .Y(scan_out[3]))

so the partition's view drives that pin weakly: 515.2 ps at 0.36 fF and
633.1 ps at 11.52 fF (rise, SS), where ``scan_out[2]``, behind an output
buffer, gives 420.1 and 433.2 ps. The top's first buffer on the net
(``place8349``) stood at (154.3, 86.1) um, about 40 um from the pin at
(115.4, 93.0) um. The four partitions' ``scan_out[3]`` edges at SS were
277.0, 218.9, 206.3 and 125.5 ps (slack -28.4, 28.7, 103.8 and 60.3 ps).

The partition's own fix (an output buffer after its hold cell, or the hold
cell kept off the port) was not made: it would rebuild the partition. The
top's ECO buffers the pin instead. On this routed database, by placement
estimate, the output pin step put the four buffers at y = 89.745 um, and
the arc became 576.8 ps at 1.2 fF: ``scan_out[19]`` +42.5 ps.

Top ECO
-------

The setup pass buffered the four ``scan_out[3]`` pins, upsized 18
partition-pin drivers (for example ``_0560_`` to INVx11,
``u_aligner/_06593_`` and ``_06780_`` to INVx6, ``u_node/_1279_`` and
``_1281_`` to INVx2; 7 pins stayed over 280 ps), legalised 24 cells and
changed 47 nets. Its detailed route then stopped on DRT-1231 in two
sessions (1,653 s and 1,396 s), each time on one more net that the ECO had
not touched: ``u_fusion/g_port[1].long_fifo[124]``, then ``[189]``. The
third session was cut off with the machine, so the top's routed ECO, its
sign-off, the scan shift simulation and flat timing did not run on this
build.

Fix for run 24 (commit e73003a): after a session that stops on DRT-1231,
the second session routes every signal net from scratch on its global-route
guides (``ECO_REROUTE_ALL``), as routing only the named nets added one
session for each new net.
