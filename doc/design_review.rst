PDAF engine design review
=========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it, and only faults that could be shown
with a failing case were kept. A second review of the plan added cases S1 to
S6. The plan was corrected for every finding. This table keeps the failing
case, its severity, the fix, and the test or run that covers it. Bench runs are
named as ``bench:RUN`` of the engine testbench and ``corr:RUN`` of the
partition testbench.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The cost readout started only after the last line of a window row, which
       left 134 cycles per window. A fusion that took the four ports one after
       another needed 184, so windows 37 to 63 were lost in every window row.
     - serious
     - Each partition reads a window out as soon as its last write is done. The
       fusion takes the four ports in parallel at one window per 64 cycles. A
       late window is still sent, flagged lost.
     - ``bench:workload``, ``bench:stall_inside``, ``bench:stall_outside``,
       ``corr:stall_kept``, ``corr:stall_lost``
   * - R2
     - A clip level written to the four partitions by four flits was captured by
       each node at its own frame start, so one frame was scored on two scales,
       and a write in the capture cycle could tear a value (0x00FF to 0x0100 read
       as 0x01FF).
     - serious
     - Staged and working registers in every node, one commit in the top node,
       one ``cfg_load`` at the next frame start with equal latency to all
       partitions, and writes turned away while a commit is pending.
     - ``bench:config``, ``bench:ring``
   * - R3
     - With toggle crossings, a ring reset alone after one update read as a new
       update and loaded defaults, and a core reset alone after an even number of
       updates left the core on defaults while the ring read back other values.
     - serious
     - Four-phase level handshakes, which a reset of either side returns to
       idle. See S5 for the load after a core reset.
     - ``bench:core_reset_odd``, ``bench:core_reset_even``,
       ``bench:ring_reset_odd``, ``bench:ring_reset_even``,
       ``corr:core_reset``, ``corr:ring_reset``
   * - R4
     - Flops reset through D need a clock edge. A lane gated by chain valid stayed
       closed through a power-up reset with no traffic, and its markers stayed
       unknown.
     - serious
     - ``pdaf_clock_gate`` ORs the synchronized reset into its enable.
     - Core reset runs of both benches, and the four-state power-up run
       (``make four-state``): after an idle power-up it requires every lane's
       window markers known, then sends one short frame and requires four
       results with no unknown bit. With the reset taken out of the clock gate
       enable, the marker check fails from the first cycle after reset.
   * - R5
     - At the most negative shift, edge windows summed fewer pairs than at shift
       0, so flat noisy windows put the minimum on the end of the range. Masked
       right sides removed different pair counts at different shifts.
     - serious
     - The aligner masks the left group of the first and last ``SHIFTS + 1``
       quads. A masked left is left out of every shift, a masked right is
       charged the clip level, and the fit at the range ends is defined.
     - ``bench:flat``, ``bench:masks``, ``corr:masks``, and the model's own
       claims in its case generator
   * - R6
     - An odd shift compared one sample with a mean of two, with a lower noise
       floor, so flat windows locked onto odd shifts.
     - serious
     - Both sides are interpolated to quarter-quad phases, so every shift
       compares samples of equal variance.
     - ``bench:flat`` and the model's flat-window claim
   * - R7
     - The level sums and counts of a window needed 66 to 72 bits against one
       64-bit word per bank.
     - serious
     - Sums of the level shifted right by one at 20 bits each, two 12-bit
       counts, and the exposure ratio applied in the fusion.
     - ``bench:flat`` (saturated unmasked window at full counts) and the model's
       claim
   * - R8
     - Top registers at the partition boundaries were bounded only by the 100 ps
       skew limit. At 60 ps of skew a path needed 73 ps of minimum delay against
       40 planned, about 1,700 hold buffers.
     - serious
     - Top boundary registers within 20 ps of the partition port registers,
       40 ps of minimum delay on each side, and the margin derived from the
       measured unshared latency.
     - Partition port budgets in the constraints, and the flat-timing script
       (``scripts/flat_timing.tcl``, ``scripts/targets.py``) with its boundary
       skew target. Its first results are in runs/.
   * - R9
     - With macros clocked with their flops, every macro input needed about
       28 ps of padding, which broke the 10% hold-buffer limit at the top.
     - serious
     - Macro clock pins on taps of the register tree, 30 to 50 ps early.
     - The tree stages of both levels (``flow/lib/post_cts.tcl``), runs/ runs
       7 and 9. The taps are not yet all in the window: two of the four
       partition memories are 18 and 20 ps ahead, and five top memories are
       behind their flops.
   * - R10
     - The die and the partition were sized with no room for scan and routing
       growth.
     - serious
     - Utilization is held on the routed design. The partition is sized from
       the scan netlist with a growth allowance, and the die keeps 10 to 20 um of
       margin until the outline is locked.
     - The floorplan check in CI, and the routed partition (runs/, run 7):
       49.6% of the 122 x 183 um outline.
   * - R11
     - A mask on the last line of frame N masked the first line of frame N+1,
       and after power-up the memory showed unknown values.
     - minor
     - The vertical OR is blocked on the first line of a frame.
     - ``bench:masks``
   * - R12
     - The macros' M4 supply stripes and the M6 straps run the same way and never
       cross.
     - minor
     - M5 straps over each macro as a macro grid.
     - The power grid scripts of both levels, and the grid check of the
       partition's whole sign-off run (runs/, run 7).
   * - S1
     - The fusion read "the other bank" of the window statistics. On the last
       line of a window row the aligner has not swapped banks yet, so the other
       bank held row n-1, and with back-pressure the choice flipped again.
     - serious
     - The fusion takes the bank from the window row in the curve's header.
     - ``bench:stall_inside`` and ``bench:workload`` (window rows of different
       brightness and noise, read out with and without a stall)
   * - S2
     - The chain word section left a pair out when either side was masked,
       against the data path's rule that charges a masked right side the clip
       level. A shift with saturated right partners then summed fewer pairs and
       could win.
     - serious
     - One rule: a masked left is left out of every shift, a masked right is
       charged the clip level.
     - ``bench:masks``, ``corr:masks`` and the model's masked-right claim
   * - S3
     - The top's IR analysis counted only its own twelve macros, 33 mW, and none
       of the partitions' 48 mW of macros and 96,000 cells.
     - serious
     - The top's power analysis takes each partition's power from its own
       workload run at its M6 supply pins, and the top grid is sized for it.
     - The power and ir checks of the top's whole sign-off run, which count
       each partition copy at its own run's power (its note: "each pdaf_corr
       counts with the 38.53 mW of its own run"; 246.1 mW for the engine at
       TT in run 28, commit 0137b42): static drop 1.17% on VDD (8.18 mV at
       an aligner register) and 1.06% on VSS (7.41 mV at the window
       statistics memory) at the top, against 2%; 0.46% and 0.34% inside
       the partition in the same run, against 1%. Runs 13 and 15 gave the
       same top figures with and without the partitions' power, so whether
       the ir check draws the partitions' current at their supply pins was
       not established from its report.
   * - S4
     - A write to ``u_corr3`` sent one ring cycle before a commit reached it
       after the load, if a frame started in between, so one partition ran on
       another setting.
     - serious
     - The top node waits five ring cycles after it starts turning writes away
       before it requests the load.
     - ``bench:config`` (a ``u_corr3`` write one ring cycle before each commit,
       with frames starting just before and just after the request)
   * - S5
     - The automatic load after a core reset either copied registers that were
       being written, or, read as a pending commit, refused every write until the
       first frame.
     - serious
     - No automatic load. After a core reset the working registers keep their
       defaults until the host writes the commit register.
     - ``bench:workload``, ``bench:core_reset_odd``, ``bench:core_reset_even``
   * - S6
     - After a mid-frame core reset the sensor data and the window row count
       were undefined, so the statistics DMA could receive misplaced results.
     - serious
     - The aligner discards the sensor until the first long row of a frame, and
       no result is sent for the interrupted frame.
     - ``bench:workload``, ``bench:core_reset_odd``, ``bench:core_reset_even``

Findings after the review
-------------------------

Coverage work on the finished RTL found two cases in which the readout broke
the interface description. Both are fixed, each with a directed test that
fails on the earlier RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test
   * - C1
     - With ``cost_ready`` held low across three window rows at the
       partition, a third queued row pushes out the oldest one, and windows 1
       to 15 of that row are never sent, not even as lost. The interface
       description asks for one result per window, a lost window still sent.
       After the first fix, a tail row that could not join the backlog, at a
       width change or a second frame start, still pushed out the oldest row
       and lost what was left of it.
     - serious
     - A fully overwritten tail row joins the queued head as further lost
       rows, and the readout sends each of their windows in order, flagged
       lost with costs zero. A tail that cannot join the head (a width change
       or a second frame start inside the backlog) waits as a middle row
       between the head and the next tail, and later tails join the middle
       row by the same rule. The head then keeps its remaining windows, sent
       lost where a later row overwrote them and valid otherwise. Only a
       tail that can join neither row, or a row that already carries 127
       lost rows, still pushes the head out, and the windows that the head
       still held are not sent.
     - ``corr:stall_rows``, ``corr:stall_push``, ``corr:stall_breaks`` (a
       tail joining the middle row, the middle row overwritten while it
       waits, and both push-outs)
   * - C2
     - At the top, a result stall past the first line of the second window row
       after the stalled row gives the window held in the readout buffer a
       wrong minimum cost (69,327 for 66,883), not flagged lost. Its
       statistics bank has been written again by then.
     - serious
     - The fusion takes a window's header, and so its statistics, as soon as
       the partitions offer it, and waits for result FIFO space at the first
       cost beat. A held window keeps its own window row's statistics and
       comes out with valid results.
     - ``bench:stall_outside``
