#!/usr/bin/env bash
# Deliberately bad constraints for the stage checks: the record outputs lose
# their output delay, and one constraint names a port that does not exist.
set -e
mkdir -p build/checks/faults
grep -v "rec_valid rec_data" flow/sdc/qfm_port_func.sdc > build/checks/faults/unconstrained.sdc
{ cat flow/sdc/qfm_port_func.sdc; echo "set_input_delay 0 -clock core_clk [get_ports no_such_port]"; } > build/checks/faults/unmatched.sdc
