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

The routed engine of run 32 after its ECO (554.04 x 278.64 um, drawn by
flow/lib/layout_image.py): the four partitions along the north edge under
the M8 and M9 grid, the row buffers and the mask line memory along the south
edge of the west half, and the statistics memory in the east half.

In run 32, one `make signoff` from an empty build folder in a clean
checkout of commit `8253341`, both levels pass the project's sign-off
command (`signoff`): `pdaf_corr` gives SIGNOFF PASS, and `pdaf_engine`
gives SIGNOFF PASS once the pending row for its port skew, which that run
reported unused, is removed (commit `47776df`, whose flow inputs equal
those of `8253341`; its `make signoff` ran the sign-off steps again on the
same build). Every clock pin of both levels meets the SDC's 60 ps clock
path limit, and `make views` writes the hand-off views. The design is
**not signed off against the whole specification**: flat timing across the
two levels misses boundary skew and functional-mode setup on five top scan
inputs (see Targets and Status), so `make signoff` exits with an error.

## State

Run 32 (runs/) built both levels from the RTL in one `make -j2 signoff
SIGNOFF_RECORD=--record` from an empty build folder, in a clean checkout of
commit `8253341` that did not change while it ran, and then wrote the
hand-off views with `make -j2 views` from its databases. The partition
passes its sign-off (setup +3.2 ps at SS, hold +3.6 ps at FF). The top
passed every check of its sign-off (setup +54.1 ps, hold +5.2 ps, port
skew 35.2 ps at FF) and failed `clocks` only on the pending row for its
port skew, which had nothing left to hold; commit `47776df` removed that
row, and `make -j2 signoff` in the same checkout at `47776df` ran no
layout stage and gave SIGNOFF PASS at both levels with the same figures.
The project's clock slew check passes all twelve items (top worst 57.6 ps
at SS, partition 59.9 ps at SS). The scan shift simulation passes at both
levels. Flat timing meets 13 of its 15 target checks and misses boundary
skew at SS and FF (Targets), and functional-mode setup over port paths is
-30.0 ps on five endpoints.

## Releases

Release 1.1 is commit `cfbed3d` (tag `release-1.1`) and release 1.0 commit
`92fc280`, both on the RTL before the ring handshake change of commits
`21f6c7c`, `b410d1a` and `b915ae7`. Each gave SIGNOFF PASS at both levels,
passed the scan shift simulation and `signoff run --release` at both levels,
and missed four flat timing targets (runs/, runs 17 and 18). The layout of
run 32 is not a tagged release.

## Targets

Figures from run 32 (`make signoff` at commit `8253341`, see State): the
whole `signoff` runs of both levels after their routed ECOs, flat timing
across both levels on their sign-off netlists and parasitics
(scripts/flat_timing.sh and scripts/targets.py, `make signoff` step
`flat-timing`), and the clock slew check on the same netlists and
parasitics (scripts/clock_slew.sh, step `clock-slew`).

| Target | Specified | Measured | Result | Run |
|---|---|---|---|---|
| Clock `clk` | 1.0 GHz, setup met at SS | partition +3.2 ps, top +54.1 ps; flat between registers +144.3 ps | met | 32 |
| Hold | met at FF | partition +3.6 ps, top +5.2 ps; flat +5.2 ps at FF and +11.9 ps at SS | met | 32 |
| Flat timing over port paths | met | functional mode -30.0 ps at SS on 5 top scan inputs into the partitions' first scan flops; shift mode met | missed | 32 |
| Skew over all core flops | at most 100 ps | 91.6 ps at SS, 69.0 ps at FF | met | 32 |
| Insertion delay | at most 595 ps | 526.5 ps at SS, 326.7 ps at FF | met | 32 |
| Partition latency matching | within 15 ps | 4.2 ps at SS, 3.9 ps at FF | met | 32 |
| Top boundary registers against partition port registers | within 20 ps | up to -39.7 ps at SS and +34.9 ps at FF, 309 of 877 pairs over | missed | 32 |
| Memory clock taps | 30 to 50 ps ahead of their flops at FF | 28 of 28, +33.6 to +43.3 ps | met | 32 |
| Clock pin slew | register clock pins at most 60 ps at TT | partition: worst 41.7 ps; top: worst 40.2 ps (sign-off) | met | 32 |
| Clock path slew | every clock pin at most 60 ps at SS, TT and FF (both SDCs) | partition: worst 59.9 ps at SS, 48.5 ps at TT, 45.4 ps at FF; top: worst 57.6 ps at SS, 53.8 ps at TT, 54.6 ps at FF | met | 32 |
| Port skew | top port registers within 50 ps of their mean (sign-off) | 34.9 ps at SS, 34.9 ps at TT, 35.2 ps at FF (`bus_west[179]`, 0 of 669 over) | met | 32 |
| Mask state update | one cycle | assertions on both dilation counters pass in every engine run; the recurrence is timed as a single-cycle path with no exception | met | bench |
| Line pair time | at most 8,600 cycles | 8,192 cycles (`FIGURE line_pair_cycles`) | met | 32 (bench) |
| Bus latency | constant, at most 7 cycles | 6 register stages on the flat netlist | met | 32 |
| Partition size | 24,000 cells planned | 29,191 cells after synthesis at `SHIFTS` = 16 (an estimate of the specification, not a limit) | missed | 32 |
| Top size | at most 99,000 cells (size check) | 49,862 cells after synthesis | met | 32 |
| SLVT share | at most 35% of cells | partition 18.9%, top 20.3% | met | 32 |
| Hold buffers | under 10% of cell area | partition 6.86%, top 3.78% | met | 32 |
| Partition utilization | 54% routed | 54.7% of the 117.504 x 175.5 um outline's core | met | 32 |
| Outlines | partition at most 20,700 um2, top at most 155,000 um2 | 20,622 um2 and 154,378 um2 | met | 32 |
| Static IR drop | 1% partition, 2% top | partition 0.39%, top 1.08% (ideal supplies at the pins) | met | 32 |
| Scan | chains of at most 800 flops | 7 chains per partition (longest 789 flops), 44 at the top; the shift simulation flushes all of them | met | 32 |
| Setup and hold uncertainty, OCV | 30 ps and 8 ps, 5% | in every SDC | met | constraints/ |

## RTL freeze

The RTL was frozen at commit `fdddc11`. Each later change to `rtl/` names in
its commit the report, review item or failing test that called for it (`git
log fdddc11.. -- rtl/` lists them). The last change to `rtl/` is commit
`e20a527`. CI runs coverage with the benches and mutants.

The outlines that the RTL gives, as goals for `die_area_um2`:

| Level | Die | Core | Utilization | Run |
|---|---|---|---|---|
| `pdaf_corr` | 117.504 x 175.5 um, 20,622 um2 | 19,994 um2 | 54.7% routed (4,655 um2 of cells, 59 um2 of taps and 6,224 um2 of memories) | 30 |
| `pdaf_engine` | 554.04 x 278.64 um, 154,378 um2 | 138,568 um2 | 71.9% routed, with the memories and partitions | 28 |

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
unmirrored memory column and on the 108 x 162 um outline, the model's
claims and case sensitivity checks on model variants, and the clock slew
check on the partition as the flow of commit `47a42e3` routes it (33 pins
over 60 ps at SS, worst `memory_clock_delay_0_memory_clock_buffer_2/A` at
85.3 ps, run 29).

`.ci/run` installs its packages, checks that the tools are present and runs
`make -j4 test`. In a clean clone with an empty home folder it passed at
commit `3af6b7d` in about 11 minutes. The two levels' function checks run one after the other, because
`signoff`'s mutants check can fail to start a bench with "Text file busy"
while another check still holds a bench script open for writing; the order
makes that less likely but does not rule it out, since the fault is inside
the command. CI takes the partition
through detailed placement, since the top's early check reads the placed
partition's views.

Other targets: `make pdaf_corr` and `make pdaf_engine` (each level to GDS),
`make views` (the hand-off views of both levels from their final databases
into build/views/: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each
corner, the SDC of each mode, and the clock latency budget table), `make
signoff` (both levels to GDS with their routed ECOs, both whole sign-off
runs, the scan shift simulation, flat timing with the targets and the clock
slew check of both levels; it runs
outside CI, fails if any of these fails, and with `SIGNOFF_RECORD=--record`
writes the levels' figures to runs/signoff.csv instead of comparing them),
`make pdaf_corr-eco` and `make pdaf_engine-eco` (each level's routed ECO),
and `make pdaf_corr-image`, `make pdaf_corr-routed-image` and `make
pdaf_engine-routed-image`.

Scripts outside the build and CI, kept for the runs that used them, each
with the commit at which it last ran:

| Script | Use | Commit |
|---|---|---|
| `scripts/size_shifts.sh` | the partition's cell count at each `SHIFTS` (run 1) | `202904c` |
| `flow/pdaf_engine/eco_pin_buffers.tcl` | repeaters on the top's nets into partition input pins, a step of the top's ECO with `make PDAF_ENGINE_PIN_REPEATERS=1` (run 19) | `69aae84` |
| `scripts/port_band.tcl` | the partition's port register clock arrivals on a routed database (run 22b) | `9e32d91` |
| `flow/lib/report_clock.tcl` | register arrivals, memory leads and worst paths of a database; no run on record | written at `fa3b69d` |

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
| `sim/` | behavioural models of the four fakeram macros and of the clock gate cells (ICGx1 to ICGx5) |
| `tb/` | the engine and partition testbenches, the engine's reset bench, and the four-state power-up bench |
| `model/` | the bit-exact reference models and the case generators |
| `tests/cases/` | cases written by the generators |
| `constraints/` | SDC of each level and mode |
| `flow/` | the Tcl flow library, per-block setup, floorplan, power grid and placement scripts, and make rules |
| `scripts/` | the floorplan check, the four-state power-up check, the scan shift simulation, flat timing and its targets, the clock slew check, and the sizing script |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface description, the design review and the integration notes for the ISP |
| `runs/` | the run table and records |

## Status

Closed: the specification, the bit-exact models, the full-size RTL of both
levels at `SHIFTS` = 16, the testbenches (partition 12 of 12 runs, engine 11
of 11, reset bench 9 of 9), coverage (partition 100% of lines and
branches), the mutants of both levels above their bars, the constraints of
both levels and modes, both levels routed at their outlines without routing
violations with their routed ECOs, SIGNOFF PASS of both levels (run 32),
the hand-off views of both levels (`make views`, run 32), flat hold across
both levels, skew over all core flops and the memory clock taps (run 32),
the scan shift simulation of both levels, the four-state power-up run, the
partition's clock latency budget in its SDC, and the clock path slew of
both levels at every corner (run 32, the clock slew check on the sign-off
runs).

Open, with each flat timing miss also in signoff/pending:
- Boundary skew: -39.7 ps at SS and +34.9 ps at FF against the 20 ps
  target, 309 of 877 top and partition register pairs over 20 ps (run 32),
  within run 26's -49.0 ps. The top's boundary registers spread over about
  60 ps at SS (`u_fusion/beat_q` 455.0 to 515.0 ps, `bus_west` 478.6 to
  504.6 ps), while the partitions' port registers sit near the partitions'
  mean (481 ps; `u_corr1`'s cost port registers at 493.8 ps). The top's
  clock balance moves late boundary registers only by an SLVT leaf buffer,
  and the top's mean register stays 13 ps ahead of the partitions' (466.3
  against 477.3 to 481.5 ps at SS), which the routed ECO leaves as it is
  within 20 ps.
- Functional-mode setup over port paths: -30.0 ps at SS on 5 top scan
  inputs into the partitions' first scan flops (run 32, worst `scan_in[17]`
  into `u_corr0/u_ring_node/u_ring_node_sync/meta`), worse than run 28's
  -5.0 ps. That path takes 526 ps from the port to the SI pin, 251 ps of it
  in two HB4 hold cells inside the partition and 198 ps in the partition's
  scan input buffer behind a 156 ps edge, into a flop clocked 50.6 ps ahead
  of the reference register. These paths carry data only in shift mode,
  where they meet.
- `signoff`'s electrical check passes with clock pins over the SDC's clock
  path limit, since it does not count that limit. The project's clock slew
  check (scripts/clock_slew.sh, the `make signoff` step `clock-slew`)
  measures it on the sign-off runs' netlists and parasitics in each mode
  at SS, TT and FF.
- The tree step judges the clock path slew on the placement estimate, and
  routing makes it slower: the top's tree step left every pin under 48 ps
  by that estimate and the routed, extracted top had nine leaf buffer
  inputs at 58.5 to 64.0 ps (run 32). The top's routed ECO mends pins over
  57 ps on the flow's extraction by larger drivers and driver copies, and
  leaves register, memory and clock gate pins to the tree step. The
  partition's ECO repairs no clock pin; its worst pin is 59.9 ps at SS.
- The stage keys hold the checkout's absolute path in some settings (the
  final report's hook script among them), so a checkout at another path
  runs those stages again on an earlier build folder; the same checkout
  reuses them.
- The routed ECO's setup repair skips buffer removal, because OpenROAD
  crashed in it (signal 11 in `Resizer::stitchTrees`) on run 29's
  partition.
- The top's views of the partition read partition-to-top hold at FF 1.4 ps
  worse than flat timing (+5.0 against +6.4 ps, `u_corr0/cost_data[8]`
  into the fusion, run 28): the fast view takes each output's early
  clock-to-output arrival (flow/lib/early_outputs.tcl), and the views are
  written without the SDC's output load. The slow and typical views keep
  the late arc, which setup reads, so the top's hold at SS on those paths
  is read from the late arc; flat timing meets it (+1.4 ps at SS).
- `scan_en` is timed at the functional clock by no sign-off mode, and the
  top's ECO judges setup with it at 0; its path into `u_corr0` misses a
  functional cycle (the integration notes, Scan), because the partition's
  tree step put an HB4 hold cell at its `scan_en` pin. The scan input pins
  are kept out of that repair (`SCAN_IN_KEEP_PORT_NETS`); `scan_en` is not.
- The top's placement, tree and routing read the partition's views from
  before its ECO, and the top's ECO and sign-off the views after it, so the
  top's ECO mends what the partition's ECO changed at its pins.
- Every session of a routed ECO pass routes every signal net from scratch
  on its global-route guides (run 32: 2,530 s for the partition's setup
  pass, 2,360 and 2,366 s for the top's setup and hold passes; the
  partition's hold pass changed no net and took 33 s). Incremental
  routing of a routed block is not used: on this design it stopped on
  DRT-1231 on pins of nets that the pass had not changed, or left spacing
  violations on M1 and M2 on unchanged nets (runs/, runs 22b to 25). The
  cause inside the router is not known.
- Many partition input pins at the top see slow edges by the top's sign-off
  view (up to 543 ps on `ring_in`, driven by the neighbouring partition's
  `ring_out`, within the 10 ns ring clock, on the layout of release 1.0);
  no limit applies to them, and they are not repaired.
- A core reset that takes effect in the last 3 `ring_clk` cycles of a
  commit's pending state can end the commit without a load, because the
  ring side learns of the reset only two to three `ring_clk` cycles after it
  acts (the interface description, Staged and working registers).
  `STATUS.core_reset` tells the host to commit again. The reset bench's
  `core_reset_commit` run puts the reset 20 to 50 `clk` cycles after the
  loading frame start, well inside the pending state, so no committed run
  enters that window.
- The reset bench's power-up runs each fix one random start by their seed,
  so a later RTL change can move them onto starts that would pass on a
  faulty design. The `both_resets_commit` run checks the same fault without
  a seed.
- Four of the 30 mutants that the engine's check draws over all modules
  survive (3, 10, 17 and 29), and no test at the ports can see them
  (runs/, run 4). Three of the tests that answer mutants catch them only at
  the present latencies (run 4). Survivors with no possible test are listed
  there and in run 10.
- A frame must hold an even number of window rows: with an odd number, a
  result stall at the frame boundary can overwrite window statistics before
  the fusion reads them (the interface description, Sensor stream).
- Where much of a window is masked, charging masked right partners the clip
  level pulls the minimum toward shift 0; the masks case shows it.
