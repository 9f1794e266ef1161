Run 3: partition outline from the scan netlist
==============================================

At ``SHIFTS`` = 16 the partition met the slow corner at placement in the
planned 108 x 162 um outline, but the floorplan check failed on utilization:

::

   placed cells 30244 (SLVT 18.0%)
   worst setup slack 59.4 ps
   Utilization
     60.4% of the core; 43.5% to 50.0% reach 54% routed
   Floorplan check: FAILED

The plan holds 54% on the routed design and allows 8 to 24% of cell area growth
from the scan netlist to routing. The placed scan netlist in 108 x 162 um left
no room for that growth. The outline was sized again from the placed scan
netlist: 4,344 um2 of standard cells and taps and 6,224 um2 of memories, with
24% growth and 54% routed, need a core of about 21,600 um2. At 1:1.5 that is
122 x 183 um with the 1.08 um core inset.

==============  ==========  =========  ======  ===========  ==============
Outline         Cells       Slack      SLVT    Utilization  Floorplan check
==============  ==========  =========  ======  ===========  ==============
108 x 162 um    30,244      59.4 ps    18.0%   60.4%        failed
122 x 183 um    30,448      51.8 ps    17.9%   47.3%        passed
==============  ==========  =========  ======  ===========  ==============

Both at SS with 5% OCV, 10% on the memories, 30 ps of uncertainty and ideal
clocks, after detailed placement, on commit ``059840d``. The worst
register-to-register slack is 246.7 ps. Hold (-21.9 ps with ideal clocks) is
not repaired until the clock tree is built. Not routed, so no overflow or DRC
figure exists yet.

The wider partitions no longer fit the planned 500 um die: four partitions of
122 um with three 8 um channels and two 20 um strips need 552 um. The die grows
with them (see the plan, Floorplan).

.. image:: images/pdaf_corr_placed.png
