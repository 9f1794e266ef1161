Run 29: clock path slew repair
==============================

Both SDCs limit every clock pin to 60 ps of slew
(``set_max_transition -clock_path 60 [all_clocks]``), and the SDC has no
corners, so the limit holds at SS, TT and FF. The layouts of run 28 broke it
while both levels gave SIGNOFF PASS and the routed ECO's check passed: the
tree builder sizes its buffers for the library's 320 ps, the resizer's slew
repair leaves clock nets alone, and OpenSTA's slew count
(``sta::max_slew_violation_count`` and ``report_check_types -max_slew``)
leaves the clock path limit out. On the partition's tree as the flow of
commit ``47a42e3`` builds it (run 29's first tree, below) that count read 0
while 70 clock pins were over 60 ps by the placement estimate.

Run 29 adds a repair of the clock path slew to both levels' tree steps and
routed ECOs, and a check of its own that measures the limit on both levels'
sign-off layouts in each mode at SS, TT and FF.

Cause and change
----------------

On the partition, the slowest clock pins were the inputs of the memory
clock buffers and their delay cells, at the end of long wires from the tap
nets (``memory_clock_delay_0_memory_clock_buffer_2/A``, 85.3 ps at SS on
the routed partition before its ECO), and the inputs of the second level of
``u_window_acc``'s adder clock tree, 17 BUFx12 on one BUFx8 (about 64 ps).
On the top, ``u_corr0/ring_clk`` and ``u_corr3/ring_clk`` hang on long
wires from the ring clock's macro tree, and the leaves of ``u_fusion``'s
gated ``beat_clk`` (clusters of 20 flops within 50 um) were over the limit
even on a BUFx24.

=============  ==========================================================================
Commit         Change
=============  ==========================================================================
``602f6a9``    flow/lib/clock_slew.tcl finds every pin that a clock reaches and raises
               its driver one size a round (buffers up to BUFx24, clock gates up to
               ICGx5). A pin whose driver is at its largest or is a port gets a
               shorter wire: a buffer moves toward its driver, a memory's clock buffer
               moves up to 20 um twice, a macro pin or clock gate gets a repeater
               halfway, and a register pin is left to its leaf. The tree step
               (flow/lib/post_cts.tcl) runs it before the memory taps, which then
               measure the repaired tree, and again after them, for 55 ps (the limit
               less 5 ps). The top's tree takes clusters of 10 sinks within 30 um.
               scripts/clock_slew.sh is the check (below), a step of ``make
               signoff``. This commit also repaired in the slow ECO pass, which
               ``5c4f182`` takes back.
``60cdbfa``    Both SDCs say that the flow's repair holds the clock path limit; the
               partition's clock latency budget moves to 255 ps for the faster tree.
``4da9774``    A partition's clock pin gets its repeater (its view marks the pin like
               a register's, so the first version left it to its leaf). At the top a
               buffer moves 20 um at a time, and the tree gets a buffer every 50 um of
               its wires.
``8e3cd29``    Buffers that share a driving cell with another miss are handled
               together, in up to three rounds.
``067a9cd``    The partition's clock latency budget is 260 ps, the routed tree's
               257.0 ps rounded up (the 255 ps of ``60cdbfa`` came from a placement
               estimate).
``21bad89``    The loads of a clock port move toward it, rather than share a
               repeater, which would put a stage ahead of the whole tree.
``194c5f6``    A group of buffers that cannot move goes to a copy of its driver, fed
               from the driver's input halfway to the group, rather than behind a
               repeater, which would clock their flops a stage later than the rest.
``5c4f182``    The routed ECO counts the clock pins over the limit and repairs none
               (Partition, below).
``d8242fd``    The ECO's setup repair keeps every buffer (Partition ECO and
               sign-off, below).
=============  ==========================================================================

The steps between these commits were judged on the tree step alone, on run
29's placements, in scratch folders outside the build (the top's on the
partition views of the flow at ``47a42e3``).

Sequence
--------

Before the change, the flow of commit ``47a42e3`` was run in a scratch
build folder up to the partition's final report and the top's placement.
On that partition's tree, ``sta::max_slew_violation_count`` read 0 by the
placement estimate while 70 clock pins were over 60 ps. The clock slew check
on its routed netlist and the flow's extraction failed at SS in both modes,
which is the check's failing case::

   clock-slew: pdaf_corr:electrical:slew/func/SS: 33 pins over; worst memory_clock_delay_0_memory_clock_buffer_2/A 85.3 ps (at most 60 ps)
   clock-slew: pdaf_corr:electrical:slew/shift/SS: 33 pins over; worst memory_clock_delay_0_memory_clock_buffer_2/A 85.3 ps (at most 60 ps)
   clock-slew: FAIL

``make -j2 signoff SIGNOFF_RECORD=--record`` then ran in a new worktree
whose ``build/`` linked to an empty folder. The make at ``602f6a9`` was
stopped during the partition's synthesis for the latency budget
(``60cdbfa``). The make at ``60cdbfa`` (11:37) built the partition to its
final report and stopped in the top's abstract step (12:33), because the
routed tree's mean register, 257.0 ps at SS, lay above the 255 ps budget.
After ``067a9cd`` a make from an empty folder was stopped during synthesis
for ``21bad89``, and the make at ``21bad89`` from an empty folder (12:36)
ran the partition to its routed ECO and the top to its detailed route. The
worktree moved to ``194c5f6`` at 12:48, while the partition's global route
ran, so the partition's stages up to its tree ran at ``21bad89`` and its
ECO and the top's tree and later stages at ``194c5f6``. The partition's
tree step does not reach the code that ``194c5f6`` changes (its log has no
copy and no repeater), and its figures equal those of the make at
``60cdbfa``. The partition's ECO setup pass failed at 14:15 (below), and
the make stopped once the top's detailed route had finished. Nothing was
built by make after ``5c4f182``; the partition's ECO and sign-off ran by
hand afterwards (below), and the top did not reach its ECO.

Partition
---------

Stage times: tree 286 s (run 28: 97 s), global route 234 s, detailed route
2,076 s, ECO setup pass 2,774 s (failed). The tree step's repair, by the
placement estimate::

   Clock slew: round 1, 104 pins over 55 ps, 8 drivers upsized
   Clock slew: clkbuf_0_clk moved 32.9 um toward clk, was 64.5 ps
   Clock slew: delaybuf_20_clk moved 14.9 um toward clk, was 62.2 ps
   Clock slew: 0 pins over 55 ps after repair
   ...
   Clock slew: memory_clock_buffer_0 moved 20.0 um toward clkbuf_leaf_5_clk/Y, was 88.4 ps
   Clock slew: memory_clock_buffer_2 moved 20.0 um toward clkbuf_leaf_5_clk/Y, was 81.0 ps
   Clock slew: memory_clock_buffer_3 moved 17.1 um toward clkbuf_leaf_5_clk/Y, was 57.4 ps
   Clock slew: 2 pins over 55 ps after repair
   Clock slew:   memory_clock_buffer_0/A                                      68.4 ps
   Clock slew:   memory_clock_buffer_2/A                                      62.1 ps

The repaired tree taps the memories differently: ``g_memory[0]`` to
``g_memory[3]`` of ``u_window_acc`` now hang on ``clknet_leaf_5_clk`` and
``clknet_leaf_3_clk``, leaf nets, where the tree of the flow at
``47a42e3`` gave them its root net and a first-level net, and lead their flops by
32.7, 44.9, 32.4 and 43.1 ps at FF by the tree step's estimate (two under
the step's 40 +/- 7 ps warning band, inside the 30 to 50 ps target). The
mean register moved from 267.1 to 257.0 ps from the ``clk`` pin at SS
(abstract step, routed tree).

The clock slew check on the routed partition before its ECO (the flow's
extraction at SS, functional mode; the whole check needs the sign-off
run's parasitics at each corner, which run 29 did not reach)::

   clock-slew: pdaf_corr:electrical:slew/func/SS: 3 pins over; worst memory_clock_buffer_0/A 86.1 ps (at most 60 ps)

   memory_clock_buffer_0/A                        86.1  clkbuf_leaf_5_clk/Y (BUFx24_ASAP7_75t_L)
   memory_clock_buffer_2/A                        83.8  clkbuf_leaf_5_clk/Y (BUFx24_ASAP7_75t_L)
   u_window_acc/g_memory[3].u_sram/u_macro/clk    73.2  memory_clock_buffer_3/Y (BUFx10_ASAP7_75t_L)

======================  ===========================================  ===========================================
Partition, routed       Flow of ``47a42e3``                          Run 29
======================  ===========================================  ===========================================
Clock pins over 60 ps   33 at SS                                     3 at SS
Worst clock pin         85.3 ps, memory delay cell input             86.1 ps, ``memory_clock_buffer_0/A``
Mean register, SS       267.1 ps                                     257.0 ps
======================  ===========================================  ===========================================

The three pins left are the memories' clock wires. Two memory clock
buffers stay at the end of long wires from the leaf that the taps chose,
and the 17 um move of ``memory_clock_buffer_3`` lengthened its wire to the
memory's 25 fF pin, which the placement estimate judged within its 10 ps
headroom and the routed wire does not meet. Neither is mended: the tap
choice (flow/lib/post_cts.tcl) weighs the arrival of a tap, not the length
of the wire to it.

The ECO setup pass started at -4.39 ps (``chain_word[9]``, one endpoint),
found 17 clock pins over 57 ps on the routed parasitics, upsized three
drivers, put repeaters ahead of two clock gates and one memory pin, and
gave one buffer a copy of its driver. After routing and extraction it read::

   ECO after (slow): worst setup -18.35, 111 endpoints below 0
   ECO     -18.35 ps  chain_word[12]$_DFF_P_/D
   ECO     -14.16 ps  bus_out[162]$_DFF_P_/D
   Error: eco.tcl, 613 ECO failed at the slow corner: 111 endpoints below 0

The port budgets count from a reference register that the SDC picks once,
when it is read (the register nearest the mean clock arrival), and that
register, ``u_window_acc/g_buffer[3].buffer[44]``, sits behind one of the
two clock gates that the pass had just delayed. Read afresh on the pass's
routed and extracted result (scratch session, SS alone), the SDC picks
another register and ``bus_out[162]`` keeps +3.9 ps (+7.9 ps before the
pass): the failure is the session's stale reference, not the layout.
Commit ``5c4f182`` therefore leaves the clock to the tree step and has the
ECO passes count the clock pins over the limit. A repair after routing
needs a session of its own ahead of the setup pass, so that the constraints
are read on the repaired tree; that is not built.

Top
---

Stage times: tree 881 s (run 28: 501 s), global route 715 s (setup missed
at ``u_corr0/scan_en``, as in run 28), detailed route 2,441 s with 0
violations. The final report stage did not run in the make, which had
stopped; it was run by hand afterwards with the flow's command line for it
(285 s), for the check and the picture below. The tree step's repair, by
the placement estimate: 766 pins over 55 ps before it, 7 after its first
pass (ahead of the memory taps) and 0 after its second; 35 groups of
buffers went to copies of their drivers, and 9 pins got repeaters, among
them the four partitions' ``ring_clk`` pins::

   Clock slew: clock_slew_repeater_09031/Y halfway from wire9029/Y to u_corr0/ring_clk, was 176.2 ps
   Clock slew: clock_slew_repeater_19032/Y halfway from wire9030/Y to u_corr3/ring_clk, was 170.5 ps
   Clock slew: copy clock_slew_repeater_9/Y from clkbuf_1_0_0_u_fusion/beat_clk/Y to 6 buffers, worst was 156.9 ps
   Clock slew: 0 pins over 55 ps after repair

The memory taps lead their flops by 36.0 to 44.0 ps at FF by the tree
step's estimate. The clock slew check on the routed top before its ECO (the
flow's extraction at SS, functional mode, with the partition views of the
finished partition before its ECO)::

   clock-slew: pdaf_engine:electrical:slew/func/SS: 13 pins over; worst clkbuf_leaf_212_clock_top_regs/A 65.2 ps (at most 60 ps)

   clkbuf_leaf_212_clock_top_regs/A    65.2  clkbuf_6_19__f_clock_top_regs/Y (BUFx24_ASAP7_75t_L)
   clkbuf_leaf_273_clock_top_regs/A    63.4  clock_slew_repeater_6/Y (BUFx24_ASAP7_75t_L)
   clkbuf_leaf_207_clock_top_regs/A    60.3  clkbuf_6_19__f_clock_top_regs/Y (BUFx24_ASAP7_75t_L)

All 13 are leaf buffer inputs on two BUFx24 nets, a tree buffer and one of
the copies, which the placement estimate read under 55 ps. The top of the
flow at ``47a42e3`` was not routed in this run, so its count on the same
measure is not known here. The copies carry the repeater prefix in their
names (``clock_slew_repeater_N``).

Picture: runs/images/pdaf_engine_routed_r29.png (routed top before its ECO)
and runs/images/pdaf_corr_routed_r29.png (routed partition before its ECO).

Partition ECO and sign-off, by hand
-----------------------------------

With the clock repair out of the ECO (``5c4f182``), the setup pass on the
same partition crashed OpenROAD in its first move (signal 11 in
``Resizer::stitchTrees``, from ``UnbufferMove`` on ``chain_word[9]``), and
commit ``d8242fd`` has the pass keep every buffer. A make at that commit
would have rebuilt the partition from its tree, whose key was taken at
``21bad89`` before ``flow/lib/clock_slew.tcl`` changed, so the partition's
ECO ran by hand at ``d8242fd`` with the Makefile's own command lines for it
(from ``make -n``, 14:46 to 15:55), followed by ``signoff run
signoff/pdaf_corr.toml --record`` in the worktree (its runs/signoff.csv is
not committed, which keeps run 28's figures). ECO setup pass 2,065 s:
-4.39 ps before, 17 cells swapped to a faster threshold, routed from
scratch, setup met. Hold pass: hold met before repair, one delay cell,
routed clean; the memory leads on the routed parasitics at FF::

   Memory lead: u_window_acc/g_memory\[0\].u_sram/u_macro 23.7 ps ahead starts late, left alone
   Memory lead: u_window_acc/g_memory\[2\].u_sram/u_macro 27.3 ps ahead starts late, left alone
   Memory lead: u_window_acc/g_memory\[3\].u_sram/u_macro 29.6 ps ahead starts late, left alone

so three of the partition's four memories start later than the 30 ps that
flat timing asks for, on the leaf taps that the repaired tree left them
(``g_memory[1]`` leads by 43.1 ps). The whole sign-off run::

   figures: synth_cells=29191 die_area_um2=20622 core_area_um2=19994 cell_area_um2=4655.5 wire_length_um=2.5513e+05 power_mw=38.515 period_ns=1 setup_slack_ns=0.003534 hold_slack_ns=0.003877 timed_endpoints=22222 exceptions=5 excepted_endpoints=112 max_delays_ns=2
   SIGNOFF PASS pdaf_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock slew check on that sign-off run, every mode and corner
(scripts/clock_slew.sh, at ``d8242fd``)::

   clock-slew: pdaf_corr:electrical:slew/func/SS: 3 pins over; worst memory_clock_buffer_0/A 86.1 ps (at most 60 ps)
   clock-slew: pdaf_corr:electrical:slew/func/TT: 3 pins over; worst memory_clock_buffer_0/A 82.9 ps (at most 60 ps)
   clock-slew: pdaf_corr:electrical:slew/func/FF: 3 pins over; worst memory_clock_buffer_0/A 82.9 ps (at most 60 ps)
   clock-slew: pdaf_corr:electrical:slew/shift/SS: 3 pins over; worst memory_clock_buffer_0/A 86.1 ps (at most 60 ps)
   clock-slew: pdaf_corr:electrical:slew/shift/TT: 3 pins over; worst memory_clock_buffer_0/A 82.9 ps (at most 60 ps)
   clock-slew: pdaf_corr:electrical:slew/shift/FF: 3 pins over; worst memory_clock_buffer_0/A 82.9 ps (at most 60 ps)
   clock-slew: FAIL

The three pins at TT: ``memory_clock_buffer_0/A`` 82.9 ps,
``memory_clock_buffer_2/A`` 80.5 ps and ``g_memory[3]``'s memory clock pin
65.5 ps.

=====================  ==================================  ==================================
Partition              Run 28                              Run 29
=====================  ==================================  ==================================
Setup at SS            +4.9 ps                             +3.5 ps
Hold at FF             +2.7 ps                             +3.9 ps
Power                  38.53 mW                            38.52 mW
Clock pins over 60 ps  33 at SS (flow of ``47a42e3``,      3 at SS, TT and FF (sign-off
                       the flow's extraction)              extraction)
Memory leads at FF     4 of 4 in 30 to 50 ps               1 of 4 (ECO's figures)
Verdict                PASS, 28 passed                     PASS, 28 passed
=====================  ==================================  ==================================

Not run or not met
------------------

- The top's ECO and sign-off run, the scan shift simulation and flat
  timing of run 29 did not run, and runs/signoff.csv holds run 28's
  figures. The partition's ECO and sign-off ran by hand, not by make.
- The top's clock slew was measured on the flow's database at SS in
  functional mode only.
- The partition keeps 3 clock pins over 60 ps at every corner on its
  sign-off extraction, and the top 13 at SS on the flow's. The tap choice
  does not weigh the length of a memory's clock wire, and the tree step's
  estimate read the top's 13 under 55 ps.
- Three of the partition's memories lead their flops by less than 30 ps at
  FF after its ECO (23.7 to 29.6 ps), which flat timing's memory tap target
  would fail.
- The effect of the repair on skew, boundary skew and the memory leads
  after routing was not measured.
