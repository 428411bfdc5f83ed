#!/bin/sh
# ============================================================================
# own_checks.sh : project checks after sign-off, with pending rows
# ============================================================================

# Usage: own_checks.sh [-n CHANGE] PENDING_FILE CHECK... [-- MAKE_ARGUMENT...]
# Each check is a make target, run with the make arguments that follow --.
# One that fails is open when signoff/pending has a row whose key is its
# name, or CHANGE:NAME for a check of a metal change, and a failure otherwise.
prefix=""
if [ "$1" = "-n" ]; then
    [ -n "$2" ] || { echo "own checks: -n needs the name of a change"; exit 1; }
    prefix="$2:"
    shift 2
fi
pending=$1
shift

checks=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    checks="$checks $1"
    shift
done
[ $# -gt 0 ] && shift
if [ -z "$checks" ]; then
    echo "own checks: no check named"
    exit 1
fi

failed=0
open=0
passed=0
for check in $checks; do
    key="$prefix$check"
    start=$(date +%s)
    if make --no-print-directory "$@" "$check"; then
        passed=$((passed + 1))
        echo "own check $key: PASS, $(( $(date +%s) - start )) s"
    elif [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
        open=$((open + 1))
        echo "own check $key: OPEN, $(grep "^$key[[:space:]]" "$pending" | head -n 1 | sed "s/^$key[[:space:]]*//")"
    else
        failed=$((failed + 1))
        echo "own check $key: FAIL, $(( $(date +%s) - start )) s"
    fi
done

echo "own checks${prefix:+ of ${prefix%:}}: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
