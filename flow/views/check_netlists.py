#!/usr/bin/env python3
"""A level's final and logical netlists against each other and the cells' LEF classes."""

import re
import sys

USAGE = "usage: check_netlists.py DESIGN FINAL LOGICAL LEF..."

# Fill, decap, taps, antenna cells and end caps
PHYSICAL = re.compile(r"CORE (SPACER|WELLTAP|ANTENNACELL)|ENDCAP")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

failed = 0
passed = 0


def item(ok, name, detail):
    global failed, passed
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")
    if ok:
        passed += 1
    else:
        failed += 1


def lef_cells(paths):
    """Macro classes and supply pin names from LEF files."""
    classes = {}
    supplies = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    supplies.add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, pin):
                    if words[1] == pin:
                        pin = None
                    else:
                        macro = None
    if not classes:
        raise ValueError("no MACRO found in the LEF files")
    return classes, supplies


def module(path, design):
    """Header and body of the design's module, and its instances as {name: master}."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"(?:^|\n)module {re.escape(design)} \((.*?)\);(.*?)\nendmodule", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {design}")
    header, body = match.group(1), match.group(2)
    instances = {}
    for master, name in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        if name in instances:
            raise ValueError(f"{path}: instance {name} twice")
        instances[name] = master
    if not instances:
        raise ValueError(f"{path}: module {design} has no instances")
    return header, body, instances


def main(arguments):
    if len(arguments) < 4:
        print(USAGE)
        sys.exit(2)
    design, final_path, logical_path = arguments[:3]
    classes, supplies = lef_cells(arguments[3:])
    final_header, final_body, final = module(final_path, design)
    logical_header, logical_body, logical = module(logical_path, design)

    unknown = sorted({master for master in list(final.values()) + list(logical.values()) if master not in classes})
    item(not unknown, "masters", f"{len(unknown)} masters have no LEF" + (f": {unknown[:5]}" if unknown else ""))
    physical = {name: master for name, master in final.items() if PHYSICAL.search(classes.get(master, ""))}
    item(bool(physical), "final/physical", f"{len(physical)} physical-only cells in the final netlist")

    kept = sorted(name for name, master in logical.items() if PHYSICAL.search(classes.get(master, "")))
    item(not kept, "logical/physical", f"{len(kept)} physical-only cells" + (f": {kept[:5]}" if kept else ""))
    expected = {name: master for name, master in final.items() if name not in physical}
    differ = sorted(set(expected.items()) ^ set(logical.items()))
    item(not differ, "logical/cells", f"{len(logical)} cells, {len(expected)} in the final netlist less "
         f"the physical-only ones" + (f", differing at {differ[:3]}" if differ else ""))

    pattern = "|".join(re.escape(name) for name in sorted(supplies))
    in_logical = sorted(set(re.findall(rf"\b({pattern})\b", logical_header + logical_body)))
    item(not in_logical, "logical/supplies", f"supply names {in_logical or 'none'} in the logical netlist")
    in_final = sorted(set(re.findall(rf"\b({pattern})\b", final_header)))
    item(bool(in_final), "final/supplies", f"supply ports {in_final or 'none'} in the final netlist")

    print(f"check_netlists: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
