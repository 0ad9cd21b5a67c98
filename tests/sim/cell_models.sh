#!/bin/sh
# Run-time copies of the kit's cell models for each threshold flavour
set -eu

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=$1
groups="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v
asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v"

# Flop outputs get 10 ps of clock-to-output. The models have zero delay, and
# a flop behind a deeper clock buffer chain or a clock gate could otherwise
# take its neighbour's new value in the same time step.
rm -rf "$out"
for flavour in L R SL; do
    mkdir -p "$out/$flavour"
    for group in $groups; do
        sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tbuf #0.01 (\1, \2);/' \
            "$kit/$group" > "$out/$flavour/$group"
    done
done

outputs=$(grep -c '^.buf (Q' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v")
delayed=$(grep -c 'buf #0.01' "$out/L/asap7sc7p5t_SEQ_RVT_TT_220101.v")
if [ "$outputs" -eq 0 ] || [ "$delayed" -ne "$outputs" ]; then
    echo "cell_models: $delayed of $outputs flop outputs delayed" >&2
    exit 1
fi
