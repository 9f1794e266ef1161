#!/usr/bin/env bash
# One pass of the routed ECO (flow/lib/eco.tcl)
#
# Every session routes every signal net from scratch on its global-route
# guides (ECO_REROUTE_ALL=1). A routed block read back into a new session
# can give the router spacing violations on M1 and M2 that it does not clear
# even with no net changed, and an incremental route after changed cells
# mostly stops on DRT-1231 (a pin without an access point), where the routes
# from scratch are clean. When a session still stops on DRT-1231, the pass
# writes the nets of those pins to its list and fails, and this script runs
# it once more in a fresh session. At most two sessions.

set -uo pipefail

list=$1
shift

export ECO_REROUTE_ALL=1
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
echo "eco_pass: session 1 stopped on DRT-1231, $((after - before)) nets in $(basename "$list"); session 2 follows"
"$@"
status=$?
if (( status != 0 )); then
  echo "eco_pass: session 2 failed too"
fi
exit "$status"
