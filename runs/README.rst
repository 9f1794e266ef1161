Runs
====

Each row is one run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV, 10% on the memories and 30 ps of setup uncertainty. Hold is at
FF with the tree built for routed runs, and with ideal clocks before any hold
repair for placed runs. Routed figures are those of the whole sign-off run
(``signoff run``), whose parasitics are extracted afresh. Overflow is that of
global routing, and DRC counts the router checker's markers. Area is the core
area, with the utilization (standard cells, taps and memories over the core).

===  ===========  ========  =================  ======  ========  ========  =========  ========  ===  ================  =======
Run  Level        SHIFTS    Stage              Cells   WNS       TNS       Hold       Overflow  DRC  Area, util        Commit
===  ===========  ========  =================  ======  ========  ========  =========  ========  ===  ================  =======
1    pdaf_corr    16 to 32  synthesis          27,852  --        --        --         --        --   --                202904c
2    pdaf_corr    24        placement          43,807  -85.7 ps  -9.4 ns   -22.5 ps   --        --   16,918 um2        6c4cbe6
2    pdaf_corr    24        placement          38,304  0.0 ps    0.0       --         --        --   16,918 um2        b309a6f
3    pdaf_corr    16        placement          30,244  0.0 ps    0.0       -22.3 ps   --        --   16,918 um2, 60%   202904c
3    pdaf_corr    16        placement          30,448  0.0 ps    0.0       -21.9 ps   --        --   21,644 um2, 47%   059840d
4    both         16        mutants            --      --        --        --         --        --   --                9ac86b8
5    pdaf_engine  16        placement          63,850  0.0 ps    0.0       15.5 ps    --        --   147,290 um2, 72%  22d8e0d
6    both         16        scan stitch        --      --        --        --         --        --   --                fa3b69d
7    pdaf_corr    16        GDS, sign-off      32,580  -47.1 ps  -60.7 ps  -18.2 ps   0         2    21,644 um2, 50%   fa3b69d
8    pdaf_corr    16        GDS, sign-off      --      0.0 ps    0.0       -25.0 ps   0         2    21,644 um2        b4c77c1
9    pdaf_engine  16        GDS, sign-off      59,135  0.0 ps    0.0       -2.7 ps    0         0    147,290 um2       fa3b69d
9    both (flat)  16        flat timing        91,715  0.0 ps    0.0       -38.8 ps   --        --   --                fa3b69d
10   pdaf_corr    16        GDS, sign-off      33,060  0.0 ps    0.0       -14.4 ps   0         0    21,644 um2, 50%   a0cb70e
11   pdaf_engine  16        GDS, sign-off      58,738  0.0 ps    0.0       -16.8 ps   0         0    147,290 um2, 72%  a0cb70e
11   both (flat)  16        flat timing        91,794  0.0 ps    0.0       -15.8 ps   --        --   --                a0cb70e
12   pdaf_corr    16        ECO, sign-off      33,538  0.0 ps    0.0       -14.8 ps   0         0    19,994 um2, 54%   b479186
13   pdaf_engine  16        GDS, sign-off      58,366  0.0 ps    0.0       -1.0 ps    0         0    138,568 um2, 72%  b479186
13   both (flat)  16        flat timing        --      0.0 ps    0.0       -1.0 ps    --        --   --                b479186
14   pdaf_corr    16        ECO, sign-off      33,538  0.0 ps    0.0       -14.8 ps   0         0    19,994 um2, 54%   d30f4b5
15   pdaf_engine  16        ECO, sign-off      58,368  0.0 ps    0.0       0.3 ps     0         0    138,568 um2, 72%  d30f4b5
15   both (flat)  16        flat timing        --      0.0 ps    0.0       0.3 ps     --        --   --                d30f4b5
16   pdaf_corr    16        ECO, sign-off      33,539  0.0 ps    0.0       0.8 ps     0         0    19,994 um2, 54%   b5d89b6
16   pdaf_engine  16        ECO, sign-off      58,388  0.0 ps    0.0       5.3 ps     0         0    138,568 um2, 72%  4b3c966
17   both (flat)  16        flat timing        --      0.0 ps    0.0       5.3 ps     --        --   --                92fc280
17   both         16        release 1.0        --      --        --        --         --        --   --                92fc280
18   pdaf_corr    16        rebuild, sign-off  33,539  0.0 ps    0.0       0.8 ps     0         0    19,994 um2, 54%   b8617fb
18   pdaf_engine  16        rebuild, sign-off  58,388  0.0 ps    0.0       5.3 ps     0         0    138,568 um2, 72%  b8617fb
18   both (flat)  16        flat timing        --      0.0 ps    0.0       5.3 ps     --        --   --                b8617fb
18   both         16        release 1.1        --      --        --        --         --        --   --                b8617fb
19   pdaf_engine  16        ECO try (partial)  58,512  0.0 ps    0.0       5.2 ps     0         0    138,568 um2, 72%  69aae84
19   both (flat)  16        flat timing        --      -24.3 ps  --        5.2 ps     --        --   --                69aae84
20   pdaf_corr    16        ECO (failed)       --      --        --        -0.67 ps   --        284  19,994 um2, 54%   548c14e
20   pdaf_engine  16        ECO (failed)       --      0.0 ps    --        --         --        166  138,568 um2       14b97ea
21   pdaf_corr    16        ECO (failed)       --      0.0 ps    --        -16.25 ps  --        0    19,994 um2, 54%   39fa2df
22a  pdaf_corr    16        ECO, sign-off      33,511  0.0 ps    0.0       -9.45 ps   0         0    19,994 um2, 54%   b6a7660
22b  pdaf_corr    16        tree, sign-off     33,460  0.0 ps    0.0       5.4 ps     0         0    19,994 um2, 54%   61b3016
22b  pdaf_engine  16        ECO (failed)       --      -19.1 ps  --        --         0         0    138,568 um2       61b3016
23   pdaf_engine  16        route, ECO cut     --      -28.4 ps  --        --         0         0    138,568 um2       ea9925f
24   pdaf_corr    16        clean build        33,456  +3.3 ps   0.0       +5.2 ps    0         0    19,994 um2, 54%   e73003a
24   pdaf_engine  16        clean build        58,571  +10.2 ps  0.0       +5.0 ps    0         0    138,568 um2       e73003a
25   pdaf_corr    16        RTL change, ECO    33,766  +9.5 ps   0.0       +2.6 ps    0         0    19,994 um2, 55%   b915ae7
25   pdaf_engine  16        RTL change, ECO    57,775  +28.9 ps  0.0       +4.6 ps    0         0    138,568 um2       b915ae7
26   pdaf_corr    16        one build, ECO     34,155  +4.9 ps   0.0       +2.7 ps    0         0    19,994 um2, 55%   7f2f3e4
26   pdaf_engine  16        one build, ECO     58,651  +44.0 ps  0.0       +2.3 ps    0         0    138,568 um2       7f2f3e4
26   both (flat)  16        flat timing        --      -34.4 ps  --        -10.7 ps   --        --   --                7f2f3e4
27   pdaf_corr    16        one make, ECO      34,155  +4.9 ps   0.0       +2.7 ps    0         0    19,994 um2, 55%   e040072
27   pdaf_engine  16        one make, ECO      58,686  +48.1 ps  0.0       +4.8 ps    0         0    138,568 um2       e040072
27   both (flat)  16        flat timing        --      -29.7 ps  --        +2.4 ps    --        --   --                e040072
28   pdaf_corr    16        two makes, ECO     34,155  +4.9 ps   0.0       +2.7 ps    0         0    19,994 um2, 55%   d1d4a1b
28   pdaf_engine  16        two makes, ECO     58,509  +56.7 ps  0.0       +3.5 ps    0         0    138,568 um2       0137b42
28   both (flat)  16        flat timing        --      -5.0 ps   --        +1.4 ps    --        --   --                0137b42
29   pdaf_corr    16        ECO by hand, sign  --      +3.5 ps   0.0       +3.9 ps    --        0    19,994 um2        d8242fd
29   pdaf_engine  16        detailed route     --      --        --        --         --        0    138,568 um2       194c5f6
30   pdaf_corr    16        one make, ECO      34,135  +6.1 ps   0.0       +1.7 ps    0         0    19,994 um2, 55%   04504e7
30   pdaf_engine  16        one make, ECO      58,224  +45.9 ps  0.0       +5.1 ps    0         0    138,568 um2       04504e7
30   both (flat)  16        flat timing        --      -21.1 ps  --        +5.3 ps    --        --   --                04504e7
31   pdaf_corr    16        one make, ECO      34,135  +6.1 ps   0.0       +1.7 ps    0         0    19,994 um2, 55%   728e45a
31   pdaf_engine  16        one make, ECO      58,004  +52.7 ps  0.0       +5.0 ps    0         0    138,568 um2       728e45a
31   both (flat)  16        flat timing        --      -34.4 ps  --        +5.0 ps    --        --   --                728e45a
32   pdaf_corr    16        one make, ECO      34,130  +3.2 ps   0.0       +3.6 ps    0         0    19,994 um2, 55%   8253341
32   pdaf_engine  16        one make, ECO      58,150  +54.1 ps  0.0       +5.2 ps    0         0    138,568 um2       8253341
32   both (flat)  16        flat timing        --      -30.0 ps  --        +5.2 ps    --        --   --                8253341
===  ===========  ========  =================  ======  ========  ========  =========  ========  ===  ================  =======

Each run has a record in this folder, titled with its number: the first
synthesis and the choice of SHIFTS (1), the cost port paths (2), the partition
outline (3), the mutants (4), the top placement (5), the scan chain count (6),
the partition's first pass to GDS and sign-off (7), its second pass and the
ECO attempt (8), the top's first pass with flat timing (9), the
partition's third pass on the fixed readout (10), the top's second pass
with flat timing (11), the partition at its 54% outline with the routed ECO
(12), the top at its outline with the planned clock trunk (13), a band pass
for the partition's port registers that failed (14), and the top with its far
clock sinks moved and its routed ECO (15), both levels with the partition's
south port leaf on a driver of its own and the top's tree rebuilt (16), and
release 1.0, ``make signoff`` from a clean checkout (17), and every stage
rebuilt from an empty build folder for release 1.1, with a first try of
repeaters on the top's partition input nets (18), a second try of those
repeaters outside the release (19), and the memory taps settled one at a
time with stronger repeated-net drivers, whose ECOs failed on routing (20),
a clean-checkout build with buffered scan inputs, whose partition ECO
failed on hold after routing (21), and the partition's ECO with the setup
figures of its repaired database (22a) and its tree with a fourth H-tree
level, which signs off, and the top rebuilt on it, whose ECO failed its
setup pass (22b), and the top's clock balance centred on the partitions,
whose routed ECO was cut off with the build machine (23), and both levels
rebuilt from an empty build folder, each giving SIGNOFF PASS, with flat
timing (24), and both levels rebuilt on the mended ring handshakes, with the
ECO routing from scratch and its Vt trim (25), and both levels built by one
``make signoff`` in an empty build folder with the core reset mark in the
top node only, the spaced clock trunk, memory leads set on the routed
partition and the top's tree centred on the partitions in its ECO, each
giving SIGNOFF PASS, with flat timing (26), and both levels built again by
one uninterrupted ``make signoff`` in an empty build folder, with the fast
views' clock-to-output arcs taken from the early path, each giving SIGNOFF
PASS, with flat timing that meets hold (27), and both levels built from an
empty build folder in two makes with views written without the output
load and the top's ECO upsizing drivers near their slew limit, each giving
SIGNOFF PASS, with flat timing that meets hold and misses boundary skew by
more than run 27 (28), and the clock path slew repaired in both levels'
tree steps, with the partition's ECO and sign-off run by hand and the top
routed (29), and the clock slew repair keeping the tree balanced, with feed
buffers for the memory taps, both levels built by one ``make signoff`` from
an empty build folder, each giving SIGNOFF PASS, with flat timing that
misses skew at SS and boundary skew (30), and the top's tree and ECO
holding the clock path slew, with every clock pin of both levels within
the limit and the top failing port skew at FF by 0.3 ps (31), and the
clock mends of driver removal, branch sinks and the top's balance laid out
by one ``make signoff`` from an empty build folder, with the hand-off views
written, each level giving SIGNOFF PASS, with flat timing that misses
boundary skew and port-path setup (32). Run 25's stages ran at
b915ae7 up to each level's route, its ECOs from 293ffc6 (top) and fac76d0
(partition). Run 26's stages ran at the commits that its record lists, and
its last make from ``7f2f3e4``. Run 27 ran at ``e040072`` from its start. Run 28's first make ran at
``d1d4a1b`` from an empty build folder up to the top's ECO setup pass,
and its second make at ``0137b42`` from that pass on. Run 30 ran at
``04504e7`` from an empty build folder in one make. Run 31 ran from an empty
build folder in one make started at ``fb6d910``, with the inputs of
``728e45a`` in place before the top's tree step and ECO took theirs. Run 32 ran
from an empty build folder in one make in a clean clone of ``8253341``, and
its sign-off steps again in the same clone at ``47776df``, whose flow inputs
equal those of ``8253341``. The commits of runs 14 to
16 name the flow as it ran; the ECO's slew step of run 15 ran from the commit
that follows. Run 18's partition stages ran from commits a1c7da2 to caf4c75
and its top ECO and sign-off from b8617fb, whose flow inputs equal each
other's but for the ECO fix of caf4c75, which the partition's ECO reran on.

RTL freeze
----------

The RTL is frozen at commit fdddc11, after runs 7 to 10 called for their last
changes (the readout faults C1 and C2 of the design review, and the aligner's
packed shift arrays for the rtl check). The partition's outline is 122 x 183 um
(22,326 um2), whose core the routed partition of run 10 fills to 49.9% with
cells, taps and memories; the top's die is 572 x 286 um (163,592 um2), whose core
the placed top of run 11 fills to 71.6% with cells, memories and partitions.
Later RTL changes need a reason from a report, a review or a failing test.
