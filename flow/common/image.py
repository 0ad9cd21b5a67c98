# Picture of a placed DEF: cells by flavour, supply straps and pins

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# Cells are drawn from their LEF, since the kit ships no GDS for the reader.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()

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
layout = view.active_cellview().layout()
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
    props.dither_pattern = 0 if name.endswith("OBS") or name.endswith("PIN") else 1
    props.transparent = name in ("M5", "M6")
    view.insert_layer(view.end_layers(), props)

outline = view.active_cellview().cell.dbbox()
height = 1600
width = max(200, int(height * outline.width() / outline.height()))
view.resize(width, height)
view.zoom_box(outline)
view.save_image(png_file, width, height)
