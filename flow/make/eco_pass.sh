#!/usr/bin/env bash
# One pass of the routed ECO (flow/lib/eco.tcl). When the router stops on
# DRT-1231 (a pin without an access point), the pass writes the nets of those
# pins to its list and fails; this script then runs the pass once more in a
# fresh session with ECO_REROUTE_ALL=1, which routes every signal net from
# scratch on its global-route guides. Routing only the named nets again took
# one more session for each new net in run 23's top, and did not converge in
# two. At most two sessions.

set -uo pipefail

list=$1
shift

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
echo "eco_pass: session 1 stopped on DRT-1231, $((after - before)) nets in $(basename "$list"); session 2 routes every signal net from scratch"
ECO_REROUTE_ALL=1 "$@"
status=$?
if (( status != 0 )); then
  echo "eco_pass: session 2, with every signal net routed from scratch, failed too"
fi
exit "$status"
