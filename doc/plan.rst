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

====  ====  ====  ==================================================
``S``  ``C``  ``D``  Reason
====  ====  ====  ==================================================
16    32    0     ``C = floor(256 / (S / 2))``
20    25    0     2,048 pairs of 1,023 need 21 bits
24    21    0     2,095,104 < 2^21
28    18    3     ``D = max(0, 21 - C)``, so the sum of 32 lines fits
32    16    5
====  ====  ====  ==================================================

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
window every 64 cycles on the last line of a window row, and the fusion takes one
window per 64 cycles or faster.

Sizing
------

To be derived from the first synthesis: see runs/.

Floorplan
---------

To be derived: see runs/.

Clocking
--------

To be derived: see runs/.
