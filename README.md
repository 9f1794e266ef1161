# PDAF engine

The PDAF engine is the phase-detection autofocus engine of one camera pipe of
a phone camera ISP. It takes the 2x2 on-chip-lens HDR quads of the sensor,
co-sites the short exposure with the long one, masks saturation and motion,
correlates the left and right subpixels over 64 half-quad shifts, and writes
a disparity, a subpixel refinement and a confidence for every window of
64 x 32 quads. It runs at 1.0 GHz in ASAP7 and is built as four identical
hardened correlator partitions (`pdaf_corr`, `u_corr0` to `u_corr3`) under a
shared top (`pdaf_engine`) with twelve SRAM macros of its own and sixteen in
the partitions.

<img src="runs/images/pdaf_engine_small.png" alt="Routed PDAF engine" width="480">

The routed engine of run 16 after its ECO, which run 18 rebuilt unchanged
(554.04 x 278.64 um, drawn by flow/lib/layout_image.py): the four partitions along the north edge under the
M8 and M9 grid, the row buffers and the mask line memory along the south edge
of the west half, and the statistics memory in the east half.

The partition passes the project's sign-off command (`signoff`, SIGNOFF
PASS) in run 25, on the RTL with the mended ring handshakes (commit
`b915ae7`), and the top gives SIGNOFF OPEN: every check passes but its
mutants, which miss their bar by one mutant that no test at the ports can
see (signoff/pending). The design is **not signed off against the whole
specification**: flat timing across the two levels misses five of its
targets (see State and Status). Both levels gave SIGNOFF PASS at release 1.1
and in run 24, on the RTL before the handshake change.

## State

Run 25 (runs/) rebuilt both levels on the mended handshakes between `clk`
and `ring_clk` (commit `b915ae7`, with the routed ECO of commits `293ffc6`
and `fac76d0`). The partition gives SIGNOFF PASS (28 passed, crossings
included; setup +9.5 ps at SS, hold +2.6 ps at FF), and the top SIGNOFF
OPEN (28 passed; open: mutants, 25 of 30 caught where 26 are needed; setup
+28.9 ps, hold +4.6 ps). The figures moved with the RTL, so run 25 wrote
both levels' records. The scan shift simulation of both levels passes.
Flat timing across both levels misses five targets, each in
signoff/pending: skew over all core flops (136.4 ps at SS), boundary skew
(up to +61.2 ps at SS), partition latency matching (17.8 ps at SS against
15), four memory clock taps at FF (51.7 ps ahead, against 30 to 50) and
functional-mode setup on 12 top scan inputs into the partitions' first scan
flops (-50.7 ps). So `make signoff` still exits with an error, and the
design is not signed off against the whole specification.

Since run 24: the ring handshakes respect each side's reset, with a reset
bench of nine runs (RTL freeze, below); the interface description gives the
port timing of resets, the status clear, result and commit latencies and the
readout queue as the RTL has them; every session of a routed ECO pass routes
all signal nets from scratch, and a pass that changes no net passes its
database through (commit `293ffc6`); and the ECO trims a hold miss that the
hold pass left for its setup by swapping an SLVT buffer for its RVT twin
(commit `fac76d0`). The top's ECO in run 25 ran on the partition's views
from before that trim, and its sign-off read the views after it. Release
1.1 (tag `release-1.1`) is the last tagged release.

## Release 1.1

Release 1.1 is commit `cfbed3d` (tag `release-1.1`). It adds to release 1.0 the
partition's measured clock latency budget in its SDC (285 ps at SS, with the
arrival table; the plan, Clocks) and the check of that budget in the
partition's abstract step. `make signoff` from an empty build folder (runs/,
run 18) rebuilt both levels from the RTL and gave every figure of release
1.0 again, to the last printed digit: SIGNOFF PASS at both levels
(`pdaf_corr`: 29 checks passed; `pdaf_engine`: 30 passed), the scan shift
simulation of both levels passed, and flat timing misses the same four
targets. `make views` wrote every hand-off view from those databases.
`signoff run --release` (each level with its own output folder) passed on
both levels on the run 18 databases (`SIGNOFF PASS pdaf_corr: 29 passed`,
`SIGNOFF PASS pdaf_engine: 30 passed`).

## Release 1.0

Release 1.0 is commit `92fc280`. At that commit, `make signoff` from a clean
checkout (runs/, run 17) gave SIGNOFF PASS at both levels (`pdaf_corr`: 29
checks passed; `pdaf_engine`: 30 passed) and passed the scan shift
simulation of both levels, and `signoff run --release` passed at both
levels at that commit (`SIGNOFF PASS`, each with its own output folder). `make signoff` still exits with an error, because flat timing
across both levels misses these targets of the specification, each also in
signoff/pending: skew over all core flops (158.0 ps at SS against 100 ps),
top boundary registers against the partition port registers (up to 73.3 ps
against 20 ps), one memory clock tap (29.4 ps against 30 to 50 ps), and six
functional-mode paths from top scan inputs into the partitions' first scan
flops (-135.7 ps).

## Targets

Figures from run 25 (commit `b915ae7`, both levels rebuilt on the mended
ring handshakes): the whole `signoff` runs of both levels after their routed
ECOs, and flat timing across both levels on their sign-off netlists and
parasitics (scripts/flat_timing.sh and scripts/targets.py, `make signoff`
step `flat-timing`).

| Target | Specified | Measured | Result | Run |
|---|---|---|---|---|
| Clock `clk` | 1.0 GHz, setup met at SS | partition +9.5 ps, top +28.9 ps; flat between registers: no violating endpoint | met | 25 |
| Hold | met at FF | partition +2.6 ps, top +4.6 ps; flat: no violating endpoint | met | 25 |
| Flat timing over port paths | met | functional mode -50.7 ps at SS on 12 top scan inputs into the partitions' first scan flops; shift mode met | missed | 25 |
| Skew over all core flops | at most 100 ps | 136.4 ps at SS, 112.2 ps at FF | missed | 25 |
| Insertion delay | at most 595 ps | 558.6 ps at SS, 342.9 ps at FF | met | 25 |
| Partition latency matching | within 15 ps | 17.8 ps at SS, 15.2 ps at FF | missed | 25 |
| Top boundary registers against partition port registers | within 20 ps | up to +61.2 ps at SS, 525 of 877 pairs over | missed | 25 |
| Memory clock taps | 30 to 50 ps ahead of their flops at FF | 24 of 28 in the window, +34.8 to +51.7 ps (each partition's `g_memory[0]` at +51.7) | missed | 25 |
| Clock pin slew | at most 60 ps at TT | partition 57.3 ps, top 36.8 ps | met | 25 |
| Mask state update | one cycle | assertions on both dilation counters pass in every engine run; the recurrence is timed as a single-cycle path with no exception | met | bench |
| Line pair time | at most 8,600 cycles | 8,192 cycles (`FIGURE line_pair_cycles`) | met | 25 (bench) |
| Bus latency | constant, at most 7 cycles | 6 register stages on the flat netlist | met | 25 |
| Partition size | 24,000 cells planned | 28,813 cells after synthesis at `SHIFTS` = 16 (an estimate of the specification, not a limit) | missed | 25 |
| Top size | at most 99,000 cells (size check) | 49,094 cells after synthesis | met | 25 |
| SLVT share | at most 35% of cells | partition 18.7%, top 21.4% | met | 25 |
| Hold buffers | under 10% of cell area | partition 6.73%, top 3.56% | met | 25 |
| Partition utilization | 54% routed | 54.6% of the 117.504 x 175.5 um outline's core | met | 25 |
| Outlines | partition at most 20,700 um2, top at most 155,000 um2 | 20,622 um2 and 154,378 um2 | met | 25 |
| Static IR drop | 1% partition, 2% top | partition 0.37%, top 1.39% (ideal supplies at the pins) | met | 25 |
| Scan | chains of at most 800 flops | 7 chains per partition, 44 at the top; the shift simulation flushes all of them | met | 25 |
| Setup and hold uncertainty, OCV | 30 ps and 8 ps, 5% | in every SDC | met | constraints/ |

## RTL freeze

The RTL is frozen at commit `fdddc11`, the last change to `rtl/`: the readout
fixes of design review C1 and C2 and the packed shift arrays of the aligner,
which the runs of both levels called for. A later change to the RTL needs a
reason from a report, a review or a failing test, named in its commit. From
the freeze on, CI runs coverage with the benches and mutants.

Three changes followed the freeze. The readout of the partition failed the
case `corr:stall_push`, written from the interface description, since a tail
row that could not join the backlog pushed out the oldest row and its
remaining windows were never sent; the readout now holds such a row as a
middle row (design review C1). And for the same reason as the packed shift
arrays, the rtl check of run 11 found 300 registers of the aligner's unpacked
pipeline arrays (`long_q`, `level_q`, `short_q`, `short_level_q`,
`threshold_q`) without a partner, because synthesis names an unpacked array by
its word. The arrays are packed, with no change of behaviour, and the rtl and
equiv checks pass on the new synthesis without an entry for them. The
aligner also carries assertions that its mask dilation counters follow their
input in one cycle (the specification's mask state target), which synthesis
ignores.

A fourth change mends the handshakes between `clk` and `ring_clk`, which
acted on requests that a reset of the other side had withdrawn or was about
to withdraw, and on requests that stood before a reset of their own side. A
ring reset could load the staged registers' defaults, a commit pending
through a core reset was dropped, and a status clear from before a core reset
could erase `STATUS.core_reset`. The reset bench (tb/pdaf_engine_handshake_tb.sv,
nine runs) failed on the earlier RTL in each of these cases and passes on the
mended one (commits `21f6c7c`, `b410d1a` and `b915ae7`, run 25).

The outlines that the frozen RTL gives, as goals for `die_area_um2`:

| Level | Die | Core | Utilization | Run |
|---|---|---|---|---|
| `pdaf_corr` | 117.504 x 175.5 um, 20,622 um2 | 19,994 um2 | 54.2% routed (4,563 um2 of cells, 59 um2 of taps and 6,224 um2 of memories) | run 12 |
| `pdaf_engine` | 554.04 x 278.64 um, 154,378 um2 | 138,568 um2 | 71.9% routed, with the memories and partitions | run 13 |

The first outlines (122 x 183 um and 572 x 286 um, runs 10 and 11) left the
partition's core 49.9% full; the outlines above are sized from run 10's
routed area at 54%.

## Use

The test command, which `.ci/run` calls:

    make test

It runs the testbenches, the mutants and coverage of both levels through `signoff`,
regenerates every test case and compares it with the committed one, takes the
partition through global placement with its flow checks, the floorplan check
and an early sign-off of both levels, and runs the four-state power-up check.
Each of the project's own checks was seen to fail once on a bad input: the case
comparison on one changed line, the flow checks on a misspelled port, missing
output delays, an overlapping macro and an open supply pin, the four-state
check on a result register left without reset, the floorplan check on an
unmirrored memory column and on the 108 x 162 um outline, and the model's
claims and case sensitivity checks on model variants.

`.ci/run` installs its packages, checks that the tools are present and runs
`make -j4 test`. In a clean clone with an empty home folder it passed in 16 min
37 s at commit `b479186`, with coverage and mutants, while two detailed routing runs shared the machine.
At commit `8be2bc9` CI failed once inside `signoff`'s mutants check, which could
not start one of the top's benches ("Text file busy", the bench script still
open for writing when it was started) while the partition's function checks
ran beside it; the same checks passed at `b479186`. The two levels' function
checks now run one after the other, which makes the failure less likely but
does not rule it out, since the fault is inside the command. The partition now
runs through detailed placement in CI, since the top's early check reads the
placed partition's views. The last CI run on record, at commit `da04f29`
in a clean clone with an empty home folder, passed in 10 min 21 s on an
otherwise idle machine (27 min 2 s at `2aedb0e` while two detailed routing
runs of run 25 shared it).

Other targets: `make pdaf_corr` and `make pdaf_engine` (each level to GDS), `make views` (the hand-off views of both levels from their final databases into build/views/: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, the SDC of each mode, and the clock latency budget table),
`make signoff` (both levels from a clean checkout to GDS, both whole sign-off
runs, the scan shift simulation and flat timing with the targets; it runs
outside CI and its failures are the next work), `make pdaf_corr-eco` and
`make pdaf_engine-eco` (the routed ECO stage; runs 12, 15 and 16), `make
pdaf_corr-image`, `make pdaf_corr-routed-image` and `make pdaf_engine-routed-image`, and
`scripts/size_shifts.sh` (the partition's cell count at each `SHIFTS`).

Each flow stage is keyed by the content of its inputs and settings, so a
clean checkout that finds an earlier `build/` (which may be a link to a folder
outside the checkout) runs again only the stages whose inputs changed; with an
empty `build/`, `make signoff` builds both levels from the RTL.

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges everything that the project builds), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, and Python 3.11.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the four fakeram macros, and of the clock gate cell for Icarus |
| `tb/` | the engine and partition testbenches, the engine's reset bench, and the four-state power-up bench |
| `model/` | the bit-exact reference models and the case generators |
| `tests/cases/` | cases written by the generators |
| `constraints/` | SDC of each level and mode |
| `flow/` | the Tcl flow library, per-block setup, floorplan, power grid and placement scripts, and make rules |
| `scripts/` | the floorplan check, the four-state power-up check, the scan shift simulation, flat timing and its targets, and the sizing script |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface description, the design review and the integration notes for the ISP |
| `runs/` | the run table and records |

## Status

Closed: the specification, the bit-exact models, the full-size RTL of both
levels at `SHIFTS` = 16, the testbenches (partition 12 of 12 runs, engine 11
of 11, reset bench 9 of 9), coverage (partition 100% of lines and branches),
the partition's mutants above the bars, the constraints of both levels and modes, both levels routed at their
outlines of RTL freeze without routing violations, the routed ECO of both
levels, SIGNOFF PASS at both levels at release 1.1 (run 18, rebuilt from the RTL
with an empty build folder), the scan shift simulation of both levels, the
four-state power-up run, the hand-off views (`make views`, written from the
run 18 databases), and the partition's clock latency budget in its SDC.

Open (signoff/pending holds each miss with its figure). Run 25's flat
timing (commit `b915ae7`): skew 136.4 ps at SS and 112.2 ps at FF, boundary
skew up to +61.2 ps at SS (525 of 877 pairs over 20 ps, worst from the
aligner's chain registers into `u_corr0`), partition latency matching 17.8
ps at SS, four memory taps 51.7 ps ahead at FF (each partition's
`g_memory[0]`), functional-mode setup -50.7 ps on 12 top scan inputs. Run
24, on the RTL before the handshake change, had met partition latency and
every memory tap; run 25 changed no clock tree setting, so these two moved
with the rebuilt placement and trees and have not been worked on. The
engine's mutants miss their bar (see below). The
items below give the history from release 1.1 (run 18):
- Clock structure, on flat timing: skew 158.0 ps at SS over both levels (the
  partition's own registers spread over about 127 ps, because its tree
  balances the clock gates' branches with delay buffers) and boundary skew up
  to 73.3 ps at the bus output registers east of `u_corr3`; one memory tap at
  29.4 ps. Insertion delay (574.4 ps), partition latency matching (6.8 ps)
  and 27 of 28 memory taps meet their targets. Tried: the planned trunk and
  the boundary-register balance step (run 13), the far clock sinks moved
  (run 15), the top's tree rebuilt with both (run 16); memory taps judged on
  their registers' mean arrival (run 12) and carried to the top (run 13).
  Run 20 settled the memory taps one memory at a time (`MEMORY_CLOCK_SETTLE`,
  then off by default): all twelve top memories 36.0 to 43.0 ps ahead by the flow's
  estimate, but the same run's top ECO, with the pin repeaters and 26 upsized
  drivers, stopped at 166 routing violations, so that tree was not measured
  by flat timing; on the partition the step led to an ECO with 284 routing
  violations and -0.67 ps of hold, and the partition keeps its released tree.
  The remaining cause is the trees' structure at both levels (gated branches
  padded with delay buffers in the partition, a 200 ps spread at the top),
  which needs a new tree at each level rather than an ECO. In run 21 the
  settle step, now on at the top, put all twelve top memories 36.3 to 43.4 ps
  ahead by the flow's estimate, and the partition's released tree put its
  four 37.8 to 44.4 ps ahead; neither was measured by flat timing, since the
  partition's ECO failed.
- Functional-mode scan inputs, on flat timing: -135.7 ps of setup at SS on 6
  paths from top `scan_in` pins into the partitions' first scan flops. The
  top's BUFx2 input buffers drive long wires with edges up to 209 ps, and the
  partition's first delay cell then takes 368 ps where its own sign-off,
  which assumes a BUFx4 at the pin, gives it 105 ps. Upsizing those drivers in
  the top's ECO took the worst edge only from 452 to 336 ps on the top's own
  view (run 16). Repeaters on those nets, a step of the top's ECO
  (`make PDAF_ENGINE_PIN_REPEATERS=1`, off in the release), first failed the
  ECO's own setup check (run 18), then took the miss to -24.3 ps on 2 paths
  (run 19, outside the release) at the cost of about 3 ps of clock skew.
  With the drivers of those nets also upsized to BUFx4 (run 20), the ECO's
  detailed route stopped at 166 violations, mostly M1 and M2 spacing.
  Each level's sign-off meets these paths, and the shift mode, where scan
  data matters, meets them flat. The cause found in run 21: the partition's
  scan inputs drove the first flop's SI directly, so its hold cells sat on
  the port net behind the top's long route. Each scan input pin of both
  levels now has a BUFx4 of its own (`SCAN_IN_BUFFER`); its effect on flat
  timing was not measured, since run 21 stopped at the partition's ECO.
- The partition's hold repair put an HB4 delay cell at its `scan_out[3]`
  port, so the partition's view drives that pin weakly (515 ps at 0.36 fF,
  633 ps at 11.5 fF at SS, where `scan_out[2]`, behind an output buffer,
  gives 420 and 433 ps), and the routed top of run 23 missed `scan_out[19]`
  by 28.4 ps through `u_corr0/scan_out[3]`. The fix inside the partition
  (an output buffer after the hold cell, or no hold cell at the port) is
  not made, since it rebuilds the partition; the top's ECO buffers the pin
  instead (run 24: +58.0 ps after its setup pass).
- The top's clock balance step centres the top's mean register on the
  partitions' (run 23: +0.7 ps at SS, -12.4 ps at FF by the tree step's
  estimate), which leaves 317 top and partition register pairs past 20 ps
  at SS by that estimate, against 56 with the old rule (run 22b): a
  trade-off against the boundary skew target, not yet measured flat.
- The partition's new tree (run 22) widens its flops' spread at SS from
  74.1 to 91.7 ps (routed, scripts/port_band.tcl) and takes 307 more clock
  buffers; with it, flat skew at SS is 162.2 ps (run 24) against 158.0 ps
  at release 1.1.
- The router stops an ECO pass with DRT-1231 on pins of nets that the pass
  did not change (in run 24: `net6170` in the partition's hold pass,
  `u_fusion/g_port[1].long_fifo[124]` in the top's setup pass), and in
  run 25 it left 286 spacing violations on M1 and M2 uncleared on a
  partition whose nets the pass had not changed. Since commit `293ffc6`
  every session of a pass routes every signal net from scratch on its
  global-route guides (run 25: 2,201 s for the partition's hold pass, 2,723
  s and 2,402 s for the top's passes, all clean). The cause inside the
  router was not found.
- The partition met hold at FF by 0.8 ps on `rst_n` to `core_reset_n` at
  release 1.1 (run 16's leaf driver). With run 22's tree those registers are
  clocked 2.0 ps after the mean register at FF, and the partition meets hold
  by 5.4 ps.
- The top's tree and routing ran on the partition's views before its ECO;
  the top's ECO and sign-off read the views after it.
- Many partition input pins at the top see slow edges by the top's sign-off
  view (up to 543 ps on `ring_in`, driven by the neighbouring partition's
  `ring_out`, within the 10 ns ring clock); no limit applies to them, and
  they were not repaired.
- The engine's mutants miss their bar at 25 of 30 in the draw over all
  modules (85% needed; `signoff run --only mutants` at commit `b915ae7`).
  The new survivor holds `u_corr0`'s core reset mark acknowledge at 1, which
  ends that partition's mark 32 cycles after a core reset; a partition's mark
  only holds back clears of `window_lost`, which no legal input can set
  again that soon, so no test at the ports can see it. The other four
  survivors are those of run 4. signoff/pending holds the miss.
- A core reset that takes effect in the last 3 `ring_clk` cycles of a
  commit's pending state can end the commit without a load, because the
  ring side learns of the reset only two to three `ring_clk` cycles after it
  acts (the interface description, Staged and working registers). A probe
  with the reset bench's `core_reset_commit` run swept to 140 cycles showed
  it for `rst_n` falling 70 to 94 `clk` cycles after the loading frame start;
  the committed run sweeps 20 to 50, where every reset falls well inside the
  pending state. `STATUS.core_reset` tells the host to commit again.
- The reset bench's power-up runs each fix one random start by their seed
  (4 of 200 seeds scanned failed on the earlier RTL), so a later RTL change
  can move them onto starts that would pass on a faulty design. The
  `both_resets_commit` run checks the same fault without a seed. A clear
  taken by a partition's node before a core reset has no test, since a
  partition's only status bit reads zero after the reset anyway.
- Three of the tests that answer mutants catch them only at the present
  latencies (runs/ run 4). Survivors with no possible test are listed there
  and in run 10.
- A frame must hold an even number of window rows: with an odd number, a
  result stall at the frame boundary can overwrite window statistics before
  the fusion reads them (the interface description, Sensor stream).
- Where much of a window is masked, charging masked right partners the clip
  level pulls the minimum toward shift 0; the masks case shows it.
