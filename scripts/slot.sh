#!/usr/bin/env bash
# Runs a command once one of SLOTS lock files in SLOT_DIR is free, so that
# no more than SLOTS memory-heavy runs share the machine. Without SLOT_DIR
# the command runs at once.
if [ -z "${SLOT_DIR:-}" ]; then
    exec "$@"
fi
slots=${SLOTS:-2}
mkdir -p "$SLOT_DIR"
waited=0
while true; do
    for slot in $(seq 1 "$slots"); do
        exec {fd}>"$SLOT_DIR/slot$slot"
        if flock -n "$fd"; then
            [ "$waited" -gt 0 ] && echo "slot $slot free after $waited s"
            "$@"
            status=$?
            flock -u "$fd"
            exit "$status"
        fi
        exec {fd}>&-
    done
    sleep 10
    waited=$((waited + 10))
done
