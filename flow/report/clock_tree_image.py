# Picture of the top's clock tree from the walk that layout.tcl writes

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

arguments = argparse.ArgumentParser()
arguments.add_argument("tree_file", help="clock_tree.tsv of the layout report")
arguments.add_argument("png_file")
options = arguments.parse_args()

# Colours
# Wires by domain, from driver to load. Sinks and gates get colours of their
# own, so that the SRAM and partition pins stand out among the registers.
domain_colours = {
    "core_clk": 0x1e63c8,
    "rx_clk0": 0x2e9b3e, "rx_clk1": 0x2e9b3e, "rx_clk2": 0x2e9b3e, "rx_clk3": 0x2e9b3e,
    "cfg_clk": 0xd98c00,
    "test_clk": 0x8e24aa,
}
node_styles = {
    "register": (0xa0a0a0, 0.6),
    "buffer": (None, 1.6),
    "mux": (0x000000, 3.0),
    "gate": (0xfdd835, 3.0),
    "sram_pin": (0xe53935, 4.0),
    "partition_pin": (0x00897b, 4.0),
    "port": (0x000000, 4.0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def square(x, y, size):
    half = size / 2
    return db.DBox(x - half, y - half, x + half, y + half)


# Tree
counts = {}
with open(options.tree_file) as handle:
    for number, line in enumerate(handle, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            if fields[0] == "die":
                x1, y1, x2, y2 = map(float, fields[1:5])
                top.shapes(layer("die")).insert(db.DBox(x1, y1, x2, y2))
            elif fields[0] == "macro":
                x1, y1, x2, y2 = map(float, fields[2:6])
                top.shapes(layer("macro")).insert(db.DBox(x1, y1, x2, y2))
            elif fields[0] == "edge":
                domain = fields[1]
                x1, y1, x2, y2 = map(float, fields[2:6])
                if domain not in domain_colours:
                    raise ValueError(f"unknown domain {domain}")
                path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 0.25)
                top.shapes(layer("wire " + domain)).insert(path)
            elif fields[0] == "node":
                kind, domain = fields[1], fields[2]
                x, y = float(fields[3]), float(fields[4])
                if kind not in node_styles or domain not in domain_colours:
                    raise ValueError(f"unknown node {kind} {domain}")
                name = kind + " " + domain if kind == "buffer" else kind
                top.shapes(layer(name)).insert(square(x, y, node_styles[kind][1]))
                counts[kind] = counts.get(kind, 0) + 1
            else:
                raise ValueError(f"unknown record {fields[0]}")
        except (ValueError, IndexError) as error:
            print(f"clock_tree_image: {options.tree_file} line {number}: {error}")
            sys.exit(1)
if "die" not in layers or not counts.get("register") or not counts.get("buffer"):
    print(f"clock_tree_image: {options.tree_file} holds no die, register or buffer")
    sys.exit(1)

# Drawing order
# Macros below, then wires, registers, buffers and the marks on top.
order = ["die", "macro"]
order += [name for name in layers if name.startswith("wire ")]
order += ["register"]
order += [name for name in layers if name.startswith("buffer ")]
order += ["mux", "gate", "partition_pin", "sram_pin", "port"]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()
for name in order:
    if name not in layers:
        continue
    kind, _, domain = name.partition(" ")
    if name == "die":
        colour, fill = 0x404040, False
    elif name == "macro":
        colour, fill = 0xd8d8d8, True
    elif kind == "wire":
        colour, fill = domain_colours[domain], True
    elif kind == "buffer":
        colour, fill = domain_colours[domain], True
    else:
        colour, fill = node_styles[kind][0], True
    props = lay.LayerPropertiesNode()
    props.source_layer = layout.get_info(layers[name]).layer
    props.source_datatype = 0
    props.fill_color = colour
    props.frame_color = 0x909090 if name == "macro" else colour
    props.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), props)

outline = top.dbbox()
height = 1600
width = max(200, int(height * outline.width() / outline.height()))
view.resize(width, height)
view.zoom_box(outline)
view.save_image(options.png_file, width, height)
print("clock_tree_image: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
