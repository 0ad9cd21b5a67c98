#!/usr/bin/env bash
# Fails when a stage log shows a constraint that matched nothing or an error.
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "FAIL  $log is missing or empty"
        status=1
        continue
    fi
    if grep -E "\[WARNING STA-[0-9]+\].*(not found|no matching|matched nothing)|\[ERROR " "$log"; then
        echo "FAIL  $log"
        status=1
    fi
done
exit $status
