#!/usr/bin/env bash
# Runs each make target in turn, keeps going after a failure, and ends with a tally.
# STEP_MAKE_FLAGS adds options to every make call.
passed=0
STEP_MAKE_FLAGS=${STEP_MAKE_FLAGS:-}
failed=0
failed_steps=()
for step in "$@"; do
    echo "=== $step"
    start=$SECONDS
    if make --no-print-directory $STEP_MAKE_FLAGS "$step"; then
        passed=$((passed + 1))
        echo "=== $step passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$step")
        echo "=== $step FAILED in $((SECONDS - start)) s"
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
