#!/bin/sh
# ============================================================================
# own_checks.sh : project checks after sign-off, with pending rows
# ============================================================================

# Usage: own_checks.sh PENDING_FILE CHECK...
# Each check is a make target. One that fails is open when signoff/pending
# has a row whose key is its name, and a failure otherwise.
pending=$1
shift

failed=0
open=0
passed=0
for check in "$@"; do
    if make --no-print-directory "$check"; then
        passed=$((passed + 1))
        echo "own check $check: PASS"
    elif [ -f "$pending" ] && grep -q "^$check[[:space:]]" "$pending"; then
        open=$((open + 1))
        echo "own check $check: OPEN, $(grep "^$check[[:space:]]" "$pending" | head -n 1 | sed "s/^$check[[:space:]]*//")"
    else
        failed=$((failed + 1))
        echo "own check $check: FAIL"
    fi
done

echo "own checks: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
