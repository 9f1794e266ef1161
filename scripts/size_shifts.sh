#!/usr/bin/env bash
# Partition size against SHIFTS
# Usage: scripts/size_shifts.sh [SHIFTS ...]   (default 16 20 24 28 32)
# Synthesizes pdaf_corr with the flow's synthesis settings at each SHIFTS, in
# build/sizing/SHIFTS, and prints the cell counts of each netlist.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
values=${*:-16 20 24 28 32}

# Synthesize each value in the background
for shifts in $values; do
  work=$root/build/sizing/$shifts
  rm -rf "$work"
  mkdir -p "$work/rtl"
  for file in $(python3 flow/make/sources.py pdaf_corr); do
    cp "$file" "$work/rtl/"
  done
  sed -i -E "s/(localparam int SHIFTS = )[0-9]+;/\1$shifts;/" "$work/rtl/pdaf_pkg.sv"
  grep -q "SHIFTS = $shifts;" "$work/rtl/pdaf_pkg.sv"
  sources=$(ls "$work"/rtl/*.sv | sort | awk '/pdaf_pkg/ {print; next} {rest = rest " " $0} END {print rest}' | tr '\n' ' ')
  echo "size_shifts: synthesizing SHIFTS=$shifts in $work"
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/pdaf_corr/config.mk" \
    WORK_HOME="$work" PROJECT_ROOT="$root" NUM_CORES=2 BLOCK_SOURCES="$sources" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
    do-yosys-canonicalize do-yosys do-1_synth > "$work/synth.log" 2>&1 &
done
wait

# Count cells in each netlist
for shifts in $values; do
  netlist=$root/build/sizing/$shifts/results/asap7/pdaf_corr/base/1_2_yosys.v
  test -s "$netlist" || { echo "size_shifts: no netlist for SHIFTS=$shifts" >&2; exit 1; }
  python3 - "$shifts" "$netlist" <<'PYTHON'
import re
import sys

shifts, path = sys.argv[1], sys.argv[2]
cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", open(path).read(), re.M)
if not cells:
    sys.exit(f"size_shifts: no cells read from {path}")
support = sum(1 for name in cells if re.match(r"(BUF|TIE|HB)", name))
flops = sum(1 for name in cells if re.match(r"(DFF|SDF)", name))
print(f"SHIFTS {shifts}: cells {len(cells)}, logic cells {len(cells) - support}, flops {flops}")
PYTHON
done
