#!/bin/bash
# Scan shift simulation of a gate-level netlist in Verilator

set -u
cd "$(dirname "$0")/.."

level=""
netlist=""
odb=""
chains=""
partition_netlist=""
partition_odb=""
partition_chains=""
out=""
time_limit=${TIME_LIMIT:-900}
liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "scan-shift: $1"
  echo "FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --partition-netlist) partition_netlist=$2; shift 2 ;;
    --partition-odb) partition_odb=$2; shift 2 ;;
    --partition-chains) partition_chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# Write the netlist of a database
write_netlist() {
  [ -f "$1" ] || fail "missing $1"
  command -v openroad > /dev/null || fail "openroad not found"
  echo "scan-shift: writing $2 from $1"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$1" "$2" > "$out/write_netlist.tcl"
  openroad -exit -no_splash "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail "cannot write $2, see $out/write_netlist.log"
}

# Check the tools and inputs
usage="usage: $0 --level pdaf_corr|pdaf_engine --netlist X.v|--odb X.odb --chains Y.txt"
usage+=" [--partition-netlist P.v|--partition-odb P.odb --partition-chains Q.txt] [--out DIR]"
[ -n "$level" ] && [ -n "$netlist$odb" ] && [ -n "$chains" ] || fail "$usage"
for tool in verilator yosys python3 make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
out=${out:-build/scan_shift/$level}
mkdir -p "$out"
start=$(date +%s)
if [ -n "$odb" ]; then
  netlist=$out/$level.v
  write_netlist "$odb" "$netlist"
fi
inputs=("$netlist" "$chains")
if [ "$level" = pdaf_engine ]; then
  if [ -n "$partition_odb" ]; then
    partition_netlist=$out/pdaf_corr.v
    write_netlist "$partition_odb" "$partition_netlist"
  fi
  [ -n "$partition_netlist" ] && [ -n "$partition_chains" ] ||
    fail "the top needs --partition-netlist or --partition-odb, and --partition-chains"
  inputs+=("$partition_netlist" "$partition_chains")
fi
for file in "${inputs[@]}" sim/ICGx1_ASAP7_75t_R.sv sim/ICG_sizes_ASAP7_75t_R.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# Make the cell models from the typical Liberty of each threshold voltage.
# Yosys skips the clock gates, whose statetable it cannot read, so every
# size of the gate comes from the models in sim/.
models=build/scan_shift/cells.v
if [ ! -s "$models" ]; then
  libraries=()
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      library=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
      [ -n "$library" ] || fail "no $group $vt typical Liberty in $liberty_dir"
      libraries+=("read_liberty -ignore_miss_func $library;")
    done
  done
  echo "scan-shift: making cell models from ${#libraries[@]} Liberty files"
  mkdir -p "$(dirname "$models")"
  yosys -q -l "$out/yosys.log" -p "${libraries[*]} write_verilog -noattr $models.$$" > /dev/null ||
    fail "yosys could not read the Liberty, see $out/yosys.log"
  mv "$models.$$" "$models"
fi

# Write the testbench
generator=(python3 scripts/scan_shift_tb.py --level "$level" --netlist "$netlist" --chains "$chains" --out "$out/scan_shift_tb.v" --stubs "$out/physical_cells.v")
sources=("$out/scan_shift_tb.v" "$netlist")
if [ "$level" = pdaf_engine ]; then
  generator+=(--partition-netlist "$partition_netlist" --partition-chains "$partition_chains")
  sources+=("$partition_netlist")
fi
"${generator[@]}" || fail "cannot write the testbench"
sources+=("$models" "$out/physical_cells.v" sim/*.sv)

# Build. Verilator runs two-state, so the flops start from random values
# and a broken chain shows as a wrong bit, not as an X.
echo "scan-shift: $(verilator --version)"
echo "scan-shift: building from ${#sources[@]} files"
rm -rf "$out/obj_dir"
if ! verilator --binary -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module scan_shift_tb --Mdir "$out/obj_dir" -o scan_shift "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  fail "build error, see $out/build.log"
fi
echo "scan-shift: built in $(($(date +%s) - start)) s"

# Shift every chain
echo "scan-shift: simulating"
timeout "$time_limit" "$out/obj_dir/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
echo "scan-shift: $(($(date +%s) - start)) s"

[ "$status" -eq 124 ] && fail "simulation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q "^SCAN SHIFT PASS" "$out/sim.log" || fail "a chain failed to shift, or no verdict"
echo "PASS"
