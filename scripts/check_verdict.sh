#!/bin/sh
# ============================================================================
# check_verdict.sh : verdict line of a simulation check
# ============================================================================

# Usage: check_verdict.sh LOG EXIT_STATUS WALL_SECONDS
# The last PASS or FAIL line of the log decides, unless the run timed out,
# ended with an error status or printed no verdict.
log=$1
status=$2
wall=$3

if [ "$status" -eq 124 ]; then
    echo "FAIL time-out after $wall s"
    exit 1
fi

last=$(grep -E '^(PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
if [ "$last" = PASS ] && [ "$status" -eq 0 ]; then
    echo PASS
    exit 0
fi

if [ -n "$last" ] && [ "$last" != PASS ]; then
    echo "$last"
elif [ -n "$last" ]; then
    echo "FAIL exit status $status after PASS, see $log"
else
    echo "FAIL exit status $status with no verdict, see $log"
fi
exit 1
