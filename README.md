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

The routed engine of run 28 after its ECO (554.04 x 278.64 um, drawn by
flow/lib/layout_image.py): the four partitions along the north edge under
the M8 and M9 grid, the row buffers and the mask line memory along the south
edge of the west half, and the statistics memory in the east half.

Both levels pass the project's sign-off command (`signoff`, SIGNOFF PASS)
in run 28, on the RTL with the mended ring handshakes: `pdaf_corr` with 28
checks passed and `pdaf_engine` with 29. The design is **not signed off
against the whole specification**: flat timing across the two levels misses
boundary skew and functional-mode setup on four top scan inputs, and clock
pins of both levels exceed the SDC's 60 ps clock path slew limit (see
Targets and Status), so `make signoff` exits with an error. The flow at the
head of the repository repairs the clock path slew in its tree steps (run
29); on it the partition gives SIGNOFF PASS, and the top has not been built
to sign-off.

## State

Run 29 (runs/) added the clock path slew repair to both levels' tree steps
(flow/lib/clock_slew.tcl) and the clock slew check to `make signoff`
(scripts/clock_slew.sh). Its make from an empty build folder, during which
the checkout moved from commit `21bad89` to `194c5f6` (the record says
which stage ran at which), built the partition to its routed ECO, whose
setup pass failed on the port budgets' reference register after its own
clock repair, and the top to its detailed route. Commit `5c4f182` then took
the clock repair out of the routed ECO and commit `d8242fd` kept the ECO's
setup repair from removing buffers, after which the partition's ECO and
sign-off ran by hand with the Makefile's command lines: SIGNOFF PASS (28
checks, setup +3.5 ps, hold +3.9 ps), with 3 clock pins over 60 ps at SS,
TT and FF by the clock slew check, against 33 at SS with the flow of commit
`47a42e3`; three of its four memories now lead their flops by less than
30 ps at FF. The top was not taken past its detailed route. The sign-off
figures below are run 28's, on the flow before run 29.

Run 28 (runs/) built both levels from an empty build folder in two `make
-j2 signoff SIGNOFF_RECORD=--record` runs: the first, at commit `d1d4a1b`,
built the partition to its whole sign-off run and the top to its final
report, and stopped in the top's routed ECO setup pass on 15 pins over the
slew limit; the second, at commit `0137b42` in the same build folder, found
every earlier stage's inputs unchanged and built the top's ECO, both
levels' whole sign-off runs, the scan shift simulation of both levels and
flat timing across both levels on the sign-off runs' databases. Nothing in
the checkout changed while either ran. One uninterrupted `make signoff` at
`0137b42` has not been run. The partition gives SIGNOFF PASS (setup +4.9
ps at SS, hold +2.7 ps at FF) and the top SIGNOFF PASS (setup +56.7 ps,
hold +3.5 ps); the runs wrote both levels' records. The scan shift
simulation of both levels passes. Flat timing meets 13 of its 15 target
checks, skew over all core flops among them (94.9 ps at SS), and misses
boundary skew at SS and FF (worst -51.5 ps); beside the targets it meets
hold (+1.4 ps at SS, +3.5 ps at FF) and finds functional-mode setup -5.0 ps
on 4 top scan inputs, in signoff/pending.

`make views` after the second make wrote the hand-off views of both levels
from run 28's databases (the integration notes, Hand-off views).

## Releases

Release 1.1 is commit `cfbed3d` (tag `release-1.1`) and release 1.0 commit
`92fc280`, both on the RTL before the ring handshake change of commits
`21f6c7c`, `b410d1a` and `b915ae7`. Each gave SIGNOFF PASS at both levels,
passed the scan shift simulation and `signoff run --release` at both levels,
and missed four flat timing targets (runs/, runs 17 and 18). The layout of
run 28 is not a tagged release.

## Targets

Figures from run 28 (`make signoff` at commits `d1d4a1b` and `0137b42`, see
State): the whole `signoff` runs of both levels after their routed ECOs,
and flat timing across both levels on their sign-off netlists and
parasitics (scripts/flat_timing.sh and scripts/targets.py, `make signoff`
step `flat-timing`). The clock path slew row is run 29's, by the clock slew
check (scripts/clock_slew.sh), whose top figure comes from the flow's
routed database.

| Target | Specified | Measured | Result | Run |
|---|---|---|---|---|
| Clock `clk` | 1.0 GHz, setup met at SS | partition +4.9 ps, top +56.7 ps; flat between registers: no violating endpoint | met | 28 |
| Hold | met at FF | partition +2.7 ps, top +3.5 ps; flat +3.5 ps at FF and +1.4 ps at SS | met | 28 |
| Flat timing over port paths | met | functional mode -5.0 ps at SS on 4 top scan inputs into the partitions' first scan flops; shift mode met | missed | 28 |
| Skew over all core flops | at most 100 ps | 94.9 ps at SS, 88.6 ps at FF | met | 28 |
| Insertion delay | at most 595 ps | 535.5 ps at SS, 335.5 ps at FF | met | 28 |
| Partition latency matching | within 15 ps | 2.2 ps at SS, 3.1 ps at FF | met | 28 |
| Top boundary registers against partition port registers | within 20 ps | up to -51.5 ps at SS, 323 of 877 pairs over | missed | 28 |
| Memory clock taps | 30 to 50 ps ahead of their flops at FF | 28 of 28, +31.2 to +43.1 ps | met | 28 |
| Clock pin slew | register clock pins at most 60 ps at TT | partition 43.1 ps, top 53.3 ps | met | 28 |
| Clock path slew | every clock pin at most 60 ps at SS, TT and FF (both SDCs) | partition on its sign-off run: 3 pins over at each corner (86.1 ps at SS, 82.9 ps at TT and FF); top routed before its ECO, the flow's extraction at SS: 13 over (65.2 ps); the partition of the flow of `47a42e3`: 33 over at SS (85.3 ps) | missed | 29 |
| Mask state update | one cycle | assertions on both dilation counters pass in every engine run; the recurrence is timed as a single-cycle path with no exception | met | bench |
| Line pair time | at most 8,600 cycles | 8,192 cycles (`FIGURE line_pair_cycles`) | met | 28 (bench) |
| Bus latency | constant, at most 7 cycles | 6 register stages on the flat netlist | met | 28 |
| Partition size | 24,000 cells planned | 29,191 cells after synthesis at `SHIFTS` = 16 (an estimate of the specification, not a limit) | missed | 28 |
| Top size | at most 99,000 cells (size check) | 49,862 cells after synthesis | met | 28 |
| SLVT share | at most 35% of cells | partition 18.9%, top 20.2% | met | 28 |
| Hold buffers | under 10% of cell area | partition 6.90%, top 3.52% | met | 28 |
| Partition utilization | 54% routed | 54.7% of the 117.504 x 175.5 um outline's core | met | 28 |
| Outlines | partition at most 20,700 um2, top at most 155,000 um2 | 20,622 um2 and 154,378 um2 | met | 28 |
| Static IR drop | 1% partition, 2% top | partition 0.46%, top 1.17% (ideal supplies at the pins) | met | 28 |
| Scan | chains of at most 800 flops | 7 chains per partition (longest 789 flops), 44 at the top; the shift simulation flushes all of them | met | 28 |
| Setup and hold uncertainty, OCV | 30 ps and 8 ps, 5% | in every SDC | met | constraints/ |

## RTL freeze

The RTL was frozen at commit `fdddc11`. Each later change to `rtl/` names in
its commit the report, review item or failing test that called for it (`git
log fdddc11.. -- rtl/` lists them). The last change to `rtl/` is commit
`e20a527`. CI runs coverage with the benches and mutants.

The outlines that the RTL gives, as goals for `die_area_um2`:

| Level | Die | Core | Utilization | Run |
|---|---|---|---|---|
| `pdaf_corr` | 117.504 x 175.5 um, 20,622 um2 | 19,994 um2 | 54.7% routed (4,655 um2 of cells, 59 um2 of taps and 6,224 um2 of memories) | 28 |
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
commit `8bba15e` in 7 min 47 s. The two levels' function checks run one after the other, because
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
| `sim/` | behavioural models of the four fakeram macros, and of the clock gate cell for Icarus |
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
violations with their routed ECOs, SIGNOFF PASS at both levels (run 28,
from an empty build folder in two makes, on the flow of commit `0137b42`),
flat hold across both levels,
the scan shift simulation of both levels, the four-state power-up run, the
hand-off views (`make views`, from run 28's databases), and the
partition's clock latency budget in its SDC.

Open, with each flat timing miss also in signoff/pending:
- Clock path slew, by the names of the items that break it:
  `pdaf_corr:electrical:slew/func/SS`, `slew/func/TT`, `slew/func/FF`,
  `slew/shift/SS`, `slew/shift/TT` and `slew/shift/FF`, and the same six of
  `pdaf_engine`. Both SDCs hold every clock pin to 60 ps at every corner,
  and the flow of run 28 breaks that limit: the partition as the flow of
  commit `47a42e3` routes it has 33 clock pins over 60 ps at SS
  (worst `memory_clock_delay_0_memory_clock_buffer_2/A`, 85.3 ps, by the
  flow's extraction before the ECO); the top's run 28 layout was not
  measured by the check. With run 29's repair, the partition's sign-off run
  keeps 3 pins over 60 ps in both modes at SS, TT and FF
  (`memory_clock_buffer_0/A` 86.1 ps at SS and 82.9 ps at TT,
  `memory_clock_buffer_2/A` 80.5 ps at TT, `g_memory[3]`'s memory clock pin
  65.5 ps at TT), all on the memories' clock wires, which the tap choice
  does not weigh; the routed top before its ECO keeps 13 over 60 ps at SS,
  on the flow's extraction (worst
  `clkbuf_leaf_212_clock_top_regs/A`, 65.2 ps), leaf buffer inputs on two
  BUFx24 nets that the tree step's estimate read under 55 ps, where the
  partitions' `ring_clk` pins now have repeaters. The top has not been
  measured at TT and FF or on sign-off parasitics with the repair.
- Memory clock taps in the partition of run 29: the repaired tree taps
  `u_window_acc`'s memories from leaf nets, and after the ECO three of the
  four lead their flops by 23.7, 27.3 and 29.6 ps at FF (the ECO's figures),
  under the 30 ps target; a late memory is left alone by the ECO. Flat
  timing, which judges the target, has not run on this partition.
- `signoff`'s electrical check passes with clock pins over the SDC's clock
  path limit, since it does not count that limit: run 28's partition passed
  it, and its routed database before the ECO has 33 clock pins over 60 ps
  by the check. The project's clock slew check (scripts/clock_slew.sh, the
  `make signoff` step `clock-slew`) measures it on the sign-off runs'
  netlists and parasitics in each mode at SS, TT and FF; it has run on the
  partition's sign-off run of run 29, and on the top's flow database only.
- The clock path slew is repaired in the tree steps only. A repair on the
  routed database needs a session of its own ahead of the ECO's setup pass:
  in the same session, the port budgets keep the reference register that
  the constraints picked before the edit, whose clock the edit can move
  (run 29's partition ECO failed on it).
- The flow at the head of the repository has not been built to sign-off by
  `make`: run 29's make built the partition to its routed ECO and the top
  to its detailed route, with the checkout moving during the make; the
  partition's ECO and sign-off then ran by hand at commit `d8242fd`. The
  top's ECO, its sign-off run, the scan shift simulation and flat timing
  have not run on the repaired trees.
- The routed ECO's setup repair skips buffer removal, because OpenROAD
  crashed in it (signal 11 in `Resizer::stitchTrees`) on run 29's
  partition.
- Flat timing across both levels (run 28): boundary skew up to -51.5 ps at
  SS, 323 of 877 top and partition register pairs over 20 ps, worse at SS
  than run 26's -49.0 ps and run 27's -47.3 ps; the top's `bus_west`
  registers, the latest of its tree (535.5 ps at SS), launch into
  `u_corr0`'s `bus_in` up to 51.5 ps after the partition's `bus_out`
  registers capture, around means that meet (+1.4 ps). Its cause in run
  28's tree has not been analysed. Functional-mode setup -5.0 ps on 4 top
  scan inputs into the partitions' first scan flops, paths that carry data
  only in shift mode, where they meet.
- The figures of run 28 come from two makes in one build folder (the first
  stopped in the top's ECO setup pass on slew, which commit `0137b42`
  mends); one uninterrupted `make signoff` at `0137b42` from an empty build
  folder has not been run.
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
  on its global-route guides (run 28: 2,512 and 2,082 s for the partition's
  setup and hold passes, 2,832 and 2,265 s for the top's). Incremental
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
