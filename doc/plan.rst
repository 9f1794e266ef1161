PDAF engine plan
================

The PDAF engine is the phase-detection autofocus engine of one camera pipe. It
co-sites the long and short exposures of 2x2 on-chip-lens HDR quads, masks
saturation and motion, correlates the left and right subpixels over a search
range of ``4 * SHIFTS`` half-quad shifts, and writes a disparity, a subpixel
refinement and a confidence for every window of 64 x 32 quads. It runs at
1.0 GHz in ASAP7 and is built as four identical hardened correlator partitions
(``pdaf_corr``) under a shared top (``pdaf_engine``).

This page is the specification. Ports, registers, word formats and the outcome
of colliding requests are in the interface description; this page gives the
arithmetic, the units, the floorplan and the clocking.

Data path
---------

All arithmetic is on unsigned integers unless a signed value is named. ``>>`` is
a right shift that drops bits, ``/`` rounds toward zero, and ``min`` and ``max``
are the usual. ``W`` is ``LINE_WINDOWS`` and a line has ``N = 64 W`` quads.
``S`` is ``SHIFTS``. Registers are named as in the interface description.

1. Row buffers and co-siting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The long row ``y`` is written into row buffer A. During the short row ``y`` the
aligner reads A and row buffer B, which holds the short row ``y - 1``, and
writes the short row ``y`` into B. For quad ``x`` with short subpixels
``s_y(x)`` (left or right alike), the co-sited short sample is

* ``c(x) = (s_{y-1}(x) + s_y(x)) >> 1``, and
* ``c(x) = s_y(x)`` on the first quad row of a frame.

It is scaled by the exposure ratio and saturated to 14 bits:
``t(x) = min(16383, (c(x) * EXPOSURE_RATIO) >> 4)``.

2. Masks
~~~~~~~~

For quad ``x`` with long subpixels ``a`` (left) and ``b`` (right), short
co-sited samples ``c_l`` and ``c_r`` and scaled samples ``t_l`` and ``t_r``:

* long level ``m = (a + b) >> 1``, scaled short level ``u = (t_l + t_r) >> 1``;
* saturation ``sat = (a >= SAT_LEVEL) or (b >= SAT_LEVEL)``;
* short clip ``clip = (t_l == 16383) or (t_r == 16383)``;
* difference ``d = min(511, |m - u|)``;
* noise variance ``v = ((NOISE_GAIN * m) >> 4) + NOISE_FLOOR``;
* motion ``mot = (not sat) and (16 * d * d > MOTION_K * v)``;
* raw masks: long ``ml = sat or mot``, short ``ms = mot or clip``.

Each raw mask is dilated along the line by ``r = DILATE_RADIUS``:
``hl(x) = OR of ml(x')`` for ``x - r <= x' <= x + r`` within the line, and ``hs``
alike. Positions outside the line count as unmasked. The dilation is a
single-cycle recurrence: a counter loads ``2r + 1`` on a raw mask and counts down
otherwise, and the mask is set while it is not zero. The counter starts at zero
on the first quad of each line.

The mask line memory keeps ``hl`` and ``hs`` of the line above. The final
exposure masks are ``fl(x) = hl(x) or hl_{y-1}(x)`` and ``fs`` alike, except on
the first quad row of a frame, where the memory still holds the previous frame
and ``fl = hl``, ``fs = hs``. The memory stores ``hl`` and ``hs``, not ``fl`` and
``fs``, so a mask spreads down by one line only.

The chain carries ``fl`` and ``fs`` in both groups. The left group also masks
both exposures of the first and last ``S + 1`` quads of every line (the edge
masks), so that the right partner of every unmasked left quad lies inside the
line at every shift.

3. Window statistics
~~~~~~~~~~~~~~~~~~~~

For each window (64 quads of each of 32 lines) the aligner accumulates, in the
bank of the window row's parity:

==========  ======  ==============================================================
Bits        Width   Content
==========  ======  ==============================================================
19:0        20      ``sum_l``: sum of ``(a + b) >> 2`` over quads with ``fl`` clear
39:20       20      ``sum_s``: sum of ``(c_l + c_r) >> 2`` over quads with ``fs`` clear
51:40       12      ``n_l``: count of quads with ``fl`` clear
63:52       12      ``n_s``: count of quads with ``fs`` clear
==========  ======  ==============================================================

Edge masks do not count here. The first line of a window row writes its line
sums, and each later line adds its own (read-modify-write, one per window per
line). The maximum, 2,048 quads of 511, is 1,046,528 and fits 20 bits.

The aligner also keeps a copy of ``EXPOSURE_RATIO``, ``NOISE_GAIN`` and
``NOISE_FLOOR`` for each bank, taken at the first line of the window row, and the
fusion uses the copy of the curve's bank.

4. Quad chain
~~~~~~~~~~~~~

The aligner emits, during each short row, the left group of quads 0 to
``N - 1`` in consecutive cycles and the right group ``S / 2`` cycles behind, as
the interface description gives. Long fields carry ``a`` and ``b``, short fields
``t_l`` and ``t_r``.

5. Interpolation and shifts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sides are interpolated to quarter-quad phases, kept at four times their
value so that no bit is lost. For a sample row ``p`` (long or short, left or
right):

* ``P+(x) = 3 p(x) + p(x + 1)``, the phase ``x + 1/4``;
* ``P-(x) = 3 p(x) + p(x - 1)``, the phase ``x - 1/4``.

Global shift ``s`` runs from ``-2S`` to ``2S - 1`` in half-quads. Partition ``k``
scores lanes ``j = 0`` to ``S - 1`` with ``s = k S + j - 2S``. With
``q = k S / 2 + floor(j / 2) - S``:

* even ``j`` compares ``L+(x)`` with ``R+(x + q)``;
* odd ``j`` compares ``L-(x)`` with ``R+(x + q)``.

So shift ``s`` measures a displacement of ``s / 2`` quads, and every shift
compares two samples of the same noise variance. ``R+`` is computed once for each
right sample as it enters the right tap line, shifted along the taps, and shared
by the two lanes of each tap.

A sample's mask is the mask of its centre quad ``x``; the neighbour that
interpolation takes in does not add its mask.

6. Clipped absolute differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each exposure ``e`` (long with ``CLIP_LONG``, short with ``CLIP_SHORT``), lane
``j`` and left quad ``x``:

* if the left sample of ``x`` is masked (``left.e_mask``, which includes the
  edge masks) the pair is left out: it adds 0, at every shift alike;
* otherwise, if the right centre quad ``x + q`` is masked or lies outside the
  line, the pair adds ``CLIP_e``;
* otherwise it adds ``min(CLIP_e, |L - R| >> 2)``, with ``L`` and ``R`` the
  interpolated samples of step 5.

A pair adds at most 1,023. The lanes take ``CLIP_LONG`` and ``CLIP_SHORT`` from the working registers at the
first quad of each frame on the chain (``left.frame`` with ``left.first``), so
a frame is scored with one setting even while its last line is still on the
chain when the next frame loads new values.

Each lane sums the pairs of one window line (64
quads) in a line accumulator of 16 bits, and at the end of each window line adds
``line_sum >> D`` into the cost memory at the window's column: the first line of
a window row writes it, and the other lines read, add and write. The cost width
``C`` and the scaling ``D`` follow from ``S``:

======  ======  ======  ==================================================
``S``   ``C``   ``D``   Reason
======  ======  ======  ==================================================
16      32      0       ``C = floor(256 / (S / 2))``
20      25      0       2,048 pairs of 1,023 need 21 bits
24      21      0       2,095,104 < 2^21
28      18      3       ``D = max(0, 21 - C)``, so the sum of 32 lines fits
32      16      5
======  ======  ======  ==================================================

Each cost memory word holds ``S / 2`` costs of one exposure. Memory 0 holds the
long costs of lanes 0 to ``S/2 - 1``, memory 1 the long costs of lanes ``S/2`` to
``S - 1``, and memories 2 and 3 the short costs alike.

After the last line of a window row the partition reads each window out as soon
as its last write is done, and sends it on its cost port. If the first line of
the next window row writes a window before its readout read has been made, the
window is lost: its curve is sent with the lost flag and zero costs, and the
partition's ``STATUS.window_lost`` is set by the time that curve has been sent.

7. Fusion
~~~~~~~~~

The fusion takes the four cost ports in parallel and joins the curves of one
window: ``CL[i]`` and ``CS[i]`` for ``i = k S + j`` (partition ``k``, lane ``j``),
``i = 0`` to ``4S - 1``, which is shift ``s = i - 2S``. It reads the window's
statistics word, and the configuration copy, from the bank of the header's window
row parity.

Noise weights. With ``R = EXPOSURE_RATIO``, ``G = NOISE_GAIN`` and
``F = NOISE_FLOOR`` of that bank:

* ``lev_l = (2 sum_l) / n_l``, ``lev_s = (2 sum_s) / n_s`` (zero where the count is zero);
* ``v_l = ((G lev_l) >> 4) + F``;
* ``v_s = ((((G lev_s) >> 4) + F) * R * R) >> 8``, the short variance in scaled units;
* ``w = (256 v_s) / (v_l + v_s)`` when both counts are non-zero, or 128 if both
  variances are zero there (a dark window with ``NOISE_FLOOR`` at zero), 256 when
  only ``n_l`` is non-zero, 0 when only ``n_s`` is. When both counts are zero the
  window is empty.

The weight is the inverse-variance share of the long curve. The fused curve is
``F[i] = (w CL[i] + (256 - w) CS[i]) >> 8``.

Minimum. ``i0`` is the lowest ``i`` at which ``F[i]`` is smallest, and
``s0 = i0 - 2S``.

Subpixel fit. If ``i0`` is 0 or ``4S - 1`` the edge flag is set and ``f = 0``.
Otherwise, with ``a = F[i0 - 1]``, ``b = F[i0]`` and ``c = F[i0 + 1]``, the
denominator is ``den = a + c - 2b``. If ``den`` is zero (a flat curve), ``f = 0``.
Otherwise ``f = sign(a - c) * ((32 |a - c|) / den)``, between -32 and 32. The
disparity is ``64 s0 + f`` in 1/64 half-quad, a 16-bit signed value.

Confidence. With ``hi`` the largest ``F[i]``, confidence is 0 if ``hi`` is zero,
else ``min(255, (256 (hi - b)) / hi)``.

An empty window has disparity, confidence, min_cost and the edge flag zero and
the empty flag set. A window whose curve is lost in any partition is sent lost,
with column and row as usual and every other field zero. If the four headers give different columns the fusion sets
``STATUS.port_misaligned`` and uses the column of ``u_corr0``.

The result word is in the interface description.

8. Throughput
~~~~~~~~~~~~~

The aligner emits one quad per cycle during each short row, so a line pair
occupies ``2N`` cycles at the sensor, 8,192 at full width. The chain, the lanes
and the read-modify-write keep up with every cycle. The partitions finish a
window every 64 cycles on the last line of a window row. The fusion takes a window
every 51 cycles while windows wait, so it keeps up with one window per 64 cycles.

Sizing
------

``SHIFTS`` was set once, after the first synthesis of the partition, to the even
value from 16 to 32 that brings the partition nearest 24,000 cells. With the
flow's synthesis the partition has 27,852 cells at ``SHIFTS`` = 16 and 36,093
at 24, about 1,000 cells for each pair of lanes (runs/, run 1). ``SHIFTS`` is
therefore 16: the search range is 64 half-quad shifts, from -32 to +31, which is
16 quads either way, and the cost width is 32 bits with no scaling.

The top has 49,570 cells of its own at ``SHIFTS`` = 16, not the 14,000 first
estimated. The fusion keeps one window's 2,048 bits of long costs and four lane
pipelines to reach one window per 64 cycles, and the aligner stages row buffer
words and delays the data to meet the dilated masks. The engine holds about
49,600 + 4 x 27,900 = 161,000 cells after synthesis, and 38,000 + 49,600 unique.

Floorplan
---------

Partition. Utilization counts standard cells, taps and memories over the core,
and 54% must hold on the routed design. Cell area grows by 8 to 24% from the
scan netlist to routing, so the outline is sized from the placed scan netlist
with the upper allowance. The four cost memories take 4 x 33.25 x 46.8 =
6,224 um2, and the placed scan netlist 4,344 um2 of cells and taps. With 24%
growth the core needs (6,224 + 1.24 x 4,344) / 0.54 = 21,500 um2, which gave
the first outline of 122 x 183 um. Routed, that outline held 10,792 um2 of
cells, taps and memories (run 10): the cells grew by 12%, not 24%, and the
core was 49.9% full. At RTL freeze the outline was therefore taken from the
routed area: 10,792 / 0.54 = 19,985 um2 of core, which at 1:1.5 with the
1.08 um inset gives 117.504 x 175.5 um (2,176 sites by 650 rows, 20,622
um2). The width and the top's channel add up to a multiple of 0.432 um, so
that every partition pin lies on a top track. Routed, run 12 fills 54.2% of
this core.

The memories stand in two columns against the north edge, the west column
mirrored, so that the pins of both columns face the central channel that holds
the read-modify-write adders. The south part holds the chain registers, the tap
line, the lanes, the bus station and the cost port. Chain and bus pins lie in
the south part of the west and east edges at equal heights, and the other pins
on the south edge with ``clk`` in the middle. Signals use M1 to M6, and the
supply pins are on M6.

Top. The four partitions stand in a row along the north edge with 8.208 um
channels, with a strip of about 20 um west of ``u_corr0`` for the bus input
registers and the chain feed and one east of ``u_corr3`` for the bus output
registers: 4 x 117.504 + 3 x 8.208 = 494.6 um of partitions and channels in a
534.6 um core. The south band of about 83 um holds the aligner, the ten row
buffers in mirrored pairs along the south edge of the west half, the mask line
memory beside them, and in the east half the fusion, the statistics memory and
the result pins under the partitions' cost ports. With 9.72 um of margin on
each side the die is 554.04 x 278.64 um (154,378 um2), which
keeps the 2:1 aspect. The outline is locked at RTL freeze.

Clocking
--------

``clk`` reaches the top flops, the twelve top memories and the four partition
clock pins. The top tree drives the partition pins from a balanced trunk so that
the partitions' insertion delay matches within 15 ps, and the partition's own
latency is written into its clock latency budget here and in the partition SDC
once its tree is built. Memory clock pins hang on taps of the register tree 30
to 50 ps ahead of the flops that talk to them at FF, which covers the memories'
50 ps input hold without hold buffers. Each memory's clock pin has a buffer of
its own beside it, and that buffer is driven by a feed buffer placed at the
tap, so that the wire to the memory does not load a leaf net. The tree step
of each level aims its memories 45 ps ahead, because their clocks come out
later once routed, and the routed ECO delays a memory that leads by more
than 44 ps back toward 40 ps. A register clock pin that the tree builder
leaves on a net of the tree's own buffers, a stage or more ahead of its
neighbours, moves to the nearest leaf net below it before the repair. The top's boundary registers are clocked
within 20 ps of the partition port registers. ``ring_clk`` has its own small
tree. Skew is at most 100 ps over all core flops of both levels and insertion
delay at most 595 ps.

The SDCs limit every pin that a clock reaches to 60 ps of slew, at every
corner. After the tree is built, the flow sizes its drivers up for 55 ps at SS
in the partition and 48 ps at the top, whose long tree nets route slower
than the placement estimate, and it shortens a wire that no size mends by moving the load toward its
driver, by a copy of the driver for a group of far loads (a driver whose
copies take every load is removed), or by a repeater ahead of a macro pin or
clock gate. A larger driver clocks its branch
earlier, so the repair then puts delay cells ahead of each branch that it
left more than 4 ps early against the rest of its clock, which keeps the
tree's balance. At the top the repair runs before the clock balance step.
That step first removes such delay cells above the top's latest registers,
where the tree builder had left the branch late (the strips west and east
of the partitions), while the latest register comes nearer the top's mean
at SS and FF and the earliest goes no further from it. It then aligns the
top's mean register with the partitions' and moves the boundary registers
toward the partitions' port registers (delay buffers for early ones, SLVT
leaf buffers for late ones).
The top's routed ECO mends any clock pin still over 57 ps on the extracted
block by a larger driver or a copy of a largest driver for its far leaf
buffers, and adds no stage. Routed, the top's registers arrive earlier
against the partitions' than the placement estimate has them. The ECO puts
delay stages ahead of the top's tree only while the top's mean register is
more than 20 ps ahead of the partitions' mean register on the extracted
block, since the top's boundary registers arrive 20 to 40 ps after the top's
mean register and a top that meets the partitions' mean takes them that far
past the partitions' port registers.

Partition clock latency budget: the budget allows 260 ps at SS from the
partition's ``clk`` pin to the mean register, and the partition SDC states
it. The routed partition of run 32 measures 257.3 ps at SS and 152.1 ps at
FF (the top's abstract step on the flow's extraction, one corner a
session). The partition's abstract step fails when its built tree's mean
lies above the budget or more than 20 ps below it.
The top builds its trunk against the mean, which the partition's timing views
carry as the clock tree path of the ``clk`` pin. A view keeps one
clock-to-output arc for each output: the fast view, which the top reads for
hold, takes each output's early arrival, and the slow and typical views the
late one, which setup reads.

The tree builder puts the 42 clock gates on a tree of their own and pads the
ungated register tree with delay buffers to match the gates' branches, so
much of the latency is balancing, not distance.

Power
-----

Static IR drop is at most 3% per rail, shared as 1% inside a partition and 2% on
the top grid, because the two drops add. Memory power for the analysis is 3 mW
for each 64x256 and 256x64 memory and 1.5 mW for each smaller one. The top grid
also carries the four partitions, whose power (48 mW of memories alone, and
most of the cells) enters at their M6 supply pins. The top's analysis therefore
takes each partition's power from the partition's own workload run, and the top
grid (M7 straps landing on the partition M6 pins, M8 and M9 above) is sized for
that load. The partition grid has M1 and M2 rails and M5 and M6 straps, with M5
straps over each memory joining its M4 supply stripes, in the top as in the
partition.

Partition port budgets
----------------------

Every port of ``pdaf_corr`` is registered inside the partition, and every path
that leaves or enters it ends at a register of the neighbour or of the top. A
port budget therefore splits one register-to-register path between the two
sides. The input and output delays count from the mean clock arrival at the
partition's port registers, like the budgets of the top, and they stand in the
partition SDC, which holds them for both modes (``func`` and ``shift``).

===========================================  ========  =====  ==========  ===========
Ports                                        Clock     Edge   -max, func  -max, shift
===========================================  ========  =====  ==========  ===========
``chain_in``, ``bus_in``                     clk       west   600 ps      6,000 ps
``chain_out``, ``bus_out``                   clk       east   600 ps      6,000 ps
``cost_ready``                               clk       south  600 ps      6,000 ps
``cfg_load``, ``rst_n``                      clk       south  700 ps      6,000 ps
``cost_valid``, ``cost_data``                clk       south  700 ps      6,000 ps
``scan_in[5:0]``, ``scan_out[5:0]``          clk       south  600 ps      6,000 ps
``scan_en``                                  clk       south  0 ps        6,000 ps
``ring_in``, ``ring_rst_n``, ``scan_in[6]``  ring_clk  south  6,000 ps    6,000 ps
``ring_out``, ``scan_out[6]``                ring_clk  south  6,000 ps    6,000 ps
===========================================  ========  =====  ==========  ===========

Every port has a -min of -32 ps in both modes. Each input is driven by
``BUFx4_ASAP7_75t_R`` and each output drives 5 fF, as at the top.

Hops
~~~~

A chain or bus hop runs from the output register of one partition, across a
channel of at most 10 um, to the input register of its east neighbour, in one
1,000 ps cycle. With 600 ps on each side, each partition has 400 ps from its
register to the pin or from the pin to its register, and its own check already
takes off the 30 ps of setup uncertainty. That is a clock-to-output of about
60 ps at SS and a route from a register near the edge. The two budgets overlap
by 200 ps, which is left to the channel (a wire of 10 um with at most one
repeater, about 20 ps at SS), to the skew between the two port registers (the
partition latency is matched within 15 ps across the four placements, and the
top's boundary registers are clocked within 20 ps of the partition's) and to
OCV on the part of the tree that the two registers do not share.

Cost port, load and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The cost port, ``cfg_load`` and ``rst_n`` cross to or from the top on the south
edge. Their top end is far away: the fusion stands in the east half of the top,
up to about 350 um from the cost port of ``u_corr0``, and ``cfg_load`` and
``rst_n`` come from central registers with the same latency to all four
partitions. The partition therefore keeps 300 ps (its port registers stand at
the south edge) and the top gets 700 ps for a buffered route of up to 350 um
(about 210 ps at SS), its setup time, the 30 ps uncertainty and the skew.

The 300 ps serve a port register at the edge, as the interface description
asks for ``cfg_load`` and ``rst_n``. They do not serve a ``cost_ready`` that
steers the 64 readout multiplexers directly, which took about 470 ps in a
placed trial. ``cost_ready`` enables the clock gates of the readout
registers, and a gate is clocked ahead of its flops by the depth of the tree
below it, about 90 ps in the routed partition. The routed partition missed
setup there by 47 ps with 300 ps inside (runs/, run 7), so ``cost_ready``
keeps 400 ps inside and the top 600 ps, which still covers its 350 um route.

Scan and ring
~~~~~~~~~~~~~

The scan ports pass straight between the top pins and the partition. At the top
pins a scan input arrives 400 ps after the clock in ``func`` and 4 ns after it
in ``shift``, and a straight route across the top takes at most 200 ps and 2 ns
with its margin, which gives the partition 600 ps and 6,000 ps. Scan chains 0
to 5 run on ``clk`` and chain 6 on ``ring_clk``, like the ring node that it
threads (see Scan chains). ``scan_en`` is held by case analysis in both sign-off modes, and its
budget serves only the implementation flow, which leaves it free so that shift
paths get hold repair. It changes only before and after shifting, with the
clocks at the shift period, so the top's routed ECO judges setup with it held
at 0, as the functional mode does.

The ring runs at ``ring_clk`` (10,000 ps). A hop from the ``ring_out`` pins of
one partition to the ``ring_in`` pins of the next runs along the south edges,
about 70 um. With 6,000 ps on each side each partition has 4 ns inside, and 2 ns
are left for the hop, which is far more than it needs, so the ring never limits
placement.

In ``shift`` both clocks run at 10,000 ps, and every clocked port gets
6,000 ps: 4 ns inside the partition and 2 ns for the top's route, like the
4 ns that the top's own pins have in that mode.

Hold at the boundary
~~~~~~~~~~~~~~~~~~~~

Hops, bus stations and the cost port are flop to flop with little logic, so
each side keeps its own hold margin, in the partition and in the top. The -min
of -32 ps makes the hold check at a port, which adds the 8 ps hold
uncertainty, ask for 40 ps at FF: from the launching register's clock pin to an
output, and from an input to the capturing register, on top of that register's
hold time.

Across a boundary the two sides then give at least 80 ps plus the hold time.
The receiving register needs its hold time, 8 ps of uncertainty, about 30 ps of
OCV on the unshared part of the tree and 20 ps of skew between the two port
registers, 58 ps plus the hold time. The margin is 22 ps, and it is derived
again from the measured unshared latency once the trees are built. The top
keeps the same 40 ps on its own side of every boundary path.

Scan chains
-----------

Full scan uses SDFH flops swapped in for every flop by the flow, in chains of at
most 800 flops, each within one clock domain. The placed partition holds 4,642
flops on ``clk`` and 59 on ``ring_clk``, and the top 11,583 and 138 (runs/,
run 6). Five ``clk`` chains per partition would hold 929 flops each, so the
chain length of the specification's scan rule sets the count instead:

=========  ===============  ====================  ==========================
Level      Chains on clk    Chains on ring_clk    Longest chain at that count
=========  ===============  ====================  ==========================
Partition  6 (0 to 5)       1 (6)                 774
Top        15 (0 to 14)     1 (15)                773
=========  ===============  ====================  ==========================

The top has 16 chains of its own and passes the partitions' 28 straight to its
pins, 44 in all. The flow stitches each chain by location after global
placement, and no chain ends on the first stage of a synchronizer. SDFH has
only an inverted output, so every second flop of a chain holds the inverse of
the shifted bit; the scan shift simulation allows for that.
