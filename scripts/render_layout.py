import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
size = int(globals().get("size", "1200"))

options = pya.LoadLayoutOptions()
if input.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = [
        platform + "/lef/sg13g2_tech.lef",
        platform + "/lef/sg13g2_stdcell.lef",
        platform + "/lef/sg13g2_io.lef",
        platform + "/lef/bondpad_70x70.lef",
        platform + "/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef",
    ]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_pin_names = False
    # the rails and straps would hide the cells in a placement picture
    config.produce_special_routing = "grid" in globals()
    options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(input, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()

# layers by name (DEF) or by GDS number
colors = {
    "OUTLINE": (0xb0b0b0, (235, 0)),
    "Activ": (0xc8c8c8, (1, 0)),
    "Metal1": (0x909090, (8, 0)),
    "Metal2": (0xd04040, (10, 0)),
    "Metal3": (0x40a040, (30, 0)),
    "Metal4": (0xa040c0, (50, 0)),
    "Metal5": (0x2060e0, (67, 0)),
    "TopMetal1": (0xc0a000, (126, 0)),
    "TopMetal2": (0xd07000, (134, 0)),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    match = None
    for key, (color, number) in colors.items():
        if name == key or (not name and (info.layer, info.datatype) == number):
            match = color
    if match is None:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = match
    props.frame_color = match
    # hollow shapes for the whole die; a window fills them (dither=0) so that each layer reads at once
    props.dither_pattern = int(globals().get("dither", "1"))
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
# window=x0,y0,x1,y1 in um shows that part of the die alone
if "window" in globals():
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(output, size, size)
