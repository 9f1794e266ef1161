#!/bin/bash
# Clock pin slew of both levels, one session for each mode and corner

set -u
cd "$(dirname "$0")/.."

levels="pdaf_corr pdaf_engine"
modes="func shift"
corners="SS TT FF"
out=build/clock_slew
signoff_dir=build/signoff
views=build/pdaf_engine/abstract_signoff
jobs=4

usage() {
  echo "usage: $0 [--levels 'pdaf_corr pdaf_engine'] [--modes 'func shift'] [--corners 'SS TT FF'] [--signoff DIR] [--views DIR] [--out DIR] [--jobs N]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --levels) levels=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --signoff) signoff_dir=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "clock-slew: $1"
  echo "clock-slew: ERROR"
  exit 2
}

# Check the tool and the inputs
command -v sta > /dev/null || fail "sta not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ "$jobs" -ge 1 ] && [ "$jobs" -le 8 ] || fail "--jobs must be 1 to 8"
for level in $levels; do
  [ -f "$signoff_dir/$level/layout/final.v" ] || fail "missing $signoff_dir/$level/layout/final.v"
done

# Run the sessions, at most $jobs at a time
mkdir -p "$out"
sessions=()
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      session=$out/$level/$mode/$corner
      rm -rf "$session"
      mkdir -p "$session"
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      echo "clock-slew: starting $level $mode at $corner"
      (
        SLEW_LEVEL=$level SLEW_MODE=$mode SLEW_CORNER=$corner SLEW_LAYOUT=$signoff_dir/$level SLEW_VIEWS=$views \
          SLEW_OUT=$session timeout 1800 sta -no_splash -exit scripts/clock_slew.tcl > "$session/sta.log" 2>&1
        echo $? > "$session/exit_code"
      ) &
      sessions+=("$session")
    done
  done
done
wait

# Collect the results. A session without its status line crashed.
summary=$out/summary.txt
: > "$summary"
verdict=PASS
for session in "${sessions[@]}"; do
  corner=$(basename "$session")
  mode=$(basename "$(dirname "$session")")
  level=$(basename "$(dirname "$(dirname "$session")")")
  name="$level:electrical:slew/$mode/$corner"
  code=$(cat "$session/exit_code" 2> /dev/null || echo none)
  if [ ! -f "$session/summary.txt" ] || ! grep -q '^status ' "$session/summary.txt"; then
    echo "$name error" >> "$summary"
    echo "clock-slew: $name ended without a summary, exit code $code (see $session/sta.log)"
    verdict=ERROR
    continue
  fi
  value() { awk -v key="$1" '$1 == key { $1 = ""; sub(/^ /, ""); print }' "$session/summary.txt"; }
  status=$(value status)
  case "$status/$code" in
    pass/0)
      line="pass, worst $(value worst_pin) $(value worst_ps) ps (at most $(value limit_ps) ps), $(value clock_pins) clock pins" ;;
    fail/1)
      line="$(value over) pins over; worst $(value worst_pin) $(value worst_ps) ps (at most $(value limit_ps) ps)"
      [ "$verdict" = ERROR ] || verdict=FAIL ;;
    *)
      line="error: status $status, exit code $code: $(value error)"
      verdict=ERROR ;;
  esac
  echo "$name $line" >> "$summary"
  echo "clock-slew: $name: $line"
done
echo "verdict $verdict" >> "$summary"
echo "clock-slew: $verdict"
case $verdict in
  PASS) exit 0 ;;
  FAIL) exit 1 ;;
  *) exit 2 ;;
esac
