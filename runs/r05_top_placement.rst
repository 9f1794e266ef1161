Run 5: top placement on the resized partition
=============================================

The top was floorplanned for the 122 x 183 um partition in a 572 x 286 um die:
the four partitions in a row along the north edge with 8.2 um channels (8 um
rounded to the routing tracks), strips of about 20 um west and east, and an
83 um south band with the row buffers in mirrored pairs along the west half and
the statistics memory under the cost port of ``u_corr2``. The partitions are
read as macros from their abstract and their placed Liberty models (written
one corner per session, without the clock port's driving cell, and with the
clock gates' unbuffered nets zeroed, since the partition has no tree yet).

::

   placed cells 63850 (SLVT 19.4%)
   worst setup slack 10.8 ps
   WNS 0.0 ps
   TNS 0.0 ps
   worst register to register slack 173.8 ps
   worst hold slack 15.5 ps (ideal clocks, before hold repair)

The worst path of every unit is the scan enable tree: the flow leaves
``scan_en`` free so that shift paths get hold repair, and placement strings
buffers along it. Sign-off holds it constant in both modes. The worst slack
fell from 151.6 ps on the 520 x 260 um die of the first top placement (on the
108 x 162 um partition) to 10.8 ps here, because the tree is longer. It needs a
planned buffer tree before timing repair.

The top's own logic did not fit the size check. Synthesis mappings were tried
through placement, in scratch, on the same RTL:

=====================  ======  ===========  ==============  ===========
Mapping                Cells   Logic cells  SLVT, placed    Worst slack
=====================  ======  ===========  ==============  ===========
Yosys, no ABC          49,570  47,428       19.4%           10.8 ps
ABC, speed script      48,934  46,864       18.7%           71.8 ps
ABC, area script       63,635  61,797       25.6%           45.1 ps
=====================  ======  ===========  ==============  ===========

None reaches the 42,000 logic cells that the size check allows for the
specified 28,000, so the mapping without ABC stays, and the miss stands in
signoff/pending. 11,721 of the cells are flops.

The early sign-off of the top on its synthesized netlist passes lock, sdc
(23 of 23), constrained (19 of 19) and exceptions (3 of 3), with notes that
the 24 partition scan outputs have no driver yet and that the resets are
timed by their maximum delay alone. Not run: routing, the top's flow checks
and a whole sign-off run. Utilization is 71.5% of the core with the
partitions counted as macros, and 16.6% cell density outside them.

.. image:: images/pdaf_engine_placed.png
