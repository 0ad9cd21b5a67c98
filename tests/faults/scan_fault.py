#!/usr/bin/env python3
"""Copies a scanned netlist with one scan flop broken."""

import argparse
import re
import sys


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--mode", choices=("cut", "enable"), required=True,
                           help="cut: SI left open; enable: SE tied low")
    arguments.add_argument("netlist")
    arguments.add_argument("out")
    options = arguments.parse_args()

    text = open(options.netlist).read()
    flops = list(re.finditer(r"\n\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S))
    if not flops:
        print(f"scan_fault: no scan flop in {options.netlist}", file=sys.stderr)
        return 1

    # The middle flop of the file, which is deep inside some chain
    flop = flops[len(flops) // 2]
    pin = "SI" if options.mode == "cut" else "SE"
    replacement = "(scan_fault_open)" if options.mode == "cut" else "(1'b0)"
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}{replacement}", flop.group(0))
    if count != 1:
        print(f"scan_fault: {flop.group(1)} has {count} {pin} pins", file=sys.stderr)
        return 1

    with open(options.out, "w") as handle:
        handle.write(text[:flop.start()] + body + text[flop.end():])
    print(f"scan_fault: {pin} of {flop.group(1)} set to {replacement[1:-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
