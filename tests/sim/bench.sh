#!/bin/bash
# Verilator build of the top-level testbench on a list of RTL files, and its runs
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: bench.sh OUT TOP FILE_LIST RUN..." >&2
    exit 2
fi
out=$1
top=$2
file_list=$3
shift 3
threads=${THREADS:-2}

for tool in verilator make timeout; do
    command -v "$tool" > /dev/null || { echo "bench: $tool is not installed" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Build
# The sign-off command's bench options, with the C++ left unoptimized: on two threads the build then
# takes about one minute instead of two, and the runs, side by side, about half a minute.
mapfile -t rtl < "$file_list"
extra=()
if [ "$top" != qfm_tb ]; then
    extra=("tests/sim/$top.sv")
fi
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module "$top" -o bench --build-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Imodel -Itb -Irtl \
    tests/sim/clock_cells.sv tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v "${rtl[@]}" \
    model/qfm_ref_pkg.sv tb/qfm_tb.sv "${extra[@]}" > "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log" >&2; echo "bench: build failed" >&2; exit 1; }
echo "bench: built $top in $(( $(date +%s) - start )) s"

# Runs
# A run passes on BENCH PASS, and with the monitors also on MONITOR PASS after it.
run_one() {
    local run=$1 name=$2
    local log="$out/$name.log" status=0 verdict=FAIL
    local -a plusargs
    read -ra plusargs <<< "$run"
    timeout "${SIM_TIMEOUT:-600}" "$out/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns=1 \
        > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        verdict=PASS
        if [ "$top" = monitor_tb ] && ! grep -q '^MONITOR PASS$' "$log"; then
            verdict=FAIL
        fi
    fi
    echo "$verdict $status" > "$out/$name.verdict"
}

start=$(date +%s)
names=()
for run in "$@"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n || true
    done
    run_one "$run" "$name" &
done
wait

passed=0
failed=0
for name in "${names[@]}"; do
    read -r verdict status < "$out/$name.verdict" || { verdict=FAIL; status=none; }
    grep -h '^monitor write-back:' "$out/$name.log" | sed "s/^/$name: /" || true
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $status), last lines of $out/$name.log:"
        tail -n 8 "$out/$name.log"
    fi
done
echo "bench: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
test $failed -eq 0
