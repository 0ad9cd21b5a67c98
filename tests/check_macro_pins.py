#!/usr/bin/env python3
"""Check that our SRAM models have the pins of the kit's LEF abstracts."""

import os
import re
import sys

MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeregfile_128x64.v"]
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


def lef_pins(path, macro):
    """Pins of one macro as {name: (direction, set of bit indices or None)}."""
    pins = {}
    inside = False
    pin = None
    direction = None
    use = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                inside = words[1] == macro
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif inside and words[0] == "PIN":
                pin = words[1]
                direction = None
                use = None
            elif inside and pin and words[0] == "DIRECTION":
                direction = words[1]
            elif inside and pin and words[0] == "USE":
                use = words[1]
            elif inside and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    pin = None
                    continue
                if direction is None:
                    raise ValueError(f"{path}: pin {pin} has no DIRECTION")
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
                old = pins.setdefault(name, (direction, set() if index is not None else None))
                if old[0] != direction or (old[1] is None) != (index is None):
                    raise ValueError(f"{path}: bits of {name} disagree")
                if index is not None:
                    old[1].add(index)
                pin = None
    if not pins:
        raise ValueError(f"{path}: no pins found for macro {macro}")
    return pins


def model_pins(path):
    """Module name and pins of a Verilog model as {name: (direction, set of bit indices or None)}."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise ValueError(f"{path}: no module header")
    module = header.group(1)
    listed = [name.strip() for name in header.group(2).split(",")]
    if not all(re.fullmatch(r"\w+", name) for name in listed):
        raise ValueError(f"{path}: only a plain list of port names is read in the module header")
    body = text[header.end():]

    pins = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] not in DIRECTIONS:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+)",
                             " ".join(words))
        if not match:
            raise ValueError(f"{path}: cannot read the declaration '{' '.join(words)}'")
        direction = DIRECTIONS[match.group(1)]
        bits = None
        if match.group(2) is not None:
            high, low = int(match.group(2)), int(match.group(3))
            bits = set(range(min(high, low), max(high, low) + 1))
        for name in match.group(4).split(","):
            pins[name.strip()] = (direction, bits)
    missing = [name for name in listed if name not in pins]
    if missing:
        raise ValueError(f"{path}: ports without a declaration: {', '.join(missing)}")
    extra = [name for name in pins if name not in listed]
    if extra:
        raise ValueError(f"{path}: declarations of names not in the port list: {', '.join(extra)}")
    return module, pins


def describe(pin):
    direction, bits = pin
    if bits is None:
        return f"{direction} scalar"
    return f"{direction} [{max(bits)}:{min(bits)}]" if bits == set(range(min(bits), max(bits) + 1)) \
        else f"{direction} bits {sorted(bits)}"


def check(model_path, lef_dir):
    module, model = model_pins(model_path)
    lef_path = os.path.join(lef_dir, module + ".lef")
    lef = lef_pins(lef_path, module)
    faults = []
    for name in sorted(set(model) | set(lef)):
        if name not in lef:
            faults.append(f"{module}: {name} is in the model but not in the LEF")
        elif name not in model:
            faults.append(f"{module}: {name} is in the LEF but not in the model")
        elif model[name] != lef[name]:
            faults.append(f"{module}: {name} is {describe(model[name])} in the model, "
                          f"{describe(lef[name])} in the LEF")
    return module, len(lef), faults


def main(arguments):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL: FLOW_HOME is not set")
        return 1
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    models = arguments or MODELS
    failed = False
    for path in models:
        try:
            module, count, faults = check(path, lef_dir)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            failed = True
            continue
        for fault in faults:
            print(f"FAIL: {fault}")
        if faults:
            failed = True
        else:
            print(f"ok: {module}, {count} signal pins match {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
