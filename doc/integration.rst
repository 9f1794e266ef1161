PDAF engine integration
=======================

The PDAF engine (``pdaf_engine``) is delivered to the ISP as a hard block in
ASAP7 that runs at 1.0 GHz. You place one engine in each camera pipe, three in
all. Each engine holds four hardened correlator partitions (``u_corr0`` in the
west to ``u_corr3`` in the east) and twelve memories of its own, and it has a
single supply domain (``VDD``, ``VSS``). The ports, the word formats and the
register fields are given in the interface description, and the arithmetic,
floorplan and clocking in the plan.

Figures that later runs will change are given in tables, with the run that
produced them. Run numbers refer to the run records (runs/). The present
layouts are those of run 32: both levels built from the RTL by one ``make
signoff`` from an empty build folder, each level after its routed ECO, with
the whole sign-off run of each level, flat timing across both levels, the
clock slew check and the scan shift simulation on them, and the hand-off
views written from them by ``make views``. A figure from an earlier run is
marked with its run where no later one exists. The placement figures below
were read from the placed database of run 26, and run 32 built the top from
the same floorplan and pin scripts.

Placement
---------

The engine is 554.04 x 278.64 um, with its core inset by 9.72 um on every
side. The four partitions (117.504 x 175.5 um each) stand in a row along the
north edge with channels of 8.208 um, and the south band holds the aligner,
the row buffers, the fusion and the result logic. Every signal pin is on the
west, east or south edge. The north edge has no pins, and in the ISP it
abuts the demosaic block.

=================================  ==========================
Item                               Run 26
=================================  ==========================
Core, x                            9.72 to 544.32 um
Core, y                            9.72 to 268.92 um
Partition row, x                   29.376 to 524.016 um
Partition row, y                   92.88 to 268.38 um
Partition row to the north edge    10.26 um
=================================  ==========================

The figures were read from the placed database of run 26.

Pins
~~~~

Pins are placed by group. The bus pins are on M4 at the die edge, each bit
level with the same bit of the partitions' bus pins, so that the hop from a
west pin to ``u_corr0`` and from ``u_corr3`` to an east pin is a straight wire.
Bit ``i`` of ``bus_in`` and bit ``i`` of ``bus_out`` are at the same height.
The south pins are on M5 in one row, eastwards in the order of the table and
least significant bit first, with ``clk`` on the track at the middle of the
edge.

=================  =====  =====  =====  ==============================
Group              Pins   Edge   Layer  Run 26
=================  =====  =====  =====  ==============================
``bus_in``         272    west   M4     x 0, y 100.860 to 139.884
``bus_out``        272    east   M4     x 554.04, y 100.860 to 139.884
``ring_in``        28     south  M5     x 238.620 to 248.988
``ring_rst_n``     1      south  M5     x 249.372
``rst_n``          1      south  M5     x 249.756
``scan_en``        1      south  M5     x 250.140
``scan_in``        44     south  M5     x 250.524 to 267.036
``sensor_valid``   1      south  M5     x 267.420
``sensor_data``    24     south  M5     x 267.804 to 276.636
``clk``            1      south  M5     x 277.020
``ring_clk``       1      south  M5     x 277.404
``result_ready``   1      south  M5     x 277.788
``result_valid``   1      south  M5     x 278.172
``result_data``    64     south  M5     x 278.556 to 302.748
``scan_out``       44     south  M5     x 303.132 to 319.644
``ring_out``       28     south  M5     x 320.028 to 330.396
=================  =====  =====  =====  ==============================

Positions are pin centres in um from the die's south-west corner, and a bus
pin's x is the edge that it abuts. The bus pins are 0.192 x 0.024 um at a
pitch of 0.144 um, and the south pins are 0.024 x 0.192 um at a pitch of
0.384 um (eight M5 tracks). The positions were read from the placed database
of run 26, and every bus pin is level with the same bit of the partition's
bus pins.

The engine routes its signals on M2 to M7 and uses M8 and M9 for its power
grid only.

Power
-----

The supply pins are the engine's M9 straps, which run north to south over
the whole core height in ``VDD`` and ``VSS`` pairs. You connect the ISP grid
to these straps.

=====  ==========  ===========  ==========  ===================================================
Layer  Width, um   Spacing, um  Pitch, um   Use
=====  ==========  ===========  ==========  ===================================================
M1     0.018                    0.54        Rails on the cell rows
M2     0.018                    0.54        Rails on the cell rows
M5     0.12        0.072        5.4         Straps, and straps over each memory
M6     0.288       0.096        5.4         Straps
M7     0.544       0.48         10.8        Straps, landing on the partitions' M6 supply pins
M8     1.6         1.6          21.6        Straps
M9     1.6         1.6          21.6        Straps, which are the supply pins
=====  ==========  ===========  ==========  ===================================================

The partition grid has the same M1, M2, M5 and M6 layers, with its M6 straps
carried to its edge as its supply pins. The M4 supply stripes of each memory
are joined by M5 straps of their own at a pitch of 2.7 um.

Static IR drop is limited to 3% per rail, shared as 1% inside a partition and
2% on the top grid, because the two drops add. The analysis takes ideal
supplies along the M9 straps, so the whole 3% is taken by the engine from its
M9 pins down. Any drop of the ISP grid in front of the M9 straps is not part
of the engine's budget, and you must provide for it in the ISP's own budget.

==============================================  ========================  ======  ======
Figure                                          Value                     Limit   Run
==============================================  ========================  ======  ======
M9 supply pins                                  25 ``VDD`` and 25                 13
                                                ``VSS`` straps
Static IR drop, partition (estimate)            0.46% ``VDD``,            1%      28
                                                0.34% ``VSS``
Static IR drop, top grid (estimate)             1.17% ``VDD``,            2%      28
                                                1.06% ``VSS``
Static IR drop, both added (estimate)           1.63% ``VDD``,            3%      28
                                                1.40% ``VSS``
Power, partition (estimate)                     38.53 mW                          28
Power, engine (estimate)                        246.1 mW                          28
==============================================  ========================  ======  ======

The power and IR figures come from the sign-off workload runs at TT. The
top's counts each partition at the power of the partition's own run. Its IR
analysis read the same top figures with the partitions counted at no power
(run 13) and at their own power (run 15), so whether it draws the
partitions' current at their supply pins is not established. The last top
grid figure known to include that current is 1.45% on ``VDD``, on the
earlier die of 572 x 286 um (run 11).

Clocks
------

=============  ==========  ==========  ==================================================
Clock          Period      Shift mode  Use
=============  ==========  ==========  ==================================================
``clk``        1,000 ps    10,000 ps   Core, bus, sensor and result ports, and the scan
                                       chains of the core
``ring_clk``   10,000 ps   10,000 ps   Configuration ring, and the scan chains of the
                                       ring nodes
=============  ==========  ==========  ==================================================

The two clocks are asynchronous to each other. Every crossing between them is
a four-phase handshake, and its delay is bounded at 2 ns against neither
clock's edge. Both clocks carry 30 ps of setup and 8 ps of hold uncertainty,
with 5% of on-chip variation on cells and nets (10% on the memories). Setup
is specified at SS (0.63 V, 100 C) and hold at FF, and sign-off checks both
at every corner. Both SDCs limit every pin that a clock reaches to 60 ps of
slew at SS, TT and FF (``set_max_transition -clock_path``), and ``make
signoff`` measures it on both levels (scripts/clock_slew.sh). The partition
meets it at every corner (worst 59.9 ps at SS), and so does the top (worst
57.6 ps at SS, run 32).

``clk`` reaches the top's flops, its twelve memories and the four partition
clock pins. ``ring_clk`` has its own small tree.

==================================================  ==========  ==========  ==========  ======
Figure                                              SS          FF          Limit       Run
==================================================  ==========  ==========  ==========  ======
Insertion delay from the ``clk`` pin                526.5 ps    326.7 ps    595 ps      32
Skew over all ``clk`` flops                         91.6 ps     69.0 ps     100 ps      32
Spread of the partitions' mean register arrivals    4.2 ps      3.9 ps      15 ps       32
Partition clock latency to its mean register        257.3 ps    152.1 ps    260 ps at   32
                                                                            SS
==================================================  ==========  ==========  ==========  ======

The insertion delay, skew and spread are measured flat across the top and the
partitions. The partition
latency, measured on the partition's routed tree by the top's abstract
step, lies within its 260 ps budget. It is that of the clock latency budget table
of the hand-off views (``make views``), and the partition's timing view
carries its latency as the clock tree path of its clock pin, which the top's
tree allows for.

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the
engine's port registers, not from the ``clk`` pin. The budget in the table is
your share of the cycle, from that clock edge to the pin. The engine keeps
the rest of the cycle inside, from which its own check takes off the 30 ps of
setup uncertainty. The minimum delay is 0 at every top port, so the engine
meets hold for data that changes no earlier than the clock edge at its port
registers.

===============================================  ==========  ==========  ==========
Ports                                            Clock       Func        Shift
===============================================  ==========  ==========  ==========
``bus_in``, ``bus_out``                          clk         500 ps      4,000 ps
``sensor_valid``, ``sensor_data``                clk         400 ps      4,000 ps
``result_valid``, ``result_data``, ``ready``     clk         450 ps      4,000 ps
``scan_in``, ``scan_out`` of the core chains     clk         400 ps      4,000 ps
``scan_en``                                      clk         held at 0   4,000 ps
``ring_in``, ``ring_out``                        ring_clk    4,000 ps    4,000 ps
``scan_in``, ``scan_out`` of the ring chains     ring_clk    400 ps      4,000 ps
===============================================  ==========  ==========  ==========

``ready`` stands for ``result_ready``, and the ring chains are chains 15, 22,
29, 36 and 43. ``rst_n`` and ``ring_rst_n`` are asynchronous. Each enters
only its reset synchronizer, with at most 2 ns of delay from the pin and no
hold check. Every input was timed with a ``BUFx4_ASAP7_75t_R`` driver and
every output with a load of 5 fF. If your driver is weaker or your load
larger, buffer next to the pin.

The top budgets are set by the specification. The hand-off constraints give
each budget against a reference register pin of the engine, which is the
register nearest the mean clock arrival at every corner, so that you can time
the ISP's side against the same edge.

=================================================================  ==========  ======
Figure                                                             Value       Run
=================================================================  ==========  ======
Setup, worst slack over every corner and mode, top (estimate)      +56.7 ps    28
Setup, worst slack over corners and modes, partition (estimate)    +4.9 ps     28
Setup, flat over both levels with the port paths, at SS            -5.0 ps     28
Hold, flat over both levels with the port paths, at SS             +1.4 ps     28
Hold, flat over both levels with the port paths, at FF             +3.5 ps     28
=================================================================  ==========  ======

The top's setup slack is that of the top on its partition views. Flat timing
reports port paths without judging them, because it counts them from the
mean clock arrival over both levels, while the sign-off runs judge them. Its
setup figure at SS is that of 4 paths in the functional mode from
``scan_in`` pins to scan inputs of the partitions' first scan flops, which
carry data only in shift mode, where flat timing meets them; it is listed
under Open misses. Its hold figure at SS is that of a path from
``u_corr1``'s ``cost_data[30]`` register into the fusion. Between the two
levels at FF its worst hold is +6.4 ps (``u_corr0``'s ``cost_data[8]``
into the fusion), which the top's sign-off reads as +5.0 ps on the
partition's views.

Budgets inside the engine
~~~~~~~~~~~~~~~~~~~~~~~~~

Every port of a partition is registered inside it, so a path across a
partition boundary runs from a register on one side to a register on the
other. The plan (Partition port budgets) splits each such path between the
partition and the top, as in the table. Every partition port also has a
minimum delay of -32 ps, which with the 8 ps of hold uncertainty asks for
40 ps of minimum delay at FF on each side.

======================================  ========  ========  ==================================================
Ports                                   Top       Inside    Reason
======================================  ========  ========  ==================================================
Chain and bus hops                      600 ps    400 ps    A register near the edge on each side. The 200 ps
                                                            of overlap cover a channel of at most 10 um, skew
                                                            and on-chip variation.
Cost outputs, ``cfg_load``, ``rst_n``   700 ps    300 ps    The fusion is up to about 350 um away (about
                                                            210 ps of buffered route at SS).
``cost_ready``                          600 ps    400 ps    It enables the readout clock gates, which are
                                                            clocked about 90 ps early. With 300 ps inside,
                                                            setup missed by 47 ps (run 7).
``scan_in``, ``scan_out``               600 ps    400 ps    400 ps at the top pins and 200 ps for the route
                                                            across the top.
Ring ports and chain 6                  6,000 ps  4,000 ps  The hop along the south edges is about 70 um, far
                                                            inside its 2 ns.
======================================  ========  ========  ==================================================

The cost outputs are ``cost_valid`` and ``cost_data``.

In shift mode every clocked partition port gets 6,000 ps, which leaves 4 ns
inside and 2 ns for the top's route.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
in the engine and then distributed as a registered synchronous reset, with
the same latency to all four partitions. A reset needs its clock running.

To power up an engine:

1. Start ``clk`` and ``ring_clk``.
2. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``ring_rst_n`` low for
   at least 8 ``ring_clk`` cycles.
3. Release the two resets. No order is required between them. The engine
   testbench releases both together, and the four-state power-up bench
   releases ``rst_n`` after 16 ``clk`` cycles and ``ring_rst_n`` after 8
   ``ring_clk`` cycles.
4. Write the configuration over the ring and then write 1 to ``COMMIT`` (see
   Configuration ring). The first ring write may be sent from the fifth
   ``ring_clk`` edge after ``ring_rst_n`` rises. Until the first commit, the
   working registers hold their defaults.
5. Start the sensor stream. The aligner discards the sensor until the first
   long row of a frame, and a frame must hold an even number of complete window
   rows (the interface description, Sensor stream).

The edges at which a reset acts and ends at the ports are given in the
interface description (Clocks and resets).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ==========================================================================
Reset              Effect
=================  ==========================================================================
Core alone         The datapath, FIFOs and working registers return to their defaults, and
                   ``result_valid`` is low during the reset. No result is sent for the frame
                   that the reset interrupted. The staged registers keep their values, and
                   nothing is loaded until the host writes ``COMMIT``. A commit that was
                   pending stays pending and is served at a later frame start (the interface
                   description, Staged and working registers). ``STATUS.core_reset`` is set.
                   The ring keeps working, and status registers read as zero.
Ring alone         The staged registers return to their defaults and a pending commit is
                   cancelled. ``ring_out`` is zero and ``ring_in`` is ignored during the
                   reset. The core keeps its working registers, keeps sending results and
                   keeps ``STATUS`` and ``LOST_COUNT``.
=================  ==========================================================================

The bus has no reset and carries ``bus_in`` to ``bus_out`` through a core
reset unchanged.

Configuration ring
------------------

A flit enters at ``ring_in``, passes the top node and then the nodes of
``u_corr0`` to ``u_corr3``, and leaves at ``ring_out`` five ``ring_clk`` cycles
later. Hold each flit on ``ring_in`` for one ``ring_clk`` cycle and drive
``ring_in`` to zero otherwise. You can send one flit in every cycle. The
flit's hop field selects the node and its address field the register.

=====  ============  ==================================================================
Hop    Node          Registers (address)
=====  ============  ==================================================================
0      top           ``COMMIT`` (0x00), ``LINE_WINDOWS`` (0x01), ``EXPOSURE_RATIO``
                     (0x02), ``SAT_LEVEL`` (0x03), ``NOISE_GAIN`` (0x04),
                     ``NOISE_FLOOR`` (0x05), ``MOTION_K`` (0x06), ``DILATE_RADIUS``
                     (0x07), ``STATUS`` (0x10), ``LOST_COUNT`` (0x11), ``ID`` (0x12)
1      ``u_corr0``   ``CLIP_LONG`` (0x00), ``CLIP_SHORT`` (0x01), ``STATUS`` (0x10),
                     ``ID`` (0x12)
2      ``u_corr1``   as ``u_corr0``
3      ``u_corr2``   as ``u_corr0``
4      ``u_corr3``   as ``u_corr0``
=====  ============  ==================================================================

The bit fields and defaults are in the interface description (Configuration
ring). Every ``ID`` reads 0x0110 (version 1, ``SHIFTS`` = 16), which makes a
simple check that the ring is connected. The configuration registers (0x01 to
0x07 in the top node, 0x00 and 0x01 in a partition node) are staged. A write
of 1 to ``COMMIT`` copies the staged registers of all five nodes into their
working registers at the next frame start of that engine's sensor stream, and
``COMMIT`` reads 1 while the load is pending. During that time the top node
turns every write away, and the flit returns with ack clear and hop 3.

Three engines
~~~~~~~~~~~~~

Give each engine its own ``ring_in`` and ``ring_out`` at the host, so that the
ring of each engine is closed at the host. The 3-bit hop field addresses only
the five nodes of one engine. If the ``ring_out`` of one engine is fed into
the ``ring_in`` of the next, two faults follow:

* A flit with hop 5, 6 or 7 leaves the first engine with hop 0, 1 or 2 and
  ack clear, so it reaches only the top node, ``u_corr0`` and ``u_corr1`` of
  the next engine. ``u_corr2`` and ``u_corr3`` there cannot be reached.
* A write that a pending commit turns away leaves the first engine with hop 3
  and ack clear, and ``u_corr2`` of the next engine takes it.

Each engine loads its configuration at the frame starts of its own pipe, so
the three engines are committed separately.

Bus
---

``bus_out`` equals ``bus_in`` of 6 ``clk`` cycles before. The 6 stages are a
top register at the west pins, one station register in each partition and a
top register at the east pins. The latency is constant, because the bus has
no valid bit of its own and every cycle is carried, whatever the engine is
doing. The specification allows at most 7 cycles, so one more register stage
can be added outside the engine (for example, at a bus pin far from its
driver) within that allowance.

After power-up, ``bus_out`` carries known values 6 cycles after ``bus_in`` is
driven, without a reset.

=================================  ==================================  ======  ======
Figure                             Value                               Limit   Run
=================================  ==================================  ======  ======
Bus latency                        6 register stages on the flat       7       28
                                   netlist, 6 cycles in the engine
                                   testbench
=================================  ==================================  ======  ======

Scan
----

The engine has full scan with SDFH flops, in 44 chains of at most 800 flops,
each within one clock domain. Chains 0 to 15 are the top's own, and the
others pass straight from the top pins to a partition.

==================  ==========  =============================================
Chains              Clock       Owner
==================  ==========  =============================================
0 to 14             clk         Top
15                  ring_clk    Top, with the top ring node
16 to 21            clk         ``u_corr0``
22                  ring_clk    ``u_corr0``, with its ring node
23 to 28            clk         ``u_corr1``
29                  ring_clk    ``u_corr1``, with its ring node
30 to 35            clk         ``u_corr2``
36                  ring_clk    ``u_corr2``, with its ring node
37 to 42            clk         ``u_corr3``
43                  ring_clk    ``u_corr3``, with its ring node
==================  ==========  =============================================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. In shift mode both
clocks run at 10,000 ps, ``scan_en`` is 1 and every port has 4 ns. Sign-off
holds ``scan_en`` constant in each mode, and its tree is not built to settle
within a functional cycle: in run 30 the path from the pin into ``u_corr0``'s
scan enables missed a 1,000 ps cycle at SS by 11.1 ps at the top's global
route, behind a hold cell at the partition's pin. So ``scan_en`` must change
only before and after shifting, with the clocks at the shift period. SDFH has only an
inverted output, and every second flop of a chain holds the inverse of the
shifted bit, which your patterns must allow for. Each ``scan_out`` is driven
by a buffer, and no chain ends on the first stage of a synchronizer. The
chains are inserted by the flow, so in the RTL every ``scan_out`` is tied low
and ``scan_en`` and ``scan_in`` are unread.

=======================================  =============  ======
Figure                                   Value          Run
=======================================  =============  ======
Longest partition chain                  789 flops      26
Longest chain of the top's own           774 flops      26
Flops in all 44 chains                   30,899         26
=======================================  =============  ======

The scan shift simulation of run 32 flushed all 7 chains of the partition's
netlist after its routed ECO and all 44 chains of the routed top after its
ECO.

Estimates
---------

The memory models of the kit have a typical view only. The engine's timing at
SS and FF uses that view for every memory, with 10% of on-chip variation
instead of 5%, so every timing figure that includes a memory path is an
estimate. That covers the setup slacks, the hold figures at memory pins, the
memory clock taps, whose window of 30 to 50 ps rests on the memories' 50 ps
input hold, and the memory arcs in the SS and FF Liberty views. The power and
IR figures rest on fixed memory powers from the specification (3 mW for each
64x256 and 256x64 memory, 1.5 mW for each smaller one), so they are estimates
as well. These figures are marked "(estimate)" in the tables.

Open misses
-----------

Both levels pass the project's sign-off (SIGNOFF PASS, run 32). Flat timing
across the levels misses the items below, so the engine is not signed off
against all of the specification.

==============================================  ===========================================================  ======
Miss                                            Figure                                                       Run
==============================================  ===========================================================  ======
Boundary registers against partitions (20 ps)   -39.7 ps at SS from ``u_corr1``'s cost port registers to     32
                                                the top's ``u_fusion/beat_q``, +34.9 ps at FF from
                                                ``u_corr3``'s ``bus_out`` registers to the top's; 309 of
                                                877 pairs over at SS and at FF
Flat setup over port paths, functional mode     -30.0 ps at SS on 5 paths from top ``scan_in`` pins into     32
                                                the partitions' first scan flops
==============================================  ===========================================================  ======

The top's mean register is 13 ps ahead of the partitions' mean register
(466.3 ps against 477.3 to 481.5 ps at SS), and the top's boundary
registers spread over about 60 ps (``u_fusion/beat_q`` 455.0 to 515.0 ps,
``bus_west`` 478.6 to 504.6 ps at SS), while the partitions' port registers
sit near the partitions' mean. The worst scan input path takes 526 ps from
the pin to its flop, 251 ps of it in two hold cells inside the partition.
The scan input paths carry data only in shift mode, where they meet.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into ``build/views/<block>/``, where ``<block>`` is ``pdaf_engine`` or
``pdaf_corr``. You integrate the engine from ``build/views/pdaf_engine/``.

================================================  ==================================================
File                                              Content
================================================  ==================================================
``pdaf_engine.gds``                               Layout, with the partitions' layout merged in. The
                                                  kit has no layout for the memories, so their
                                                  cells are empty.
``pdaf_engine.lef``                               Abstract with pins and obstructions
``pdaf_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``  Timing models at SS, TT and FF; each output's
                                                  clock-to-output arc is its late arrival at SS
                                                  and TT and its early arrival at FF
``pdaf_engine.v``                                 Netlist
``pdaf_engine_SS.spef``, ``_TT``, ``_FF``         Parasitics of each corner
``pdaf_engine.func.sdc``, ``.shift.sdc``          Constraints of each mode, with the port budgets
                                                  against their reference registers
================================================  ==================================================

ASAP7 has a single set of extraction rules, so the three SPEF files hold the
same extraction.

A timing model keeps one clock-to-output arc for each output, indexed by
the load that you put on the output; the models are written without the
engine's own 5 fF output load, so that load is not counted in the arcs. The
FF model, the one for hold, takes each output's early arrival; the SS and
TT models take the late one, which setup reads. Between the two the
engine's outputs differ by up to 15.3 ps at FF (run 28); the difference at
SS and TT was not measured. Hold at SS or TT on paths out of the engine is therefore read
optimistically from the SS and TT models: time it with the netlist and the
parasitics.
