#!/bin/bash
# Four-state reset simulation of qfm_top in Icarus
set -euo pipefail

out=$1
shift
mkdir -p "$out"

# The clock gate and clock mux cells come from the kit's own models, read in place.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=()
for group in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020; do
    cells+=(-l "$kit/asap7sc7p5t_$group.v")
done

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb tests/sim/four_state_tb.sv "$@" \
    tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v "${cells[@]}" \
    2> "$out/compile.log" || { cat "$out/compile.log" >&2; exit 1; }

timeout "${SIM_TIMEOUT:-600}" vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"
grep -q '^four_state: [1-9][0-9]* passed, 0 failed$' "$out/four_state.log"
