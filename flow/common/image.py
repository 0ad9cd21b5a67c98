# Picture of a placed DEF: cells by flavour, supply straps and pins

import argparse

import klayout.db as db
import klayout.lay as lay

arguments = argparse.ArgumentParser()
arguments.add_argument("--cells", action="store_true",
                       help="leave out fill, taps and straps, so that the standard cells show in the channels")
arguments.add_argument("def_file")
arguments.add_argument("png_file")
arguments.add_argument("lef_files", nargs="+")
options = arguments.parse_args()

# Cells are drawn from their LEF, since the kit ships no GDS for the reader.
reader = db.LoadLayoutOptions()
reader.lefdef_config.lef_files = options.lef_files
reader.lefdef_config.read_lef_with_def = False
reader.lefdef_config.macro_resolution_mode = 1
reader.lefdef_config.produce_cell_outlines = True
reader.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(options.def_file, reader, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Standard cells alone
# In a final layout the fill covers every free site, so fill, taps and
# decaps are emptied, and each standard cell keeps only its flavour layer.
# Macros keep only their outline, because the partition's abstract blocks
# every flavour layer over its whole area and the SRAMs' supply pins cover
# theirs.
if options.cells:
    indexes = {info.name: layout.layer(info) for info in layout.layer_infos()}
    macro_layer = layout.layer(db.LayerInfo(1000, 0, "MACRO"))
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
            cell.clear_shapes()
        elif "_ASAP7_75t_" in cell.name:
            if "OUTLINE" in indexes:
                cell.shapes(indexes["OUTLINE"]).clear()
        elif "OUTLINE" in indexes:
            cell.shapes(macro_layer).insert(cell.shapes(indexes["OUTLINE"]))
            for index in layout.layer_indexes():
                if index not in (macro_layer, indexes["OUTLINE"]):
                    cell.shapes(index).clear()

# Layer colours
colours = {
    "LVTN.OBS": 0x4a90d9,
    "RVTN.OBS": 0x7cb342,
    "SLVTN.OBS": 0xe53935,
    "M5": 0xb0b0b0,
    "M6": 0x8d6e63,
    "M4.PIN": 0x000000,
    "M5.PIN": 0x000000,
    "OUTLINE": 0x606060,
}
if options.cells:
    colours = {"MACRO": 0xe8e8e8, **colours}
    del colours["M5"], colours["M6"]
view.clear_layers()
for name, colour in colours.items():
    found = [info for info in layout.layer_infos() if info.name == name]
    if not found:
        continue
    props = lay.LayerPropertiesNode()
    props.source_layer = found[0].layer
    props.source_datatype = found[0].datatype
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if name.endswith(("OBS", "PIN")) or name == "MACRO" else 1
    props.transparent = name in ("M5", "M6")
    view.insert_layer(view.end_layers(), props)

outline = top.dbbox()
height = 1600
width = max(200, int(height * outline.width() / outline.height()))
view.resize(width, height)
view.zoom_box(outline)
view.save_image(options.png_file, width, height)
