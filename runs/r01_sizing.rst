Run 1: first synthesis and the choice of SHIFTS
===============================================

The partition was synthesized with the flow's settings (hierarchical, SS
libraries, LVT, RVT and SLVT, Yosys mapping without ABC and no adder map) at
every even ``SHIFTS`` from 16 to 32 by ``scripts/size_shifts.sh``, on the RTL of
commit ``b309a6f`` with only ``SHIFTS`` changed. The counts are those of the
synthesized netlist, memories aside. Logic cells leave out buffers and ties.

==========  ======  ===========  =====
``SHIFTS``  Cells   Logic cells  Flops
==========  ======  ===========  =====
16          27,852  26,300       4,701
20          31,828  30,088       5,279
24          36,093  34,161       5,897
28          39,741  37,630       6,463
32          43,814  41,509       7,053
==========  ======  ===========  =====

About 1,000 cells follow each pair of lanes, and the rest (chain, bus station,
readout buffer, ring node) is about 20,000. 16 is the value nearest the plan's
24,000 cells, so ``SHIFTS`` is 16 and the search range is 64 half-quad shifts
(-32 to +31, or 16 quads either way). Two ABC-mapped trials at ``SHIFTS`` = 24
in scratch gave 32,952 cells (speed script) and 34,006 (area script), so the
choice does not hinge on the mapping.

The top, with its function complete and the partitions as black boxes, has
49,570 cells of its own at ``SHIFTS`` = 16 (47,428 logic cells, 11,722 flops),
against the plan's 14,000. Most of it is the fusion (the 2,048-bit store of one
window's long costs, four lane pipelines and the result FIFO) and the aligner's
row buffer staging and the delay that aligns the data with the dilated masks.
The plan's estimate is corrected in the plan, under Sizing. The figure is above
the 42,000 logic cells that the sign-off size check allows for the specified
28,000 (pending).

Not done here: the top was not synthesized at other settings in the flow, so
whether ABC mapping brings it under the size bar with timing met is open.
