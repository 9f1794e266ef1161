Run 2: first partition placement, cost port paths
=================================================

The first placement of ``pdaf_corr`` (``SHIFTS`` = 24, outline 108 x 162 um)
missed the slow corner by 85.7 ps. The report grouped the failing endpoints by
unit:

::

   placed cells 43807
   WNS -85.7 ps
   TNS -9367.5 ps
   Unit of the endpoint                        Failing   Worst (ps)
   u_cost_port                                     138        -85.7
   u_window_acc                                      4        -43.5

   Startpoint: cost_ready (input port clocked by clk)
   Endpoint: u_cost_port/cost_data[17]$_SDFFE_PP0P_
                         700.0  700.0 ^ input external delay
        1   19.6   82.8   60.6  760.6 ^ cost_ready (in)
        2    1.2   29.7   13.5  817.4 v u_cost_port/_2405_/Y (NOR2x1_ASAP7_75t_SL)
        3    2.5   27.4   47.9  865.3 v u_cost_port/_2407_/Y (OR4x2_ASAP7_75t_SL)
        3    7.9   39.2   38.9  904.2 v u_cost_port/_2497_/Y (OR2x2_ASAP7_75t_SL)
       10   15.3   73.1   66.4  970.6 v u_cost_port/place4023/Y (BUFx2_ASAP7_75t_L)
        1    2.8   52.2   36.1 1006.7 ^ u_cost_port/_3976_/Y (AOI21x1_ASAP7_75t_SL)

Cause: ``cost_ready`` had 300 ps inside the partition, by its budget, and ran
through the port's next-beat logic into every ``cost_data`` flop. A version with
a staged beat and a per-bit hold-or-load multiplexer placed worse (-184 ps),
because synthesis turned the select back into an enable with a deep buffer
tree for about 140 loads.

Fix: the next beat waits in a staging register, and ``cost_ready`` only opens
the clock gates of the output and staging registers and sets one flag. The
readout bookkeeping no longer depends on ``cost_ready`` in the same cycle.
In the same change the lanes' right-phase interpolation moved to the head of
the tap line (one interpolator per sample instead of one per tap).

====================  ========  =========  ======
Placement             Cells     WNS        TNS
====================  ========  =========  ======
before                43,807    -85.7 ps   -9.4 ns
per-bit multiplexer   38,278    -184.2 ps  --
clock-gated port      38,304    0.0 ps     0.0
====================  ========  =========  ======

The last two rows are scratch placements with the project's flow on the RTL of
commit ``b309a6f`` before ``SHIFTS`` was set to 16. Hold was not repaired in
any of them (ideal clocks, no tree).
