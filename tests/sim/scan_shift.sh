#!/bin/bash
# Scan shift simulation of one level's netlist in Icarus
set -euo pipefail

level=$1
out=$2
shift 2
case $level in
    port) top=qfm_port; defines=() ;;
    top) top=qfm_top; defines=(-DLEVEL_TOP) ;;
    *) echo "scan_shift: no level $level" >&2; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$out"

# Chains from the netlist
tests/sim/cell_models.sh "$out/cells"
python3 tests/sim/scan_chains.py --top "$top" --header "$out/chains.svh" "$@" 2>&1 \
    | tee "$out/chains.rpt"

# Compile
libraries=()
for file in "$out"/cells/*/*.v; do
    libraries+=(-l "$file")
done
macros=()
if [ "$level" = top ]; then
    macros=(tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v)
fi
iverilog -g2012 "${defines[@]}" -DLEVEL_NAME="\"$level\"" -I "$out" -s scan_tb \
    -o "$out/scan.vvp" tests/sim/scan_tb.sv "$@" "${macros[@]}" "${libraries[@]}" \
    2> "$out/compile.log" || { cat "$out/compile.log" >&2; exit 1; }

# Shift
timeout "${SIM_TIMEOUT:-1800}" vvp -n "$out/scan.vvp" | tee "$out/scan.log"
grep -q "^scan_shift_$level: [1-9][0-9]* passed, 0 failed\$" "$out/scan.log"
