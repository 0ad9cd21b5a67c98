#!/usr/bin/env bash
# Deliberately bad SRAM model for the pin check: one address bit short
set -e
mkdir -p build/checks/faults
sed 's/input \[7:0\] addr_in;/input [6:0] addr_in;/' tb/models/fakeram_256x128.v > build/checks/faults/fakeram_256x128.v
grep -q 'input \[6:0\] addr_in;' build/checks/faults/fakeram_256x128.v
