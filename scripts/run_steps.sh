#!/usr/bin/env bash
# Runs each make target in turn, keeps going after a failure, and ends with a tally.
# STEP_MAKE_FLAGS adds options to every make call.
# With STEP_DONE_DIR set, a file named after each step is written there once
# the step ends, passed or failed, and an argument after:STEP waits for that
# file, so that runs side by side can order their steps.
passed=0
STEP_MAKE_FLAGS=${STEP_MAKE_FLAGS:-}
STEP_DONE_DIR=${STEP_DONE_DIR:-}
failed=0
failed_steps=()
for step in "$@"; do
    case "$step" in
    after:*)
        if [ -z "$STEP_DONE_DIR" ]; then
            echo "=== $step: no STEP_DONE_DIR to wait in"
            failed=$((failed + 1))
            failed_steps+=("$step")
            continue
        fi
        echo "=== waiting for ${step#after:}"
        start=$SECONDS
        while [ ! -e "$STEP_DONE_DIR/${step#after:}" ]; do sleep 10; done
        echo "=== ${step#after:} ended $((SECONDS - start)) s later: $(cat "$STEP_DONE_DIR/${step#after:}")"
        continue
        ;;
    esac
    echo "=== $step"
    start=$SECONDS
    if make --no-print-directory $STEP_MAKE_FLAGS "$step"; then
        passed=$((passed + 1))
        result=passed
    else
        failed=$((failed + 1))
        failed_steps+=("$step")
        result=FAILED
    fi
    echo "=== $step $result in $((SECONDS - start)) s"
    if [ -n "$STEP_DONE_DIR" ]; then
        echo "$result" > "$STEP_DONE_DIR/$step"
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
