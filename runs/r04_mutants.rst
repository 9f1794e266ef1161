Run 4: mutants at both levels
=============================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in
control logic at each level. The first run, on commit ``202904c``, left the
engine under the bar:

::

   FAIL  mutants      1 of 2 items passed, 345 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Each survivor was answered with a better test where one can exist. The workload
now stalls results and releases them one per 65 or 46 cycles, so readout reads
land against the read-modify-writes in every partition and results enter a full
FIFO in the cycle one leaves. The config run adds quads just either side of the
motion threshold. The partition's core reset run resets while status is being
handed over and with a quad on ``chain_in`` in the reset's first cycle.

=============  ==============  ==============  ===============
Level          All, before     All, after      Control, after
=============  ==============  ==============  ===============
pdaf_engine    23 of 30        26 of 30        18 of 20
pdaf_corr      26 of 30        28 of 30        16 of 20
=============  ==============  ==============  ===============

Survivors for which no test at the ports can exist, with the reason found by
reading the mutant's effect:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Level, id
     - Mutant
     - Reason
   * - engine 3
     - ``left_in_valid`` inverted in ``line_active`` of ``u_corr2``
     - At ``u_corr2`` the right valid taps cover every line end, so the gate stays open in legal traffic. Power only.
   * - engine 10
     - clock inverted at one lane's sum clock gate
     - The line sum is taken at the falling edge from the same values, and nothing reads it before the next rising edge.
   * - engine 17
     - mask line write enable stuck at 1
     - A read returns the old word, and every group that a line reads is written again before the line below reads it.
   * - engine 29, 93
     - aligner valid pipeline reset lost or inverted
     - Stale quads after a reset carry no row markers, and the frame's first line, which must follow a reset, overwrites whatever they add.
   * - engine 90
     - ``stage3.valid`` stuck at 0 in ``u_corr0``
     - The lane clock stops one edge early at a line end, and the next window start clears the sums.
   * - corr 13
     - ``event_row[6]`` hold path inverted
     - The register is read 8 cycles after capture and window ends are 64 cycles apart, so the bit toggles an even number of times.
   * - corr 29, 98, 105, 108
     - a lane or line clock gate forced open
     - The gate closes only after every valid bit has left, so the extra edges shift zeros. Power only.
   * - corr 107
     - ``lanes_active`` without ``stage2.valid``
     - It matters only for a one-quad line, and lines hold at least 256 quads.

Weakness: three of the new tests catch their mutant only at the present
latencies (the status hand-over phase, a 39-cycle readout offset and a 46-cycle
result period). They still pass on a correct design if the latencies change,
but may then stop catching those mutants. Coverage was not run.
