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

<img src="runs/images/pdaf_corr_placed_small.png" alt="Placed correlator partition" width="240">

The placed correlator partition (122 x 183 um): the four cost memories in two
columns against the north edge, the read-modify-write logic in the channel
between them, and the lanes, chain and bus stations in the south.

This design is not signed off. It has been taken through placement at both
levels; clock trees, routing and a whole `signoff` run are still to come.

## Targets

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Clock `clk` | 1.0 GHz at SS | placed, ideal clocks: partition worst setup slack +51.8 ps, top +10.8 ps (173.8 ps register to register) | runs/ runs 3 and 5, `059840d`, `22d8e0d` |
| Line pair time | at most 8,600 cycles | 8,192 cycles (`FIGURE line_pair_cycles`) | engine bench, workload, `202904c` |
| Bus latency | constant, at most 7 cycles | 6 cycles, checked every cycle by the engine bench | engine bench, `202904c` |
| Partition size | 24,000 cells planned | 27,852 cells after synthesis at `SHIFTS` = 16 | runs/ run 1, `202904c` |
| Top size | 14,000 cells of its own planned; the size check allows 42,000 logic cells | 49,570 cells, 47,428 logic cells after synthesis (pending) | runs/ runs 1 and 5, `22d8e0d` |
| SLVT share | at most 35% of cells | placed: partition 17.9%, top 19.4% | runs/ runs 3 and 5 |
| Partition utilization | 54% routed | 47.3% placed | runs/ run 3, `059840d` |
| Setup and hold uncertainty | 30 ps and 8 ps | in every SDC | constraints/ |
| Skew, insertion delay, partition latency matching | 100 ps, 595 ps, 15 ps | not measured: no clock tree yet | |
| Hold buffers | under 10% of cell area | not measured: no hold repair yet | |
| Static IR drop | at most 3% per rail | not measured: not routed | |
| Mask state update | one cycle | the dilation counter is a single-cycle recurrence in `pdaf_aligner` | by construction, not measured |

## Use

The test command, which `.ci/run` calls:

    make test

It runs the testbenches and the mutants of both levels through `signoff`,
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
`make -j2 test`. In a clean clone with an empty home folder it passed in 16 min
27 s on 15 cores (commit `ac4bf16`).

Other targets: `make pdaf_corr` (the partition through detailed placement and
its placed timing report), `make pdaf_engine` (the top through detailed
placement on the partition's abstract), `make pdaf_corr-image`, and
`scripts/size_shifts.sh` (the partition's cell count at each `SHIFTS`).

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges everything that the project builds), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, and Python 3.11.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the four fakeram macros, and of the clock gate cell for Icarus |
| `tb/` | the engine and partition testbenches, and the four-state power-up bench |
| `model/` | the bit-exact reference models and the case generators |
| `tests/cases/` | cases written by the generators |
| `constraints/` | SDC of each level and mode |
| `flow/` | the Tcl flow library, per-block setup, floorplan, power grid and placement scripts, and make rules |
| `scripts/` | the floorplan check, the four-state power-up check and the sizing script |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface description and the design review |
| `runs/` | the run table and records |

## Status

Closed: the specification, the bit-exact models, the full-size RTL of both
levels at `SHIFTS` = 16, both testbenches (partition 9 of 9 runs, engine 11 of
11 runs), mutants at both levels above the bars (engine 26 of 30, partition 28
of 30), the constraints of both levels and modes, and placement of both levels
on their floorplans with no setup violation at SS (ideal clocks).

Open:
- Clock trees, hold repair, routing, GDS and a whole `signoff` run at both
  levels, flat timing, coverage and the scan shift script.
- The four-state power-up check (`make four-state`, Icarus) passes with no
  traffic, but it does not yet start a frame after power-up, so it does not
  exercise the gated lanes of review finding R4. result_data is unknown until
  the first result, which the interface description allows.
- The top has 47,428 logic cells of its own, above the 42,000 that the size
  check allows for the specified 28,000 (signoff/pending). No synthesis mapping
  tried closes the gap; the fusion and the aligner hold most of it.
- The scan enable tree is the worst placed path of every top unit (10.8 ps of
  slack) and needs a planned buffer tree before timing repair.
- Three of the tests that answer mutants catch them only at the present
  latencies (runs/ run 4). Survivors with no possible test are listed there.
- A frame must hold an even number of window rows: with an odd number, a
  result stall at the frame boundary can overwrite window statistics before
  the fusion reads them (the interface description, Sensor stream).
- Where much of a window is masked, charging masked right partners the clip
  level pulls the minimum toward shift 0; the masks case shows it.
