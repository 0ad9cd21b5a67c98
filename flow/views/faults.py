#!/usr/bin/env python3
"""Deliberately damaged copies of hand-off views, one fault each, for make views-faults."""

import re
import sys


USAGE = """usage: faults.py COMMAND ARGUMENTS
  drop-lef-pin LEF OUT PIN                  the LEF without one pin
  move-label GDS OUT TEXT LAYER DATATYPE    the top cell's label TEXT moved to another layer
  add-filler NETLIST OUT MASTER             one fill cell added to the module
  move-arc LIB OUT PIN TYPE PS              the rise value of one check arc moved by PS
  drop-sdc-line SDC OUT REGEX               the first line that matches left out
  drop-spef-net SPEF OUT NET                one net's parasitics left out"""


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def fail(message):
    sys.stderr.write(f"faults: {message}\n")
    sys.exit(1)


def drop_lef_pin(lef, out, pin):
    text, count = re.subn(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", read(lef), flags=re.S)
    if count != 1:
        fail(f"{lef}: pin {pin} found {count} times")
    write(out, text)
    print(f"faults: {out} has no pin {pin}")


def move_label(gds, out, label, layer, datatype):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    target = layout.layer(int(layer), int(datatype))
    moved = 0
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each(db.Shapes.STexts)):
            if shape.text.string == label and index != target:
                top.shapes(target).insert(shape.text)
                top.shapes(index).erase(shape)
                moved += 1
    if moved != 1:
        fail(f"{gds}: label {label} found {moved} times")
    layout.write(out)
    print(f"faults: {out} has label {label} on {layer}/{datatype}")


def add_filler(netlist, out, master):
    text = read(netlist)
    position = text.rfind("endmodule")
    if position < 0:
        fail(f"{netlist}: no endmodule")
    write(out, text[:position] + f" {master} FAULT_FILLER ();\n" + text[position:])
    print(f"faults: {out} holds one {master}")


def move_arc(lib, out, pin, timing_type, shift):
    text = read(lib)
    pattern = (rf'(pin\("{re.escape(pin)}"\) \{{.*?timing_type : {timing_type};\s*'
               rf'rise_constraint\(scalar\) \{{\s*values\(")([-0-9.]+)')
    match = re.search(pattern, text, re.S)
    if not match or "pin(" in text[match.start() + 4:match.end()]:
        fail(f"{lib}: no {timing_type} arc on {pin}")
    value = float(match.group(2)) + float(shift)
    write(out, text[:match.start(2)] + f"{value:.5f}" + text[match.end(2):])
    print(f"faults: {out} has {pin} {timing_type} rise at {value:.5f}, was {match.group(2)}")


def drop_sdc_line(sdc, out, pattern):
    lines = read(sdc).split("\n")
    for index, line in enumerate(lines):
        if re.search(pattern, line):
            write(out, "\n".join(lines[:index] + lines[index + 1:]))
            print(f"faults: {out} lacks: {line}")
            return
    fail(f"{sdc}: no line matches {pattern}")


def drop_spef_net(spef, out, net):
    text = read(spef)
    match = re.search(rf"\n(\*\d+) {re.escape(net)}\n", text)
    name = match.group(1) if match else net
    text, count = re.subn(rf"\n\*D_NET {re.escape(name)} .*?\n\*END\n", "\n", text, flags=re.S)
    if count != 1:
        fail(f"{spef}: net {net} found {count} times")
    write(out, text)
    print(f"faults: {out} has no parasitics on {net}")


COMMANDS = {
    "drop-lef-pin": (drop_lef_pin, 3),
    "move-label": (move_label, 5),
    "add-filler": (add_filler, 3),
    "move-arc": (move_arc, 5),
    "drop-sdc-line": (drop_sdc_line, 3),
    "drop-spef-net": (drop_spef_net, 3),
}

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS or len(sys.argv) - 2 != COMMANDS[sys.argv[1]][1]:
        print(USAGE)
        sys.exit(2)
    COMMANDS[sys.argv[1]][0](*sys.argv[2:])
