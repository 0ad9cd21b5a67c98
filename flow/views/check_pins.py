#!/usr/bin/env python3
"""Pins of a level's LEF and GDS against the ports of its final netlist."""

import re
import sys

import klayout.db as db

USAGE = "usage: check_pins.py DESIGN NETLIST LEF GDS LAYER_MAP [--block NAME GDS]..."

failed = 0
passed = 0


def item(ok, name, detail):
    global failed, passed
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")
    if ok:
        passed += 1
    else:
        failed += 1


def finish():
    print(f"check_pins: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


def netlist_ports(path, design):
    """Port bits of the design's module as {name: direction}."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"(?:^|\n)module {re.escape(design)} \((.*?)\);(.*?)\n\s*(wire|endmodule)", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {design}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\n\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", match.group(2)):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    if not ports:
        raise ValueError(f"{path}: module {design} has no ports")
    return ports


def lef_macro(path, design):
    """Outline and pins of one macro: (width, height), {pin: (direction, use, [(layer, box)])}."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == design
            elif not inside:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == design:
                inside = False
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", "SIGNAL", []]
            elif words[0] == "OBS":
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                pins[pin][1] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pins[pin][2].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        raise ValueError(f"{path}: no macro {design} with a SIZE")
    return size, pins


def layer_map(path):
    """Stream layers of the kit's technology file: {(name, purpose): (layer, datatype)}."""
    with open(path) as handle:
        text = handle.read()
    entries = re.findall(r"'(\w+)(?:\.(PIN|LABEL))? : (\d+)/(\d+)'", text)
    if not entries:
        raise ValueError(f"{path}: no layer map")
    return {(name, purpose or "SHAPE"): (int(layer), int(datatype)) for name, purpose, layer, datatype in entries}


def inside(box, outline, slack=0.0005):
    x1, y1, x2, y2 = box
    return x1 >= -slack and y1 >= -slack and x2 <= outline[0] + slack and y2 <= outline[1] + slack


def contains(box, x, y, slack=0.0005):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def top_labels(layout, cell, streams):
    """Labels in the cell itself as {text: [(layer name, x, y)]}."""
    names = {stream: name for (name, purpose), stream in streams.items() if purpose == "LABEL"}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if name is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((name, text.x * layout.dbu, text.y * layout.dbu))
    return labels


def pin_shapes(layout, cell, streams, layer):
    """Pin shapes of one layer in the cell itself, as boxes in um."""
    stream = streams.get((layer, "PIN"))
    if stream is None:
        return []
    index = layout.find_layer(*stream)
    if index is None:
        return []
    return [shape.dbbox() for shape in cell.shapes(index).each()]


def contents(layout, cell):
    """A cell's own shapes by stream layer, and its child placements by cell name."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def main(arguments):
    if len(arguments) < 5 or (len(arguments) - 5) % 3 or any(
            word != "--block" for word in arguments[5::3]):
        print(USAGE)
        sys.exit(2)
    design, netlist, lef, gds, map_path = arguments[:5]
    blocks = [arguments[index + 1:index + 3] for index in range(5, len(arguments), 3)]
    ports = netlist_ports(netlist, design)
    outline, pins = lef_macro(lef, design)
    streams = layer_map(map_path)

    # LEF against the netlist
    signals = {pin: value for pin, value in pins.items() if value[1] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    item(not missing, "lef/ports", f"{len(ports) - len(missing)} of {len(ports)} ports are LEF pins"
         + (f", missing {missing[:5]}" if missing else ""))
    item(not extra, "lef/extra", f"{len(extra)} LEF pins are no port" + (f": {extra[:5]}" if extra else ""))
    for port in sorted(set(ports) & set(signals)):
        direction, use, shapes = signals[port]
        if direction != ports[port]:
            item(False, f"lef/{port}", f"direction {direction}, the netlist has {ports[port]}")
        if not shapes:
            item(False, f"lef/{port}", "no shape")
        for layer, box in shapes:
            if not inside(box, outline):
                item(False, f"lef/{port}", f"{layer} {box} outside the outline {outline}")
    for use in ("POWER", "GROUND"):
        supplies = [pin for pin, value in pins.items() if value[1] == use and value[2]]
        item(bool(supplies), f"lef/{use.lower()}", f"supply pins {supplies}")
        for pin in supplies:
            outside = [box for layer, box in pins[pin][2] if not inside(box, outline)]
            if outside:
                item(False, f"lef/{pin}", f"{len(outside)} shapes outside the outline")

    # GDS against the LEF
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(design)
    if cell is None:
        item(False, "gds/cell", f"no cell {design} in {gds}")
        finish()
    box = cell.bbox().to_dtype(layout.dbu)
    item(inside((box.left, box.bottom, box.right, box.top), outline), "gds/outline",
         f"layout {box} within the LEF's {outline[0]} x {outline[1]}")
    labels = top_labels(layout, cell, streams)
    shapes_by_layer = {}
    placed = 0
    for port in sorted(set(ports) & set(signals)):
        layers = {layer for layer, _ in signals[port][2]}
        found = labels.get(port, [])
        good = False
        for layer, x, y in found:
            if layer not in layers:
                continue
            if layer not in shapes_by_layer:
                shapes_by_layer[layer] = pin_shapes(layout, cell, streams, layer)
            on_lef = any(contains(rect, x, y) for name, rect in signals[port][2] if name == layer)
            on_shape = any(shape.left - 0.0005 <= x <= shape.right + 0.0005
                           and shape.bottom - 0.0005 <= y <= shape.top + 0.0005
                           for shape in shapes_by_layer[layer])
            good = good or (on_lef and on_shape)
        if good:
            placed += 1
        elif not found:
            item(False, f"gds/{port}", "no label")
        else:
            item(False, f"gds/{port}", f"labels {found} not on a pin shape inside the LEF's "
                 f"{sorted(layers)} rectangle")
    item(placed == len(set(ports) & set(signals)), "gds/labels",
         f"{placed} ports labelled on their LEF layer and rectangle")
    for pin, value in pins.items():
        if value[1] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in value[2]}
            found = [label for label in labels.get(pin, []) if label[0] in layers]
            item(bool(found), f"gds/{pin}", f"{len(found)} labels on {sorted(layers)}")
    strays = sorted(set(labels) - set(pins))
    item(not strays, "gds/strays", f"{len(strays)} labels name no pin" + (f": {strays[:5]}" if strays else ""))

    # Blocks placed inside
    for name, block_gds in blocks:
        inner = layout.cell(name)
        instances = 0 if inner is None else sum(1 for _ in inner.each_parent_inst())
        if inner is None or inner.is_empty():
            item(False, f"gds/{name}", f"no layout of {name} in {gds}")
            continue
        own = db.Layout()
        own.read(block_gds)
        expected = contents(own, own.cell(name))
        merged = contents(layout, inner)
        item(merged == expected, f"gds/{name}",
             f"{instances} placements, {sum(merged[0].values())} shapes and {sum(merged[1].values())} cells "
             f"against {sum(expected[0].values())} and {sum(expected[1].values())} in its own GDS")
    finish()


if __name__ == "__main__":
    main(sys.argv[1:])
