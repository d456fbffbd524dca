import os
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LAYOUT_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
view.max_hier()

# Cell outlines, placement blockages and the SRAM stripes on Metal5
colors = {
    "OUTLINE": (0x505050, 1),
    "PLACEMENT_BLK": (0xe0a000, 9),
    "Metal5": (0x30a030, 1),
}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name not in colors:
        continue
    color, pattern = colors[info.name]
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(image_file, 900, 800)
