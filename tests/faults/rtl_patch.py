#!/usr/bin/env python3
"""Copies the RTL with named faults written into it, for checks that must fail on them."""

import argparse
import json
import pathlib
import sys

# The write path from U to the bank input flops gets three more registers, which takes grant to
# write-back from 6 to 9 cycles. One register alone gives 7, still inside the bound of 8.
LATE_WRITE_REGISTERS = """\
  // three more registers on the way to the banks
  logic [2:0]   late_valid;
  logic [1:0]   late_bank [3];
  logic [7:0]   late_row [3];
  logic [511:0] late_data [3];

  always_ff @(posedge clk) begin
    late_valid <= {late_valid[1:0], u_valid && reset_n};
    late_bank <= '{u_bank, late_bank[0], late_bank[1]};
    late_row <= '{u_row, late_row[0], late_row[1]};
    late_data <= '{u_data, late_data[0], late_data[1]};
  end

  // Stage S
"""

PATCHES = {
    "late_write": [
        ("rtl/qfm_table_pipe.sv", "  // Stage S\n", LATE_WRITE_REGISTERS, 1),
        ("rtl/qfm_table_pipe.sv", "(u_valid && u_bank == 2'(bank))", "(late_valid[2] && late_bank[2] == 2'(bank))", 1),
        ("rtl/qfm_table_pipe.sv", "clear_write ? clear_row : u_row;", "clear_write ? clear_row : late_row[2];", 1),
        ("rtl/qfm_table_pipe.sv", "clear_write ? 512'd0 : u_data;", "clear_write ? 512'd0 : late_data[2];", 1),
    ],
    "pop_twice": [
        ("rtl/qfm_arbiter.sv", "assign head_pop = port_grant;", "assign head_pop = port_grant | granted_last;", 1),
    ],
    "snapshot_every_cycle": [
        ("rtl/qfm_port_stats.sv", "assign snapshot_load = rx_reset_n && request == answer_seen;",
         "assign snapshot_load = rx_reset_n;", 1),
    ],
    "held_every_cycle": [
        ("rtl/qfm_port_config.sv", "assign send = core_reset_n && request == answer_seen;",
         "assign send = core_reset_n;", 1),
    ],
    "config_kept_in_reset": [
        ("rtl/qfm_port_config.sv", "assign config_load = !rx_reset_n || request_seen != answer;",
         "assign config_load = request_seen != answer;", 1),
    ],
    "head_fresh_kept": [
        ("rtl/qfm_rec_fifo.sv", "head_fresh <= rec_valid && !take;", "head_fresh <= rec_valid;", 1),
    ],
    "misses_bit29": [
        ("rtl/qfm_port_stats.sv", "count <= count + 32'd1;",
         "count <= (count & ~(32'(index == 2) << 29)) + 32'd1;", 1),
        ("rtl/qfm_port_stats.sv", "assign counters[index] = count;",
         "assign counters[index] = count & ~(32'(index == 2) << 29);", 1),
    ],
}


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--design", default="design.json")
    arguments.add_argument("--out", required=True, help="folder for the copy and its file list")
    arguments.add_argument("patches", nargs="+", choices=sorted(PATCHES))
    options = arguments.parse_args()

    files = json.loads(pathlib.Path(options.design).read_text())["files"]
    sources = {}
    for name in options.patches:
        for file, old, new, count in PATCHES[name]:
            if file not in files:
                print(f"rtl_patch: {file} is not in {options.design}", file=sys.stderr)
                return 1
            text = sources.get(file, pathlib.Path(file).read_text())
            found = text.count(old)
            if found != count:
                print(f"rtl_patch: {name}: {found} matches of '{old.strip()}' in {file}, expected {count}",
                      file=sys.stderr)
                return 1
            sources[file] = text.replace(old, new)

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = []
    for file in files:
        if file in sources:
            copy = out / pathlib.Path(file).name
            copy.write_text(sources[file])
            listed.append(str(copy))
        else:
            listed.append(file)
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"rtl_patch: {', '.join(options.patches)} written to {', '.join(sorted(sources))} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
