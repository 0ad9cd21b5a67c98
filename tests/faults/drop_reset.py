#!/usr/bin/env python3
"""Copies the RTL with one reset assignment taken out of a control flop."""

import argparse
import json
import pathlib
import sys


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--design", default="design.json")
    arguments.add_argument("--file", default="rtl/qfm_event_fifo.sv")
    arguments.add_argument("--line", default="ev_tvalid <= 1'b0;")
    arguments.add_argument("--out", required=True, help="folder for the copy and its file list")
    options = arguments.parse_args()

    files = json.loads(pathlib.Path(options.design).read_text())["files"]
    if options.file not in files:
        print(f"drop_reset: {options.file} is not in {options.design}", file=sys.stderr)
        return 1

    # The first match is the reset branch, which comes ahead of the update.
    source = pathlib.Path(options.file).read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(source) if line.strip() == options.line]
    if not matches:
        print(f"drop_reset: no line '{options.line}' in {options.file}", file=sys.stderr)
        return 1
    del source[matches[0]]

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    changed = out / pathlib.Path(options.file).name
    changed.write_text("".join(source))
    listed = [str(changed) if name == options.file else name for name in files]
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"drop_reset: {options.file} line {matches[0] + 1} removed ({options.line})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
