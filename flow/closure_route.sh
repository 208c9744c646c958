#!/bin/bash
# ======================================================================
#  closure_route.sh          up to four reroute attempts of closure
# ======================================================================
#
# Runs flow/closure_route.tcl in a new OpenROAD session per attempt. When
# an attempt stops on DRT-1231, the instance of the stuck pin is added to
# reports/closure_stuck.txt and the next attempt removes its nets' wires
# as well ('signoff help closing', ECO part, gives this remedy). The
# fourth attempt routes every signal net again from its guides. When that
# stops too, the detail-routed database is kept as closure.odb without the
# repair, and the summary says so.
#
# Usage: closure_route.sh OPENROAD-COMMAND...   (BUILD in the environment)

set -o pipefail
build=${BUILD:?BUILD is not set}
stuck=$build/reports/closure_stuck.txt
rm -f "$stuck" "$build/closure.odb"
: > "$stuck"
for attempt in 1 2 3 4; do
    log=$build/logs/closure_route_$attempt.log
    full=()
    if [ $attempt -eq 4 ]; then
        full=(CLOSURE_FULL=1)
    fi
    env "${full[@]}" "$@" flow/closure_route.tcl 2>&1 | tee "$log"
    status=$?
    if [ $status -eq 0 ] && [ -f "$build/closure.odb" ]; then
        exit 0
    fi
    if [ $status -ne 3 ]; then
        echo "closure_route.sh: attempt $attempt failed with status $status" >&2
        exit $status
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
    if [ -z "$pin" ]; then
        echo "closure_route.sh: attempt $attempt stopped without a DRT-1231 pin" >&2
        exit 1
    fi
    inst=${pin%/*}
    if grep -qxF "$inst" "$stuck"; then
        echo "closure_route.sh: $inst is stuck again after its nets were rerouted" >&2
        break
    fi
    echo "$inst" >> "$stuck"
    echo "closure_route.sh: attempt $attempt stopped on $pin"
done
echo "reroute stopped on every attempt: the detail-routed database is kept without this repair" >> "$build/reports/closure_summary.rpt"
echo "closure_route.sh: every attempt stopped, droute.odb is kept as closure.odb"
cp "$build/droute.odb" "$build/closure.odb"
