#!/usr/bin/env bash
# One pass of the routed ECO (flow/lib/eco.tcl), run again in a fresh session
# when the router stopped on DRT-1231 and the pass named the nets to route from
# scratch in its list. At most three sessions.

set -uo pipefail

list=$1
shift

status=1
for attempt in 1 2 3; do
  before=$(cat "$list" 2>/dev/null | wc -l)
  "$@"
  status=$?
  if (( status == 0 )); then
    exit 0
  fi
  after=$(cat "$list" 2>/dev/null | wc -l)
  if (( after <= before )); then
    exit "$status"
  fi
  echo "eco_pass: session $attempt stopped on DRT-1231, $((after - before)) nets in $(basename "$list") to route from scratch"
done
echo "eco_pass: three sessions stopped on DRT-1231"
exit "$status"
