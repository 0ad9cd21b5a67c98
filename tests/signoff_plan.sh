#!/bin/bash
# Plan of make signoff from an empty build folder
#
# Clones the committed tree into a scratch folder and runs make -n on the
# steps of make signoff there, with an empty build folder, so that a file
# that some stage needs but no rule makes stops the check here, and not
# hours into a clean run. Given a sed expression, the check runs on a copy
# whose Makefile it edits first (the fault that the landing check shows).
#
# usage: tests/signoff_plan.sh [sed-expression]
set -uo pipefail
dir=build/ci/plan${1:+-fault}
rm -rf "$dir"
git clone -q . "$dir" || { echo "FAIL  signoff plan: cannot clone the tree"; exit 1; }
cd "$dir" || exit 1
mkdir build
if [ -n "${1:-}" ]; then
    sed -i "$1" Makefile
    if git diff --quiet; then
        echo "FAIL  signoff plan: the fault's edit changed nothing"
        exit 1
    fi
fi
make -n -k signoff-steps THREADS=8 > plan.log 2>&1
status=$?
missing=$(grep -c "No rule to make target" plan.log)
runs=$(grep -cE "(^|[ ;])(openroad|yosys) " plan.log)
grep "No rule to make target" plan.log | head -5
if [ $status -ne 0 ] || [ "$missing" -ne 0 ]; then
    echo "FAIL  signoff plan: make -n stopped with status $status, $missing files without a rule (see $dir/plan.log)"
    exit 1
fi
# Both levels' flows from synthesis to the final stage run about 30 tool
# sessions; far fewer means that the plan stopped early.
if [ "$runs" -lt 25 ]; then
    echo "FAIL  signoff plan: only $runs tool sessions planned (see $dir/plan.log)"
    exit 1
fi
echo "PASS  signoff plan: $runs tool sessions planned from an empty build folder, no file without a rule"
